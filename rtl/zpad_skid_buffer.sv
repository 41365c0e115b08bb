// Two-entry input buffer behind a registered ready, written straight from the port.
module zpad_skid_buffer #(
  parameter int WIDTH      = 24,
  parameter bit CLOCK_GATE = 1'b0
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

  // CONTROL
  logic       ready_reg;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       write_index;
  logic       read_index;
  logic       push;

  assign push       = in_valid & ready_reg;
  assign count_next = count + {1'b0, push} - {1'b0, out_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg   <= 1'b0;
      count       <= '0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      ready_reg <= (count_next != 2'd2);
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

  assign out_data = entry[read_index];

endmodule
