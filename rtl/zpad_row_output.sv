// Row output of the slice: takes the lanes' finished rows in turn and counts the rows of each tile.
module zpad_row_output #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // rows of the lanes
  input  logic [LANES-1:0] lane_row_valid,
  output logic [LANES-1:0] lane_row_ready,
  input  logic [4:0]       lane_row_slot [LANES],
  input  logic [3:0]       lane_row_line [LANES],
  input  logic [159:0]     lane_row_data [LANES],

  // slice port
  output logic             row_valid,
  input  logic             row_ready,          // straight from the top's register
  output logic [4:0]       row_slot,
  output logic [3:0]       row_line,
  output logic [159:0]     row_data,
  output logic             tile_done
);

  localparam int TURN_WIDTH = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int ROW_WIDTH  = 5 + 4 + 160;

  // LANE TURN
  // Lane l holds tile rows l, l + LANES and so on, so taking the lanes in turn keeps the rows in order.
  logic [TURN_WIDTH-1:0] turn;
  logic                  skid_valid;
  logic                  in_valid;
  logic                  in_fire;
  logic [ROW_WIDTH-1:0]  in_row;

  assign in_valid = lane_row_valid[turn];
  assign in_row   = {lane_row_slot[turn], lane_row_line[turn], lane_row_data[turn]};
  assign in_fire  = in_valid & ~skid_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row_ready[lane] = (turn == TURN_WIDTH'(lane)) & ~skid_valid;
    end
  end

  // SKID BUFFER
  // row_ready reaches the output register within the cycle, and the lanes see only the registered
  // skid state, so a row that was already on its way when the port stalled waits in the skid entry.
  logic                 output_free;
  logic                 output_load;
  logic [ROW_WIDTH-1:0] skid_row;
  logic                 skid_clk;

  assign output_free = ~row_valid | row_ready;
  assign output_load = output_free & (skid_valid | in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn       <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (in_fire) begin
        turn <= (turn == TURN_WIDTH'(LANES - 1)) ? '0 : turn + 1'b1;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (output_free) begin
      row_valid <= skid_valid | in_fire;
    end
  end

  // row_ready must not reach a clock gate, whose own clock runs well ahead of
  // the registers' from which the port budget counts. The output register
  // takes a load enable, and the skid entry is gated by in_fire alone: it is
  // written by every row that enters and read only while skid_valid is set.
  zpad_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (in_fire),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (skid_valid) begin
        {row_slot, row_line, row_data} <= skid_row;
      end else begin
        {row_slot, row_line, row_data} <= in_row;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_row <= in_row;
  end

  // TILE COUNT
  // Accepted rows are counted one cycle late from a register, so that row_ready reaches only the
  // output stage.
  logic [3:0] rows_done;
  logic       row_accepted;
  logic       row_taken;

  assign row_accepted = row_valid & row_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_taken <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      row_taken <= row_accepted;
      tile_done <= row_taken && (rows_done == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= 4'd0;
    end else if (row_taken) begin
      rows_done <= rows_done + 4'd1;
    end
  end

  // CHECKS
  rows_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    row_accepted |-> (row_line == rows_done + 4'(row_taken)));

endmodule
