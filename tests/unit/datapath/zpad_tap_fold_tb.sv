// Unit testbench of the tap window and coefficient folding against the reference vectors.
module zpad_tap_fold_tb;

  localparam int FIELDS      = 8;
  localparam int MAX_VECTORS = 8192;

  // VECTORS
  logic [31:0] vectors [1 + FIELDS * MAX_VECTORS];
  string       vector_file;
  int          count;

  function automatic logic [31:0] field(int index, int position);
    return vectors[1 + FIELDS * index + position];
  endfunction

  // DEVICE UNDER TEST
  logic signed [16:0] position16;
  logic        [10:0] face_size;
  logic        [7:0]  guard;
  logic        [11:0] window_start;
  logic signed [7:0]  coefficient [4];

  zpad_tap_fold dut (
    .position16   (position16),
    .face_size    (face_size),
    .guard        (guard),
    .window_start (window_start),
    .coefficient  (coefficient)
  );

  // CHECKER
  int errors;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/datapath/tap_fold.hex";
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "no vectors in %s", vector_file);
    end

    for (int index = 0; index < count; index++) begin
      position16 = field(index, 0);
      face_size  = field(index, 1);
      guard      = field(index, 2);
      #1;
      if (window_start !== field(index, 3) || coefficient[0] !== field(index, 4)
          || coefficient[1] !== field(index, 5) || coefficient[2] !== field(index, 6)
          || coefficient[3] !== field(index, 7)) begin
        if (errors < 10) begin
          $display("mismatch at vector %0d: position16 %h N %0d G %0d gives start %0d taps %0d %0d %0d %0d",
                   index, position16, face_size, guard, window_start,
                   coefficient[0], coefficient[1], coefficient[2], coefficient[3]);
        end
        errors++;
      end
    end

    $display("zpad_tap_fold_tb: %0d vectors, %0d mismatches", count, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
