// Reference model of the guard samples and of the write stream, from the interface description.
package zpad_tb_reference;

  import zpad_tb_frame::*;

  // CONFIGURATION
  typedef struct {
    int     face_size;     // N, luma
    int     guard;         // G, luma
    int     neighbor [24]; // adjacency entry e = 4 face + side
    int     shared_edge [24];
    bit     flip [24];
    longint base [3];
    longint stride [3];
    longint pitch [3];
  } config_t;

  // One burst of the write stream with the line segment that it carries
  typedef struct {
    longint address;
    int     length;        // beats
    int     plane;
    int     face;
    int     line;
    int     first_x;       // x_a
    int     end_x;         // x_b
  } burst_t;

  function automatic int plane_size(config_t c, int plane);
    return (plane == 0) ? c.face_size : c.face_size / 2;
  endfunction

  function automatic int plane_guard(config_t c, int plane);
    return (plane == 0) ? c.guard : c.guard / 2;
  endfunction

  function automatic int plane_width(config_t c, int plane);
    return plane_size(c, plane) + 2 * plane_guard(c, plane);
  endfunction

  function automatic void set_entry(ref config_t c, input int face, int side, int neighbor_face,
                                    int neighbor_edge, bit reversed);
    c.neighbor[4 * face + side] = neighbor_face;
    c.shared_edge[4 * face + side] = neighbor_edge;
    c.flip[4 * face + side] = reversed;
  endfunction

  // Geometry of a plane with the usual padded layout: pitch 2 W rounded up to 64 bytes
  function automatic void set_layout(ref config_t c, input int face_size, int guard, longint base [3]);
    int width;
    c.face_size = face_size;
    c.guard = guard;
    for (int p = 0; p < 3; p++) begin
      width = plane_width(c, p);
      c.base[p] = base[p];
      c.pitch[p] = ((2 * width + 63) / 64) * 64;
      c.stride[p] = c.pitch[p] * width;
    end
  endfunction

  function automatic config_t workload_config();
    config_t c;
    longint base [3];
    int table_row [6][12];
    table_row = '{'{2, 1, 1, 5, 3, 0, 3, 1, 0, 4, 1, 0},
                  '{2, 3, 0, 4, 3, 0, 3, 3, 1, 5, 1, 0},
                  '{5, 0, 1, 0, 0, 1, 4, 0, 0, 1, 0, 0},
                  '{4, 2, 0, 0, 2, 0, 5, 2, 1, 1, 2, 1},
                  '{2, 2, 0, 0, 3, 0, 3, 0, 0, 1, 1, 0},
                  '{2, 0, 1, 1, 3, 0, 3, 2, 1, 0, 1, 0}};
    base = '{64'h00_0000_0000, 64'h00_0010_0000, 64'h00_0020_0000};
    set_layout(c, 128, 32, base);
    for (int f = 0; f < 6; f++) begin
      for (int side = 0; side < 4; side++) begin
        set_entry(c, f, side, table_row[f][3 * side], table_row[f][3 * side + 1],
                  table_row[f][3 * side + 2] != 0);
      end
    end
    return c;
  endfunction

  // A legal table drawn from a seed: each face takes four of the other five faces in a random
  // order, with any shared edge and flip
  function automatic void random_adjacency(ref config_t c, input int unsigned seed);
    int unsigned value;
    int others [5];
    int pick;
    int swap;
    value = seed;
    for (int f = 0; f < 6; f++) begin
      for (int k = 0; k < 5; k++) begin
        others[k] = (f + 1 + k) % 6;
      end
      for (int side = 0; side < 4; side++) begin
        value = value * 1103515245 + 12345;
        pick = side + int'((value >> 16) % (5 - side));
        swap = others[side];
        others[side] = others[pick];
        others[pick] = swap;
        c.neighbor[4 * f + side] = others[side];
        c.shared_edge[4 * f + side] = int'((value >> 8) % 4);
        c.flip[4 * f + side] = value[28];
      end
    end
  endfunction

  // COMMAND BEATS
  function automatic logic [63:0] adjacency_beat(config_t c, int beat);
    logic [63:0] data;
    int e;
    data = '0;
    for (int j = 0; j < 8; j++) begin
      e = 8 * (beat - 1) + j;
      data[6 * j +: 6] = {c.flip[e], 2'(c.shared_edge[e]), 3'(c.neighbor[e])};
    end
    return data;
  endfunction

  function automatic logic [63:0] config_beat(config_t c, int beat);
    logic [63:0] data;
    int p;
    data = '0;
    if (beat == 0) begin
      data[63:60] = 4'd1;
      data[10:0] = 11'(c.face_size);
      data[23:16] = 8'(c.guard);
    end else if (beat <= 3) begin
      data = adjacency_beat(c, beat);
    end else if (beat % 2 == 0) begin
      p = (beat - 4) / 2;
      data[39:0] = 40'(c.base[p]);
    end else begin
      p = (beat - 5) / 2;
      data[31:0] = 32'(c.stride[p]);
      data[47:32] = 16'(c.pitch[p]);
    end
    return data;
  endfunction

  function automatic logic [63:0] pad_beat(int tag);
    return {4'd2, 44'd0, 16'(tag)};
  endfunction

  function automatic bit config_is_valid(config_t c);
    int width;
    if (c.face_size % 32 != 0 || c.face_size < 64 || c.face_size > 1920) begin
      return 1'b0;
    end
    if (c.guard % 32 != 0 || c.guard < 32 || c.guard > 128 || c.guard > c.face_size / 2) begin
      return 1'b0;
    end
    for (int e = 0; e < 24; e++) begin
      if (c.neighbor[e] < 0 || c.neighbor[e] > 5 || c.neighbor[e] == e / 4) begin
        return 1'b0;
      end
      for (int other = 4 * (e / 4); other < e; other++) begin
        if (c.neighbor[other] == c.neighbor[e]) begin
          return 1'b0;
        end
      end
    end
    for (int p = 0; p < 3; p++) begin
      width = plane_width(c, p);
      if (c.base[p] % 64 != 0 || c.stride[p] % 64 != 0 || c.pitch[p] % 64 != 0) begin
        return 1'b0;
      end
      if (c.pitch[p] < 2 * width) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ADDRESSES
  function automatic longint sample_address(config_t c, int plane, int face, int x, int y);
    return c.base[plane] + face * c.stride[plane] + y * c.pitch[plane] + 2 * x;
  endfunction

  // Plane, face and padded position of a byte address, or -1 as plane when it lies in no image
  function automatic void locate(config_t c, longint address, output int plane, output int face,
                                 output int x, output int y);
    longint offset;
    int width;
    plane = -1;
    face = 0;
    x = 0;
    y = 0;
    for (int p = 0; p < 3; p++) begin
      width = plane_width(c, p);
      for (int f = 0; f < 6; f++) begin
        offset = address - c.base[p] - f * c.stride[p];
        if (offset >= 0 && offset < width * c.pitch[p] && (offset % c.pitch[p]) < 2 * width) begin
          plane = p;
          face = f;
          y = int'(offset / c.pitch[p]);
          x = int'((offset % c.pitch[p]) / 2);
          return;
        end
      end
    end
  endfunction

  function automatic bit is_interior(config_t c, int plane, int x, int y);
    int low;
    int high;
    low = plane_guard(c, plane);
    high = low + plane_size(c, plane);
    return x >= low && x < high && y >= low && y < high;
  endfunction

  // FILTER
  function automatic int coefficient(int phase, int tap);
    int table_value [16][4];
    table_value = '{'{ 0, 64,  0,  0}, '{-2, 64,  2,  0}, '{-3, 61,  6,  0}, '{-4, 59, 10, -1},
                    '{-4, 56, 14, -2}, '{-5, 51, 20, -2}, '{-5, 47, 25, -3}, '{-4, 41, 30, -3},
                    '{-4, 36, 36, -4}, '{-3, 30, 41, -4}, '{-3, 25, 47, -5}, '{-2, 20, 51, -5},
                    '{-2, 14, 56, -4}, '{-1, 10, 59, -4}, '{ 0,  6, 61, -3}, '{ 0,  2, 64, -2}};
    return table_value[phase][tap];
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // Source face and neighbor position in 1/16 sample of the guard sample at padded position (x, y)
  function automatic void project(config_t c, int plane, int face, int x, int y, output int source_face,
                                  output int x16, output int y16);
    int size;
    int guard;
    int fx;
    int fy;
    int over_h;
    int over_v;
    int u;
    int v;
    int side;
    int entry;
    longint reciprocal;
    longint size_long;
    int d16;
    int l16;
    int s16;
    int t16;

    size = plane_size(c, plane);
    guard = plane_guard(c, plane);
    fx = x - guard;
    fy = y - guard;
    over_h = (fx < 0) ? -2 * fx - 1 : (fx >= size) ? 2 * (fx - size) + 1 : 0;
    over_v = (fy < 0) ? -2 * fy - 1 : (fy >= size) ? 2 * (fy - size) + 1 : 0;

    if (over_h >= over_v) begin
      u = over_h;
      v = 2 * fy + 1 - size;
      side = (fx < 0) ? 3 : 1;
    end else begin
      u = over_v;
      v = 2 * fx + 1 - size;
      side = (fy < 0) ? 0 : 2;
    end

    size_long = longint'(size);
    reciprocal = (size_long * 65536) / (size_long + longint'(u));
    d16 = int'((u * reciprocal + 4096) >>> 13);
    l16 = int'((v * reciprocal + 4096) >>> 13);

    entry = 4 * face + side;
    source_face = c.neighbor[entry];
    s16 = d16 - 8;
    t16 = (c.flip[entry] ? -l16 : l16) + 8 * size - 8;
    case (c.shared_edge[entry])
      0: begin
        x16 = t16;
        y16 = s16;
      end
      1: begin
        x16 = 16 * (size - 1) - s16;
        y16 = t16;
      end
      2: begin
        x16 = t16;
        y16 = 16 * (size - 1) - s16;
      end
      default: begin
        x16 = s16;
        y16 = t16;
      end
    endcase
  endfunction

  // Guard sample at padded position (x, y), with the source read from the frame memory
  function automatic int guard_sample(config_t c, int plane, int face, int x, int y);
    int size;
    int guard;
    int source_face;
    int x16;
    int y16;
    int ix;
    int iy;
    int px;
    int py;
    longint row_sum;
    longint total;
    int source;

    size = plane_size(c, plane);
    guard = plane_guard(c, plane);
    project(c, plane, face, x, y, source_face, x16, y16);
    ix = x16 >>> 4;
    iy = y16 >>> 4;
    px = x16 & 15;
    py = y16 & 15;

    total = 0;
    for (int r = 0; r < 4; r++) begin
      row_sum = 0;
      for (int k = 0; k < 4; k++) begin
        source = read_sample(sample_address(c, plane, source_face,
                                            guard + clamp(ix - 1 + k, 0, size - 1),
                                            guard + clamp(iy - 1 + r, 0, size - 1)));
        row_sum += coefficient(px, k) * source;
      end
      total += coefficient(py, r) * row_sum;
    end
    return clamp(int'((total + 2048) >>> 12), 0, 1023);
  endfunction

  // SOURCE CACHE TRAFFIC
  // Bank reads that the lanes need for every guard tile of c, after the slice note's cache
  // layout, with the walker's x0 at the multiple of 32 at or below the tile's leftmost window
  // start on each face. A tile's first sample reads all four banks and rereads after a refetch
  // are left out, so the count is close to the RTL's but not exact. Tiles with a window start 54
  // or more past x0 need the third beat column and are counted apart.
  function automatic void cache_traffic(config_t c, output longint bank_reads,
                                        output int third_column_tiles);
    int size;
    int guard;
    int tiles;
    int band;
    int inner;
    int source_face [256];
    int start_x [256];
    int start_y [256];
    int x16;
    int y16;
    int x0 [6];
    int reach;
    int sample;
    int line;
    longint word;
    longint held [4];

    bank_reads = 0;
    third_column_tiles = 0;
    for (int p = 0; p < 3; p++) begin
      size = plane_size(c, p);
      guard = plane_guard(c, p);
      tiles = plane_width(c, p) / 16;
      band = guard / 16;
      inner = size / 16;
      for (int f = 0; f < 6; f++) begin
        for (int ty = 0; ty < tiles; ty++) begin
          for (int tx = 0; tx < tiles; tx++) begin
            if (tx >= band && tx < band + inner && ty >= band && ty < band + inner) begin
              continue;
            end

            // Window starts of the tile and x0 of each source face
            x0 = '{default: 1 << 20};
            for (int s = 0; s < 256; s++) begin
              project(c, p, f, 16 * tx + s % 16, 16 * ty + s / 16, source_face[s], x16, y16);
              start_x[s] = guard + clamp((x16 >>> 4) - 1, 0, size - 4);
              start_y[s] = guard + clamp((y16 >>> 4) - 1, 0, size - 4);
              if (start_x[s] < x0[source_face[s]]) begin
                x0[source_face[s]] = start_x[s];
              end
            end
            foreach (x0[face]) begin
              x0[face] = 32 * (x0[face] / 32);
            end
            reach = 0;
            for (int s = 0; s < 256; s++) begin
              if (start_x[s] - x0[source_face[s]] >= 54) begin
                reach = 1;
              end
            end
            third_column_tiles += reach;

            // Words per bank along each lane's rows. One flat loop, so that the simulator's
            // compiler does not unroll it.
            for (int step = 0; step < 256; step++) begin
              if (step % 128 == 0) begin
                held = '{default: -1};
              end
              sample = 16 * (step / 128 + 2 * (step % 128 / 16)) + step % 16;
              for (int bank = 0; bank < 4; bank++) begin
                line = start_y[sample] + (bank - start_y[sample] % 4 + 4) % 4;
                word = (longint'(source_face[sample]) * 4096 + line / 4) * 8
                     + (start_x[sample] - x0[source_face[sample]]) / 9;
                if (word != held[bank]) begin
                  held[bank] = word;
                  bank_reads++;
                end
              end
            end
          end
        end
      end
    end
  endfunction

  // WRITE STREAM
  function automatic void append_line(config_t c, int plane, int face, int line, int first_x,
                                      int end_x, ref burst_t stream [$]);
    burst_t burst;
    longint address;
    int last_column;
    burst.plane = plane;
    burst.face = face;
    burst.line = line;
    burst.first_x = first_x;
    burst.end_x = end_x;
    burst.length = 0;
    last_column = (end_x - 1) / 32;
    for (int column = first_x / 32; column <= last_column; column++) begin
      address = sample_address(c, plane, face, 32 * column, line);
      if (burst.length > 0 && (address % 4096 == 0 || burst.length == 16)) begin
        stream.push_back(burst);
        burst.length = 0;
      end
      if (burst.length == 0) begin
        burst.address = address;
      end
      burst.length++;
    end
    stream.push_back(burst);
  endfunction

  function automatic void append_segment(config_t c, int plane, int face, int tile_row,
                                         int first_tile, int end_tile, ref burst_t stream [$]);
    int run_end;
    for (int run = first_tile; run < end_tile; run += 4) begin
      run_end = (run + 4 < end_tile) ? run + 4 : end_tile;
      for (int line = 0; line < 16; line++) begin
        append_line(c, plane, face, 16 * tile_row + line, 16 * run, 16 * run_end, stream);
      end
    end
  endfunction

  function automatic void build_stream(config_t c, ref burst_t stream [$]);
    int tiles;
    int band;
    int inner;
    stream.delete();
    for (int p = 0; p < 3; p++) begin
      tiles = plane_width(c, p) / 16;
      band = plane_guard(c, p) / 16;
      inner = plane_size(c, p) / 16;
      for (int f = 0; f < 6; f++) begin
        for (int ty = 0; ty < tiles; ty++) begin
          if (ty < band || ty >= band + inner) begin
            append_segment(c, p, f, ty, 0, tiles, stream);
          end else begin
            append_segment(c, p, f, ty, 0, band, stream);
            append_segment(c, p, f, ty, band + inner, tiles, stream);
          end
        end
      end
    end
  endfunction

  function automatic int guard_samples(config_t c);
    int total;
    int width;
    int size;
    total = 0;
    for (int p = 0; p < 3; p++) begin
      width = plane_width(c, p);
      size = plane_size(c, p);
      total += 6 * (width * width - size * size);
    end
    return total;
  endfunction

endpackage
