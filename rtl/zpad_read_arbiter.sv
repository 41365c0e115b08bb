// Read arbiter with four slice request buffers, a rotating grant and the AR address pipeline.
module zpad_read_arbiter (
  input  logic         clk,
  input  logic         rst_n,          // local synchronous reset
  input  logic         scan_en,

  input  logic [119:0] cfg_base,
  input  logic [95:0]  cfg_stride,
  input  logic [47:0]  cfg_pitch,

  // SLICE REQUESTS, SLICE s IN ITS OWN FIELD
  input  logic [3:0]   rreq_valid,
  output logic [3:0]   rreq_ready,
  input  logic [7:0]   rreq_plane,
  input  logic [11:0]  rreq_face,
  input  logic [47:0]  rreq_line,
  input  logic [27:0]  rreq_column,

  // AR CHANNEL
  input  logic         credit_available,
  output logic         credit_take,
  output logic         ar_valid,
  output logic [41:0]  ar_data         // {address, slice}
);

  // REQUEST BUFFERS
  logic [3:0]  head_valid;
  logic [23:0] head_data [4];
  logic [3:0]  pop;

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    zpad_skid_buffer #(
      .WIDTH      (24),
      .CLOCK_GATE (1'b0)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (rreq_valid[s]),
      .in_ready  (rreq_ready[s]),
      .in_data   ({rreq_plane[2*s +: 2], rreq_face[3*s +: 3], rreq_line[12*s +: 12], rreq_column[7*s +: 7]}),
      .out_valid (head_valid[s]),
      .out_data  (head_data[s]),
      .out_pop   (pop[s])
    );
  end

  // GRANT
  logic [1:0]  priority_ptr;
  logic [1:0]  winner;
  logic        grant;

  always_comb begin
    winner = priority_ptr;
    for (int i = 3; i >= 0; i--) begin
      if (head_valid[2'(priority_ptr + 2'(i))]) begin
        winner = 2'(priority_ptr + 2'(i));
      end
    end
  end

  assign grant       = (head_valid != 4'd0) && credit_available;
  assign credit_take = grant;

  for (genvar s = 0; s < 4; s++) begin : g_pop
    assign pop[s] = grant && (winner == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_ptr <= '0;
    end else if (grant) begin
      priority_ptr <= winner + 2'd1;
    end
  end

  // GRANTED REQUEST
  logic        request_valid;
  logic [23:0] request_data;
  logic [1:0]  request_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      request_data  <= head_data[winner];
      request_slice <= winner;
    end
  end

  // ADDRESS
  logic [39:0] address;
  logic [1:0]  slice;

  zpad_address_pipe #(
    .TAG_WIDTH (2)
  ) u_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_base    (cfg_base),
    .cfg_stride  (cfg_stride),
    .cfg_pitch   (cfg_pitch),
    .in_valid    (request_valid),
    .in_plane    (request_data[23:22]),
    .in_face     (request_data[21:19]),
    .in_line     (request_data[18:7]),
    .in_column   (request_data[6:0]),
    .in_tag      (request_slice),
    .out_valid   (ar_valid),
    .out_address (address),
    .out_tag     (slice)
  );

  assign ar_data = {address, slice};

endmodule
