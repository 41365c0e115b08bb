// Two-entry input buffer behind a registered ready, written straight from the port.
module zpad_skid_buffer #(
  parameter int WIDTH      = 24,
  parameter bit CLOCK_GATE = 1'b0,
  parameter int COPY_WIDTH = WIDTH   // data bits behind each copy of the read select
) (
  input  logic             clk,
  input  logic             rst_n,     // local synchronous reset
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int GROUPS = (WIDTH + COPY_WIDTH - 1) / COPY_WIDTH;

  // CONTROL
  // The count and the registered ready are prepared for both outcomes of the pop,
  // which arrives late from the consumer's arbitration and only selects at the end.
  logic       ready_reg;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_index;
  logic       read_index;
  logic       push;

  (* keep *) logic [1:0] count_if_pop;
  (* keep *) logic [1:0] count_if_keep;
  (* keep *) logic       ready_if_pop;
  (* keep *) logic       ready_if_keep;

  assign push          = in_valid & ready_reg;
  assign count_if_pop  = count + {1'b0, push} - 2'd1;
  assign count_if_keep = count + {1'b0, push};
  assign ready_if_pop  = (count_if_pop != 2'd2);
  assign ready_if_keep = (count_if_keep != 2'd2);
  assign count_next    = out_pop ? count_if_pop : count_if_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg   <= 1'b0;
      count       <= '0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      ready_reg <= out_pop ? ready_if_pop : ready_if_keep;
      count     <= count_next;
      if (push) begin
        write_index <= ~write_index;
      end
      if (out_pop) begin
        read_index <= ~read_index;
      end
    end
  end

  assign in_ready  = ready_reg;
  assign out_valid = (count != 2'd0);

  // ENTRIES
  logic [WIDTH-1:0] entry [2];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] value;

    assign load     = push & (write_index == i[0]);
    assign entry[i] = value;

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
        value <= in_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          value <= in_data;
        end
      end
    end
  end

  // READ SELECT
  // A wide buffer copies its read select once for each COPY_WIDTH bits, so that no
  // single register drives the whole width.
  if (GROUPS == 1) begin : g_one_select
    assign out_data = entry[read_index];
  end else begin : g_select_copies
    (* keep *) logic [GROUPS-1:0] read_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_copy <= '0;
      end else begin
        read_copy <= read_copy ^ {GROUPS{out_pop}};
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LOW  = COPY_WIDTH * g;
      localparam int BITS = (WIDTH - LOW < COPY_WIDTH) ? WIDTH - LOW : COPY_WIDTH;

      assign out_data[LOW +: BITS] = read_copy[g] ? entry[1][LOW +: BITS] : entry[0][LOW +: BITS];
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) read_copy == {GROUPS{read_index}});
  end

endmodule
