// Top level of Zeunerite-PAD with the command and status streams, tile dispatch, frame port and four slices.
module zpad_top (
  input  logic         clk,
  input  logic         rst_n,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // FRAME PORT
  output logic [1:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [1:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic [1:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [1:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // COMMAND STREAM
  input  logic [63:0]  s_axis_cmd_tdata,
  input  logic         s_axis_cmd_tvalid,
  output logic         s_axis_cmd_tready,
  input  logic         s_axis_cmd_tlast,

  // STATUS STREAM
  output logic [31:0]  m_axis_sts_tdata,
  output logic         m_axis_sts_tvalid,
  input  logic         m_axis_sts_tready,
  output logic         m_axis_sts_tlast
);

  // RESET
  // The frame port and the streams have synchronizers of their own beside their
  // pins, which gate their valid and ready outputs. A copy may release a cycle
  // after the others, which no port shows, since the pipelined reset that holds
  // every valid and ready register releases two cycles later.
  logic       rst_n_sync;
  logic       frame_port_enable;
  logic       stream_port_enable;
  logic       reset_stage;
  logic       top_rst_n;
  logic [3:0] slice_rst_n;

  zpad_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  zpad_reset_sync u_frame_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (frame_port_enable)
  );

  zpad_reset_sync u_stream_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (stream_port_enable)
  );

  always_ff @(posedge clk) begin
    reset_stage <= rst_n_sync;
    top_rst_n   <= reset_stage;
    slice_rst_n <= {4{reset_stage}};
  end

  // READ AND RESPONSE READY
  logic rready_reg;
  logic bready_reg;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      rready_reg <= 1'b0;
      bready_reg <= 1'b0;
    end else begin
      rready_reg <= 1'b1;
      bready_reg <= 1'b1;
    end
  end

  assign m_axi_rready = rready_reg & frame_port_enable;
  assign m_axi_bready = bready_reg & frame_port_enable;

  // FIXED FIELDS
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd6;
  assign m_axi_arburst = 2'd1;
  assign m_axi_awid    = 2'd0;
  assign m_axi_awsize  = 3'd6;
  assign m_axi_awburst = 2'd1;

  // COMMAND PARSER
  logic         status_reserve;
  logic         status_release;
  logic         event_valid;
  logic [31:0]  event_word;
  logic         status_room_next;
  logic         pad_running;
  logic         pad_start;
  logic [15:0]  pad_tag;
  logic [10:0]  cfg_face_size;
  logic [7:0]   cfg_guard;
  logic [119:0] cfg_base;
  logic [95:0]  cfg_stride;
  logic [47:0]  cfg_pitch;

  logic [3:0][10:0]  slice_face_size;
  logic [3:0][7:0]   slice_guard;
  logic [3:0][143:0] slice_adjacency;

  zpad_cmd_parser u_cmd_parser (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .port_enable       (stream_port_enable),
    .s_axis_cmd_tdata  (s_axis_cmd_tdata),
    .s_axis_cmd_tvalid (s_axis_cmd_tvalid),
    .s_axis_cmd_tready (s_axis_cmd_tready),
    .s_axis_cmd_tlast  (s_axis_cmd_tlast),
    .status_reserve    (status_reserve),
    .status_release    (status_release),
    .event_valid       (event_valid),
    .event_word        (event_word),
    .status_room_next  (status_room_next),
    .pad_running       (pad_running),
    .pad_start         (pad_start),
    .pad_tag           (pad_tag),
    .cfg_face_size     (cfg_face_size),
    .cfg_guard         (cfg_guard),
    .cfg_base          (cfg_base),
    .cfg_stride        (cfg_stride),
    .cfg_pitch         (cfg_pitch),
    .slice_face_size   (slice_face_size),
    .slice_guard       (slice_guard),
    .slice_adjacency   (slice_adjacency)
  );

  // STATUS
  logic        finish_valid;
  logic        finish_ready;
  logic [31:0] finish_word;

  zpad_status u_status (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .port_enable       (stream_port_enable),
    .reserve           (status_reserve),
    .release_slot      (status_release),
    .event_valid       (event_valid),
    .event_word        (event_word),
    .room_next         (status_room_next),
    .finish_valid      (finish_valid),
    .finish_ready      (finish_ready),
    .finish_word       (finish_word),
    .m_axis_sts_tdata  (m_axis_sts_tdata),
    .m_axis_sts_tvalid (m_axis_sts_tvalid),
    .m_axis_sts_tready (m_axis_sts_tready),
    .m_axis_sts_tlast  (m_axis_sts_tlast)
  );

  // TILE DISPATCHER
  logic        cfg_clear;
  logic        run_start;
  logic [5:0]  free_slots;
  logic        reserve_valid;
  logic [2:0]  reserve_count;
  logic        write_finished;
  logic        read_error;
  logic        write_error;
  logic [3:0]  tile_valid;
  logic [7:0]  tile_plane;
  logic [11:0] tile_face;
  logic [31:0] tile_x;
  logic [31:0] tile_y;
  logic [19:0] tile_slot;
  logic [3:0]  tile_credit;
  logic [3:0]  tile_done;

  zpad_dispatcher u_dispatcher (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .pad_start      (pad_start),
    .pad_tag        (pad_tag),
    .cfg_face_size  (cfg_face_size),
    .cfg_guard      (cfg_guard),
    .pad_running    (pad_running),
    .cfg_clear      (cfg_clear),
    .run_start      (run_start),
    .free_slots     (free_slots),
    .reserve_valid  (reserve_valid),
    .reserve_count  (reserve_count),
    .write_finished (write_finished),
    .read_error     (read_error),
    .write_error    (write_error),
    .finish_valid   (finish_valid),
    .finish_ready   (finish_ready),
    .finish_word    (finish_word),
    .tile_valid     (tile_valid),
    .tile_plane     (tile_plane),
    .tile_face      (tile_face),
    .tile_x         (tile_x),
    .tile_y         (tile_y),
    .tile_slot      (tile_slot),
    .tile_credit    (tile_credit),
    .tile_done      (tile_done)
  );

  // READ ARBITER
  logic [3:0]  rreq_valid;
  logic [3:0]  rreq_ready;
  logic [7:0]  rreq_plane;
  logic [11:0] rreq_face;
  logic [47:0] rreq_line;
  logic [27:0] rreq_column;
  logic        ar_credit_available;
  logic        ar_credit_take;
  logic        ar_push_valid;
  logic [41:0] ar_push_data;
  logic [41:0] ar_out;

  zpad_read_arbiter u_read_arbiter (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .cfg_base         (cfg_base),
    .cfg_stride       (cfg_stride),
    .cfg_pitch        (cfg_pitch),
    .rreq_valid       (rreq_valid),
    .rreq_ready       (rreq_ready),
    .rreq_plane       (rreq_plane),
    .rreq_face        (rreq_face),
    .rreq_line        (rreq_line),
    .rreq_column      (rreq_column),
    .credit_available (ar_credit_available),
    .credit_take      (ar_credit_take),
    .ar_valid         (ar_push_valid),
    .ar_data          (ar_push_data)
  );

  // Nine credits cover the loop from the grant through the address pipe to the
  // output stage and back, so that a read can leave in every cycle.
  zpad_port_channel #(
    .WIDTH      (42),
    .DEPTH      (9),
    .TAG_WIDTH  (1),
    .CLOCK_GATE (1'b0)
  ) u_ar_channel (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .scan_en          (scan_en),
    .port_enable      (frame_port_enable),
    .credit_available (ar_credit_available),
    .credit_take      (ar_credit_take),
    .push_valid       (ar_push_valid),
    .push_data        (ar_push_data),
    .out_valid        (m_axi_arvalid),
    .out_data         (ar_out),
    .out_ready        (m_axi_arready),
    .accepted         (),
    .accepted_tag     ()
  );

  assign m_axi_araddr = ar_out[41:2];
  assign m_axi_arid   = ar_out[1:0];

  // FILL BROADCAST
  logic [3:0]        fill_valid;
  logic [3:0][319:0] fill_data;

  zpad_fill_broadcast u_fill_broadcast (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .scan_en    (scan_en),
    .rvalid     (m_axi_rvalid & m_axi_rready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .read_error (read_error)
  );

  // WRITE COMBINER
  logic [3:0]   row_valid;
  logic [3:0]   row_ready;
  logic [19:0]  row_slot;
  logic [15:0]  row_line;
  logic [639:0] row_data;

  zpad_write_combiner u_write_combiner (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .port_enable    (frame_port_enable),
    .cfg_face_size  (cfg_face_size),
    .cfg_guard      (cfg_guard),
    .cfg_base       (cfg_base),
    .cfg_stride     (cfg_stride),
    .cfg_pitch      (cfg_pitch),
    .run_start      (run_start),
    .reserve_valid  (reserve_valid),
    .reserve_count  (reserve_count),
    .free_slots     (free_slots),
    .write_finished (write_finished),
    .write_error    (write_error),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_slot       (row_slot),
    .row_line       (row_line),
    .row_data       (row_data),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .b_transfer     (m_axi_bvalid & m_axi_bready),
    .m_axi_bresp    (m_axi_bresp)
  );

  // SLICES
  // u_slice0 is NW, u_slice1 SW, u_slice2 NE and u_slice3 SE.
  assign scan_out[7:0] = 8'd0;

  zpad_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .tile_valid    (tile_valid[0]),
    .tile_plane    (tile_plane[0 +: 2]),
    .tile_face     (tile_face[0 +: 3]),
    .tile_x        (tile_x[0 +: 8]),
    .tile_y        (tile_y[0 +: 8]),
    .tile_slot     (tile_slot[0 +: 5]),
    .tile_credit   (tile_credit[0]),
    .tile_done     (tile_done[0]),
    .rreq_valid    (rreq_valid[0]),
    .rreq_ready    (rreq_ready[0]),
    .rreq_plane    (rreq_plane[0 +: 2]),
    .rreq_face     (rreq_face[0 +: 3]),
    .rreq_line     (rreq_line[0 +: 12]),
    .rreq_column   (rreq_column[0 +: 7]),
    .fill_valid    (fill_valid[0]),
    .fill_data     (fill_data[0]),
    .row_valid     (row_valid[0]),
    .row_ready     (row_ready[0]),
    .row_slot      (row_slot[0 +: 5]),
    .row_line      (row_line[0 +: 4]),
    .row_data      (row_data[0 +: 160]),
    .cfg_face_size (slice_face_size[0]),
    .cfg_guard     (slice_guard[0]),
    .cfg_adjacency (slice_adjacency[0]),
    .cfg_clear     (cfg_clear),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[8 +: 8]),
    .scan_out      (scan_out[8 +: 8])
  );

  zpad_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .tile_valid    (tile_valid[1]),
    .tile_plane    (tile_plane[2 +: 2]),
    .tile_face     (tile_face[3 +: 3]),
    .tile_x        (tile_x[8 +: 8]),
    .tile_y        (tile_y[8 +: 8]),
    .tile_slot     (tile_slot[5 +: 5]),
    .tile_credit   (tile_credit[1]),
    .tile_done     (tile_done[1]),
    .rreq_valid    (rreq_valid[1]),
    .rreq_ready    (rreq_ready[1]),
    .rreq_plane    (rreq_plane[2 +: 2]),
    .rreq_face     (rreq_face[3 +: 3]),
    .rreq_line     (rreq_line[12 +: 12]),
    .rreq_column   (rreq_column[7 +: 7]),
    .fill_valid    (fill_valid[1]),
    .fill_data     (fill_data[1]),
    .row_valid     (row_valid[1]),
    .row_ready     (row_ready[1]),
    .row_slot      (row_slot[5 +: 5]),
    .row_line      (row_line[4 +: 4]),
    .row_data      (row_data[160 +: 160]),
    .cfg_face_size (slice_face_size[1]),
    .cfg_guard     (slice_guard[1]),
    .cfg_adjacency (slice_adjacency[1]),
    .cfg_clear     (cfg_clear),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[16 +: 8]),
    .scan_out      (scan_out[16 +: 8])
  );

  zpad_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .tile_valid    (tile_valid[2]),
    .tile_plane    (tile_plane[4 +: 2]),
    .tile_face     (tile_face[6 +: 3]),
    .tile_x        (tile_x[16 +: 8]),
    .tile_y        (tile_y[16 +: 8]),
    .tile_slot     (tile_slot[10 +: 5]),
    .tile_credit   (tile_credit[2]),
    .tile_done     (tile_done[2]),
    .rreq_valid    (rreq_valid[2]),
    .rreq_ready    (rreq_ready[2]),
    .rreq_plane    (rreq_plane[4 +: 2]),
    .rreq_face     (rreq_face[6 +: 3]),
    .rreq_line     (rreq_line[24 +: 12]),
    .rreq_column   (rreq_column[14 +: 7]),
    .fill_valid    (fill_valid[2]),
    .fill_data     (fill_data[2]),
    .row_valid     (row_valid[2]),
    .row_ready     (row_ready[2]),
    .row_slot      (row_slot[10 +: 5]),
    .row_line      (row_line[8 +: 4]),
    .row_data      (row_data[320 +: 160]),
    .cfg_face_size (slice_face_size[2]),
    .cfg_guard     (slice_guard[2]),
    .cfg_adjacency (slice_adjacency[2]),
    .cfg_clear     (cfg_clear),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[24 +: 8]),
    .scan_out      (scan_out[24 +: 8])
  );

  zpad_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .tile_valid    (tile_valid[3]),
    .tile_plane    (tile_plane[6 +: 2]),
    .tile_face     (tile_face[9 +: 3]),
    .tile_x        (tile_x[24 +: 8]),
    .tile_y        (tile_y[24 +: 8]),
    .tile_slot     (tile_slot[15 +: 5]),
    .tile_credit   (tile_credit[3]),
    .tile_done     (tile_done[3]),
    .rreq_valid    (rreq_valid[3]),
    .rreq_ready    (rreq_ready[3]),
    .rreq_plane    (rreq_plane[6 +: 2]),
    .rreq_face     (rreq_face[9 +: 3]),
    .rreq_line     (rreq_line[36 +: 12]),
    .rreq_column   (rreq_column[21 +: 7]),
    .fill_valid    (fill_valid[3]),
    .fill_data     (fill_data[3]),
    .row_valid     (row_valid[3]),
    .row_ready     (row_ready[3]),
    .row_slot      (row_slot[15 +: 5]),
    .row_line      (row_line[12 +: 4]),
    .row_data      (row_data[480 +: 160]),
    .cfg_face_size (slice_face_size[3]),
    .cfg_guard     (slice_guard[3]),
    .cfg_adjacency (slice_adjacency[3]),
    .cfg_clear     (cfg_clear),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[32 +: 8]),
    .scan_out      (scan_out[32 +: 8])
  );

endmodule
