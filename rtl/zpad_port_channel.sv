// Frame-port output channel with a wire stage, a band buffer and an output register, fed by credits.
module zpad_port_channel #(
  parameter int WIDTH     = 42,
  parameter int DEPTH     = 7,
  parameter int TAG_WIDTH = 1,
  parameter bit USE_MARK  = 1'b0,   // data bit 0 marks items that wait for gate_open
  parameter bit CLOCK_GATE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,        // local synchronous reset
  input  logic                 scan_en,
  input  logic                 port_enable,  // synchronizer output, low from the first moment of reset

  // HUB SIDE
  output logic                 credit_available,
  input  logic                 credit_take,
  input  logic                 push_valid,
  input  logic [WIDTH-1:0]     push_data,

  // PORT SIDE
  output logic                 out_valid,
  output logic [WIDTH-1:0]     out_data,
  input  logic                 out_ready,    // raw port input

  input  logic                 gate_open,
  output logic                 marked_load,
  output logic                 accepted,
  output logic [TAG_WIDTH-1:0] accepted_tag
);

  localparam int PTR_WIDTH    = $clog2(DEPTH);
  localparam int CREDIT_WIDTH = $clog2(DEPTH + 1);

  // CREDITS
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    pop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(DEPTH);
    end else begin
      credits <= credits - CREDIT_WIDTH'(credit_take) + CREDIT_WIDTH'(pop_q);
    end
  end

  assign credit_available = (credits != '0);

  // WIRE STAGE
  logic             wire_valid;
  logic [WIDTH-1:0] wire_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wire_valid <= 1'b0;
    end else begin
      wire_valid <= push_valid;
    end
  end

  if (CLOCK_GATE) begin : g_wire_gated
    logic wire_clk;

    zpad_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (wire_clk)
    );

    always_ff @(posedge wire_clk) begin
      wire_data <= push_data;
    end
  end else begin : g_wire_plain
    always_ff @(posedge clk) begin
      if (push_valid) begin
        wire_data <= push_data;
      end
    end
  end

  // BAND BUFFER
  logic [WIDTH-1:0]     buffer [2**PTR_WIDTH];   // rows past DEPTH read as zeros
  logic [PTR_WIDTH-1:0] write_ptr;
  logic [PTR_WIDTH-1:0] read_ptr;
  logic [PTR_WIDTH:0]   buffer_count;
  logic                 buffer_empty;
  logic                 load_output;

  logic [PTR_WIDTH:0]   count_kept;
  logic [PTR_WIDTH:0]   count_after_load;

  assign buffer_empty     = (buffer_count == '0);
  assign count_kept       = buffer_count + (PTR_WIDTH+1)'(wire_valid);
  assign count_after_load = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      buffer_count <= '0;
    end else begin
      if (wire_valid) begin
        write_ptr <= (write_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (load_output) begin
        read_ptr <= (read_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      buffer_count <= load_output ? count_after_load : count_kept;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] value;

    assign load      = wire_valid & (write_ptr == PTR_WIDTH'(i));
    assign buffer[i] = value;

    if (CLOCK_GATE) begin : g_gated
      logic entry_clk;

      zpad_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= wire_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          value <= wire_data;
        end
      end
    end
  end

  for (genvar i = DEPTH; i < 2**PTR_WIDTH; i++) begin : g_unused
    assign buffer[i] = '0;
  end

  // OUTPUT REGISTER
  // The wire stage is always written into the buffer, and an empty buffer is bypassed
  // by the output mux only. The raw ready thus steers the output mux and the read
  // pointer, never a buffer entry. Everything but the ready comes from registers, so
  // the ready enters only the last gate in front of each register.
  logic             output_valid;
  logic [WIDTH-1:0] output_data;
  (* keep *) logic [WIDTH-1:0] head_data;   // kept, so that the ready is not merged into the buffer's read mux
  logic             head_valid;
  logic             head_mark;
  logic             head_loadable;
  logic             load_when_empty;
  logic             load_when_taken;
  logic             transfer;

  assign head_valid      = ~buffer_empty | wire_valid;
  assign head_data       = buffer_empty ? wire_data : buffer[read_ptr];
  assign head_mark       = USE_MARK & head_data[0];
  assign head_loadable   = head_valid & (~head_mark | gate_open);
  assign load_when_empty = ~output_valid & head_loadable;
  assign load_when_taken = output_valid & head_loadable;

  // The port-level valid gates the transfer only at the port itself. Inside, the reset
  // that follows two cycles later clears whatever a cycle with the port held low did.
  assign transfer    = output_valid & out_ready;
  assign load_output = load_when_empty | (out_ready & load_when_taken);
  assign marked_load = load_output & head_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= load_output | (output_valid & ~out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      output_data <= head_data;
    end
  end

  assign out_valid = output_valid & port_enable;
  assign out_data  = output_data;

  // RETURNS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q    <= 1'b0;
      accepted <= 1'b0;
    end else begin
      pop_q    <= load_output;
      accepted <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      accepted_tag <= output_data[TAG_WIDTH-1:0];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(credit_take && (credits == '0)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(wire_valid && !load_output && (buffer_count == (PTR_WIDTH+1)'(DEPTH))));

endmodule
