// Sixteen-phase, four-tap coefficient table of the bicubic filter.
module zpad_coefficient_table (
  input  logic        [3:0] phase,
  output logic signed [7:0] coefficient [4]
);

  always_comb begin
    case (phase)
      4'd0:  coefficient = '{ 8'sd0, 8'sd64,  8'sd0,  8'sd0};
      4'd1:  coefficient = '{-8'sd2, 8'sd64,  8'sd2,  8'sd0};
      4'd2:  coefficient = '{-8'sd3, 8'sd61,  8'sd6,  8'sd0};
      4'd3:  coefficient = '{-8'sd4, 8'sd59, 8'sd10, -8'sd1};
      4'd4:  coefficient = '{-8'sd4, 8'sd56, 8'sd14, -8'sd2};
      4'd5:  coefficient = '{-8'sd5, 8'sd51, 8'sd20, -8'sd2};
      4'd6:  coefficient = '{-8'sd5, 8'sd47, 8'sd25, -8'sd3};
      4'd7:  coefficient = '{-8'sd4, 8'sd41, 8'sd30, -8'sd3};
      4'd8:  coefficient = '{-8'sd4, 8'sd36, 8'sd36, -8'sd4};
      4'd9:  coefficient = '{-8'sd3, 8'sd30, 8'sd41, -8'sd4};
      4'd10: coefficient = '{-8'sd3, 8'sd25, 8'sd47, -8'sd5};
      4'd11: coefficient = '{-8'sd2, 8'sd20, 8'sd51, -8'sd5};
      4'd12: coefficient = '{-8'sd2, 8'sd14, 8'sd56, -8'sd4};
      4'd13: coefficient = '{-8'sd1, 8'sd10, 8'sd59, -8'sd4};
      4'd14: coefficient = '{ 8'sd0,  8'sd6, 8'sd61, -8'sd3};
      4'd15: coefficient = '{ 8'sd0,  8'sd2, 8'sd64, -8'sd2};
    endcase
  end

endmodule
