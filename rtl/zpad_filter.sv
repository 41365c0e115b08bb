// Separable 4x4 bicubic filter of one lane, from products to the clamped 10-bit sample.
module zpad_filter #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic        [9:0]    in_sample [4][4],       // [line][column]
  input  logic signed [7:0]    in_coefficient_x [4],
  input  logic signed [7:0]    in_coefficient_y [4],
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic        [9:0]    out_sample,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // VALID PIPELINE
  logic h1_valid;
  logic h2_valid;
  logic v1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid  <= 1'b0;
      h2_valid  <= 1'b0;
      v1_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      h1_valid  <= in_valid;
      h2_valid  <= h1_valid;
      v1_valid  <= h2_valid;
      out_valid <= v1_valid;
    end
  end

  // H1 HORIZONTAL PRODUCTS
  logic signed [17:0] horizontal_product [4][4];
  logic signed [17:0] horizontal_next    [4][4];
  logic signed [7:0]  h1_coefficient_y   [4];
  logic [TAG_WIDTH-1:0] h1_tag;

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      for (int column = 0; column < 4; column++) begin
        horizontal_next[line][column] = $signed({1'b0, in_sample[line][column]}) * in_coefficient_x[column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      horizontal_product <= horizontal_next;
      h1_coefficient_y   <= in_coefficient_y;
      h1_tag             <= in_tag;
    end
  end

  // H2 LINE SUMS
  logic signed [19:0] line_sum [4];
  logic signed [19:0] line_next [4];
  logic signed [7:0]  h2_coefficient_y [4];
  logic [TAG_WIDTH-1:0] h2_tag;

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      line_next[line] = horizontal_product[line][0] + horizontal_product[line][1]
                      + horizontal_product[line][2] + horizontal_product[line][3];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      line_sum         <= line_next;
      h2_coefficient_y <= h1_coefficient_y;
      h2_tag           <= h1_tag;
    end
  end

  // V1 VERTICAL PRODUCTS
  logic signed [27:0] vertical_product [4];
  logic signed [27:0] vertical_next [4];
  logic [TAG_WIDTH-1:0] v1_tag;

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      vertical_next[line] = line_sum[line] * h2_coefficient_y[line];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      vertical_product <= vertical_next;
      v1_tag           <= h2_tag;
    end
  end

  // V2 SUM, ROUNDING AND CLAMP
  logic signed [29:0] vertical_sum;
  logic signed [17:0] rounded;
  logic               below_zero;
  logic               above_range;

  assign vertical_sum = vertical_product[0] + vertical_product[1]
                      + vertical_product[2] + vertical_product[3] + 30'sd2048;
  assign rounded      = vertical_sum[29:12];
  assign below_zero   = rounded[17];
  assign above_range  = !rounded[17] && (rounded[16:10] != 7'd0);

  always_ff @(posedge clk) begin
    if (advance) begin
      out_sample <= below_zero ? 10'd0 : above_range ? 10'd1023 : rounded[9:0];
      out_tag    <= v1_tag;
    end
  end

endmodule
