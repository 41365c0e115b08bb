// Row-group tags of the slice's source cache, shared by both lanes.
module zpad_cache_tags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       lookup_valid,
  input  logic [1:0] lookup_plane,
  input  logic [2:0] lookup_face,
  input  logic [9:0] lookup_group,
  input  logic [6:0] lookup_column,
  output logic       result_valid,
  output logic       result_hit,
  output logic [4:0] result_slot,
  output logic [1:0] result_column_low,
  output logic [1:0] result_column_high,
  output logic       victim_valid,
  input  logic       write_valid,
  input  logic [4:0] write_slot,
  input  logic [1:0] write_column_low,
  input  logic [1:0] write_column_high,
  input  logic       release_current,
  input  logic       promote_next
);

  localparam int ENTRIES = 32;
  localparam int KEY = 22;

  // ENTRIES
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] pin_current;
  logic [ENTRIES-1:0] pin_next;
  logic [KEY-1:0]     entry_key [ENTRIES];
  logic [1:0]         entry_column_low [ENTRIES];
  logic [1:0]         entry_column_high [ENTRIES];
  logic [4:0]         rotate_pointer;

  // LOOKUP KEY
  // The key is registered here before the compare, in four copies that
  // each serve eight entries, because it fans out to every entry. The first
  // copy is also the key that a write stores.
  localparam int COPIES = 4;

  logic [KEY-1:0] compare_key [COPIES];
  logic           compare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        compare_key[copy] <= {lookup_plane, lookup_face, lookup_group, lookup_column};
      end
    end
  end

  // MATCH
  logic [ENTRIES-1:0] match;
  logic               match_any;
  logic [4:0]         match_slot;
  logic [1:0]         match_column_low;
  logic [1:0]         match_column_high;

  always_comb begin
    match_slot        = '0;
    match_column_low  = '0;
    match_column_high = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = entry_valid[entry] & (entry_key[entry] == compare_key[entry / (ENTRIES / COPIES)]);
      if (match[entry]) begin
        match_slot        = match_slot | 5'(entry);
        match_column_low  = match_column_low | entry_column_low[entry];
        match_column_high = match_column_high | entry_column_high[entry];
      end
    end
    match_any = |match;
  end

  // VICTIM
  // Free invalid entries go first, lowest index. Otherwise the first free
  // entry at or after the rotating pointer is taken. The choice is made a
  // cycle ahead and registered. Only the answer of a lookup pins an entry,
  // and none comes between two compares, so the registered choice is still
  // free when the compare uses it.
  logic [ENTRIES-1:0]   free;
  logic [ENTRIES-1:0]   free_invalid;
  logic [ENTRIES-1:0]   free_ahead;
  logic [2*ENTRIES-1:0] free_ahead_search;
  logic                 choice_valid;
  logic [4:0]           choice_slot;

  assign free         = ~pin_current & ~pin_next;
  assign free_invalid = free & ~entry_valid;
  assign free_ahead   = free & ({ENTRIES{1'b1}} << rotate_pointer);
  assign free_ahead_search = {free, free_ahead};

  always_comb begin
    choice_valid = |free;
    choice_slot  = '0;
    if (|free_invalid) begin
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (free_invalid[entry]) begin
          choice_slot = 5'(entry);
        end
      end
    end else begin
      for (int position = 2 * ENTRIES - 1; position >= 0; position--) begin
        if (free_ahead_search[position]) begin
          choice_slot = 5'(position);
        end
      end
    end
  end

  logic       choice_held_valid;
  logic [4:0] choice_held_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_held_valid <= 1'b0;
    end else begin
      choice_held_valid <= choice_valid;
    end
  end

  always_ff @(posedge clk) begin
    choice_held_slot <= choice_slot;
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      victim_valid <= 1'b0;
    end else begin
      result_valid <= compare_valid;
      if (compare_valid) begin
        result_hit   <= match_any;
        victim_valid <= choice_held_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      result_slot        <= match_any ? match_slot : choice_held_slot;
      result_column_low  <= match_column_low;
      result_column_high <= match_column_high;
    end
  end

  // UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid    <= '0;
      pin_current    <= '0;
      pin_next       <= '0;
      rotate_pointer <= '0;
    end else begin
      if (promote_next) begin
        pin_current <= pin_next;
      end else if (release_current) begin
        pin_current <= '0;
      end
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (promote_next) begin
          pin_next[entry] <= 1'b0;
        end else if (write_valid && write_slot == 5'(entry)) begin
          pin_next[entry] <= 1'b1;
        end
        if (write_valid && write_slot == 5'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end
      end
      if (write_valid && !result_hit) begin
        rotate_pointer <= write_slot + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (write_valid && write_slot == 5'(entry)) begin
        entry_key[entry]         <= compare_key[0];
        entry_column_low[entry]  <= write_column_low;
        entry_column_high[entry] <= write_column_high;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!compare_valid || $onehot0(match))
        else $error("two cache tags hold the same row group");
      assert (!(promote_next && write_valid))
        else $error("tag write in the cycle of a promotion");
      assert (!(compare_valid && !match_any && choice_held_valid && !free[choice_held_slot]))
        else $error("registered victim choice is no longer free");
    end
  end

endmodule
