// Separable 4x4 bicubic filter of one lane, from products to the clamped 10-bit sample.
module zpad_filter #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic        [9:0]    in_sample [4][4],       // [line][column]
  input  logic signed [7:0]    in_coefficient_x [4][4],  // [line][column], one copy for each line
  input  logic signed [7:0]    in_coefficient_y [4],
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic        [9:0]    out_sample,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // VALID PIPELINE
  // H1 and V1 form each product as two halves, the sample or line sum times the low four coefficient
  // bits (unsigned) and times the high four (signed), so that no stage holds a whole product.
  localparam int STAGES = 7;             // H1, H2, H3, V1, V2, V3, V4

  logic [STAGES-1:0]    stage_valid;
  logic [TAG_WIDTH-1:0] stage_tag [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_tag[0] <= in_tag;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_tag[stage] <= stage_tag[stage-1];
      end
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_tag   = stage_tag[STAGES-1];

  // VERTICAL COEFFICIENTS
  logic signed [7:0] coefficient_y [3][4];   // at H1, H2 and H3

  always_ff @(posedge clk) begin
    if (advance) begin
      coefficient_y[0] <= in_coefficient_y;
      coefficient_y[1] <= coefficient_y[0];
      coefficient_y[2] <= coefficient_y[1];
    end
  end

  // H1 HALF PRODUCTS
  logic        [13:0] horizontal_low  [4][4];
  logic signed [13:0] horizontal_high [4][4];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int line = 0; line < 4; line++) begin
        for (int column = 0; column < 4; column++) begin
          horizontal_low[line][column]  <= in_sample[line][column] * in_coefficient_x[line][column][3:0];
          horizontal_high[line][column] <= $signed({1'b0, in_sample[line][column]})
                                         * $signed(in_coefficient_x[line][column][7:4]);
        end
      end
    end
  end

  // H2 PRODUCTS
  logic signed [17:0] horizontal_product [4][4];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int line = 0; line < 4; line++) begin
        for (int column = 0; column < 4; column++) begin
          horizontal_product[line][column] <= {horizontal_high[line][column], 4'd0}
                                            + $signed({4'd0, horizontal_low[line][column]});
        end
      end
    end
  end

  // H3 LINE SUMS
  logic signed [19:0] line_sum [4];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int line = 0; line < 4; line++) begin
        line_sum[line] <= 20'(horizontal_product[line][0]) + 20'(horizontal_product[line][1])
                        + 20'(horizontal_product[line][2]) + 20'(horizontal_product[line][3]);
      end
    end
  end

  // V1 HALF PRODUCTS
  logic signed [23:0] vertical_low  [4];
  logic signed [23:0] vertical_high [4];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int line = 0; line < 4; line++) begin
        vertical_low[line]  <= line_sum[line] * $signed({1'b0, coefficient_y[2][line][3:0]});
        vertical_high[line] <= line_sum[line] * $signed(coefficient_y[2][line][7:4]);
      end
    end
  end

  // V2 PRODUCTS
  logic signed [27:0] vertical_product [4];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int line = 0; line < 4; line++) begin
        vertical_product[line] <= {vertical_high[line], 4'd0} + 28'(vertical_low[line]);
      end
    end
  end

  // V3 SUM AND ROUNDING
  logic signed [29:0] vertical_sum;
  logic signed [17:0] rounded;

  assign vertical_sum = 30'(vertical_product[0]) + 30'(vertical_product[1])
                      + 30'(vertical_product[2]) + 30'(vertical_product[3]) + 30'sd2048;

  always_ff @(posedge clk) begin
    if (advance) begin
      rounded <= vertical_sum[29:12];
    end
  end

  // V4 CLAMP
  logic below_zero;
  logic above_range;

  assign below_zero  = rounded[17];
  assign above_range = !rounded[17] && (rounded[16:10] != 7'd0);

  always_ff @(posedge clk) begin
    if (advance) begin
      out_sample <= below_zero ? 10'd0 : above_range ? 10'd1023 : rounded[9:0];
    end
  end

endmodule
