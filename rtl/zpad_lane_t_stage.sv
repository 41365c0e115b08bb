// Stage T of a lane: tap folding, the tag check, then the four bank addresses.
module zpad_lane_t_stage #(
  parameter int TAG_WIDTH = 14                   // row end, slot, line and column of a sample
) (
  input  logic                  front_clk,       // clock of the stages up to the tag check
  input  logic                  back_clk,        // clock of the stages from the bank read on
  input  logic                  rst_n,

  input  logic [10:0]           cfg_face_size,
  input  logic [7:0]            cfg_guard,

  // projected sample
  input  logic                  in_valid,
  input  logic [2:0]            in_face,
  input  logic signed [16:0]    in_x16,
  input  logic signed [16:0]    in_y16,
  input  logic [1:0]            in_plane,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic                  in_first,
  input  logic                  in_last,

  // slot map of the open tile
  input  logic                  map_usable,
  input  logic                  tile_open,
  input  logic [15:0]           map_entry_valid,
  input  logic [2:0]            map_face [16],
  input  logic [9:0]            map_group [16],
  input  logic [6:0]            map_column [16],
  input  logic [4:0]            map_slot [16],
  output logic                  map_wait,
  output logic                  tile_start,
  input  logic                  advance,

  // sample with its bank addresses
  output logic                  address_valid,
  output logic [7:0]            address_bank [4],
  output logic [3:0]            address_offset [4],     // offset in the group that each bank holds
  output logic [1:0]            address_first_bank,     // bank of window line 0
  output logic signed [7:0]     address_coefficient_x [4],
  output logic signed [7:0]     address_coefficient_y [4],
  output logic [TAG_WIDTH-1:0]  address_tag,
  output logic                  address_last
);

  // POSITION REGISTER
  // The tap folding takes most of a cycle, so its face size and guard come straight from registers.
  logic                 position_valid;
  logic [2:0]           position_face;
  logic signed [16:0]   position_x16;
  logic signed [16:0]   position_y16;
  logic [10:0]          position_face_size;
  logic [7:0]           position_guard;
  logic [TAG_WIDTH-1:0] position_tag;
  logic                 position_first;
  logic                 position_last;

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= in_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    position_face  <= in_face;
    position_x16   <= in_x16;
    position_y16   <= in_y16;
    position_tag   <= in_tag;
    position_first <= in_first;
    position_last  <= in_last;
    if (in_plane == 2'd0) begin
      position_face_size <= cfg_face_size;
      position_guard     <= cfg_guard;
    end else begin
      position_face_size <= {1'b0, cfg_face_size[10:1]};
      position_guard     <= {1'b0, cfg_guard[7:1]};
    end
  end

  // TAP FOLDING
  logic [11:0]       start_x;
  logic [11:0]       start_y;
  logic signed [7:0] coefficient_x [4];
  logic signed [7:0] coefficient_y [4];

  zpad_tap_fold u_fold_x (
    .position16   (position_x16),
    .face_size    (position_face_size),
    .guard        (position_guard),
    .window_start (start_x),
    .coefficient  (coefficient_x)
  );

  zpad_tap_fold u_fold_y (
    .position16   (position_y16),
    .face_size    (position_face_size),
    .guard        (position_guard),
    .window_start (start_y),
    .coefficient  (coefficient_y)
  );

  logic                 fold_valid;
  logic [2:0]           fold_face;
  logic [11:0]          fold_start_x;
  logic [11:0]          fold_start_y;
  logic signed [7:0]    fold_coefficient_x [4];
  logic signed [7:0]    fold_coefficient_y [4];
  logic [TAG_WIDTH-1:0] fold_tag;
  logic                 fold_first;
  logic                 fold_last;

  always_ff @(posedge front_clk) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= position_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    fold_face          <= position_face;
    fold_start_x       <= start_x;
    fold_start_y       <= start_y;
    fold_coefficient_x <= coefficient_x;
    fold_coefficient_y <= coefficient_y;
    fold_tag           <= position_tag;
    fold_first         <= position_first;
    fold_last          <= position_last;
  end

  // MAP WAIT
  // The first sample of a tile waits until the previous tile is released and the walker shows the new map.
  assign map_wait   = fold_valid & ((fold_first & tile_open) | ~map_usable);
  assign tile_start = fold_valid & fold_first & ~map_wait & advance;

  // TAG CHECK
  logic [9:0]  group_first;
  logic [9:0]  group_last;
  logic [15:0] match_first;
  logic [15:0] match_last;
  logic [6:0]  column_first;
  logic [6:0]  column_last;

  assign group_first = fold_start_y[11:2];
  assign group_last  = fold_start_y[11:2] + {9'd0, fold_start_y[1:0] != 2'd0};

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      match_first[entry] = map_entry_valid[entry] && (map_face[entry] == fold_face) && (map_group[entry] == group_first);
      match_last[entry]  = map_entry_valid[entry] && (map_face[entry] == fold_face) && (map_group[entry] == group_last);
    end
  end

  always_comb begin
    column_first = '0;
    column_last  = '0;
    for (int entry = 0; entry < 16; entry++) begin
      column_first = column_first | (match_first[entry] ? map_column[entry] : 7'd0);
      column_last  = column_last | (match_last[entry] ? map_column[entry] : 7'd0);
    end
  end

  // WORD AND OFFSET CANDIDATES
  // The window start lies 0 to 2 beat columns right of x0, so the low two bits of the column
  // difference pick one of three words and offsets for every map entry.
  typedef logic [6:0] word_offset_table_t [96];

  // word in bits 6:4 and offset in bits 3:0 for each position 0 to 95 after x0
  function automatic word_offset_table_t word_offset_table();
    for (int position = 0; position < 96; position++) begin
      word_offset_table[position] = {3'(position / 9), 4'(position % 9)};
    end
  endfunction

  localparam word_offset_table_t WORD_OFFSET = word_offset_table();

  logic [2:0] candidate_word [3];
  logic [3:0] candidate_offset [3];
  logic [1:0] entry_delta [16];

  always_comb begin
    for (int delta = 0; delta < 3; delta++) begin
      {candidate_word[delta], candidate_offset[delta]} = WORD_OFFSET[{2'(delta), fold_start_x[4:0]}];
    end
    for (int entry = 0; entry < 16; entry++) begin
      entry_delta[entry] = fold_start_x[6:5] - map_column[entry][1:0];
    end
  end

  // MATCH REGISTER
  // The tag check is registered before the matching entry is selected, because the compares of 16
  // entries and the selection do not fit one cycle. The map cannot change meanwhile, since it is
  // replaced only after this tile's last sample has left stage R.
  logic                 check_valid;
  logic [15:0]          check_match_first;
  logic [15:0]          check_match_last;
  logic [1:0]           check_delta [16];
  logic [2:0]           check_candidate_word [3];
  logic [3:0]           check_candidate_offset [3];
  logic [1:0]           check_first_bank;
  logic signed [7:0]    check_coefficient_x [4];
  logic signed [7:0]    check_coefficient_y [4];
  logic [TAG_WIDTH-1:0] check_tag;
  logic                 check_last;

  always_ff @(posedge back_clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= fold_valid & ~map_wait;
    end
  end

  always_ff @(posedge back_clk) begin
    check_match_first      <= match_first;
    check_match_last       <= match_last;
    check_delta            <= entry_delta;
    check_candidate_word   <= candidate_word;
    check_candidate_offset <= candidate_offset;
    check_first_bank       <= fold_start_y[1:0];
    check_coefficient_x    <= fold_coefficient_x;
    check_coefficient_y    <= fold_coefficient_y;
    check_tag              <= fold_tag;
    check_last             <= fold_last;
  end

  // ENTRY SELECT
  logic [2:0] entry_word [16];
  logic [3:0] entry_offset [16];
  logic [4:0] slot_first;
  logic [4:0] slot_last;
  logic [2:0] word_first;
  logic [2:0] word_last;
  logic [3:0] offset_first;
  logic [3:0] offset_last;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      case (check_delta[entry])
        2'd0: begin
          entry_word[entry]   = check_candidate_word[0];
          entry_offset[entry] = check_candidate_offset[0];
        end
        2'd1: begin
          entry_word[entry]   = check_candidate_word[1];
          entry_offset[entry] = check_candidate_offset[1];
        end
        default: begin
          entry_word[entry]   = check_candidate_word[2];
          entry_offset[entry] = check_candidate_offset[2];
        end
      endcase
    end
  end

  always_comb begin
    slot_first   = '0;
    slot_last    = '0;
    word_first   = '0;
    word_last    = '0;
    offset_first = '0;
    offset_last  = '0;
    for (int entry = 0; entry < 16; entry++) begin
      slot_first   = slot_first | (check_match_first[entry] ? map_slot[entry] : 5'd0);
      slot_last    = slot_last | (check_match_last[entry] ? map_slot[entry] : 5'd0);
      word_first   = word_first | (check_match_first[entry] ? entry_word[entry] : 3'd0);
      word_last    = word_last | (check_match_last[entry] ? entry_word[entry] : 3'd0);
      offset_first = offset_first | (check_match_first[entry] ? entry_offset[entry] : 4'd0);
      offset_last  = offset_last | (check_match_last[entry] ? entry_offset[entry] : 4'd0);
    end
  end

  // BANK ADDRESSES
  // Banks from the first bank upwards hold lines of the group of window line 0, the others of the next group.
  logic [7:0] bank_address [4];
  logic [3:0] bank_offset [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (2'(bank) >= check_first_bank) begin
        bank_address[bank] = {slot_first, word_first};
        bank_offset[bank]  = offset_first;
      end else begin
        bank_address[bank] = {slot_last, word_last};
        bank_offset[bank]  = offset_last;
      end
    end
  end

  always_ff @(posedge back_clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= check_valid;
    end
  end

  always_ff @(posedge back_clk) begin
    address_bank          <= bank_address;
    address_offset        <= bank_offset;
    address_first_bank    <= check_first_bank;
    address_coefficient_x <= check_coefficient_x;
    address_coefficient_y <= check_coefficient_y;
    address_tag           <= check_tag;
    address_last          <= check_last;
  end

  // CHECKS
  // Window positions 72 to 95 are never valid, since word 7 at offset 8 is the last start.
  logic [6:0] distance_first;
  logic [6:0] distance_last;
  logic       window_inside_first;
  logic       window_inside_last;

  assign distance_first      = fold_start_x[11:5] - column_first;
  assign distance_last       = fold_start_x[11:5] - column_last;
  assign window_inside_first = (distance_first < 7'd3) && ({distance_first[1:0], fold_start_x[4:0]} <= 7'd71);
  assign window_inside_last  = (distance_last < 7'd3) && ({distance_last[1:0], fold_start_x[4:0]} <= 7'd71);

  tag_found_first: assert property (@(posedge front_clk) disable iff (!rst_n) (fold_valid && !map_wait) |-> (|match_first));
  tag_found_last: assert property (@(posedge front_clk) disable iff (!rst_n) (fold_valid && !map_wait) |-> (|match_last));
  tag_unique: assert property (@(posedge front_clk) disable iff (!rst_n) (fold_valid && !map_wait) |-> ($onehot(match_first) && $onehot(match_last)));
  window_in_slot: assert property (@(posedge front_clk) disable iff (!rst_n) (fold_valid && !map_wait) |-> (window_inside_first && window_inside_last));

endmodule
