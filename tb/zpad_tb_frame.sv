// Frame memory contents of the bench: generated pictures, guard markers and written beats.
package zpad_tb_frame;

  // PICTURE
  longint unsigned picture_seed = 64'd1;
  bit              marker_enable = 1'b0;  // guard samples read back as markers

  // Geometry of the guard markers, one entry per plane
  longint marker_base [3];
  longint marker_stride [3];
  longint marker_pitch [3];
  int     marker_size [3];
  int     marker_guard [3];

  // WRITTEN BEATS
  logic [511:0] beats [longint];

  function automatic int unsigned mix(longint unsigned value);
    longint unsigned z;
    z = value + picture_seed * 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

  function automatic void set_markers(int face_size, int guard, longint base [3],
                                      longint stride [3], longint pitch [3]);
    for (int p = 0; p < 3; p++) begin
      marker_size[p] = (p == 0) ? face_size : face_size / 2;
      marker_guard[p] = (p == 0) ? guard : guard / 2;
      marker_base[p] = base[p];
      marker_stride[p] = stride[p];
      marker_pitch[p] = pitch[p];
    end
  endfunction

  function automatic bit is_marked_guard(longint address);
    longint offset;
    int width;
    int x;
    int y;
    for (int p = 0; p < 3; p++) begin
      width = marker_size[p] + 2 * marker_guard[p];
      for (int f = 0; f < 6; f++) begin
        offset = address - marker_base[p] - f * marker_stride[p];
        if (offset >= 0 && offset < width * marker_pitch[p]) begin
          y = int'(offset / marker_pitch[p]);
          x = int'((offset % marker_pitch[p]) / 2);
          if (x < width) begin
            return x < marker_guard[p] || x >= marker_guard[p] + marker_size[p]
                || y < marker_guard[p] || y >= marker_guard[p] + marker_size[p];
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Sample of an address that was never written. Guard markers lie in 512 to 1023 and follow the
  // address, so a tap that reaches a guard sample changes the output.
  function automatic logic [15:0] initial_sample(longint address);
    if (marker_enable && is_marked_guard(address)) begin
      return {6'd0, 10'(mix(address) | 10'h200)};
    end
    return {6'd0, 10'(mix(address >> 1))};
  endfunction

  function automatic logic [511:0] initial_beat(longint beat_address);
    logic [511:0] data;
    for (int k = 0; k < 32; k++) begin
      data[16*k +: 16] = initial_sample(beat_address + 2 * k);
    end
    return data;
  endfunction

  // ACCESS
  function automatic logic [511:0] read_beat(longint address);
    longint index;
    index = address >> 6;
    if (beats.exists(index)) begin
      return beats[index];
    end
    return initial_beat(index << 6);
  endfunction

  function automatic void write_beat(longint address, logic [511:0] data, logic [63:0] strobe);
    logic [511:0] merged;
    merged = read_beat(address);
    for (int b = 0; b < 64; b++) begin
      if (strobe[b]) begin
        merged[8*b +: 8] = data[8*b +: 8];
      end
    end
    beats[address >> 6] = merged;
  endfunction

  function automatic int read_sample(longint address);
    logic [511:0] data;
    if (beats.exists(address >> 6)) begin
      data = beats[address >> 6];
      // The bit index is an int, since a 9-bit cast of the signed product stays signed and
      // reads bytes 32 to 63 of the beat as out of range.
      return int'(data[8 * int'(address % 64) +: 10]);
    end
    return int'(initial_sample(address) & 16'h03FF);
  endfunction

  // A new frame: every beat reads as generated again
  function automatic void clear(longint unsigned seed);
    beats.delete();
    picture_seed = seed;
  endfunction

endpackage
