// Frame-port output channel with a wire stage, a band buffer and a two-entry output stage, fed by credits.
module zpad_port_channel #(
  parameter int WIDTH     = 42,
  parameter int DEPTH     = 7,
  parameter int TAG_WIDTH = 1,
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

  output logic                 accepted,
  output logic [TAG_WIDTH-1:0] accepted_tag  // valid only with accepted
);

  localparam int PTR_WIDTH    = $clog2(DEPTH);
  localparam int CREDIT_WIDTH = $clog2(DEPTH + 1);
  localparam int GROUPS       = (WIDTH + 31) / 32;   // 32-bit groups of the data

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
  logic [WIDTH-1:0]     buffer [DEPTH];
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

  // HEAD SELECT
  // A registered one-hot over the band buffer's entries, with the wire stage on the
  // top bit, taken from the next read pointer and count. It is copied once for each
  // 32 bits of data, so that no decoded pointer fans out across the whole width.
  logic [DEPTH:0]       select_next;
  logic [WIDTH-1:0]     head_data;

  (* keep *) logic [GROUPS-1:0][DEPTH:0] head_copy;


  // The next select is prepared from registers for both outcomes of the load
  // decision, which only picks one at the end, apart from the tree that takes
  // load_output to the entries.
  logic [PTR_WIDTH-1:0] read_ptr_inc;
  (* keep *) logic [DEPTH:0] select_if_load;
  (* keep *) logic [DEPTH:0] select_if_keep;
  (* keep *) logic           load_select;

  assign read_ptr_inc = (read_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      select_if_load[i] = (count_after_load != '0) && (read_ptr_inc == PTR_WIDTH'(i));
      select_if_keep[i] = (count_kept != '0) && (read_ptr == PTR_WIDTH'(i));
    end
    select_if_load[DEPTH] = (count_after_load == '0);
    select_if_keep[DEPTH] = (count_kept == '0);
  end

  assign select_next = load_select ? select_if_load : select_if_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_copy <= {GROUPS{1'b1, DEPTH'(0)}};
    end else begin
      head_copy <= {GROUPS{select_next}};
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_head_group
    localparam int LOW  = 32 * g;
    localparam int BITS = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

    logic [BITS-1:0] selected;

    always_comb begin
      selected = wire_data[LOW +: BITS] & {BITS{head_copy[g][DEPTH]}};
      for (int i = 0; i < DEPTH; i++) begin
        selected |= buffer[i][LOW +: BITS] & {BITS{head_copy[g][i]}};
      end
    end

    assign head_data[LOW +: BITS] = selected;
  end

  // OUTPUT STAGE
  // Two entries, one shown at the port and one spare, with a registered select. The
  // raw ready reaches only the select, the two valid flags and the returns, and an
  // entry is loaded from registered state alone. The spare is loaded while the shown
  // entry is full, and the shown entry while it is empty, since the port then does
  // not offer it.
  logic             output_valid;    // the shown entry holds an item
  logic             spare_valid;     // the other entry holds the next item
  logic             shown;
  logic [WIDTH-1:0] entry [2];
  logic             head_valid;
  logic             load_target;
  logic             transfer;

  assign head_valid  = ~buffer_empty | wire_valid;
  assign load_output = head_valid & ~(output_valid & spare_valid);
  assign load_select = head_valid & ~(output_valid & spare_valid);
  assign load_target = output_valid ? ~shown : shown;

  // The port-level valid gates the transfer only at the port itself. Inside, the reset
  // that follows two cycles later clears whatever a cycle with the port held low did.
  assign transfer = output_valid & out_ready;

  // Each register that the raw ready reaches takes one of two next values, both
  // prepared without the ready, which then only selects between them at the end.
  (* keep *) logic output_valid_if_ready;
  (* keep *) logic output_valid_if_wait;
  (* keep *) logic spare_valid_if_ready;
  (* keep *) logic spare_valid_if_wait;
  (* keep *) logic shown_if_ready;

  assign output_valid_if_ready = load_output | (output_valid & spare_valid);
  assign output_valid_if_wait  = load_output | output_valid;
  assign spare_valid_if_ready  = ~output_valid & (spare_valid | (load_output & output_valid));
  assign spare_valid_if_wait   = spare_valid | (load_output & output_valid);
  assign shown_if_ready        = shown ^ output_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      spare_valid  <= 1'b0;
      shown        <= 1'b0;
    end else begin
      output_valid <= out_ready ? output_valid_if_ready : output_valid_if_wait;
      spare_valid  <= out_ready ? spare_valid_if_ready  : spare_valid_if_wait;
      shown        <= out_ready ? shown_if_ready        : shown;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_output_entry
    logic load;

    assign load = load_output & (load_target == i[0]);

    always_ff @(posedge clk) begin
      if (load) begin
        entry[i] <= head_data;
      end
    end
  end

  // PORT SELECT
  // The select is copied once for each 32 bits of the port, since one register at
  // the band cannot drive the whole width within the port budget. The copies are
  // kept apart from each other and from the control select.
  (* keep *) logic [GROUPS-1:0] shown_copy;
  (* keep *) logic [GROUPS-1:0] shown_copy_if_ready;

  assign shown_copy_if_ready = shown_copy ^ {GROUPS{output_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_copy <= '0;
    end else begin
      shown_copy <= out_ready ? shown_copy_if_ready : shown_copy;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_port_group
    localparam int LOW  = 32 * g;
    localparam int BITS = (WIDTH - LOW < 32) ? WIDTH - LOW : 32;

    assign out_data[LOW +: BITS] = shown_copy[g] ? entry[1][LOW +: BITS] : entry[0][LOW +: BITS];
  end

  assign out_valid = output_valid & port_enable;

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

  // The tag is loaded in every cycle, so that the port's ready reaches no enable. In the
  // cycle that accepted is set it still holds the tag of the item just transferred.
  always_ff @(posedge clk) begin
    accepted_tag <= out_data[TAG_WIDTH-1:0];
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(credit_take && (credits == '0)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(wire_valid && !load_output && (buffer_count == (PTR_WIDTH+1)'(DEPTH))));

  // The spare is filled only behind a full shown entry, and every copy follows the select.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) !(spare_valid && !output_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) shown_copy == {GROUPS{shown}});

  // Every head copy is one-hot, on the wire stage while the band buffer is empty and on
  // the read pointer's entry otherwise.
  for (genvar g = 0; g < GROUPS; g++) begin : g_head_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) $onehot(head_copy[g]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1)
                     head_copy[g] == ((DEPTH+1)'(1) << (buffer_empty ? (PTR_WIDTH+1)'(DEPTH) : {1'b0, read_ptr})));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) load_select == load_output);

  // An offered item stays offered and unchanged until the port takes it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) (out_valid && !out_ready) |=> out_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1) (out_valid && !out_ready) |=> $stable(out_data));

  // An accepted tag is the one that was at the port in the cycle before.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1)
                   accepted |-> (accepted_tag == $past(out_data[TAG_WIDTH-1:0])));

endmodule
