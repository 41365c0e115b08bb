// Slice partition: tile queue, walker, cache tags, fill path, the lanes and the row output.
module zpad_slice #(
  parameter int LANES_PER_SLICE = 2
) (
  input  logic         clk,
  input  logic         rst_n,              // synchronous, from the top's reset pipeline

  input  logic         tile_valid,
  input  logic [1:0]   tile_plane,
  input  logic [2:0]   tile_face,
  input  logic [7:0]   tile_x,
  input  logic [7:0]   tile_y,
  input  logic [4:0]   tile_slot,
  output logic         tile_credit,
  output logic         tile_done,

  output logic         rreq_valid,
  input  logic         rreq_ready,
  output logic [1:0]   rreq_plane,
  output logic [2:0]   rreq_face,
  output logic [11:0]  rreq_line,
  output logic [6:0]   rreq_column,

  input  logic         fill_valid,
  input  logic [319:0] fill_data,

  output logic         row_valid,
  input  logic         row_ready,
  output logic [4:0]   row_slot,
  output logic [3:0]   row_line,
  output logic [159:0] row_data,

  input  logic [10:0]  cfg_face_size,
  input  logic [7:0]   cfg_guard,
  input  logic [143:0] cfg_adjacency,
  input  logic         cfg_clear,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = LANES_PER_SLICE;

  // RESET
  // rst_n is registered at the port corner and again for each unit, so the units see it two cycles
  // late. The tile port register alone takes rst_n itself, so that a tile offered in the first cycle
  // after reset is held until the queue leaves reset. Test mode holds every reset released, since
  // these registers shift scan data.
  localparam int UNITS = LANES + 4;                    // walker, tags, fill path, row output, lanes

  logic             port_reset_n;
  logic             corner_reset;
  logic [UNITS-1:0] unit_reset;
  logic             queue_reset_n;
  logic             walker_reset_n;
  logic             tags_reset_n;
  logic             fill_reset_n;
  logic             row_reset_n;
  logic [LANES-1:0] lane_reset_n;

  assign port_reset_n = rst_n | test_mode;

  always_ff @(posedge clk) begin
    corner_reset <= rst_n;
  end

  always_ff @(posedge clk) begin
    unit_reset <= {UNITS{corner_reset}};
  end

  assign queue_reset_n  = corner_reset | test_mode;
  assign walker_reset_n = unit_reset[0] | test_mode;
  assign tags_reset_n   = unit_reset[1] | test_mode;
  assign fill_reset_n   = unit_reset[2] | test_mode;
  assign row_reset_n    = unit_reset[3] | test_mode;
  assign lane_reset_n   = unit_reset[UNITS-1:4] | {LANES{test_mode}};

  // SCAN
  // The chains are stitched after placement, and scan_in is read only by them.
  assign scan_out = 8'd0;

  // CONFIGURATION PORT REGISTERS
  logic [10:0]  face_size;
  logic [7:0]   guard;
  logic [143:0] adjacency;
  logic         clear;

  always_ff @(posedge clk) begin
    face_size <= cfg_face_size;
    guard     <= cfg_guard;
    adjacency <= cfg_adjacency;
  end

  always_ff @(posedge clk) begin
    if (!queue_reset_n) begin
      clear <= 1'b0;
    end else begin
      clear <= cfg_clear;
    end
  end

  // TILE QUEUE
  logic       queue_valid;
  logic [1:0] queue_plane;
  logic [2:0] queue_face;
  logic [7:0] queue_x;
  logic [7:0] queue_y;
  logic [4:0] queue_slot;
  logic       queue_pop;

  zpad_tile_queue u_tile_queue (
    .clk         (clk),
    .rst_n       (queue_reset_n),
    .port_rst_n  (port_reset_n),
    .tile_valid  (tile_valid),
    .tile_plane  (tile_plane),
    .tile_face   (tile_face),
    .tile_x      (tile_x),
    .tile_y      (tile_y),
    .tile_slot   (tile_slot),
    .tile_credit (tile_credit),
    .head_valid  (queue_valid),
    .head_plane  (queue_plane),
    .head_face   (queue_face),
    .head_x      (queue_x),
    .head_y      (queue_y),
    .head_slot   (queue_slot),
    .head_pop    (queue_pop)
  );

  // TILE WALKER
  logic [LANES-1:0] lane_tile_valid;
  logic [1:0]       lane_tile_plane;
  logic [2:0]       lane_tile_face;
  logic [7:0]       lane_tile_x;
  logic [7:0]       lane_tile_y;
  logic [4:0]       lane_tile_slot;
  logic [LANES-1:0] lane_tile_taken;
  logic [LANES-1:0] map_valid;
  logic [15:0]      map_entry_valid;
  logic [2:0]       map_face [16];
  logic [9:0]       map_group [16];
  logic [6:0]       map_column [16];
  logic [4:0]       map_slot [16];
  logic [LANES-1:0] lane_tile_released;

  logic             lookup_valid;
  logic [1:0]       lookup_plane;
  logic [2:0]       lookup_face;
  logic [9:0]       lookup_group;
  logic [6:0]       lookup_column;
  logic             result_valid;
  logic             result_hit;
  logic [4:0]       result_slot;
  logic [1:0]       result_column_low;
  logic [1:0]       result_column_high;
  logic             victim_valid;
  logic             write_valid;
  logic [4:0]       write_slot;
  logic [1:0]       write_column_low;
  logic [1:0]       write_column_high;
  logic             release_current;
  logic             promote_next;

  logic             request_valid;
  logic             request_ready;
  logic [1:0]       request_plane;
  logic [2:0]       request_face;
  logic [11:0]      request_line;
  logic [6:0]       request_column;

  logic             descriptor_push;
  logic [4:0]       descriptor_slot;
  logic [1:0]       descriptor_column;
  logic [1:0]       descriptor_bank;
  logic             descriptor_full;
  logic [2:0]       beats_written;

  zpad_tile_walker #(
    .LANES (LANES)
  ) u_tile_walker (
    .clk                (clk),
    .rst_n              (walker_reset_n),
    .scan_en            (scan_en),
    .cfg_face_size      (face_size),
    .cfg_guard          (guard),
    .cfg_adjacency      (adjacency),
    .queue_valid        (queue_valid),
    .queue_plane        (queue_plane),
    .queue_face         (queue_face),
    .queue_x            (queue_x),
    .queue_y            (queue_y),
    .queue_slot         (queue_slot),
    .queue_pop          (queue_pop),
    .tile_valid         (lane_tile_valid),
    .tile_plane         (lane_tile_plane),
    .tile_face          (lane_tile_face),
    .tile_x             (lane_tile_x),
    .tile_y             (lane_tile_y),
    .tile_slot          (lane_tile_slot),
    .tile_taken         (lane_tile_taken),
    .map_valid          (map_valid),
    .map_entry_valid    (map_entry_valid),
    .map_face           (map_face),
    .map_group          (map_group),
    .map_column         (map_column),
    .map_slot           (map_slot),
    .tile_released      (lane_tile_released),
    .lookup_valid       (lookup_valid),
    .lookup_plane       (lookup_plane),
    .lookup_face        (lookup_face),
    .lookup_group       (lookup_group),
    .lookup_column      (lookup_column),
    .result_valid       (result_valid),
    .result_hit         (result_hit),
    .result_slot        (result_slot),
    .result_column_low  (result_column_low),
    .result_column_high (result_column_high),
    .victim_valid       (victim_valid),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_column_low   (write_column_low),
    .write_column_high  (write_column_high),
    .release_current    (release_current),
    .promote_next       (promote_next),
    .descriptor_push    (descriptor_push),
    .descriptor_slot    (descriptor_slot),
    .descriptor_column  (descriptor_column),
    .descriptor_bank    (descriptor_bank),
    .descriptor_full    (descriptor_full),
    .beats_written      (beats_written),
    .rreq_valid         (request_valid),
    .rreq_ready         (request_ready),
    .rreq_plane         (request_plane),
    .rreq_face          (request_face),
    .rreq_line          (request_line),
    .rreq_column        (request_column)
  );

  // READ REQUEST PORT
  zpad_slice_skid_buffer #(
    .WIDTH (24)
  ) u_request_port (
    .clk        (clk),
    .rst_n      (walker_reset_n),
    .in_valid   (request_valid),
    .in_ready   (request_ready),
    .in_data    ({request_plane, request_face, request_line, request_column}),
    .out_valid  (rreq_valid),
    .out_ready  (rreq_ready),
    .out_data   ({rreq_plane, rreq_face, rreq_line, rreq_column})
  );

  // CACHE TAGS
  zpad_cache_tags u_cache_tags (
    .clk                (clk),
    .rst_n              (tags_reset_n),
    .clear              (clear),
    .lookup_valid       (lookup_valid),
    .lookup_plane       (lookup_plane),
    .lookup_face        (lookup_face),
    .lookup_group       (lookup_group),
    .lookup_column      (lookup_column),
    .result_valid       (result_valid),
    .result_hit         (result_hit),
    .result_slot        (result_slot),
    .result_column_low  (result_column_low),
    .result_column_high (result_column_high),
    .victim_valid       (victim_valid),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_column_low   (write_column_low),
    .write_column_high  (write_column_high),
    .release_current    (release_current),
    .promote_next       (promote_next)
  );

  // FILL PATH
  logic [3:0]   fill_write_valid;
  logic [7:0]   fill_write_address [4];
  logic [127:0] fill_write_data [4];

  zpad_fill_path u_fill_path (
    .clk                (clk),
    .rst_n              (fill_reset_n),
    .scan_en            (scan_en),
    .descriptor_push    (descriptor_push),
    .descriptor_slot    (descriptor_slot),
    .descriptor_column  (descriptor_column),
    .descriptor_bank    (descriptor_bank),
    .descriptor_full    (descriptor_full),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_write_valid   (fill_write_valid),
    .fill_write_address (fill_write_address),
    .fill_write_data    (fill_write_data),
    .beats_written      (beats_written)
  );

  // LANES
  logic [LANES-1:0] lane_row_valid;
  logic [LANES-1:0] lane_row_ready;
  logic [4:0]       lane_row_slot [LANES];
  logic [3:0]       lane_row_line [LANES];
  logic [159:0]     lane_row_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zpad_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk                (clk),
      .rst_n              (lane_reset_n[lane]),
      .scan_en            (scan_en),
      .cfg_face_size      (face_size),
      .cfg_guard          (guard),
      .cfg_adjacency      (adjacency),
      .clear              (clear),
      .tile_valid         (lane_tile_valid[lane]),
      .tile_plane         (lane_tile_plane),
      .tile_face          (lane_tile_face),
      .tile_x             (lane_tile_x),
      .tile_y             (lane_tile_y),
      .tile_slot          (lane_tile_slot),
      .tile_taken         (lane_tile_taken[lane]),
      .map_valid          (map_valid[lane]),
      .map_entry_valid    (map_entry_valid),
      .map_face           (map_face),
      .map_group          (map_group),
      .map_column         (map_column),
      .map_slot           (map_slot),
      .tile_released      (lane_tile_released[lane]),
      .fill_write_valid   (fill_write_valid),
      .fill_write_address (fill_write_address),
      .fill_write_data    (fill_write_data),
      .row_valid          (lane_row_valid[lane]),
      .row_ready          (lane_row_ready[lane]),
      .row_slot           (lane_row_slot[lane]),
      .row_line           (lane_row_line[lane]),
      .row_data           (lane_row_data[lane])
    );
  end

  // ROW OUTPUT
  zpad_row_output #(
    .LANES (LANES)
  ) u_row_output (
    .clk            (clk),
    .rst_n          (row_reset_n),
    .scan_en        (scan_en),
    .lane_row_valid (lane_row_valid),
    .lane_row_ready (lane_row_ready),
    .lane_row_slot  (lane_row_slot),
    .lane_row_line  (lane_row_line),
    .lane_row_data  (lane_row_data),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_slot       (row_slot),
    .row_line       (row_line),
    .row_data       (row_data),
    .tile_done      (tile_done)
  );

endmodule
