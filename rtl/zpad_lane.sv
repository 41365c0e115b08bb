// One lane of the slice: projection, tag check, cache banks, bicubic filter and row buffer.
module zpad_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,              // synchronous
  input  logic         scan_en,

  input  logic [10:0]  cfg_face_size,      // luma N
  input  logic [7:0]   cfg_guard,          // luma G
  input  logic [143:0] cfg_adjacency,
  input  logic         clear,              // invalidates the held words

  // next tile, held until this lane takes it
  input  logic         tile_valid,
  input  logic [1:0]   tile_plane,
  input  logic [2:0]   tile_face,
  input  logic [7:0]   tile_x,
  input  logic [7:0]   tile_y,
  input  logic [4:0]   tile_slot,          // combiner slot
  output logic         tile_taken,

  // slot map of the oldest tile not yet released
  input  logic         map_valid,
  input  logic [15:0]  map_entry_valid,
  input  logic [2:0]   map_face [16],
  input  logic [9:0]   map_group [16],     // padded line / 4
  input  logic [6:0]   map_column [16],    // x0 / 32
  input  logic [4:0]   map_slot [16],      // cache slot
  output logic         tile_released,

  // fill writes, the same for both lanes
  input  logic [3:0]   fill_write_valid,
  input  logic [7:0]   fill_write_address [4],
  input  logic [127:0] fill_write_data [4],

  // finished rows
  output logic         row_valid,
  input  logic         row_ready,
  output logic [4:0]   row_slot,
  output logic [3:0]   row_line,
  output logic [159:0] row_data
);

  localparam int SAMPLE_TAG_WIDTH     = 14;                       // row end, slot, line, column
  localparam int PROJECTION_TAG_WIDTH = SAMPLE_TAG_WIDTH + 4;     // plane, first, last

  // PIPELINE ENABLES
  // The stages up to the tag check hold while the first sample of a tile waits for its map, and
  // the later stages run on so that the previous tile can drain and be released.
  logic advance;
  logic advance_front;
  logic fill_conflict;
  logic row_stall;
  logic map_wait;
  logic front_clk;
  logic back_clk;

  assign advance       = ~fill_conflict & ~row_stall;
  assign advance_front = advance & ~map_wait;

  zpad_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (advance_front),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  zpad_clock_gate u_back_gate (
    .clk       (clk),
    .enable    (advance),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  // SAMPLE ORDER
  logic        sample_valid;
  logic [10:0] sample_face_size;
  logic [7:0]  sample_guard;
  logic [2:0]  sample_face;
  logic [11:0] sample_x;
  logic [11:0] sample_y;
  logic [1:0]  sample_plane;
  logic [4:0]  sample_slot;
  logic [3:0]  sample_line;
  logic [3:0]  sample_column;
  logic        sample_first;
  logic        sample_last;

  zpad_lane_sequencer #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .front_clk        (front_clk),
    .rst_n            (rst_n),
    .advance          (advance_front),
    .cfg_face_size    (cfg_face_size),
    .cfg_guard        (cfg_guard),
    .tile_valid       (tile_valid),
    .tile_plane       (tile_plane),
    .tile_face        (tile_face),
    .tile_x           (tile_x),
    .tile_y           (tile_y),
    .tile_slot        (tile_slot),
    .tile_taken       (tile_taken),
    .sample_valid     (sample_valid),
    .sample_face_size (sample_face_size),
    .sample_guard     (sample_guard),
    .sample_face      (sample_face),
    .sample_x         (sample_x),
    .sample_y         (sample_y),
    .sample_plane     (sample_plane),
    .sample_slot      (sample_slot),
    .sample_line      (sample_line),
    .sample_column    (sample_column),
    .sample_first     (sample_first),
    .sample_last      (sample_last)
  );

  // PROJECTION
  // The projection and the filter run on gated clocks that already hold them, so their own enables
  // are tied high and synthesis drops the enable multiplexers.
  logic                            projected_valid;
  logic [2:0]                      projected_face;
  logic signed [16:0]              projected_x16;
  logic signed [16:0]              projected_y16;
  logic [PROJECTION_TAG_WIDTH-1:0] projected_tag;

  zpad_projection #(
    .TAG_WIDTH (PROJECTION_TAG_WIDTH)
  ) u_projection (
    .clk          (front_clk),
    .rst_n        (rst_n),
    .advance      (1'b1),
    .in_valid     (sample_valid),
    .in_face_size (sample_face_size),
    .in_guard     (sample_guard),
    .in_face      (sample_face),
    .in_x         (sample_x),
    .in_y         (sample_y),
    .in_tag       ({sample_plane, sample_first, sample_last, sample_column == 4'd15, sample_slot, sample_line, sample_column}),
    .adjacency    (cfg_adjacency),
    .out_valid    (projected_valid),
    .out_face     (projected_face),
    .out_x16      (projected_x16),
    .out_y16      (projected_y16),
    .out_tag      (projected_tag)
  );

  // TILE RELEASE
  // map_valid still shows the released tile's map in the cycle of tile_released, and falls in the
  // next one, so the map is taken as the new tile's only after it has been seen low.
  logic tile_open;
  logic tile_start;
  logic release_tile;
  logic release_pending;
  logic map_usable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_open       <= 1'b0;
      tile_released   <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      tile_released <= release_tile;
      if (release_tile) begin
        tile_open <= 1'b0;
      end else if (tile_start) begin
        tile_open <= 1'b1;
      end
      if (tile_released) begin
        release_pending <= 1'b1;
      end else if (!map_valid) begin
        release_pending <= 1'b0;
      end
    end
  end

  assign map_usable = map_valid & ~tile_released & ~release_pending;

  // STAGE T
  logic                        address_valid;
  logic [7:0]                  address_bank [4];
  logic [3:0]                  address_offset [4];
  logic [1:0]                  address_first_bank;
  logic signed [7:0]           address_coefficient_x [4];
  logic signed [7:0]           address_coefficient_y [4];
  logic [SAMPLE_TAG_WIDTH-1:0] address_tag;
  logic                        address_last;

  zpad_lane_t_stage #(
    .TAG_WIDTH (SAMPLE_TAG_WIDTH)
  ) u_t_stage (
    .front_clk             (front_clk),
    .back_clk              (back_clk),
    .rst_n                 (rst_n),
    .cfg_face_size         (cfg_face_size),
    .cfg_guard             (cfg_guard),
    .in_valid              (projected_valid),
    .in_face               (projected_face),
    .in_x16                (projected_x16),
    .in_y16                (projected_y16),
    .in_plane              (projected_tag[17:16]),
    .in_tag                (projected_tag[SAMPLE_TAG_WIDTH-1:0]),
    .in_first              (projected_tag[15]),
    .in_last               (projected_tag[14]),
    .map_usable            (map_usable),
    .tile_open             (tile_open),
    .map_entry_valid       (map_entry_valid),
    .map_face              (map_face),
    .map_group             (map_group),
    .map_column            (map_column),
    .map_slot              (map_slot),
    .map_wait              (map_wait),
    .tile_start            (tile_start),
    .advance               (advance),
    .address_valid         (address_valid),
    .address_bank          (address_bank),
    .address_offset        (address_offset),
    .address_first_bank    (address_first_bank),
    .address_coefficient_x (address_coefficient_x),
    .address_coefficient_y (address_coefficient_y),
    .address_tag           (address_tag),
    .address_last          (address_last)
  );

  // STAGE R
  logic                        window_valid;
  logic [9:0]                  window_sample [4][4];
  logic signed [7:0]           window_coefficient_x [4][4];
  logic signed [7:0]           window_coefficient_y [4];
  logic [SAMPLE_TAG_WIDTH-1:0] window_tag;

  zpad_lane_banks #(
    .TAG_WIDTH (SAMPLE_TAG_WIDTH)
  ) u_banks (
    .clk                   (clk),
    .back_clk              (back_clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .advance               (advance),
    .clear                 (clear),
    .address_valid         (address_valid),
    .address_bank          (address_bank),
    .address_offset        (address_offset),
    .address_first_bank    (address_first_bank),
    .address_coefficient_x (address_coefficient_x),
    .address_coefficient_y (address_coefficient_y),
    .address_tag           (address_tag),
    .address_last          (address_last),
    .fill_conflict         (fill_conflict),
    .release_tile          (release_tile),
    .fill_write_valid      (fill_write_valid),
    .fill_write_address    (fill_write_address),
    .fill_write_data       (fill_write_data),
    .window_valid          (window_valid),
    .window_sample         (window_sample),
    .window_coefficient_x  (window_coefficient_x),
    .window_coefficient_y  (window_coefficient_y),
    .window_tag            (window_tag)
  );

  // FILTER
  logic                        filtered_valid;
  logic [9:0]                  filtered_sample;
  logic [SAMPLE_TAG_WIDTH-1:0] filtered_tag;

  zpad_filter #(
    .TAG_WIDTH (SAMPLE_TAG_WIDTH)
  ) u_filter (
    .clk              (back_clk),
    .rst_n            (rst_n),
    .advance          (1'b1),
    .in_valid         (window_valid),
    .in_sample        (window_sample),
    .in_coefficient_x (window_coefficient_x),
    .in_coefficient_y (window_coefficient_y),
    .in_tag           (window_tag),
    .out_valid        (filtered_valid),
    .out_sample       (filtered_sample),
    .out_tag          (filtered_tag)
  );

  // ROW BUFFER
  zpad_lane_row_buffer u_row_buffer (
    .clk        (clk),
    .back_clk   (back_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_valid   (filtered_valid),
    .in_sample  (filtered_sample),
    .in_row_end (filtered_tag[13]),
    .in_slot    (filtered_tag[12:8]),
    .in_line    (filtered_tag[7:4]),
    .in_column  (filtered_tag[3:0]),
    .row_stall  (row_stall),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .row_slot   (row_slot),
    .row_line   (row_line),
    .row_data   (row_data)
  );

  // CHECKS
  map_held_in_tile: assert property (@(posedge clk) disable iff (!rst_n) (tile_open && !tile_released && !release_pending) |-> map_valid);

endmodule
