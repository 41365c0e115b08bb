// Unit testbench of the nine-way alignment against the reference vectors.
module zpad_align_tb;

  localparam int FIELDS      = 24;
  localparam int MAX_VECTORS = 1024;

  // VECTORS
  logic [127:0] vectors [1 + FIELDS * MAX_VECTORS];
  string        vector_file;
  int           count;

  function automatic logic [127:0] field(int index, int position);
    return vectors[1 + FIELDS * index + position];
  endfunction

  // DEVICE UNDER TEST
  logic [127:0] bank_word [4];
  logic [3:0]   offset [4];
  logic [9:0]   sample [4][4];

  zpad_align dut (
    .bank_word (bank_word),
    .offset    (offset),
    .sample    (sample)
  );

  // CHECKER
  int errors;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/datapath/align.hex";
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "no vectors in %s", vector_file);
    end

    for (int index = 0; index < count; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_word[bank] = field(index, bank);
        offset[bank]    = field(index, 4 + bank);
      end
      #1;
      for (int bank = 0; bank < 4; bank++) begin
        for (int column = 0; column < 4; column++) begin
          if (sample[bank][column] !== field(index, 8 + 4 * bank + column)) begin
            if (errors < 10) begin
              $display("mismatch at vector %0d: bank %0d offset %0d column %0d gives %h",
                       index, bank, offset[bank], column, sample[bank][column]);
            end
            errors++;
          end
        end
      end
    end

    $display("zpad_align_tb: %0d vectors, %0d mismatches", count, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
