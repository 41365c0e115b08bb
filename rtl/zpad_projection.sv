// Projection of a guard sample onto the interior of the neighboring face, in 1/16 sample.
module zpad_projection #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,          // synchronous, active low
  input  logic                 advance,        // 0 holds every stage
  input  logic                 in_valid,
  input  logic [10:0]          in_face_size,   // N_p
  input  logic [7:0]           in_guard,       // G_p
  input  logic [2:0]           in_face,
  input  logic [11:0]          in_x,           // padded coordinates of a guard sample
  input  logic [11:0]          in_y,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [143:0]         adjacency,      // static during a pad
  output logic                 out_valid,
  output logic [2:0]           out_face,       // neighbor face
  output logic signed [16:0]   out_x16,        // neighbor interior position in 1/16 sample
  output logic signed [16:0]   out_y16,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // P1 GUARD POSITION
  logic [12:0] column_offset;    // fx
  logic [12:0] row_offset;       // fy
  logic [12:0] column_beyond;    // fx - N_p
  logic [12:0] row_beyond;
  logic [12:0] column_lateral;   // 2 fx + 1 - N_p, in half samples
  logic [12:0] row_lateral;
  logic [7:0]  column_overhang;  // uh, in half samples
  logic [7:0]  row_overhang;     // uv

  assign column_offset  = {1'b0, in_x} - {5'b0, in_guard};
  assign row_offset     = {1'b0, in_y} - {5'b0, in_guard};
  assign column_beyond  = {1'b0, in_x} - {5'b0, in_guard} - {2'b0, in_face_size};
  assign row_beyond     = {1'b0, in_y} - {5'b0, in_guard} - {2'b0, in_face_size};
  assign column_lateral = {in_x, 1'b1} - {4'b0, in_guard, 1'b0} - {2'b0, in_face_size};
  assign row_lateral    = {in_y, 1'b1} - {4'b0, in_guard, 1'b0} - {2'b0, in_face_size};

  // Bit 12 is the sign. An offset of -k gives the overhang 2k - 1, which is the inverted offset with a 1 appended.
  assign column_overhang = column_offset[12] ? {~column_offset[6:0], 1'b1}
                         : !column_beyond[12] ? {column_beyond[6:0], 1'b1}
                         : 8'd0;
  assign row_overhang    = row_offset[12] ? {~row_offset[6:0], 1'b1}
                         : !row_beyond[12] ? {row_beyond[6:0], 1'b1}
                         : 8'd0;

  // The adjacency entries of the face are picked here, so that the edge select in P2 is one choice.
  logic [23:0] face_entries;

  always_comb begin
    case (in_face)
      3'd0:    face_entries = adjacency[23:0];
      3'd1:    face_entries = adjacency[47:24];
      3'd2:    face_entries = adjacency[71:48];
      3'd3:    face_entries = adjacency[95:72];
      3'd4:    face_entries = adjacency[119:96];
      default: face_entries = adjacency[143:120];
    endcase
  end

  logic                 p1_valid;
  logic [7:0]           p1_column_overhang;
  logic [7:0]           p1_row_overhang;
  logic                 p1_left;
  logic                 p1_top;
  logic [12:0]          p1_column_lateral;
  logic [12:0]          p1_row_lateral;
  logic [23:0]          p1_face_entries;   // adjacency entries of the four edges of the face
  logic [10:0]          p1_face_size;
  logic [TAG_WIDTH-1:0] p1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p1_column_overhang <= column_overhang;
      p1_row_overhang    <= row_overhang;
      p1_left            <= column_offset[12];
      p1_top             <= row_offset[12];
      p1_column_lateral  <= column_lateral;
      p1_row_lateral     <= row_lateral;
      p1_face_entries    <= face_entries;
      p1_face_size       <= in_face_size;
      p1_tag             <= in_tag;
    end
  end

  // P2 EDGE SELECT
  logic        horizontal;      // left or right edge
  logic [1:0]  source_edge;
  logic [7:0]  overhang;
  logic [12:0] lateral;
  logic [5:0]  entry;

  logic [11:0] column_denominator;
  logic [11:0] row_denominator;

  // Both denominators are formed beside the compare that picks one.
  assign horizontal         = p1_column_overhang >= p1_row_overhang;
  assign overhang           = horizontal ? p1_column_overhang : p1_row_overhang;
  assign column_denominator = {1'b0, p1_face_size} + {4'b0, p1_column_overhang};
  assign row_denominator    = {1'b0, p1_face_size} + {4'b0, p1_row_overhang};
  assign lateral     = horizontal ? p1_row_lateral : p1_column_lateral;
  assign source_edge = horizontal ? (p1_left ? 2'd3 : 2'd1) : (p1_top ? 2'd0 : 2'd2);

  assign entry = p1_face_entries[6 * source_edge +: 6];

  logic                 p2_valid;
  logic [10:0]          p2_face_size;
  logic [11:0]          p2_denominator;   // N_p + u
  logic [10:0]          p2_face_last;     // N_p - 1
  logic [2:0]           p2_neighbor;
  logic [1:0]           p2_neighbor_edge;
  logic                 p2_flip;
  logic [7:0]           p2_overhang;
  logic [12:0]          p2_lateral;
  logic [TAG_WIDTH-1:0] p2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (advance) begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p2_face_size     <= p1_face_size;
      p2_denominator   <= horizontal ? column_denominator : row_denominator;
      p2_face_last     <= p1_face_size - 11'd1;
      p2_neighbor      <= entry[2:0];
      p2_neighbor_edge <= entry[4:3];
      p2_flip          <= entry[5];
      p2_overhang      <= overhang;
      p2_lateral       <= lateral;
      p2_tag           <= p1_tag;
    end
  end

  // RECIPROCAL
  localparam int PAYLOAD_WIDTH = TAG_WIDTH + 38;

  logic                     r_valid;
  logic [15:0]              r_reciprocal;
  logic [PAYLOAD_WIDTH-1:0] r_payload;
  logic [TAG_WIDTH-1:0]     r_tag;
  logic [10:0]              r_face_last;
  logic [2:0]               r_neighbor;
  logic [1:0]               r_neighbor_edge;
  logic                     r_flip;
  logic [7:0]               r_overhang;
  logic [12:0]              r_lateral;

  zpad_reciprocal #(
    .PAYLOAD_WIDTH (PAYLOAD_WIDTH)
  ) u_reciprocal (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .in_valid       (p2_valid),
    .in_numerator   (p2_face_size),
    .in_denominator (p2_denominator),
    .in_payload     ({p2_tag, p2_face_last, p2_neighbor, p2_neighbor_edge, p2_flip, p2_overhang, p2_lateral}),
    .out_valid      (r_valid),
    .out_reciprocal (r_reciprocal),
    .out_payload    (r_payload)
  );

  assign {r_tag, r_face_last, r_neighbor, r_neighbor_edge, r_flip, r_overhang, r_lateral} = r_payload;

  // M1 PRODUCTS
  // R is cut into three slices (bits 15:10, 9:5 and 4:0), so that each product is short enough for one stage.
  logic        [13:0] depth_top_next;
  logic        [12:0] depth_middle_next;
  logic        [13:0] depth_bottom_next;
  logic signed [18:0] lateral_top_next;
  logic signed [17:0] lateral_middle_next;
  logic signed [17:0] lateral_bottom_next;

  assign depth_top_next      = r_overhang * r_reciprocal[15:10];
  assign depth_middle_next   = r_overhang * r_reciprocal[9:5];
  assign depth_bottom_next   = r_overhang * r_reciprocal[4:0] + 14'd4096;
  assign lateral_top_next    = $signed(r_lateral) * $signed({1'b0, r_reciprocal[15:10]});
  assign lateral_middle_next = $signed(r_lateral) * $signed({1'b0, r_reciprocal[9:5]});
  assign lateral_bottom_next = $signed(r_lateral) * $signed({1'b0, r_reciprocal[4:0]}) + 18'sd4096;

  logic                 m1_valid;
  logic [13:0]          m1_depth_top;
  logic [12:0]          m1_depth_middle;
  logic [13:0]          m1_depth_bottom;    // with the rounding constant
  logic signed [18:0]   m1_lateral_top;
  logic signed [17:0]   m1_lateral_middle;
  logic signed [17:0]   m1_lateral_bottom;  // with the rounding constant
  logic [16:0]          m1_along_base;      // 8 N_p - 8 and the flip bit
  logic [16:0]          m1_far_base;        // 16 (N_p - 1) + 8
  logic [2:0]           m1_neighbor;
  logic [1:0]           m1_neighbor_edge;
  logic                 m1_flip;
  logic [TAG_WIDTH-1:0] m1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else if (advance) begin
      m1_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m1_depth_top      <= depth_top_next;
      m1_depth_middle   <= depth_middle_next;
      m1_depth_bottom   <= depth_bottom_next;
      m1_lateral_top    <= lateral_top_next;
      m1_lateral_middle <= lateral_middle_next;
      m1_lateral_bottom <= lateral_bottom_next;
      m1_along_base     <= {3'b0, r_face_last, 3'b0} + {16'b0, r_flip};
      m1_far_base       <= {2'b0, r_face_last, 4'b0} + 17'd8;
      m1_neighbor       <= r_neighbor;
      m1_neighbor_edge  <= r_neighbor_edge;
      m1_flip           <= r_flip;
      m1_tag            <= r_tag;
    end
  end

  // M2 PRODUCT SUMS
  logic        [23:0] depth_sum;
  logic signed [28:0] lateral_top_shifted;
  logic signed [22:0] lateral_middle_shifted;
  logic signed [28:0] lateral_sum;

  assign depth_sum              = {m1_depth_top, 10'b0} + {6'b0, m1_depth_middle, 5'b0} + {10'b0, m1_depth_bottom};
  assign lateral_top_shifted    = {m1_lateral_top, 10'b0};
  assign lateral_middle_shifted = {m1_lateral_middle, 5'b0};
  assign lateral_sum            = lateral_top_shifted + lateral_middle_shifted + m1_lateral_bottom;

  logic                 m2_valid;
  logic [10:0]          m2_depth16;       // d16
  logic [15:0]          m2_lateral16;     // l16
  logic [16:0]          m2_along_base;
  logic [16:0]          m2_far_base;
  logic [2:0]           m2_neighbor;
  logic [1:0]           m2_neighbor_edge;
  logic                 m2_flip;
  logic [TAG_WIDTH-1:0] m2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else if (advance) begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      m2_depth16       <= depth_sum[23:13];
      m2_lateral16     <= lateral_sum[28:13];
      m2_along_base    <= m1_along_base;
      m2_far_base      <= m1_far_base;
      m2_neighbor      <= m1_neighbor;
      m2_neighbor_edge <= m1_neighbor_edge;
      m2_flip          <= m1_flip;
      m2_tag           <= m1_tag;
    end
  end

  // ROTATION ONTO THE NEIGHBOR EDGE
  logic [16:0] lateral_term;
  logic [16:0] along16;    // t16 = l16' + 8 N_p - 8
  logic [16:0] near16;     // s16 = d16 - 8
  logic [16:0] far16;      // 16 (N_p - 1) - s16
  logic [16:0] x_next;
  logic [16:0] y_next;

  // The flip negates l16 as its complement plus the flip bit, which the base already holds, so each
  // position is one add of two words.
  assign lateral_term = {17{m2_flip}} ^ {m2_lateral16[15], m2_lateral16};
  assign along16      = lateral_term + m2_along_base;
  assign near16       = {6'b0, m2_depth16} - 17'd8;
  assign far16        = m2_far_base - {6'b0, m2_depth16};

  always_comb begin
    case (m2_neighbor_edge)
      2'd0: begin
        x_next = along16;
        y_next = near16;
      end
      2'd1: begin
        x_next = far16;
        y_next = along16;
      end
      2'd2: begin
        x_next = along16;
        y_next = far16;
      end
      default: begin
        x_next = near16;
        y_next = along16;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_face <= m2_neighbor;
      out_x16  <= x_next;
      out_y16  <= y_next;
      out_tag  <= m2_tag;
    end
  end

  // INPUT CHECKS
  input_face_known: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && advance |-> in_face < 3'd6);
  input_is_guard: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && advance |-> column_overhang != 8'd0 || row_overhang != 8'd0);

endmodule
