// Sample order of one lane: takes tile descriptors and steps through its rows of each tile.
module zpad_lane_sequencer #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        front_clk,          // runs only when the front stages advance
  input  logic        rst_n,
  input  logic        advance,            // front enable, for the take pulse

  input  logic [10:0] cfg_face_size,
  input  logic [7:0]  cfg_guard,

  input  logic        tile_valid,
  input  logic [1:0]  tile_plane,
  input  logic [2:0]  tile_face,
  input  logic [7:0]  tile_x,
  input  logic [7:0]  tile_y,
  input  logic [4:0]  tile_slot,
  output logic        tile_taken,

  output logic        sample_valid,
  output logic [10:0] sample_face_size,
  output logic [7:0]  sample_guard,
  output logic [2:0]  sample_face,
  output logic [11:0] sample_x,
  output logic [11:0] sample_y,
  output logic [1:0]  sample_plane,
  output logic [4:0]  sample_slot,
  output logic [3:0]  sample_line,
  output logic [3:0]  sample_column,
  output logic        sample_first,
  output logic        sample_last
);

  localparam logic [3:0] FIRST_ROW = 4'(LANE);
  localparam logic [3:0] LAST_ROW  = 4'(16 - LANES + LANE);
  localparam logic [3:0] ROW_STEP  = 4'(LANES);

  logic       take;
  logic [1:0] plane;
  logic [2:0] face;
  logic [7:0] column_tile;
  logic [7:0] row_tile;
  logic [4:0] slot;
  logic [3:0] row;
  logic [3:0] column;

  assign sample_first = (row == FIRST_ROW) && (column == 4'd0);
  assign take         = tile_valid & (~sample_valid | sample_last);

  // TILE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_taken <= 1'b0;
    end else begin
      tile_taken <= take & advance;
    end
  end

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
      row          <= FIRST_ROW;
      column       <= 4'd0;
    end else if (take) begin
      sample_valid <= 1'b1;
      sample_last  <= 1'b0;
      row          <= FIRST_ROW;
      column       <= 4'd0;
    end else if (sample_valid) begin
      if (sample_last) begin
        sample_valid <= 1'b0;
      end
      // The last-sample flag is registered so that the take decision starts at a flop.
      sample_last <= (row == LAST_ROW) && (column == 4'd14);
      column <= column + 4'd1;
      if (column == 4'd15) begin
        row <= row + ROW_STEP;
      end
    end
  end

  // DESCRIPTOR
  always_ff @(posedge front_clk) begin
    if (take) begin
      plane       <= tile_plane;
      face        <= tile_face;
      column_tile <= tile_x;
      row_tile    <= tile_y;
      slot        <= tile_slot;
      if (tile_plane == 2'd0) begin
        sample_face_size <= cfg_face_size;
        sample_guard     <= cfg_guard;
      end else begin
        sample_face_size <= {1'b0, cfg_face_size[10:1]};
        sample_guard     <= {1'b0, cfg_guard[7:1]};
      end
    end
  end

  // PADDED POSITION
  assign sample_face      = face;
  assign sample_x         = {column_tile, column};
  assign sample_y         = {row_tile, row};
  assign sample_plane     = plane;
  assign sample_slot      = slot;
  assign sample_line      = row;
  assign sample_column    = column;

endmodule
