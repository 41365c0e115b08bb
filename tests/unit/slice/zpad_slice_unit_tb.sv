`timescale 1ns / 1ps

module zpad_slice_unit_tb;

  // CLOCK
  real  period_ns = 0.6734;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // DUT
  logic         tile_valid = 1'b0;
  logic [1:0]   tile_plane;
  logic [2:0]   tile_face;
  logic [7:0]   tile_x;
  logic [7:0]   tile_y;
  logic [4:0]   tile_slot;
  logic         tile_credit;
  logic         tile_done;
  logic         rreq_valid;
  logic         rreq_ready = 1'b0;
  logic [1:0]   rreq_plane;
  logic [2:0]   rreq_face;
  logic [11:0]  rreq_line;
  logic [6:0]   rreq_column;
  logic         fill_valid = 1'b0;
  logic [319:0] fill_data;
  logic         row_valid;
  logic         row_ready = 1'b0;
  logic [4:0]   row_slot;
  logic [3:0]   row_line;
  logic [159:0] row_data;
  logic [10:0]  cfg_face_size = 11'd128;
  logic [7:0]   cfg_guard = 8'd32;
  logic [143:0] cfg_adjacency;
  logic         cfg_clear = 1'b0;
  logic [7:0]   scan_out;

  zpad_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_valid    (tile_valid),
    .tile_plane    (tile_plane),
    .tile_face     (tile_face),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .tile_slot     (tile_slot),
    .tile_credit   (tile_credit),
    .tile_done     (tile_done),
    .rreq_valid    (rreq_valid),
    .rreq_ready    (rreq_ready),
    .rreq_plane    (rreq_plane),
    .rreq_face     (rreq_face),
    .rreq_line     (rreq_line),
    .rreq_column   (rreq_column),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data),
    .row_valid     (row_valid),
    .row_ready     (row_ready),
    .row_slot      (row_slot),
    .row_line      (row_line),
    .row_data      (row_data),
    .cfg_face_size (cfg_face_size),
    .cfg_guard     (cfg_guard),
    .cfg_adjacency (cfg_adjacency),
    .cfg_clear     (cfg_clear),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // The slice's assertions are held off until reset has reached its units, since the
  // registers may start from any state.
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge clk);
    $asserton(0, dut);
  end

  // CUBE ADJACENCY
  // Neighbor face, neighbor edge and flip for edges top, right, bottom and
  // left of faces +X, -X, +Y, -Y, +Z and -Z.
  int adjacency_table [6][4][3] = '{
    '{'{2, 1, 1}, '{5, 3, 0}, '{3, 1, 0}, '{4, 1, 0}},
    '{'{2, 3, 0}, '{4, 3, 0}, '{3, 3, 1}, '{5, 1, 0}},
    '{'{5, 0, 1}, '{0, 0, 1}, '{4, 0, 0}, '{1, 0, 0}},
    '{'{4, 2, 0}, '{0, 2, 0}, '{5, 2, 1}, '{1, 2, 1}},
    '{'{2, 2, 0}, '{0, 3, 0}, '{3, 0, 0}, '{1, 1, 0}},
    '{'{2, 0, 1}, '{1, 3, 0}, '{3, 2, 1}, '{0, 1, 0}}
  };

  initial begin
    for (int face = 0; face < 6; face++) begin
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        cfg_adjacency[6 * (4 * face + edge_index) +: 6] = 6'(adjacency_table[face][edge_index][0]
                                                          + 8 * adjacency_table[face][edge_index][1]
                                                          + 32 * adjacency_table[face][edge_index][2]);
      end
    end
  end

  // COEFFICIENTS
  int coefficient [16][4] = '{
    '{ 0, 64,  0,  0}, '{-2, 64,  2,  0}, '{-3, 61,  6,  0}, '{-4, 59, 10, -1},
    '{-4, 56, 14, -2}, '{-5, 51, 20, -2}, '{-5, 47, 25, -3}, '{-4, 41, 30, -3},
    '{-4, 36, 36, -4}, '{-3, 30, 41, -4}, '{-3, 25, 47, -5}, '{-2, 20, 51, -5},
    '{-2, 14, 56, -4}, '{-1, 10, 59, -4}, '{ 0,  6, 61, -3}, '{ 0,  2, 64, -2}
  };

  // PICTURE
  // Interior and guard samples come from one hash, so a guard sample that
  // reaches an output shows as a mismatch.
  int picture_seed = 1;

  function automatic int unsigned mix(input int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int face_size_of(input int plane);
    return (plane == 0) ? int'(cfg_face_size) : int'(cfg_face_size) / 2;
  endfunction

  function automatic int guard_of(input int plane);
    return (plane == 0) ? int'(cfg_guard) : int'(cfg_guard) / 2;
  endfunction

  function automatic int picture(input int plane, input int face, input int x, input int y, input int seed);
    return int'(mix(mix(mix(32'(seed) * 32'd977 + 32'(plane * 8 + face)) ^ 32'(x)) ^ 32'(y << 12)) & 32'd1023);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  // REFERENCE
  function automatic int reference(input int plane, input int face, input int x, input int y, input int seed);
    int     size;
    int     guard;
    int     fx;
    int     fy;
    int     overhang_x;
    int     overhang_y;
    int     edge_index;
    int     entry;
    int     neighbor;
    int     neighbor_edge;
    int     flip;
    longint u;
    longint v;
    longint r;
    longint d16;
    longint l16;
    longint s16;
    longint t16;
    longint x16;
    longint y16;
    int     ix;
    int     iy;
    int     px;
    int     py;
    longint row_sum [4];
    longint total;

    size  = face_size_of(plane);
    guard = guard_of(plane);
    fx    = x - guard;
    fy    = y - guard;
    overhang_x = (fx < 0) ? -2 * fx - 1 : (fx >= size) ? 2 * (fx - size) + 1 : 0;
    overhang_y = (fy < 0) ? -2 * fy - 1 : (fy >= size) ? 2 * (fy - size) + 1 : 0;
    if (overhang_x >= overhang_y) begin
      edge_index = (fx < 0) ? 3 : 1;
      u = overhang_x;
      v = 2 * fy + 1 - size;
    end else begin
      edge_index = (fy < 0) ? 0 : 2;
      u = overhang_y;
      v = 2 * fx + 1 - size;
    end
    entry         = int'(cfg_adjacency[6 * (4 * face + edge_index) +: 6]);
    neighbor      = entry & 7;
    neighbor_edge = (entry >> 3) & 3;
    flip          = (entry >> 5) & 1;

    r   = (longint'(size) * 65536) / (longint'(size) + u);
    d16 = (u * r + 4096) >>> 13;
    l16 = (v * r + 4096) >>> 13;
    s16 = d16 - 8;
    t16 = (flip != 0 ? -l16 : l16) + 8 * size - 8;
    case (neighbor_edge)
      0: begin x16 = t16;                 y16 = s16;                 end
      1: begin x16 = 16 * (size - 1) - s16; y16 = t16;               end
      2: begin x16 = t16;                 y16 = 16 * (size - 1) - s16; end
      default: begin x16 = s16;           y16 = t16;                 end
    endcase
    ix = int'(x16 >>> 4);
    iy = int'(y16 >>> 4);
    px = int'(x16 & 15);
    py = int'(y16 & 15);

    total = 0;
    for (int line = 0; line < 4; line++) begin
      row_sum[line] = 0;
      for (int tap = 0; tap < 4; tap++) begin
        row_sum[line] += coefficient[px][tap]
                       * picture(plane, neighbor, clamp(ix - 1 + tap, 0, size - 1) + guard,
                                 clamp(iy - 1 + line, 0, size - 1) + guard, seed);
      end
      total += coefficient[py][line] * row_sum[line];
    end
    return clamp(int'((total + 2048) >>> 12), 0, 1023);
  endfunction

  // RUN STATE
  typedef struct {
    int plane;
    int face;
    int x;
    int y;
  } tile_t;

  longint cycle = 0;
  int     errors = 0;
  int     ready_percent = 80;
  tile_t  send_queue [$];
  tile_t  slot_tile [32];
  int     slot_seed [32];
  bit     slot_busy [32];
  bit [15:0] slot_rows [32];
  int     tiles_sent = 0;
  int     tiles_finished = 0;
  int     done_pulses = 0;
  int     credits = 2;
  int     requests = 0;
  int     beats = 0;
  int     row_order [$];   // slots of the tiles sent, oldest first
  int     order_line = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // TILE DRIVER
  // Tiles are sent only against credits, like the top's dispatcher.
  bit release_next = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && !release_next) begin
      tile_valid <= 1'b0;
      credits = 2;
    end else begin
      automatic int slot = tiles_sent % 32;
      if (tile_credit) begin
        credits++;
      end
      if (send_queue.size() > 0 && credits > 0 && !slot_busy[slot]) begin
        automatic tile_t tile = send_queue.pop_front();
        slot_tile[slot] = tile;
        slot_seed[slot] = picture_seed;
        slot_busy[slot] = 1'b1;
        slot_rows[slot] = '0;
        row_order.push_back(slot);
        tile_valid <= 1'b1;
        tile_plane <= 2'(tile.plane);
        tile_face  <= 3'(tile.face);
        tile_x     <= 8'(tile.x);
        tile_y     <= 8'(tile.y);
        tile_slot  <= 5'(slot);
        credits--;
        tiles_sent++;
      end else begin
        tile_valid <= 1'b0;
        tile_plane <= 'x;
        tile_face  <= 'x;
        tile_x     <= 'x;
        tile_y     <= 'x;
        tile_slot  <= 'x;
      end
      if (credits > 2) begin
        fail("more than two tile credits returned");
      end
    end
  end

  // FRAME MEMORY
  // Each read returns after 40 to 120 cycles, in request order, at most one
  // beat a cycle.
  typedef struct {
    int     plane;
    int     face;
    int     line;
    int     column;
    longint due;
  } request_t;

  request_t pending [$];
  longint   last_due = 0;
  logic     held_valid = 1'b0;
  logic [23:0] held_request;

  always @(posedge clk) begin
    if (!rst_n) begin
      rreq_ready <= 1'b0;
      fill_valid <= 1'b0;
      held_valid <= 1'b0;
      pending.delete();
    end else begin
      rreq_ready <= ($urandom_range(99) < ready_percent);

      if (held_valid && !(rreq_valid && held_request == {rreq_plane, rreq_face, rreq_line, rreq_column})) begin
        fail("read request changed or dropped while it waited for rreq_ready");
      end
      held_valid   <= rreq_valid && !rreq_ready;
      held_request <= {rreq_plane, rreq_face, rreq_line, rreq_column};

      if (rreq_valid && rreq_ready) begin
        automatic request_t request;
        automatic int size = face_size_of(int'(rreq_plane));
        automatic int guard = guard_of(int'(rreq_plane));
        request.plane  = int'(rreq_plane);
        request.face   = int'(rreq_face);
        request.line   = int'(rreq_line);
        request.column = int'(rreq_column);
        request.due    = cycle + longint'($urandom_range(120, 40));
        if (request.due <= last_due) begin
          request.due = last_due + 1;
        end
        last_due = request.due;
        pending.push_back(request);
        requests++;
        if (request.plane > 2 || request.face > 5) begin
          fail($sformatf("read of plane %0d face %0d", request.plane, request.face));
        end
        if (request.line < guard || request.line >= guard + size) begin
          fail($sformatf("read of line %0d outside the face interior", request.line));
        end
        if (32 * request.column >= size + 2 * guard) begin
          fail($sformatf("read of column %0d beyond the padded line", request.column));
        end
      end

      if (pending.size() > 0 && pending[0].due <= cycle) begin
        automatic request_t request = pending.pop_front();
        automatic int size = face_size_of(request.plane);
        automatic int guard = guard_of(request.plane);
        for (int sample = 0; sample < 32; sample++) begin
          automatic int x = 32 * request.column + sample;
          fill_data[10 * sample +: 10] <= (x < size + 2 * guard)
                                        ? 10'(picture(request.plane, request.face, x, request.line, picture_seed))
                                        : 10'd0;
        end
        fill_valid <= 1'b1;
        beats++;
      end else begin
        fill_valid <= 1'b0;
        fill_data  <= 'x;
      end
    end
  end

  // ROW CHECK
  logic         held_row_valid = 1'b0;
  logic [168:0] held_row;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_ready      <= 1'b0;
      held_row_valid <= 1'b0;
    end else begin
      row_ready <= ($urandom_range(99) < ready_percent + 10);

      if (held_row_valid && !(row_valid && held_row == {row_slot, row_line, row_data})) begin
        fail("row changed or dropped while it waited for row_ready");
      end
      held_row_valid <= row_valid && !row_ready;
      held_row       <= {row_slot, row_line, row_data};

      if (tile_done) begin
        done_pulses++;
      end

      if (row_valid && row_ready) begin
        automatic int slot = int'(row_slot);
        automatic int line = int'(row_line);
        automatic tile_t tile = slot_tile[slot];
        if (row_order.size() == 0 || slot != row_order[0] || line != order_line) begin
          fail($sformatf("row %0d of slot %0d where row %0d of slot %0d was due", line, slot, order_line,
                         (row_order.size() > 0) ? row_order[0] : -1));
        end
        if (row_order.size() > 0 && order_line == 15) begin
          void'(row_order.pop_front());
          order_line = 0;
        end else begin
          order_line++;
        end
        if (!slot_busy[slot]) begin
          fail($sformatf("row for idle combiner slot %0d", slot));
        end else if (slot_rows[slot][line]) begin
          fail($sformatf("row %0d of slot %0d given twice", line, slot));
        end else begin
          for (int column = 0; column < 16; column++) begin
            automatic int expected = reference(tile.plane, tile.face, 16 * tile.x + column,
                                               16 * tile.y + line, slot_seed[slot]);
            automatic int actual = int'(row_data[10 * column +: 10]);
            if (actual != expected) begin
              fail($sformatf("plane %0d face %0d tile (%0d, %0d) sample (%0d, %0d): got %0d, expected %0d",
                             tile.plane, tile.face, tile.x, tile.y, column, line, actual, expected));
            end
          end
          slot_rows[slot][line] = 1'b1;
          if (&slot_rows[slot]) begin
            slot_busy[slot] = 1'b0;
            tiles_finished++;
          end
        end
      end
    end
  end

  // OUTPUTS IN RESET
  // The slice's units take rst_n two cycles late, so from the third edge at which rst_n is low until
  // two edges after it is seen high, no valid, credit or done output may be set.
  logic [2:0] reset_seen = 3'b111;   // rst_n at the last three edges

  always @(posedge clk) begin
    if (!reset_seen[2] && ({rreq_valid, row_valid, tile_credit, tile_done} !== 4'b0000)) begin
      fail("valid, credit or done output set while the slice was in reset");
    end
    reset_seen <= {reset_seen[1:0], rst_n};
  end

  // UNKNOWN VALUES
  // Under a four-state simulator no control output may be unknown once
  // reset has acted, and no data may be unknown while it is valid.
  always @(posedge clk) begin
    if (rst_n && cycle > 12) begin
      if ($isunknown({tile_credit, tile_done, rreq_valid, row_valid})) begin
        fail("unknown value on a control output");
      end
      if (rreq_valid && $isunknown({rreq_plane, rreq_face, rreq_line, rreq_column})) begin
        fail("unknown value on a valid read request");
      end
      if (row_valid && $isunknown({row_slot, row_line, row_data})) begin
        fail("unknown value on a valid row");
      end
    end
  end

  // TEST STEPS
  task automatic add_tile(input int plane, input int face, input int x, input int y);
    tile_t tile;
    tile.plane = plane;
    tile.face  = face;
    tile.x     = x;
    tile.y     = y;
    send_queue.push_back(tile);
  endtask

  task automatic add_run(input int plane, input int face, input int x, input int y, input int count,
                         input bit along_x);
    for (int index = 0; index < count; index++) begin
      add_tile(plane, face, along_x ? x + index : x, along_x ? y : y + index);
    end
  endtask

  task automatic finish_tiles(input longint limit);
    longint start = cycle;
    while ((send_queue.size() > 0 || tiles_finished < tiles_sent) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (tiles_finished < tiles_sent || send_queue.size() > 0) begin
      fail($sformatf("%0d of %0d tiles finished after %0d cycles", tiles_finished, tiles_sent, limit));
    end
    repeat (20) @(posedge clk);
    if (done_pulses != tiles_finished) begin
      fail($sformatf("%0d tile_done pulses for %0d finished tiles", done_pulses, tiles_finished));
    end
    if (pending.size() > 0) begin
      fail($sformatf("%0d reads still outstanding with every tile finished", pending.size()));
    end
  endtask

  task automatic clear_cache(input int seed);
    @(posedge clk);
    cfg_clear <= 1'b1;
    @(posedge clk);
    cfg_clear <= 1'b0;
    repeat (4) @(posedge clk);
    picture_seed = seed;
  endtask

  // A reset in the middle of a run drops every tile in flight. The reads
  // that were outstanding are dropped with it, as the top's fill broadcast
  // is reset too.
  // The driver is let go at the last edge in reset, so that the slice
  // samples a tile at its first edge out of reset.
  task automatic reset_slice(input int cycles, input int plane, input int face, input int x, input int y);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    send_queue.delete();
    for (int slot = 0; slot < 32; slot++) begin
      slot_busy[slot] = 1'b0;
    end
    tiles_sent     = 0;
    tiles_finished = 0;
    done_pulses    = 0;
    row_order.delete();
    order_line     = 0;
    add_tile(plane, face, x, y);
    release_next = 1'b1;
    @(negedge clk);
    release_next = 1'b0;
    rst_n = 1'b1;
  endtask

  // SEQUENCES
  // Corner tiles of face 0 at each corner: the diagonal ones change edge
  // inside a row, the others lie wholly on one edge.
  task automatic test_corner();
    add_tile(0, 0, 1, 1);
    add_tile(0, 0, 0, 0);
    add_tile(0, 0, 1, 0);
    add_tile(0, 0, 10, 1);
    add_tile(0, 0, 11, 0);
    add_tile(0, 0, 10, 10);
    add_tile(0, 0, 11, 11);
    add_tile(0, 0, 1, 10);
    add_tile(0, 0, 0, 11);
    add_tile(0, 4, 1, 1);
    add_tile(0, 5, 10, 10);
    finish_tiles(40000);
  endtask

  task automatic test_chroma();
    add_tile(1, 3, 0, 0);
    add_tile(1, 3, 5, 5);
    add_tile(1, 3, 5, 0);
    add_tile(1, 3, 0, 5);
    add_tile(1, 3, 0, 2);
    add_tile(1, 3, 5, 3);
    add_tile(2, 1, 2, 0);
    add_tile(2, 1, 3, 5);
    finish_tiles(40000);
  endtask

  task automatic test_run();
    add_run(0, 2, 2, 1, 4, 1'b1);
    add_run(0, 2, 1, 4, 4, 1'b0);
    add_run(0, 3, 6, 11, 4, 1'b1);
    finish_tiles(40000);
  endtask

  task automatic test_planes();
    add_run(1, 0, 1, 0, 4, 1'b1);
    add_run(2, 0, 1, 0, 4, 1'b1);
    finish_tiles(40000);
  endtask

  // The same tiles after cfg_clear with a new picture: the slots are taken
  // again in the same order, so every fill lands on an address that a lane
  // read in the first pass.
  task automatic test_clear();
    add_run(0, 5, 2, 0, 4, 1'b1);
    add_tile(0, 5, 1, 1);
    finish_tiles(40000);
    clear_cache(7);
    add_run(0, 5, 2, 0, 4, 1'b1);
    add_tile(0, 5, 1, 1);
    finish_tiles(40000);
  endtask

  // More row groups than slots, so slots are recycled in rotating order and
  // refilled with other groups at the same word addresses, then the first
  // tiles come back.
  task automatic test_refill();
    for (int face = 0; face < 6; face++) begin
      add_run(0, face, 0, 3, 2, 1'b0);
      add_run(0, face, 3, 11, 2, 1'b1);
    end
    add_run(0, 0, 0, 3, 2, 1'b0);
    add_run(0, 1, 3, 11, 2, 1'b1);
    finish_tiles(80000);
  endtask

  // Reset while reads are outstanding and rows are leaving, then a tile in
  // the first cycle after the reset ends.
  task automatic test_reset();
    add_run(0, 1, 2, 0, 4, 1'b1);
    repeat (300) @(posedge clk);
    reset_slice(3, 0, 1, 1, 1);
    add_run(0, 1, 2, 0, 4, 1'b1);
    finish_tiles(40000);
    add_run(1, 4, 1, 5, 2, 1'b1);
    repeat (150) @(posedge clk);
    reset_slice(1, 1, 4, 1, 5);
    add_run(1, 4, 2, 5, 2, 1'b1);
    finish_tiles(40000);
    // Resets in a cycle in which a read request, and then a row, is on offer.
    add_run(0, 2, 2, 1, 4, 1'b1);
    while (!rreq_valid) begin
      @(negedge clk);
    end
    reset_slice(2, 0, 2, 3, 1);
    add_run(0, 2, 4, 1, 2, 1'b1);
    finish_tiles(40000);
    add_run(0, 3, 6, 11, 4, 1'b1);
    while (!row_valid) begin
      @(negedge clk);
    end
    reset_slice(2, 0, 3, 6, 11);
    finish_tiles(40000);
  endtask

  // A long run along one edge, for the cycles per tile.
  task automatic test_stream();
    for (int face = 0; face < 2; face++) begin
      add_run(0, face, 2, 0, 4, 1'b1);
      add_run(0, face, 6, 0, 4, 1'b1);
      add_run(0, face, 2, 1, 4, 1'b1);
      add_run(0, face, 6, 1, 4, 1'b1);
    end
    finish_tiles(80000);
  endtask

  task automatic test_large();
    cfg_face_size = 11'd1920;
    cfg_guard     = 8'd128;
    clear_cache(3);
    add_tile(0, 2, 7, 7);
    // The footprint of (6, 6) on face 1 takes a sixth row group, which only the
    // window's unused last line reaches. (5, 5) then hits that group with the
    // same columns and does use it.
    add_tile(0, 2, 6, 6);
    add_tile(0, 2, 5, 5);
    add_tile(0, 2, 0, 0);
    add_tile(0, 2, 128, 7);
    add_run(0, 2, 60, 3, 2, 1'b1);
    add_tile(0, 2, 7, 100);
    add_tile(1, 2, 3, 3);
    add_tile(1, 2, 67, 64);
    finish_tiles(40000);
  endtask

  // MAIN
  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "corner";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if ($test$plusargs("stalls")) begin
      ready_percent = 40;
    end
    void'($value$plusargs("ready=%d", ready_percent));

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    case (test)
      "corner":  test_corner();
      "chroma":  test_chroma();
      "run":     test_run();
      "planes":  test_planes();
      "clear":   test_clear();
      "refill":  test_refill();
      "reset":   test_reset();
      "large":   test_large();
      "stream":  test_stream();
      default:   fail({"unknown test ", test});
    endcase

    $display("FIGURE slice_unit_cycles %0d", cycle);
    if (tiles_finished > 0) begin
      $display("FIGURE slice_unit_cycles_per_tile %0d", cycle / tiles_finished);
    end
    $display("tiles %0d, reads %0d, beats %0d, errors %0d", tiles_finished, requests, beats, errors);
    if (errors == 0 && tiles_finished > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(period_ns * 400000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
