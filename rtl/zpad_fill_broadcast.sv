// Read data path from the frame-port R register in the band to a fill register for each slice.
module zpad_fill_broadcast (
  input  logic         clk,
  input  logic         rst_n,          // local synchronous reset
  input  logic         scan_en,

  // FRAME PORT R CHANNEL
  input  logic         rvalid,         // already qualified by rready
  input  logic [1:0]   rid,
  input  logic [511:0] rdata,
  input  logic [1:0]   rresp,

  // SLICES
  output logic [3:0]   fill_valid,
  output logic [3:0][319:0] fill_data, // ten sample bits of each 16-bit container, a copy for each slice

  output logic         read_error
);

  // BAND REGISTER
  logic         band_valid;
  logic [1:0]   band_id;
  logic [1:0]   band_resp;
  logic [319:0] band_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= rvalid;
    end
  end

  always_ff @(posedge clk) begin
    band_id   <= rid;
    band_resp <= rresp;
    for (int sample = 0; sample < 32; sample++) begin
      band_data[10*sample +: 10] <= rdata[16*sample +: 10];
    end
  end

  // FILL REGISTERS
  // Each slice's copy loads only on that slice's beats. The slice takes fill_data only
  // while its fill_valid is set, so it never sees the beats that its copy skips.
  for (genvar s = 0; s < 4; s++) begin : g_fill
    logic         load;
    logic         fill_clk;
    logic [319:0] value;

    assign load = band_valid && (band_id == 2'(s));

    zpad_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      value <= band_data;
    end

    assign fill_data[s] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= '0;
      read_error <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        fill_valid[s] <= band_valid && (band_id == 2'(s));
      end
      read_error <= band_valid && (band_resp != 2'd0);
    end
  end

endmodule
