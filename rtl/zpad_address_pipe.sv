// Four-stage pipeline that forms a frame address from base, face stride, line pitch and beat column.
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

  // STAGE 0: PLANE FIELDS AND FACE TERMS
  logic                 s0_valid;
  logic [39:0]          s0_base;
  logic [33:0]          s0_face_low;
  logic [33:0]          s0_face_high;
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
    s0_face_low  <= (in_face[0] ? {2'b00, stride} : 34'd0) + (in_face[1] ? {1'b0, stride, 1'b0} : 34'd0);
    s0_face_high <= in_face[2] ? {stride, 2'b00} : 34'd0;
    s0_pitch     <= pitch;
    s0_line      <= in_line;
    s0_column    <= in_column;
    s0_tag       <= in_tag;
  end

  // STAGE 1: PARTIAL PRODUCTS AND FACE ADDRESS
  logic                 s1_valid;
  logic [19:0]          s1_line_low;
  logic [19:0]          s1_line_middle;
  logic [19:0]          s1_line_high;
  logic [39:0]          s1_face_address;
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
    s1_line_low     <= s0_line[3:0] * s0_pitch;
    s1_line_middle  <= s0_line[7:4] * s0_pitch;
    s1_line_high    <= s0_line[11:8] * s0_pitch;
    s1_face_address <= s0_base + {6'd0, s0_face_low} + {6'd0, s0_face_high};
    s1_column       <= s0_column;
    s1_tag          <= s0_tag;
  end

  // STAGE 2: LINE AND COLUMN OFFSET
  logic                 s2_valid;
  logic [27:0]          s2_line_offset;
  logic [39:0]          s2_face_address;
  logic [TAG_WIDTH-1:0] s2_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_line_offset  <= {8'd0, s1_line_low} + {4'd0, s1_line_middle, 4'd0} + {s1_line_high, 8'd0} + {15'd0, s1_column, 6'd0};
    s2_face_address <= s1_face_address;
    s2_tag          <= s1_tag;
  end

  // STAGE 3: BYTE ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_address <= s2_face_address + {12'd0, s2_line_offset};
    out_tag     <= s2_tag;
  end

endmodule
