// Four-sample window of one filter axis, with taps beyond the face interior folded onto the edge sample.
module zpad_tap_fold (
  input  logic signed [16:0] position16,    // source position in 1/16 sample
  input  logic        [10:0] face_size,     // N_p
  input  logic        [7:0]  guard,         // G_p
  output logic        [11:0] window_start,  // padded coordinate of window sample 0
  output logic signed [7:0]  coefficient [4]
);

  // PHASE TAPS
  logic signed [7:0] tap [4];

  zpad_coefficient_table u_table (
    .phase       (position16[3:0]),
    .coefficient (tap)
  );

  // FOLDED SUMS
  logic signed [7:0] low_pair;     // taps 0 and 1
  logic signed [7:0] low_triple;   // taps 0 to 2
  logic signed [7:0] high_pair;    // taps 2 and 3
  logic signed [7:0] high_triple;  // taps 1 to 3
  logic signed [7:0] all_taps;

  assign low_pair    = tap[0] + tap[1];
  assign low_triple  = low_pair + tap[2];
  assign high_pair   = tap[2] + tap[3];
  assign high_triple = tap[1] + high_pair;
  assign all_taps    = low_triple + tap[3];

  // WINDOW PLACE
  logic signed [13:0] first_tap;    // integer position minus one
  logic signed [13:0] last_excess;  // first_tap beyond the last full window, N_p - 4
  logic        [11:0] inner_start;
  logic        [11:0] high_start;

  assign first_tap   = {position16[16], position16[16:4]} - 14'sd1;
  assign last_excess = first_tap - $signed({3'b000, face_size}) + 14'sd4;
  assign inner_start = first_tap[11:0] + {4'b0000, guard};
  assign high_start  = {1'b0, face_size} + {4'b0000, guard} - 12'd4;

  // FOLD CASES
  always_comb begin
    window_start = inner_start;
    coefficient  = tap;
    if (first_tap < -14'sd2) begin
      window_start = {4'b0000, guard};
      coefficient  = '{all_taps, 8'sd0, 8'sd0, 8'sd0};
    end else if (first_tap == -14'sd2) begin
      window_start = {4'b0000, guard};
      coefficient  = '{low_triple, tap[3], 8'sd0, 8'sd0};
    end else if (first_tap == -14'sd1) begin
      window_start = {4'b0000, guard};
      coefficient  = '{low_pair, tap[2], tap[3], 8'sd0};
    end else if (last_excess > 14'sd2) begin
      window_start = high_start;
      coefficient  = '{8'sd0, 8'sd0, 8'sd0, all_taps};
    end else if (last_excess == 14'sd2) begin
      window_start = high_start;
      coefficient  = '{8'sd0, 8'sd0, tap[0], high_triple};
    end else if (last_excess == 14'sd1) begin
      window_start = high_start;
      coefficient  = '{8'sd0, tap[0], tap[1], high_pair};
    end
  end

endmodule
