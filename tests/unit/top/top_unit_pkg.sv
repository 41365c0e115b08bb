package top_unit_pkg;

  // ACTIVE PAD CONFIGURATION
  longint unsigned base  [3];
  longint unsigned stride[3];
  longint unsigned pitch [3];

  // BENCH STATE
  longint unsigned cycle;
  int unsigned     errors;
  int unsigned     fill_beats;
  int unsigned     rows_sent;
  longint unsigned r_cycle [4][$];     // cycle of each accepted R beat, by ID

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Guard sample that the slice stand-ins return for padded position (x, y).
  function automatic logic [9:0] sample(int plane, int face, int x, int y);
    int unsigned value;
    value = plane * 311 + face * 97 + x * 13 + y * 29 + ((x * y) >> 3);
    return value[9:0];
  endfunction

  // Read data of the memory model: word i of the beat at byte address a is a + 4i.
  function automatic logic [511:0] memory_beat(longint unsigned address);
    logic [511:0] beat;
    for (int i = 0; i < 16; i++) begin
      beat[32*i +: 32] = 32'(address + 4 * i);
    end
    return beat;
  endfunction

  // The slices receive the ten sample bits of each 16-bit container.
  function automatic logic [319:0] fill_samples(logic [511:0] beat);
    logic [319:0] samples;
    for (int sample = 0; sample < 32; sample++) begin
      samples[10*sample +: 10] = beat[16*sample +: 10];
    end
    return samples;
  endfunction

  function automatic longint unsigned read_address(int plane, int face, int line, int column);
    return base[plane] + face * stride[plane] + line * pitch[plane] + column * 64;
  endfunction

endpackage
