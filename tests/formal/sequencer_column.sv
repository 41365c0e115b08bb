// The lane sequencer against its mutant with column's reset removed
// (tests/formal/sequencer_column_mutant.py), both on a front clock gated as in
// the lane, from the same start and the same reset, with every input free.
// After reset, every output but sample_column, sample_first and the low four
// bits of sample_x is equal at every cycle, and those three are equal whenever
// sample_valid is set. In the mutant, column keeps its value through reset and
// is loaded with 0 by the take that raises sample_valid.
//
// Every register of the sequencer reaches an output, so the claim is
// inductive as it stands. A start of zeros would hide the mutant, since column
// then stays 0 through reset, so the registers start free and are only
// assumed equal in the two copies.
module sequencer_column #(
  parameter int LANE   = 0,
  parameter int LANES  = 2,
  parameter bit BROKEN = 1'b0   // claim sample_column equal while sample_valid is low as well
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        advance,
  input logic [10:0] cfg_face_size,
  input logic [7:0]  cfg_guard,
  input logic        tile_valid,
  input logic [1:0]  tile_plane,
  input logic [2:0]  tile_face,
  input logic [7:0]  tile_x,
  input logic [7:0]  tile_y,
  input logic [4:0]  tile_slot
);

  // FRONT CLOCK
  logic front_clk;

  zpad_clock_gate u_front_gate (
    .clk (clk), .enable (advance), .rst_n (rst_n), .scan_en (scan_en), .gated_clk (front_clk));

  // START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // TWO COPIES
  logic        taken_a, taken_b, valid_a, valid_b, first_a, first_b, last_a, last_b;
  logic [10:0] face_size_a, face_size_b;
  logic [7:0]  guard_a, guard_b;
  logic [2:0]  face_a, face_b;
  logic [11:0] x_a, x_b, y_a, y_b;
  logic [1:0]  plane_a, plane_b;
  logic [4:0]  slot_a, slot_b;
  logic [3:0]  line_a, line_b, column_a, column_b;

  zpad_lane_sequencer #(.LANE (LANE), .LANES (LANES)) u_rtl (
    .clk (clk), .front_clk (front_clk), .rst_n (rst_n), .advance (advance),
    .cfg_face_size (cfg_face_size), .cfg_guard (cfg_guard),
    .tile_valid (tile_valid), .tile_plane (tile_plane), .tile_face (tile_face), .tile_x (tile_x),
    .tile_y (tile_y), .tile_slot (tile_slot), .tile_taken (taken_a),
    .sample_valid (valid_a), .sample_face_size (face_size_a), .sample_guard (guard_a),
    .sample_face (face_a), .sample_x (x_a), .sample_y (y_a), .sample_plane (plane_a),
    .sample_slot (slot_a), .sample_line (line_a), .sample_column (column_a),
    .sample_first (first_a), .sample_last (last_a));

  zpad_lane_sequencer_column_mutant #(.LANE (LANE), .LANES (LANES)) u_mutant (
    .clk (clk), .front_clk (front_clk), .rst_n (rst_n), .advance (advance),
    .cfg_face_size (cfg_face_size), .cfg_guard (cfg_guard),
    .tile_valid (tile_valid), .tile_plane (tile_plane), .tile_face (tile_face), .tile_x (tile_x),
    .tile_y (tile_y), .tile_slot (tile_slot), .tile_taken (taken_b),
    .sample_valid (valid_b), .sample_face_size (face_size_b), .sample_guard (guard_b),
    .sample_face (face_b), .sample_x (x_b), .sample_y (y_b), .sample_plane (plane_b),
    .sample_slot (slot_b), .sample_line (line_b), .sample_column (column_b),
    .sample_first (first_b), .sample_last (last_b));

  always_comb begin
    // Same start, then reset at the first clock edge
    if (!started) begin
      assume (!rst_n);
      assume (u_rtl.tile_taken == u_mutant.tile_taken && u_rtl.sample_valid == u_mutant.sample_valid &&
              u_rtl.sample_last == u_mutant.sample_last && u_rtl.row == u_mutant.row &&
              u_rtl.column == u_mutant.column && u_rtl.plane == u_mutant.plane && u_rtl.face == u_mutant.face &&
              u_rtl.column_tile == u_mutant.column_tile && u_rtl.row_tile == u_mutant.row_tile &&
              u_rtl.slot == u_mutant.slot && u_rtl.sample_face_size == u_mutant.sample_face_size &&
              u_rtl.sample_guard == u_mutant.sample_guard);
    end

    // Equal at every cycle
    if (started) begin
      assert (taken_a == taken_b && valid_a == valid_b && last_a == last_b && line_a == line_b);
      assert (face_size_a == face_size_b && guard_a == guard_b && face_a == face_b && plane_a == plane_b &&
              slot_a == slot_b && y_a == y_b && x_a[11:4] == x_b[11:4]);
    end

    // Equal while valid
    if (started && (valid_a || BROKEN)) begin
      assert (column_a == column_b && x_a[3:0] == x_b[3:0] && first_a == first_b);
    end
  end

endmodule
