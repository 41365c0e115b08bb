// Five-stage pipeline that forms a frame address from base, face stride, line pitch and beat column.
module zpad_address_pipe #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,      // local synchronous reset

  input  logic [119:0]         cfg_base,   // plane p in bits 40p+39 to 40p
  input  logic [95:0]          cfg_stride, // plane p in bits 32p+31 to 32p
  input  logic [47:0]          cfg_pitch,  // plane p in bits 16p+15 to 16p

  input  logic                 in_valid,
  input  logic [1:0]           in_plane,
  input  logic [2:0]           in_face,
  input  logic [11:0]          in_line,
  input  logic [6:0]           in_column,
  input  logic [TAG_WIDTH-1:0] in_tag,

  output logic                 out_valid,
  output logic [39:0]          out_address,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // No path through a stage passes more than one carry-propagate add, and each of
  // the two 40-bit sums has a stage of its own. Stage 0 holds only the plane and
  // face selects, which fan out to every bit of the fields.

  // PLANE SELECT
  logic [39:0] base;
  logic [31:0] stride;
  logic [15:0] pitch;

  always_comb begin
    case (in_plane)
      2'd1:    base = cfg_base[79:40];
      2'd2:    base = cfg_base[119:80];
      default: base = cfg_base[39:0];
    endcase
    case (in_plane)
      2'd1:    stride = cfg_stride[63:32];
      2'd2:    stride = cfg_stride[95:64];
      default: stride = cfg_stride[31:0];
    endcase
    case (in_plane)
      2'd1:    pitch = cfg_pitch[31:16];
      2'd2:    pitch = cfg_pitch[47:32];
      default: pitch = cfg_pitch[15:0];
    endcase
  end

  // STAGE 0: PLANE FIELDS AND FACE ROWS
  logic                 s0_valid;
  logic [39:0]          s0_base;
  logic [31:0]          s0_face_one;     // stride if face bit 0 is set
  logic [31:0]          s0_face_two;     // stride if face bit 1 is set, weight 2
  logic [31:0]          s0_face_four;    // stride if face bit 2 is set, weight 4
  logic [15:0]          s0_pitch;
  logic [11:0]          s0_line;
  logic [6:0]           s0_column;
  logic [TAG_WIDTH-1:0] s0_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_base      <= base;
    s0_face_one  <= in_face[0] ? stride : 32'd0;
    s0_face_two  <= in_face[1] ? stride : 32'd0;
    s0_face_four <= in_face[2] ? stride : 32'd0;
    s0_pitch     <= pitch;
    s0_line      <= in_line;
    s0_column    <= in_column;
    s0_tag       <= in_tag;
  end

  // STAGE 1: FACE TERMS AND PARTIAL PRODUCTS
  logic                 s1_valid;
  logic [39:0]          s1_base;
  logic [33:0]          s1_face_low;
  logic [31:0]          s1_face_four;
  logic [19:0]          s1_line_low;
  logic [19:0]          s1_line_middle;
  logic [19:0]          s1_line_high;
  logic [6:0]           s1_column;
  logic [TAG_WIDTH-1:0] s1_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_base        <= s0_base;
    s1_face_low    <= {2'b00, s0_face_one} + {1'b0, s0_face_two, 1'b0};
    s1_face_four   <= s0_face_four;
    s1_line_low    <= s0_line[3:0] * s0_pitch;
    s1_line_middle <= s0_line[7:4] * s0_pitch;
    s1_line_high   <= s0_line[11:8] * s0_pitch;
    s1_column      <= s0_column;
    s1_tag         <= s0_tag;
  end

  // STAGE 2: FACE OFFSET AND LINE OFFSET
  logic                 s2_valid;
  logic [39:0]          s2_base;
  logic [34:0]          s2_face_offset;
  logic [27:0]          s2_line_offset;
  logic [TAG_WIDTH-1:0] s2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_base        <= s1_base;
    s2_face_offset <= {1'b0, s1_face_low} + {1'b0, s1_face_four, 2'b00};
    s2_line_offset <= {8'd0, s1_line_low} + {4'd0, s1_line_middle, 4'd0} + {s1_line_high, 8'd0} + {15'd0, s1_column, 6'd0};
    s2_tag         <= s1_tag;
  end

  // STAGE 3: FACE ADDRESS
  logic                 s3_valid;
  logic [39:0]          s3_face_address;
  logic [27:0]          s3_line_offset;
  logic [TAG_WIDTH-1:0] s3_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_face_address <= s2_base + {5'd0, s2_face_offset};
    s3_line_offset  <= s2_line_offset;
    s3_tag          <= s2_tag;
  end

  // STAGE 4: BYTE ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_address <= s3_face_address + {12'd0, s3_line_offset};
    out_tag     <= s3_tag;
  end

endmodule
