// Source footprint of one guard tile: row groups, window and beat columns per source face.
module zpad_footprint (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [10:0]  face_size,
  input  logic [7:0]   guard,
  input  logic [2:0]   tile_face,
  input  logic [7:0]   tile_x,
  input  logic [7:0]   tile_y,
  input  logic [143:0] adjacency,
  output logic         done,
  output logic [1:0]   face_valid,
  output logic [2:0]   face [2],
  output logic [9:0]   group_low [2],
  output logic [9:0]   group_high [2],
  output logic [6:0]   column [2],
  output logic [1:0]   column_low [2],
  output logic [1:0]   column_high [2]
);

  localparam int POINTS = 6;

  // TILE REGISTER
  // The queue head is taken into registers at the start, so that the projection reads no logic of the
  // queue while it steps through the points.
  logic [10:0] tile_face_size;
  logic [7:0]  tile_guard;
  logic [2:0]  tile_source_face;
  logic [7:0]  tile_column;
  logic [7:0]  tile_row;

  always_ff @(posedge clk) begin
    if (start) begin
      tile_face_size   <= face_size;
      tile_guard       <= guard;
      tile_source_face <= tile_face;
      tile_column      <= tile_x;
      tile_row         <= tile_y;
    end
  end

  // POINT SEQUENCE
  // The projection picks the edge of each sample itself. The box of every
  // edge's samples is spanned by the corners of its region, which are the
  // tile's corners and, in a corner tile split by its diagonal, the two
  // samples next to the diagonal on the other side.
  logic       issuing;
  logic [2:0] point;
  logic       band_left;
  logic       band_top;
  logic [3:0] point_column;
  logic [3:0] point_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      point   <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      point   <= '0;
    end else if (issuing) begin
      issuing <= point != 3'(POINTS - 1);
      point   <= point + 3'd1;
    end
  end

  assign band_left = {tile_column, 4'd0} < 12'(tile_guard);
  assign band_top  = {tile_row, 4'd0} < 12'(tile_guard);

  always_comb begin
    case (point)
      3'd0: {point_column, point_row} = {4'd0, 4'd0};
      3'd1: {point_column, point_row} = {4'd15, 4'd0};
      3'd2: {point_column, point_row} = {4'd0, 4'd15};
      3'd3: {point_column, point_row} = {4'd15, 4'd15};
      3'd4: begin
        case ({band_left, band_top})
          2'b11:   {point_column, point_row} = {4'd1, 4'd0};
          2'b01:   {point_column, point_row} = {4'd14, 4'd0};
          2'b10:   {point_column, point_row} = {4'd1, 4'd15};
          default: {point_column, point_row} = {4'd0, 4'd1};
        endcase
      end
      default: begin
        case ({band_left, band_top})
          2'b11:   {point_column, point_row} = {4'd15, 4'd14};
          2'b01:   {point_column, point_row} = {4'd0, 4'd14};
          2'b10:   {point_column, point_row} = {4'd15, 4'd1};
          default: {point_column, point_row} = {4'd14, 4'd15};
        endcase
      end
    endcase
  end

  // PROJECTION
  logic               projected_valid;
  logic [2:0]         projected_face;
  logic signed [16:0] projected_x16;
  logic signed [16:0] projected_y16;
  logic [2:0]         projected_point;

  zpad_projection #(.TAG_WIDTH(3)) u_projection (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (1'b1),
    .in_valid     (issuing),
    .in_face_size (tile_face_size),
    .in_guard     (tile_guard),
    .in_face      (tile_source_face),
    .in_x         ({tile_column, point_column}),
    .in_y         ({tile_row, point_row}),
    .in_tag       (point),
    .adjacency    (adjacency),
    .out_valid    (projected_valid),
    .out_face     (projected_face),
    .out_x16      (projected_x16),
    .out_y16      (projected_y16),
    .out_tag      (projected_point)
  );

  // WINDOW STARTS
  // A window starts at clamp(i - 1, 0, N_p - 4) on each axis, in padded
  // coordinates, exactly as the lanes fold their taps. The bounds follow
  // the tile register and are settled long before the first projected point.
  logic signed [13:0] last_position;
  logic [11:0]        first_start;
  logic [11:0]        last_start;
  logic [11:0]        start_offset;

  always_ff @(posedge clk) begin
    last_position <= 14'(tile_face_size) - 14'sd3;
    first_start   <= 12'(tile_guard);
    last_start    <= 12'(tile_face_size) + 12'(tile_guard) - 12'd4;
    start_offset  <= 12'(tile_guard) - 12'd1;
  end

  function automatic logic [11:0] window_start(input logic signed [16:0] position16);
    logic signed [13:0] position;
    position = 14'(position16 >>> 4);
    if (position < 14'sd1) begin
      return first_start;
    end else if (position > last_position) begin
      return last_start;
    end else begin
      return 12'(position) + start_offset;
    end
  endfunction

  logic        sample_valid;
  logic [2:0]  sample_face;
  logic [11:0] sample_x;
  logic [11:0] sample_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= projected_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (projected_valid) begin
      sample_face <= projected_face;
      sample_x    <= window_start(projected_x16);
      sample_y    <= window_start(projected_y16);
    end
  end

  // BOXES PER FACE
  logic [1:0]  box_valid;
  logic [2:0]  box_face [2];
  logic [11:0] box_x_min [2];
  logic [11:0] box_x_max [2];
  logic [11:0] box_y_min [2];
  logic [11:0] box_y_max [2];
  logic [2:0]  sample_count;
  logic [1:0]  box_join;
  logic        boxes_done;

  assign box_join[0] = ~box_valid[0] | (box_face[0] == sample_face);
  assign box_join[1] = ~box_join[0] & (~box_valid[1] | (box_face[1] == sample_face));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      box_valid    <= '0;
      sample_count <= '0;
      boxes_done   <= 1'b0;
    end else begin
      boxes_done <= 1'b0;
      if (sample_valid) begin
        box_valid    <= box_valid | box_join;
        sample_count <= sample_count + 3'd1;
        boxes_done   <= sample_count == 3'(POINTS - 1);
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_box
    always_ff @(posedge clk) begin
      if (sample_valid && box_join[index]) begin
        box_face[index] <= sample_face;
        if (!box_valid[index] || sample_x < box_x_min[index]) begin
          box_x_min[index] <= sample_x;
        end
        if (!box_valid[index] || sample_x > box_x_max[index]) begin
          box_x_max[index] <= sample_x;
        end
        if (!box_valid[index] || sample_y < box_y_min[index]) begin
          box_y_min[index] <= sample_y;
        end
        if (!box_valid[index] || sample_y > box_y_max[index]) begin
          box_y_max[index] <= sample_y;
        end
      end
    end
  end

  // GROUPS AND COLUMNS
  // x0 is the multiple of 32 at or below the leftmost window start. Word k
  // starts at x0 + 9k, so a start at offset o from x0 uses word o / 9.
  // Words 0 to 3 begin in column 0, words 3, 6 and 7 end one column later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done       <= 1'b0;
      face_valid <= '0;
    end else begin
      done <= boxes_done;
      if (boxes_done) begin
        face_valid <= box_valid;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_face
    logic [11:0] line_last;
    logic [11:0] offset_low;
    logic [11:0] offset_high;

    assign line_last   = box_y_max[index] + 12'd3;
    assign offset_low  = {7'd0, box_x_min[index][4:0]};
    assign offset_high = box_x_max[index] - {box_x_min[index][11:5], 5'd0};

    always_ff @(posedge clk) begin
      if (boxes_done) begin
        face[index]        <= box_face[index];
        group_low[index]   <= box_y_min[index][11:2];
        group_high[index]  <= line_last[11:2];
        column[index]      <= box_x_min[index][11:5];
        column_low[index]  <= (offset_low <= 12'd35) ? 2'd0 : 2'd1;
        column_high[index] <= (offset_high <= 12'd26) ? 2'd0 : (offset_high <= 12'd53) ? 2'd1 : 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && boxes_done && box_valid[index]) begin
        assert (offset_high <= 12'd71)
          else $error("footprint on face %0d spans %0d samples, beyond the 72-sample window",
                      box_face[index], offset_high + 12'd4);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && sample_valid) begin
      assert (|box_join)
        else $error("tile projects onto more than two source faces");
    end
  end

endmodule
