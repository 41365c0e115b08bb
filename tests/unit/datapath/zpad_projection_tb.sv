// Unit testbench of the projection against the reference vectors, with random stalls and bubbles.
module zpad_projection_tb;

  localparam int FIELDS      = 9;
  localparam int MAX_VECTORS = 8192;
  localparam int TAG_WIDTH   = 16;

  // VECTORS
  logic [143:0] vectors [1 + FIELDS * MAX_VECTORS];
  string        vector_file;
  int           count;

  function automatic logic [143:0] field(int index, int position);
    return vectors[1 + FIELDS * index + position];
  endfunction

  // DEVICE UNDER TEST
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 advance = 1'b1;
  logic                 in_valid = 1'b0;
  logic [10:0]          in_face_size = '0;
  logic [7:0]           in_guard = '0;
  logic [2:0]           in_face = '0;
  logic [11:0]          in_x = '0;
  logic [11:0]          in_y = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic [143:0]         adjacency = '0;
  logic                 out_valid;
  logic [2:0]           out_face;
  logic signed [16:0]   out_x16;
  logic signed [16:0]   out_y16;
  logic [TAG_WIDTH-1:0] out_tag;

  zpad_projection #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .in_valid     (in_valid),
    .in_face_size (in_face_size),
    .in_guard     (in_guard),
    .in_face      (in_face),
    .in_x         (in_x),
    .in_y         (in_y),
    .in_tag       (in_tag),
    .adjacency    (adjacency),
    .out_valid    (out_valid),
    .out_face     (out_face),
    .out_x16      (out_x16),
    .out_y16      (out_y16),
    .out_tag      (out_tag)
  );

  always #5 clk = ~clk;

  // CHECKER
  int  sent;
  int  received;
  int  errors;
  int  hold_errors;
  logic flushing = 1'b0;   // outputs of the final fill are not compared
  logic                 last_advance = 1'b1;
  logic                 last_valid;
  logic [2:0]           last_face;
  logic signed [16:0]   last_x16;
  logic signed [16:0]   last_y16;

  always @(posedge clk) begin
    if (rst_n && !last_advance) begin
      if (out_valid !== last_valid || (out_valid && (out_face !== last_face || out_x16 !== last_x16
          || out_y16 !== last_y16))) begin
        hold_errors++;
      end
    end
    if (rst_n && out_valid && advance && !flushing) begin
      if (out_tag !== TAG_WIDTH'(received) || out_face !== field(received, 6)
          || out_x16 !== field(received, 7) || out_y16 !== field(received, 8)) begin
        if (errors < 10) begin
          $display("mismatch at vector %0d: tag %0d face %0d x16 %h y16 %h, expected face %0d x16 %h y16 %h",
                   received, out_tag, out_face, out_x16, out_y16, field(received, 6),
                   field(received, 7), field(received, 8));
        end
        errors++;
      end
      received++;
    end
    last_advance <= advance;
    last_valid   <= out_valid;
    last_face    <= out_face;
    last_x16     <= out_x16;
    last_y16     <= out_y16;
  end

  // STIMULUS
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/datapath/projection.hex";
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
      in_valid = 1'b0;
      if (field(sent, 5) != adjacency) begin
        if (received == sent) begin
          adjacency = field(sent, 5);
        end
      end else if (($urandom % 5) != 0) begin
        in_valid     = 1'b1;
        in_face_size = field(sent, 0);
        in_guard     = field(sent, 1);
        in_face      = field(sent, 2);
        in_x         = field(sent, 3);
        in_y         = field(sent, 4);
        in_tag       = TAG_WIDTH'(sent);
      end
      @(posedge clk);
      if (in_valid && advance) begin
        sent++;
      end
    end

    // Drain, refill past the latency, then reset: nothing may come out afterwards.
    @(negedge clk);
    in_valid = 1'b0;
    advance  = 1'b1;
    while (received < count) begin
      @(negedge clk);
    end
    flushing = 1'b1;
    in_valid = 1'b1;
    repeat (20) @(negedge clk);
    if (out_valid !== 1'b1) begin
      errors++;
    end
    rst_n    = 1'b0;
    in_valid = 1'b0;
    @(negedge clk);
    if (out_valid !== 1'b0) begin
      errors++;
    end
    rst_n = 1'b1;
    repeat (30) begin
      @(negedge clk);
      if (out_valid !== 1'b0) begin
        errors++;
      end
    end

    $display("zpad_projection_tb: %0d vectors, %0d errors, %0d hold errors", received, errors, hold_errors);
    if (errors != 0 || hold_errors != 0) begin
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
