// Unit testbench of the pipelined divider against the reference vectors, with random stalls and bubbles.
module zpad_reciprocal_tb;

  localparam int FIELDS      = 3;
  localparam int MAX_VECTORS = 8192;

  // VECTORS
  logic [31:0] vectors [1 + FIELDS * MAX_VECTORS];
  string       vector_file;
  int          count;

  function automatic logic [31:0] field(int index, int position);
    return vectors[1 + FIELDS * index + position];
  endfunction

  // DEVICE UNDER TEST
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b1;
  logic        in_valid = 1'b0;
  logic [10:0] in_numerator = '0;
  logic [11:0] in_denominator = 12'd1;
  logic [15:0] in_payload = '0;
  logic        out_valid;
  logic [15:0] out_reciprocal;
  logic [15:0] out_payload;

  zpad_reciprocal #(
    .PAYLOAD_WIDTH (16)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .in_valid       (in_valid),
    .in_numerator   (in_numerator),
    .in_denominator (in_denominator),
    .in_payload     (in_payload),
    .out_valid      (out_valid),
    .out_reciprocal (out_reciprocal),
    .out_payload    (out_payload)
  );

  always #5 clk = ~clk;

  // CHECKER
  int sent;
  int received;
  int errors;
  logic flushing = 1'b0;   // outputs of the final fill are not compared

  always @(posedge clk) begin
    if (rst_n && out_valid && advance && !flushing) begin
      if (out_payload !== 16'(received) || out_reciprocal !== field(received, 2)) begin
        if (errors < 10) begin
          $display("mismatch at vector %0d: payload %0d reciprocal %h, expected %h",
                   received, out_payload, out_reciprocal, field(received, 2));
        end
        errors++;
      end
      received++;
    end
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/datapath/reciprocal.hex";
    end
    $readmemh(vector_file, vectors);
    count = int'(vectors[0]);
    if (count <= 0 || count > MAX_VECTORS) begin
      $fatal(1, "no vectors in %s", vector_file);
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
        in_numerator   = field(sent, 0);
        in_denominator = field(sent, 1);
        in_payload     = 16'(sent);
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
    repeat (12) @(negedge clk);
    if (out_valid !== 1'b1) begin
      errors++;
    end
    rst_n    = 1'b0;
    in_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) begin
      if (out_valid !== 1'b0) begin
        errors++;
      end
      @(negedge clk);
    end

    $display("zpad_reciprocal_tb: %0d vectors, %0d errors", received, errors);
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
