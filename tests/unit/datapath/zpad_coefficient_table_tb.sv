// Unit testbench of the phase table against the reference vectors.
module zpad_coefficient_table_tb;

  localparam int FIELDS = 5;

  // VECTORS
  logic [31:0] vectors [1 + FIELDS * 16];
  string       vector_file;
  int          count;

  function automatic logic [31:0] field(int index, int position);
    return vectors[1 + FIELDS * index + position];
  endfunction

  // DEVICE UNDER TEST
  logic        [3:0] phase;
  logic signed [7:0] coefficient [4];

  zpad_coefficient_table dut (
    .phase       (phase),
    .coefficient (coefficient)
  );

  // CHECKER
  int errors;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/datapath/coefficient_table.hex";
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count != 16) begin
      $fatal(1, "expected 16 phases in %s", vector_file);
    end

    for (int index = 0; index < count; index++) begin
      phase = field(index, 0);
      #1;
      for (int tap = 0; tap < 4; tap++) begin
        if (coefficient[tap] !== field(index, 1 + tap)) begin
          $display("mismatch at phase %0d tap %0d: %0d", phase, tap, coefficient[tap]);
          errors++;
        end
      end
    end

    $display("zpad_coefficient_table_tb: %0d phases, %0d mismatches", count, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
