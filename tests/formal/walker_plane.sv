// The run walker against its mutant with the PLANE match inverted in the logic of
// interior_end (tests/formal/walker_plane_mutant.py): every output equal at every
// cycle after reset, for every configuration that the command parser accepts,
// held from start on.
//
// Besides the outputs, the bench asserts what makes the claim inductive: every
// register of the two copies is equal, but for interior_end in IDLE, where the
// mutant already loads it, and in PLANE and the ROW that follows it, where the
// mutant still holds the value that it loaded before PLANE; the
// RTL's tile counts are those of the current plane after PLANE; and PLANE starts
// a plane at row 0 of face 0, where side_row is false since G_p is at least 16.
module walker_plane #(
  parameter int FACE_SIZE_MIN  = 64,
  parameter int FACE_SIZE_MAX  = 1920,
  parameter int FACE_SIZE_STEP = 32,
  parameter int GUARD_MIN      = 32,
  parameter int GUARD_MAX      = 128,
  parameter bit INDUCTIVE      = 1'b1   // the assertions that make the claim inductive
) (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        advance,
  input logic [10:0] face_size,
  input logic [7:0]  guard
);

  // Both copies start from the same reset, and the configuration holds from the first cycle on.
  logic        started = 1'b0;
  logic [10:0] face_size_q;
  logic [7:0]  guard_q;
  always_ff @(posedge clk) begin
    started     <= 1'b1;
    face_size_q <= face_size;
    guard_q     <= guard;
  end

  // N a multiple of 32 from 64 to 1920; G a multiple of 32 from 32 to 128, at most N/2.
  always_comb begin
    assume (face_size % FACE_SIZE_STEP == 0 && face_size >= FACE_SIZE_MIN && face_size <= FACE_SIZE_MAX);
    assume (guard % 32 == 0 && guard >= GUARD_MIN && guard <= GUARD_MAX && 2 * guard <= face_size);
    if (!started) assume (!rst_n);
    if (started) assume (face_size == face_size_q && guard == guard_q);
  end

  logic       valid_a, valid_b, finished_a, finished_b;
  logic [1:0] plane_a, plane_b;
  logic [2:0] face_a, face_b, count_a, count_b;
  logic [7:0] ty_a, ty_b, tx_a, tx_b;

  zpad_run_walker u_rtl (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_face_size (face_size), .cfg_guard (guard),
    .run_valid (valid_a), .run_plane (plane_a), .run_face (face_a), .run_ty (ty_a), .run_tx (tx_a),
    .run_count (count_a), .advance (advance), .finished (finished_a));

  zpad_run_walker_plane_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .start (start), .cfg_face_size (face_size), .cfg_guard (guard),
    .run_valid (valid_b), .run_plane (plane_b), .run_face (face_b), .run_ty (ty_b), .run_tx (tx_b),
    .run_count (count_b), .advance (advance), .finished (finished_b));

  // The tile counts of a plane, as PLANE sets them.
  function automatic logic [7:0] guard_tiles_of(input logic [1:0] plane);
    return plane == 2'd0 ? {4'd0, guard[7:4]} : {5'd0, guard[7:5]};
  endfunction
  function automatic logic [7:0] interior_end_of(input logic [1:0] plane);
    return plane == 2'd0 ? {4'd0, guard[7:4]} + face_size[10:4] : {5'd0, guard[7:5]} + {2'd0, face_size[10:5]};
  endfunction
  function automatic logic [7:0] width_tiles_of(input logic [1:0] plane);
    return plane == 2'd0 ? {3'd0, guard[7:4], 1'b0} + face_size[10:4] : {4'd0, guard[7:5], 1'b0} + {2'd0, face_size[10:5]};
  endfunction

  localparam logic [2:0] IDLE = 3'd0, PLANE = 3'd1, ROW = 3'd2;

  logic fresh_row;
  assign fresh_row = u_rtl.state == ROW && u_rtl.run_ty == 8'd0 && u_rtl.run_face == 3'd0;

  always_comb begin
    if (started) begin
      // The claim: every output equal.
      assert (valid_a == valid_b && finished_a == finished_b && plane_a == plane_b && face_a == face_b &&
              ty_a == ty_b && tx_a == tx_b && count_a == count_b);
    end
    if (started && INDUCTIVE) begin
      // What makes it inductive.
      assert (u_rtl.state == u_mutant.state && u_rtl.guard_tiles == u_mutant.guard_tiles &&
              u_rtl.width_tiles == u_mutant.width_tiles && u_rtl.segment_end == u_mutant.segment_end &&
              u_rtl.side_row == u_mutant.side_row);
      assert (u_rtl.state <= 3'd5 && u_rtl.run_plane <= 2'd2);
      if (u_rtl.state != IDLE && u_rtl.state != PLANE && !fresh_row) assert (u_rtl.interior_end == u_mutant.interior_end);
      if (u_rtl.state != IDLE && u_rtl.state != PLANE) begin
        assert (u_rtl.guard_tiles == guard_tiles_of(u_rtl.run_plane));
        assert (u_rtl.interior_end == interior_end_of(u_rtl.run_plane));
        assert (u_rtl.width_tiles == width_tiles_of(u_rtl.run_plane));
      end
      if (u_rtl.state == PLANE) assert (u_rtl.run_ty == 8'd0 && u_rtl.run_face == 3'd0);
    end
  end

endmodule
