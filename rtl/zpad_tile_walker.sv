// Tile walker: footprint, tag allocation, read requests and the barrier that starts a tile in the lanes.
module zpad_tile_walker #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [10:0]      cfg_face_size,
  input  logic [7:0]       cfg_guard,
  input  logic [143:0]     cfg_adjacency,
  input  logic             queue_valid,
  input  logic [1:0]       queue_plane,
  input  logic [2:0]       queue_face,
  input  logic [7:0]       queue_x,
  input  logic [7:0]       queue_y,
  input  logic [4:0]       queue_slot,
  output logic             queue_pop,
  output logic [LANES-1:0] tile_valid,
  output logic [1:0]       tile_plane,
  output logic [2:0]       tile_face,
  output logic [7:0]       tile_x,
  output logic [7:0]       tile_y,
  output logic [4:0]       tile_slot,
  input  logic [LANES-1:0] tile_taken,
  output logic [LANES-1:0] map_valid,
  output logic [15:0]      map_entry_valid,
  output logic [2:0]       map_face [16],
  output logic [9:0]       map_group [16],
  output logic [6:0]       map_column [16],
  output logic [4:0]       map_slot [16],
  input  logic [LANES-1:0] tile_released,
  output logic             lookup_valid,
  output logic [1:0]       lookup_plane,
  output logic [2:0]       lookup_face,
  output logic [9:0]       lookup_group,
  output logic [6:0]       lookup_column,
  input  logic             result_valid,
  input  logic             result_hit,
  input  logic [4:0]       result_slot,
  input  logic [1:0]       result_column_low,
  input  logic [1:0]       result_column_high,
  input  logic             victim_valid,
  output logic             write_valid,
  output logic [4:0]       write_slot,
  output logic [1:0]       write_column_low,
  output logic [1:0]       write_column_high,
  output logic             release_current,
  output logic             promote_next,
  output logic             descriptor_push,
  output logic [4:0]       descriptor_slot,
  output logic [1:0]       descriptor_column,
  output logic [1:0]       descriptor_bank,
  input  logic             descriptor_full,
  input  logic [2:0]       beats_written,
  output logic             rreq_valid,
  input  logic             rreq_ready,
  output logic [1:0]       rreq_plane,
  output logic [2:0]       rreq_face,
  output logic [11:0]      rreq_line,
  output logic [6:0]       rreq_column
);

  localparam int ENTRIES = 16;

  // FOOTPRINT OF THE QUEUE HEAD
  // The footprint needs no tags, so it is computed on the queue head while
  // the next tile still waits for its barrier, and copied at the pop.
  logic       footprint_start;
  logic       footprint_busy;
  logic       footprint_ready;
  logic       footprint_done;
  logic       raise;
  logic       next_valid;
  logic [1:0] footprint_face_valid;
  logic [2:0] footprint_face [2];
  logic [9:0] footprint_group_low [2];
  logic [9:0] footprint_group_high [2];
  logic [6:0] footprint_column [2];
  logic [1:0] footprint_column_low [2];
  logic [1:0] footprint_column_high [2];

  assign footprint_start = queue_valid & ~footprint_busy & ~footprint_ready;
  assign queue_pop       = queue_valid & footprint_ready & ~next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      footprint_busy  <= 1'b0;
      footprint_ready <= 1'b0;
    end else begin
      if (footprint_start) begin
        footprint_busy <= 1'b1;
      end else if (footprint_done) begin
        footprint_busy <= 1'b0;
      end
      if (footprint_done) begin
        footprint_ready <= 1'b1;
      end else if (queue_pop) begin
        footprint_ready <= 1'b0;
      end
    end
  end

  zpad_footprint u_footprint (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (footprint_start),
    .face_size   ((queue_plane == 2'd0) ? cfg_face_size : {1'b0, cfg_face_size[10:1]}),
    .guard       ((queue_plane == 2'd0) ? cfg_guard : {1'b0, cfg_guard[7:1]}),
    .tile_face   (queue_face),
    .tile_x      (queue_x),
    .tile_y      (queue_y),
    .adjacency   (cfg_adjacency),
    .done        (footprint_done),
    .face_valid  (footprint_face_valid),
    .face        (footprint_face),
    .group_low   (footprint_group_low),
    .group_high  (footprint_group_high),
    .column      (footprint_column),
    .column_low  (footprint_column_low),
    .column_high (footprint_column_high)
  );

  // NEXT TILE
  // The next tile stays here until both lanes have taken it and its map has
  // been raised, so at most two tiles ever hold pins.
  logic [LANES-1:0] next_taken;
  logic             next_raised;
  logic             next_free;
  logic [1:0]       next_plane;
  logic [2:0]       next_face;
  logic [7:0]       next_x;
  logic [7:0]       next_y;
  logic [4:0]       next_slot;
  logic [1:0]       next_face_valid;
  logic [2:0]       next_source_face [2];
  logic [9:0]       next_group_low [2];
  logic [9:0]       next_group_high [2];
  logic [6:0]       next_column [2];
  logic [1:0]       next_column_low [2];
  logic [1:0]       next_column_high [2];

  assign next_free = next_valid & next_raised & (&(next_taken | tile_taken));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      next_taken  <= '0;
      next_raised <= 1'b0;
    end else begin
      if (queue_pop) begin
        next_valid <= 1'b1;
      end else if (next_free) begin
        next_valid <= 1'b0;
      end
      if (queue_pop) begin
        next_taken <= '0;
      end else begin
        next_taken <= next_taken | tile_taken;
      end
      if (queue_pop) begin
        next_raised <= 1'b0;
      end else if (raise) begin
        next_raised <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      next_plane       <= queue_plane;
      next_face        <= queue_face;
      next_x           <= queue_x;
      next_y           <= queue_y;
      next_slot        <= queue_slot;
      next_face_valid  <= footprint_face_valid;
      next_source_face <= footprint_face;
      next_group_low   <= footprint_group_low;
      next_group_high  <= footprint_group_high;
      next_column      <= footprint_column;
      next_column_low  <= footprint_column_low;
      next_column_high <= footprint_column_high;
    end
  end

  assign tile_valid = {LANES{next_valid}} & ~next_taken;
  assign tile_plane = next_plane;
  assign tile_face  = next_face;
  assign tile_x     = next_x;
  assign tile_y     = next_y;
  assign tile_slot  = next_slot;

  // LOOKUP
  // One row group every three cycles: the tags register the key, compare,
  // and answer from registers. The entry is written in the answer cycle,
  // before the next compare.
  logic       lookup_active;
  logic       lookup_waiting;
  logic       lookup_face_index;
  logic [9:0] lookup_group_count;
  logic [3:0] lookup_remaining;
  logic       lookups_done;
  logic       lookup_face_last;
  logic       lookup_last;
  logic [1:0] need_low;
  logic [1:0] need_high;
  logic       hit_covers;
  logic [1:0] union_low;
  logic [1:0] union_high;
  logic       entry_append;
  logic [4:0] entry_count;
  logic       entry_fetch;

  assign lookup_valid  = lookup_active & ~lookup_waiting;
  assign lookup_plane  = next_plane;
  assign lookup_face   = next_source_face[lookup_face_index];
  assign lookup_group  = lookup_group_count;
  assign lookup_column = next_column[lookup_face_index];

  assign need_low   = next_column_low[lookup_face_index];
  assign need_high  = next_column_high[lookup_face_index];
  assign hit_covers = (result_column_low <= need_low) & (result_column_high >= need_high);
  assign union_low  = (result_column_low < need_low) ? result_column_low : need_low;
  assign union_high = (result_column_high > need_high) ? result_column_high : need_high;

  assign entry_append      = lookup_active & result_valid & (result_hit | victim_valid);
  assign entry_fetch       = ~result_hit | ~hit_covers;
  assign write_valid       = entry_append;
  assign write_slot        = result_slot;
  assign write_column_low  = result_hit ? union_low : need_low;
  assign write_column_high = result_hit ? union_high : need_high;

  assign lookup_face_last = lookup_remaining == 4'd0;
  assign lookup_last      = lookup_face_last & (lookup_face_index | ~next_face_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_active     <= 1'b0;
      lookup_waiting    <= 1'b0;
      lookup_face_index <= 1'b0;
      lookups_done      <= 1'b0;
      entry_count       <= '0;
    end else if (queue_pop) begin
      lookup_active     <= 1'b1;
      lookup_waiting    <= 1'b0;
      lookup_face_index <= 1'b0;
      lookups_done      <= 1'b0;
      entry_count       <= '0;
    end else if (lookup_active) begin
      if (lookup_valid) begin
        lookup_waiting <= 1'b1;
      end else if (result_valid) begin
        lookup_waiting <= 1'b0;
      end
      if (entry_append) begin
        entry_count <= entry_count + 5'd1;
        if (lookup_last) begin
          lookup_active <= 1'b0;
          lookups_done  <= 1'b1;
        end else if (lookup_face_last) begin
          lookup_face_index <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_group_count <= '0;
      lookup_remaining   <= '0;
    end else if (queue_pop) begin
      lookup_group_count <= footprint_group_low[0];
      lookup_remaining   <= 4'(footprint_group_high[0] - footprint_group_low[0]);
    end else if (entry_append && lookup_face_last) begin
      lookup_group_count <= next_group_low[1];
      lookup_remaining   <= 4'(next_group_high[1] - next_group_low[1]);
    end else if (entry_append) begin
      lookup_group_count <= lookup_group_count + 10'd1;
      lookup_remaining   <= lookup_remaining - 4'd1;
    end
  end

  // MAP OF THE NEXT TILE
  logic [2:0] entry_face [ENTRIES];
  logic [9:0] entry_group [ENTRIES];
  logic [6:0] entry_column [ENTRIES];
  logic [4:0] entry_slot [ENTRIES];
  logic       entry_needs_fetch [ENTRIES];
  logic [1:0] entry_fetch_low [ENTRIES];
  logic [1:0] entry_fetch_high [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_append && entry_count[3:0] == 4'(entry)) begin
        entry_face[entry]        <= lookup_face;
        entry_group[entry]       <= lookup_group_count;
        entry_column[entry]      <= lookup_column;
        entry_slot[entry]        <= result_slot;
        entry_needs_fetch[entry] <= entry_fetch;
        entry_fetch_low[entry]   <= write_column_low;
        entry_fetch_high[entry]  <= write_column_high;
      end
    end
  end

  // READ ISSUE
  // Each fetch reads lines 4i to 4i+3 of one beat column, then of the next.
  // An entry's first column is loaded in a cycle of its own so that the
  // request fields come from registers.
  logic [4:0]  issue_entry;
  logic        issue_loaded;
  logic [1:0]  issue_line;
  logic [1:0]  issue_column;
  logic [6:0]  issue_column_absolute;
  logic        issue_ready;
  logic        issue_done;
  logic        issue_fetch;
  logic        issue_column_last;
  logic        skid_valid;
  logic        request_push;
  logic [23:0] request_data;

  assign issue_ready       = issue_entry != entry_count;
  assign issue_done        = lookups_done & ~issue_ready;
  assign issue_fetch       = entry_needs_fetch[issue_entry[3:0]];
  assign issue_column_last = issue_column == entry_fetch_high[issue_entry[3:0]];

  assign request_push = issue_ready & issue_loaded & ~skid_valid & ~descriptor_full;
  assign request_data = {next_plane,
                         entry_face[issue_entry[3:0]],
                         entry_group[issue_entry[3:0]], issue_line,
                         issue_column_absolute};

  always_ff @(posedge clk) begin
    if (!rst_n || queue_pop) begin
      issue_entry  <= '0;
      issue_loaded <= 1'b0;
      issue_line   <= '0;
    end else if (issue_ready) begin
      if (!issue_loaded) begin
        if (issue_fetch) begin
          issue_loaded <= 1'b1;
        end else begin
          issue_entry <= issue_entry + 5'd1;
        end
      end else if (request_push) begin
        issue_line <= issue_line + 2'd1;
        if (issue_line == 2'd3 && issue_column_last) begin
          issue_entry  <= issue_entry + 5'd1;
          issue_loaded <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_column <= '0;
    end else if (!issue_loaded) begin
      issue_column <= entry_fetch_low[issue_entry[3:0]];
    end else if (request_push && issue_line == 2'd3) begin
      issue_column <= issue_column + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_loaded) begin
      issue_column_absolute <= entry_column[issue_entry[3:0]] + 7'(entry_fetch_low[issue_entry[3:0]]);
    end else if (request_push && issue_line == 2'd3) begin
      issue_column_absolute <= issue_column_absolute + 7'd1;
    end
  end

  assign descriptor_push   = request_push;
  assign descriptor_slot   = entry_slot[issue_entry[3:0]];
  assign descriptor_column = issue_column;
  assign descriptor_bank   = issue_line;

  // REQUEST SKID BUFFER
  // The output register may be held by rreq_ready, so a second entry takes
  // the request that was already on its way. The walker pushes only while
  // that entry is empty.
  logic [23:0] output_request;
  logic [23:0] skid_request;
  logic        output_free;

  assign output_free = ~rreq_valid | rreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      rreq_valid <= skid_valid | request_push;
      skid_valid <= 1'b0;
    end else if (request_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        output_request <= skid_request;
      end else if (request_push) begin
        output_request <= request_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_push && !output_free) begin
      skid_request <= request_data;
    end
  end

  assign {rreq_plane, rreq_face, rreq_line, rreq_column} = output_request;

  // OUTSTANDING BEATS
  logic [7:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 8'(request_push) - 8'(beats_written);
    end
  end

  // BARRIER
  // A tile's map is raised once both lanes have released the tile before it
  // and every beat that it needs has been written.
  logic [LANES-1:0] lane_holds;
  logic             map_clock;

  assign raise = next_valid & ~next_raised & issue_done & (outstanding == 8'd0) & (lane_holds == '0);
  assign promote_next = raise;
  assign release_current = |(lane_holds & tile_released) & ((lane_holds & ~tile_released) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_holds      <= '0;
      map_valid       <= '0;
      map_entry_valid <= '0;
    end else if (raise) begin
      lane_holds      <= '1;
      map_valid       <= '1;
      map_entry_valid <= 16'((17'd1 << entry_count) - 17'd1);
    end else begin
      lane_holds <= lane_holds & ~tile_released;
      map_valid  <= map_valid & ~tile_released;
    end
  end

  zpad_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (raise),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (map_clock)
  );

  always_ff @(posedge map_clock) begin
    map_face   <= entry_face;
    map_group  <= entry_group;
    map_column <= entry_column;
    map_slot   <= entry_slot;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(entry_append && entry_count == 5'(ENTRIES)))
        else $error("tile needs more than %0d row groups", ENTRIES);
      assert ((tile_released & ~lane_holds) == '0)
        else $error("lane released a tile that it does not hold");
      assert ((tile_taken & ~tile_valid) == '0)
        else $error("lane took a tile that was not offered");
      assert (!(request_push && skid_valid))
        else $error("read request pushed into a full skid buffer");
    end
  end

endmodule
