// Command stream parser with staging, shadow and active configuration.
module zpad_cmd_parser (
  input  logic         clk,
  input  logic         rst_n,          // local synchronous reset
  input  logic         scan_en,
  input  logic         port_enable,    // synchronizer output

  // COMMAND STREAM
  input  logic [63:0]  s_axis_cmd_tdata,
  input  logic         s_axis_cmd_tvalid,
  output logic         s_axis_cmd_tready,
  input  logic         s_axis_cmd_tlast,

  // STATUS
  output logic         status_reserve,   // a beat with tlast is taken
  output logic         status_release,   // that beat has been decoded
  output logic         event_valid,
  output logic [31:0]  event_word,
  input  logic         status_room_next,

  // PAD COMMANDS
  input  logic         pad_running,
  output logic         pad_start,
  output logic [15:0]  pad_tag,

  // ACTIVE CONFIGURATION
  output logic [10:0]  cfg_face_size,
  output logic [7:0]   cfg_guard,
  output logic [119:0] cfg_base,
  output logic [95:0]  cfg_stride,
  output logic [47:0]  cfg_pitch,

  // SLICE CONFIGURATION
  output logic [3:0][10:0]  slice_face_size,
  output logic [3:0][7:0]   slice_guard,
  output logic [3:0][143:0] slice_adjacency
);

  localparam logic [3:0] OPCODE_CONFIG = 4'd1;
  localparam logic [3:0] OPCODE_PAD    = 4'd2;

  localparam logic [3:0] EVENT_TAKEN    = 4'd1;
  localparam logic [3:0] EVENT_DROPPED  = 4'd3;
  localparam logic [3:0] EVENT_REJECTED = 4'd4;

  localparam logic [3:0] REASON_SHORT  = 4'd1;
  localparam logic [3:0] REASON_LONG   = 4'd2;
  localparam logic [3:0] REASON_OPCODE = 4'd3;
  localparam logic [3:0] REASON_FIELD  = 4'd4;

  // INPUT REGISTER
  logic        ready_reg;
  logic        transfer;
  logic        bus_first;        // the next beat on the bus opens a packet
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_data;

  assign s_axis_cmd_tready = ready_reg & port_enable;
  assign transfer          = s_axis_cmd_tvalid & ready_reg;
  assign status_reserve    = transfer & s_axis_cmd_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_first  <= 1'b1;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= transfer;
      if (transfer) begin
        bus_first  <= s_axis_cmd_tlast;
        beat_first <= bus_first;
        beat_last  <= s_axis_cmd_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_reg) begin
      beat_data <= s_axis_cmd_tdata;
    end
  end

  // READY
  // A beat that stays on the bus is known in the next cycle, so its opcode and tlast
  // can hold tready low without a combinational path from tdata to tready. A beat
  // that follows a transfer is unknown and is held whenever it might be a pad
  // command during a pad command, or a last beat while the status queue is full.
  // A pad command counts as running from the cycle it is taken: while its first
  // beat is on the bus, while that beat is in the input register, while pad_start
  // is set, and from then on while the dispatcher reports pad_running.
  logic known_next;
  logic first_next;
  logic pad_next;
  logic pad_in_flight;
  logic pad_block;
  logic queue_block;

  assign known_next    = s_axis_cmd_tvalid & ~transfer;
  assign first_next    = transfer ? s_axis_cmd_tlast : bus_first;
  assign pad_next      = s_axis_cmd_tdata[63:60] == OPCODE_PAD;
  assign pad_in_flight = (transfer & bus_first & pad_next)
                       | (beat_valid & beat_first & (beat_data[63:60] == OPCODE_PAD))
                       | pad_start;
  assign pad_block     = first_next & (pad_running | pad_in_flight) & (~known_next | pad_next);
  assign queue_block   = ~status_room_next & (~known_next | s_axis_cmd_tlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ~(pad_block | queue_block);
    end
  end

  // PACKET STATE
  typedef enum logic [1:0] {
    FIRST,
    CONFIG,
    DROP
  } state_t;

  state_t     state;
  logic [3:0] beat_index;
  logic [3:0] drop_reason;
  logic       field_error;
  logic       shadow_valid;
  logic [3:0] opcode;

  assign opcode = beat_data[63:60];

  // FIELD CHECKS
  logic [10:0] stage_face_size;
  logic [7:0]  stage_guard;
  logic [12:0] luma_pitch_min;     // 2 W_0
  logic [12:0] chroma_pitch_min;   // 2 W_1
  logic        size_error;
  logic        adjacency_error;
  logic        base_error;
  logic        stride_pitch_error;
  logic        beat_error;

  assign size_error = (beat_data[4:0] != 5'd0)
                    || (beat_data[10:0] < 11'd64)
                    || (beat_data[10:0] > 11'd1920)
                    || (beat_data[20:16] != 5'd0)
                    || (beat_data[23:16] < 8'd32)
                    || (beat_data[23:16] > 8'd128)
                    || ({3'd0, beat_data[23:16]} > {1'b0, beat_data[10:1]});

  always_comb begin
    adjacency_error = 1'b0;
    for (int j = 0; j < 8; j++) begin
      // Entry 8(b-1)+j describes an edge of face 2(b-1) + j/4.
      if (beat_data[6*j +: 3] == 3'({beat_index[1:0] - 2'd1, 1'b0} + 3'(j / 4))) begin
        adjacency_error = 1'b1;
      end
      if (beat_data[6*j +: 3] > 3'd5) begin
        adjacency_error = 1'b1;
      end
    end
    // The four edges of a face need four different neighbors, so that a
    // corner tile's two footprints never share one cache window.
    for (int face = 0; face < 2; face++) begin
      for (int first = 0; first < 3; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          if (beat_data[6*(4*face+first) +: 3] == beat_data[6*(4*face+second) +: 3]) begin
            adjacency_error = 1'b1;
          end
        end
      end
    end
  end

  assign luma_pitch_min   = {1'b0, stage_face_size, 1'b0} + {3'd0, stage_guard, 2'b00};
  assign chroma_pitch_min = {2'b00, stage_face_size} + {4'd0, stage_guard, 1'b0};

  assign base_error = (beat_data[5:0] != 6'd0);

  assign stride_pitch_error = (beat_data[5:0] != 6'd0)
                            || (beat_data[37:32] != 6'd0)
                            || ((beat_index == 4'd5) && ({3'd0, beat_data[47:32]} < {6'd0, luma_pitch_min}))
                            || ((beat_index != 4'd5) && ({3'd0, beat_data[47:32]} < {6'd0, chroma_pitch_min}));

  always_comb begin
    case (beat_index)
      4'd1, 4'd2, 4'd3: beat_error = adjacency_error;
      4'd4, 4'd6, 4'd8: beat_error = base_error;
      4'd5, 4'd7, 4'd9: beat_error = stride_pitch_error;
      default:          beat_error = 1'b0;
    endcase
  end

  // DECODE
  logic config_beat;     // a configuration beat goes to staging
  logic config_commit;

  always_comb begin
    config_beat   = 1'b0;
    config_commit = 1'b0;
    if (beat_valid) begin
      case (state)
        FIRST:   config_beat = (opcode == OPCODE_CONFIG) && !beat_last;
        CONFIG:  config_beat = 1'b1;
        default: config_beat = 1'b0;
      endcase
      config_commit = (state == CONFIG) && (beat_index == 4'd9) && beat_last && !field_error && !beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= FIRST;
      beat_index     <= '0;
      drop_reason    <= '0;
      field_error    <= 1'b0;
      shadow_valid   <= 1'b0;
      event_valid    <= 1'b0;
      event_word     <= '0;
      status_release <= 1'b0;
      pad_start      <= 1'b0;
      pad_tag        <= '0;
    end else begin
      event_valid    <= 1'b0;
      status_release <= 1'b0;
      pad_start      <= 1'b0;
      if (beat_valid) begin
        status_release <= beat_last;
        case (state)
          FIRST: begin
            case (opcode)
              OPCODE_CONFIG: begin
                if (beat_last) begin
                  event_valid <= 1'b1;
                  event_word  <= {EVENT_DROPPED, REASON_SHORT, 24'd0};
                end else begin
                  state       <= CONFIG;
                  beat_index  <= 4'd1;
                  field_error <= size_error;
                end
              end

              OPCODE_PAD: begin
                if (!beat_last) begin
                  state       <= DROP;
                  drop_reason <= REASON_LONG;
                end else if (shadow_valid) begin
                  pad_start <= 1'b1;
                  pad_tag   <= beat_data[15:0];
                end else begin
                  event_valid <= 1'b1;
                  event_word  <= {EVENT_REJECTED, 12'd0, beat_data[15:0]};
                end
              end

              default: begin
                if (beat_last) begin
                  event_valid <= 1'b1;
                  event_word  <= {EVENT_DROPPED, REASON_OPCODE, 24'd0};
                end else begin
                  state       <= DROP;
                  drop_reason <= REASON_OPCODE;
                end
              end
            endcase
          end

          CONFIG: begin
            field_error <= field_error | beat_error;
            beat_index  <= beat_index + 4'd1;
            if (beat_index == 4'd9) begin
              if (!beat_last) begin
                state       <= DROP;
                drop_reason <= REASON_LONG;
              end else begin
                state       <= FIRST;
                event_valid <= 1'b1;
                if (field_error || beat_error) begin
                  event_word <= {EVENT_DROPPED, REASON_FIELD, 24'd0};
                end else begin
                  event_word   <= {EVENT_TAKEN, 28'd0};
                  shadow_valid <= 1'b1;
                end
              end
            end else if (beat_last) begin
              state       <= FIRST;
              event_valid <= 1'b1;
              event_word  <= {EVENT_DROPPED, REASON_SHORT, 24'd0};
            end
          end

          default: begin
            if (beat_last) begin
              state       <= FIRST;
              event_valid <= 1'b1;
              event_word  <= {EVENT_DROPPED, drop_reason, 24'd0};
            end
          end
        endcase
      end
    end
  end

  // STAGING
  // Beat b of a configuration packet lands in its own gated register group.
  logic [47:0] stage_beat [10];
  logic [3:0]  stage_index;

  assign stage_index = (state == CONFIG) ? beat_index : 4'd0;

  for (genvar b = 0; b < 10; b++) begin : g_stage
    logic        stage_clk;
    logic [47:0] value;

    assign stage_beat[b] = value;

    zpad_clock_gate u_gate (
      .clk       (clk),
      .enable    (config_beat && (stage_index == 4'(b))),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    if (b == 0) begin : g_size
      always_ff @(posedge stage_clk) begin
        value <= {24'd0, beat_data[23:0]};
      end
    end else begin : g_field
      always_ff @(posedge stage_clk) begin
        value <= beat_data[47:0];
      end
    end
  end

  assign stage_face_size = stage_beat[0][10:0];
  assign stage_guard     = stage_beat[0][23:16];

  // SHADOW
  logic [426:0] stage_flat;
  logic [426:0] shadow;
  logic [426:0] active;
  logic         active_clk;

  assign stage_flat = {stage_beat[9][47:32], stage_beat[7][47:32], stage_beat[5][47:32],
                       stage_beat[9][31:0],  stage_beat[7][31:0],  stage_beat[5][31:0],
                       stage_beat[8][39:0],  stage_beat[6][39:0],  stage_beat[4][39:0],
                       stage_beat[3],        stage_beat[2],        stage_beat[1],
                       stage_beat[0][23:16], stage_beat[0][10:0]};

  // The last beat is still in the input register at commit, so beat 9 is taken from there.
  // config_commit comes from the checks of that beat, too late for a clock gate, whose own
  // clock runs well ahead of the registers', so the shadow takes a load enable.
  always_ff @(posedge clk) begin
    if (config_commit) begin
      shadow <= {beat_data[47:32], stage_flat[410:379], beat_data[31:0], stage_flat[346:0]};
    end
  end

  // ACTIVE
  logic active_load;

  assign active_load = beat_valid && (state == FIRST) && (opcode == OPCODE_PAD) && beat_last && shadow_valid;

  zpad_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (active_load),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

  assign cfg_face_size = active[10:0];
  assign cfg_guard     = active[18:11];
  assign cfg_base      = active[282:163];
  assign cfg_stride    = active[378:283];
  assign cfg_pitch     = active[426:379];

  // SLICE COPIES
  // Each slice reads its face size, guard and adjacency from a copy of its own, so
  // that the copy can sit beside that slice's pins. The copies load behind the
  // active gate and stay equal to active[162:0].
  (* keep *) logic [3:0][162:0] slice_active;

  always_ff @(posedge active_clk) begin
    slice_active <= {4{shadow[162:0]}};
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign slice_face_size[s] = slice_active[s][10:0];
    assign slice_guard[s]     = slice_active[s][18:11];
    assign slice_adjacency[s] = slice_active[s][162:19];
  end

  // CHECKS
  // A pad command's first beat is never decoded while an earlier pad runs or starts,
  // so pad_tag and the active configuration hold for the whole of a pad.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1)
                   !(beat_valid && (state == FIRST) && (opcode == OPCODE_PAD) && (pad_running || pad_start)));

  // Case equality, since active and its copies hold x until the first configuration.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || port_enable !== 1'b1)
                   slice_active === {4{active[162:0]}});

endmodule
