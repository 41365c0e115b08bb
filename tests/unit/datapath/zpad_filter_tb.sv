// Unit testbench of the bicubic filter against the reference vectors, with random stalls and bubbles.
module zpad_filter_tb;

  localparam int FIELDS      = 25;
  localparam int MAX_VECTORS = 4096;
  localparam int TAG_WIDTH   = 16;

  // VECTORS
  logic [31:0] vectors [1 + FIELDS * MAX_VECTORS];
  string       vector_file;
  int          count;

  function automatic logic [31:0] field(int index, int position);
    return vectors[1 + FIELDS * index + position];
  endfunction

  // DEVICE UNDER TEST
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 advance = 1'b1;
  logic                 in_valid = 1'b0;
  logic        [9:0]    in_sample [4][4];
  logic signed [7:0]    in_coefficient_x [4][4];
  logic signed [7:0]    in_coefficient_y [4];
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic                 out_valid;
  logic        [9:0]    out_sample;
  logic [TAG_WIDTH-1:0] out_tag;

  zpad_filter #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .in_valid         (in_valid),
    .in_sample        (in_sample),
    .in_coefficient_x (in_coefficient_x),
    .in_coefficient_y (in_coefficient_y),
    .in_tag           (in_tag),
    .out_valid        (out_valid),
    .out_sample       (out_sample),
    .out_tag          (out_tag)
  );

  always #5 clk = ~clk;

  // CHECKER
  int sent;
  int received;
  int errors;
  logic flushing = 1'b0;   // outputs of the final fill are not compared

  always @(posedge clk) begin
    if (rst_n && out_valid && advance && !flushing) begin
      if (out_tag !== TAG_WIDTH'(received) || out_sample !== field(received, 24)) begin
        if (errors < 10) begin
          $display("mismatch at vector %0d: tag %0d sample %0d, expected %0d",
                   received, out_tag, out_sample, field(received, 24));
        end
        errors++;
      end
      received++;
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/datapath/filter.hex";
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "no vectors in %s", vector_file);
    end
    for (int line = 0; line < 4; line++) begin
      in_coefficient_y[line] = '0;
      for (int column = 0; column < 4; column++) begin
        in_sample[line][column]        = '0;
        in_coefficient_x[line][column] = '0;
      end
    end

    repeat (3) @(negedge clk);
    if (out_valid !== 1'b0) begin
      $fatal(1, "out_valid not cleared by reset");
    end
    rst_n = 1'b1;

    while (sent < count) begin
      @(negedge clk);
      advance  = ($urandom % 6) != 0;
      in_valid = ($urandom % 5) != 0;
      if (in_valid) begin
        for (int line = 0; line < 4; line++) begin
          for (int column = 0; column < 4; column++) begin
            in_sample[line][column] = field(sent, 4 * line + column);
          end
          for (int copy = 0; copy < 4; copy++) begin
            in_coefficient_x[copy][line] = field(sent, 16 + line);
          end
          in_coefficient_y[line] = field(sent, 20 + line);
        end
        in_tag = TAG_WIDTH'(sent);
      end
      @(posedge clk);
      if (in_valid && advance) begin
        sent++;
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    advance  = 1'b1;
    while (received < count) begin
      @(negedge clk);
    end

    // Refill past the latency, then reset: nothing may come out afterwards.
    flushing = 1'b1;
    in_valid = 1'b1;
    repeat (8) @(negedge clk);
    if (out_valid !== 1'b1) begin
      errors++;
    end
    rst_n    = 1'b0;
    in_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) begin
      if (out_valid !== 1'b0) begin
        errors++;
      end
      @(negedge clk);
    end

    $display("zpad_filter_tb: %0d vectors, %0d errors", received, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200 * MAX_VECTORS * 10);
    $fatal(1, "watchdog: %0d of %0d vectors received", received, count);
  end

endmodule
