// Row groups of the footprint under every legal configuration.
module footprint_groups #(
  parameter FACE_SIZE_MAX = 1920
) (
  input         clk,
  input         rst_n,
  input         start,
  input  [10:0] face_size,
  input  [7:0]  guard,
  input  [2:0]  tile_face,
  input  [7:0]  tile_x,
  input  [7:0]  tile_y,
  input [143:0] adjacency
);

  wire        done;
  wire [1:0]  face_valid;
  wire [5:0]  face;
  wire [19:0] group_low;
  wire [19:0] group_high;
  wire [13:0] column;
  wire [3:0]  column_low;
  wire [3:0]  column_high;

  zpad_footprint u_footprint (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .face_size   (face_size),
    .guard       (guard),
    .tile_face   (tile_face),
    .tile_x      (tile_x),
    .tile_y      (tile_y),
    .adjacency   (adjacency),
    .done        (done),
    .face_valid  (face_valid),
    .face        (face),
    .group_low   (group_low),
    .group_high  (group_high),
    .column      (column),
    .column_low  (column_low),
    .column_high (column_high)
  );

  // The walker passes N or N/2 and G or G/2 of a configuration that the parser accepted.
  always @* begin
    assume (face_size >= 11'd32 && face_size <= FACE_SIZE_MAX);
    assume (guard >= 8'd16 && guard <= 8'd128);
  end

  // Bit 9 of either face's row group is never set, so a mutant that forces it to 0 changes nothing.
  always @* begin
    assert (!group_low[9] && !group_low[19]);
  end

endmodule
