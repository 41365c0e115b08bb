-- Cut down to run in minutes:
-- * One bank (one line in each row group) instead of four, so every fill
--   write can stall a lane that reads, and beats of one line follow each other.
-- * Three words of two beat columns a slot instead of eight of three. Word 0
--   needs column 0, word 1 straddles columns 0 and 1 through the tail
--   register, and word 2 needs column 1.
-- * Two samples a lane in each tile, and the projection is left out. A tile
--   is one of five patterns of (row group, word) reads.
-- * Memory latency is any number of cycles, chosen each cycle.
-- * The fill path is the full six cycles, with the words written at edges 4
--   and 5 and the row group marked written at the end of edge 5.

const
  SLOTS: 2;
  KEYS: 3;
  WORDS: 3;
  COLUMNS: 2;
  LANES: 2;
  SAMPLES: 2;
  TILES: 3;
  PATTERNS: 5;
  QUEUE: 2;
  DEPTH: 4;
  FILL: 6;

type
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  word_index_t: 0..WORDS-1;
  column_t: 0..COLUMNS-1;
  lane_t: 0..LANES-1;
  sample_t: 0..SAMPLES-1;
  pattern_t: 0..PATTERNS-1;
  version_t: 0..1;
  count_t: 0..DEPTH;

  request_t: record
    slot: slot_t;
    key: key_t;
    column: column_t;
  end;

  beat_t: record
    slot: slot_t;
    key: key_t;
    column: column_t;
    version: version_t;
  end;

  data_t: record
    key: key_t;
    version: version_t;
    whole: boolean;   -- false when the tail came from another line
  end;

  tag_t: record
    valid: boolean;
    key: key_t;
    low: column_t;
    high: column_t;
    pin_current: boolean;
    pin_next: boolean;
  end;

  held_t: record
    valid: boolean;
    slot: slot_t;
    word: word_index_t;
    data: data_t;
  end;

  stage_t: record
    valid: boolean;
    key: key_t;
    word: word_index_t;
    slot: slot_t;
  end;

  walker_state_t: enum { walk_idle, walk_lookup, walk_wait, walk_ready };

var
  version: version_t;
  tiles_sent: 0..TILES;
  tiles_done: 0..TILES;
  clear_pending: boolean;

  tile_queue: array [0..QUEUE-1] of pattern_t;
  tile_count: 0..QUEUE;

  -- walker and tags
  walker: walker_state_t;
  walk_key: 0..KEYS;
  walk_map: array [key_t] of slot_t;
  outstanding: 0..DEPTH;
  tags: array [slot_t] of tag_t;
  pending: array [0..DEPTH-1] of request_t;
  pending_count: count_t;

  -- memory and fill path
  descriptors: array [0..DEPTH-1] of request_t;
  descriptor_count: count_t;
  in_flight: array [0..DEPTH-1] of beat_t;
  in_flight_count: count_t;
  fill: array [0..FILL-1] of beat_t;
  fill_valid: array [0..FILL-1] of boolean;
  tail: data_t;
  bank: array [slot_t] of array [word_index_t] of data_t;

  -- lanes
  lanes_busy: boolean;
  lane_pattern: pattern_t;
  lane_map: array [key_t] of slot_t;
  next_sample: array [lane_t] of 0..SAMPLES;
  stage_t_reg: array [lane_t] of stage_t;
  stage_r_reg: array [lane_t] of stage_t;
  held: array [lane_t] of held_t;

-- TILE PATTERNS

-- 0: group 0, word 0           1: group 0, words 1 and 2 (refetch of 0)
-- 2: groups 0 and 2 (corner)   3: group 1, word 2 (column 1 alone)
-- 4: group 1, words 1 and 0 (refetch of 3 over both columns)
function sample_key(pattern: pattern_t; lane: lane_t; sample: sample_t): key_t;
begin
  switch pattern
  case 0, 1: return 0;
  case 2: if sample = 0 then return 0; else return 2; endif;
  else return 1;
  endswitch;
end;

function sample_word(pattern: pattern_t; lane: lane_t; sample: sample_t): word_index_t;
begin
  switch pattern
  case 0: return 0;
  case 1: if lane = 0 then return 1; else return 2; endif;
  case 2: if sample = 0 then return 0; else return 2; endif;
  case 3: return 2;
  else if lane = sample then return 1; else return 0; endif;
  endswitch;
end;

function word_low(word: word_index_t): column_t;
begin
  if word = 2 then return 1; else return 0; endif;
end;

function word_high(word: word_index_t): column_t;
begin
  if word = 0 then return 0; else return 1; endif;
end;

function uses(pattern: pattern_t; key: key_t): boolean;
begin
  return exists lane: lane_t do exists sample: sample_t do
    sample_key(pattern, lane, sample) = key endexists endexists;
end;

function need_low(pattern: pattern_t; key: key_t): column_t;
var low: column_t;
begin
  low := 1;
  for lane: lane_t do
    for sample: sample_t do
      if sample_key(pattern, lane, sample) = key
         & word_low(sample_word(pattern, lane, sample)) = 0 then
        low := 0;
      endif;
    endfor;
  endfor;
  return low;
end;

function need_high(pattern: pattern_t; key: key_t): column_t;
var high: column_t;
begin
  high := 0;
  for lane: lane_t do
    for sample: sample_t do
      if sample_key(pattern, lane, sample) = key
         & word_high(sample_word(pattern, lane, sample)) = 1 then
        high := 1;
      endif;
    endfor;
  endfor;
  return high;
end;

function pinned(slot: slot_t): boolean;
begin
  return tags[slot].pin_current | tags[slot].pin_next;
end;

function hits(slot: slot_t; key: key_t): boolean;
begin
  return tags[slot].valid & tags[slot].key = key;
end;

-- HELPERS

procedure queue_fetch(slot: slot_t; key: key_t; low: column_t; high: column_t);
begin
  for column: column_t do
    if low <= column & column <= high then
      if pending_count = DEPTH then
        error "request queue overflow";
      endif;
      pending[pending_count].slot := slot;
      pending[pending_count].key := key;
      pending[pending_count].column := column;
      pending_count := pending_count + 1;
      outstanding := outstanding + 1;
    endif;
  endfor;
end;

procedure write_word(slot: slot_t; word: word_index_t; data: data_t);
begin
  if tags[slot].pin_current & data.key != tags[slot].key then
    error "slot refilled while the lanes have it pinned";
  endif;
  bank[slot][word] := data;
  for lane: lane_t do
    if held[lane].valid & held[lane].slot = slot & held[lane].word = word then
      held[lane].valid := false;
      undefine held[lane].data;
      undefine held[lane].slot;
      undefine held[lane].word;
    endif;
  endfor;
end;

procedure empty_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.key;
  undefine stage.word;
  undefine stage.slot;
end;

procedure check_data(lane: lane_t; data: data_t; key: key_t);
begin
  if data.key != key | !data.whole then
    error "lane uses a word of another row group or a broken tail";
  endif;
  if data.version != version then
    error "lane uses stale data";
  endif;
end;

procedure pop_tile();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < tile_count then
      tile_queue[i] := tile_queue[i + 1];
    else
      undefine tile_queue[i];
    endif;
  endfor;
  undefine tile_queue[QUEUE - 1];
  tile_count := tile_count - 1;
end;

-- CLOCK

-- choice PATTERNS sends no tile in this cycle
ruleset returns: boolean; choice: 0..PATTERNS do
  rule "clock"
    (returns -> in_flight_count > 0)
    & (choice < PATTERNS -> (tiles_sent < TILES & tile_count < QUEUE & !clear_pending))
  ==>
  var busy: boolean;
      stall: boolean;
      data: data_t;
      slot: slot_t;
      found: boolean;
      low: column_t;
      high: column_t;
      lanes_empty: boolean;
  begin
    -- fill path, edge 5: second word of a column 1 beat, row group written
    if fill_valid[5] then
      if fill[5].column = 1 then
        data.key := fill[5].key;
        data.version := fill[5].version;
        data.whole := true;
        write_word(fill[5].slot, 2, data);
      endif;
      outstanding := outstanding - 1;
    endif;

    -- fill path, edge 4: first word, tail register
    if fill_valid[4] then
      data.key := fill[4].key;
      data.version := fill[4].version;
      data.whole := true;
      if fill[4].column = 0 then
        write_word(fill[4].slot, 0, data);
        tail := data;
      else
        data.whole := false;
        if !isundefined(tail.key) then
          data.whole := tail.key = fill[4].key & tail.version = fill[4].version;
        endif;
        write_word(fill[4].slot, 1, data);
      endif;
    endif;
    busy := fill_valid[4] | (fill_valid[5] & fill[5].column = 1);

    for i: 0..FILL-2 do
      fill[FILL - 1 - i] := fill[FILL - 2 - i];
      fill_valid[FILL - 1 - i] := fill_valid[FILL - 2 - i];
    endfor;
    fill_valid[0] := false;
    undefine fill[0];
    for i: 1..FILL-1 do
      if !fill_valid[i] then undefine fill[i]; endif;
    endfor;

    -- memory returns the oldest read
    if returns then
      if descriptor_count = 0 then
        error "beat without a request";
      endif;
      fill[0] := in_flight[0];
      fill_valid[0] := true;
      if descriptors[0].slot != fill[0].slot | descriptors[0].column != fill[0].column
         | descriptors[0].key != fill[0].key then
        error "beat out of request order";
      endif;
      for i: 0..DEPTH-2 do
        if i + 1 < in_flight_count then
          in_flight[i] := in_flight[i + 1];
        else
          undefine in_flight[i];
        endif;
        if i + 1 < descriptor_count then
          descriptors[i] := descriptors[i + 1];
        else
          undefine descriptors[i];
        endif;
      endfor;
      undefine in_flight[DEPTH - 1];
      undefine descriptors[DEPTH - 1];
      in_flight_count := in_flight_count - 1;
      descriptor_count := descriptor_count - 1;
    endif;

    -- lanes, stage R: held word or bank read, stall on a fill write
    stall := false;
    for lane: lane_t do
      if stage_r_reg[lane].valid then
        if held[lane].valid & held[lane].slot = stage_r_reg[lane].slot
           & held[lane].word = stage_r_reg[lane].word then
          check_data(lane, held[lane].data, stage_r_reg[lane].key);
          empty_stage(stage_r_reg[lane]);
        elsif busy then
          stall := true;
        else
          held[lane].valid := true;
          held[lane].slot := stage_r_reg[lane].slot;
          held[lane].word := stage_r_reg[lane].word;
          held[lane].data := bank[stage_r_reg[lane].slot][stage_r_reg[lane].word];
          check_data(lane, held[lane].data, stage_r_reg[lane].key);
          empty_stage(stage_r_reg[lane]);
        endif;
      endif;

      -- stage T: tag check through the tile's slot map
      if !stage_r_reg[lane].valid & stage_t_reg[lane].valid then
        slot := lane_map[stage_t_reg[lane].key];
        if !hits(slot, stage_t_reg[lane].key) | !tags[slot].pin_current then
          error "tag check misses in a tile that passed the barrier";
        endif;
        if word_low(stage_t_reg[lane].word) < tags[slot].low
           | word_high(stage_t_reg[lane].word) > tags[slot].high then
          error "word outside the held columns";
        endif;
        stage_r_reg[lane] := stage_t_reg[lane];
        stage_r_reg[lane].slot := slot;
        empty_stage(stage_t_reg[lane]);
      endif;
      if lanes_busy & !stage_t_reg[lane].valid & next_sample[lane] < SAMPLES then
        stage_t_reg[lane].valid := true;
        stage_t_reg[lane].key := sample_key(lane_pattern, lane, next_sample[lane]);
        stage_t_reg[lane].word := sample_word(lane_pattern, lane, next_sample[lane]);
        next_sample[lane] := next_sample[lane] + 1;
      endif;
    endfor;

    -- release and start: pins move in the cycle the lanes take the map
    lanes_empty := forall lane: lane_t do
      !stage_t_reg[lane].valid & !stage_r_reg[lane].valid & next_sample[lane] = SAMPLES
    endforall;
    if lanes_busy & lanes_empty then
      lanes_busy := false;
      undefine lane_pattern;
      undefine lane_map;
      for s: slot_t do
        tags[s].pin_current := false;
      endfor;
      tiles_done := tiles_done + 1;
    endif;
    if !lanes_busy & walker = walk_ready then
      lanes_busy := true;
      lane_pattern := tile_queue[0];
      lane_map := walk_map;
      for lane: lane_t do
        next_sample[lane] := 0;
      endfor;
      for s: slot_t do
        tags[s].pin_current := tags[s].pin_next;
        tags[s].pin_next := false;
      endfor;
      pop_tile();
      walker := walk_idle;
      undefine walk_map;
    endif;

    -- walker: one lookup a cycle
    if walker = walk_lookup then
      if walk_key = KEYS then
        walker := walk_wait;
      elsif !uses(tile_queue[0], walk_key) then
        walk_key := walk_key + 1;
      else
        found := false;
        for s: slot_t do
          if hits(s, walk_key) then
            found := true;
            slot := s;
          endif;
        endfor;
        low := need_low(tile_queue[0], walk_key);
        high := need_high(tile_queue[0], walk_key);
        if found then
          if low < tags[slot].low | high > tags[slot].high then
            if tags[slot].low < low then low := tags[slot].low; endif;
            if tags[slot].high > high then high := tags[slot].high; endif;
            tags[slot].low := low;
            tags[slot].high := high;
            queue_fetch(slot, walk_key, low, high);
          endif;
        else
          for s: slot_t do
            if !found & !pinned(s) & !tags[s].valid then
              found := true;
              slot := s;
            endif;
          endfor;
          for s: slot_t do
            if !found & !pinned(s) then
              found := true;
              slot := s;
            endif;
          endfor;
          if found then
            tags[slot].valid := true;
            tags[slot].key := walk_key;
            tags[slot].low := low;
            tags[slot].high := high;
            queue_fetch(slot, walk_key, low, high);
          endif;
        endif;
        if found then
          tags[slot].pin_next := true;
          walk_map[walk_key] := slot;
          walk_key := walk_key + 1;
        endif;
      endif;
    elsif walker = walk_wait & outstanding = 0 then
      walker := walk_ready;
    elsif walker = walk_idle & tile_count > 0 then
      walker := walk_lookup;
      walk_key := 0;
      for key: key_t do
        walk_map[key] := 0;
      endfor;
    endif;

    -- read request, one a cycle
    if pending_count > 0 then
      if in_flight_count = DEPTH then
        error "more reads in flight than descriptors";
      endif;
      descriptors[descriptor_count] := pending[0];
      descriptor_count := descriptor_count + 1;
      in_flight[in_flight_count].slot := pending[0].slot;
      in_flight[in_flight_count].key := pending[0].key;
      in_flight[in_flight_count].column := pending[0].column;
      in_flight[in_flight_count].version := version;
      in_flight_count := in_flight_count + 1;
      for i: 0..DEPTH-2 do
        if i + 1 < pending_count then
          pending[i] := pending[i + 1];
        else
          undefine pending[i];
        endif;
      endfor;
      undefine pending[DEPTH - 1];
      pending_count := pending_count - 1;
    endif;

    -- top: clear between pad commands, else a tile when a credit is free
    if clear_pending then
      for s: slot_t do
        tags[s].valid := false;
        undefine tags[s].key;
        undefine tags[s].low;
        undefine tags[s].high;
      endfor;
      for lane: lane_t do
        held[lane].valid := false;
        undefine held[lane].slot;
        undefine held[lane].word;
        undefine held[lane].data;
      endfor;
      version := 1 - version;
      clear_pending := false;
    elsif tiles_done = TILES & !lanes_busy then
      if walker != walk_idle | pending_count > 0 | descriptor_count > 0
         | exists i: 0..FILL-1 do fill_valid[i] endexists then
        error "clear while the slice is busy";
      endif;
      tiles_sent := 0;
      tiles_done := 0;
      clear_pending := true;
    elsif choice < PATTERNS then
      tile_queue[tile_count] := choice;
      tile_count := tile_count + 1;
      tiles_sent := tiles_sent + 1;
    endif;
  end;
endruleset;

-- START

startstate
begin
  version := 0;
  tiles_sent := 0;
  tiles_done := 0;
  clear_pending := false;
  tile_count := 0;
  walker := walk_idle;
  walk_key := 0;
  outstanding := 0;
  pending_count := 0;
  descriptor_count := 0;
  in_flight_count := 0;
  for i: 0..FILL-1 do
    fill_valid[i] := false;
  endfor;
  for s: slot_t do
    tags[s].valid := false;
    tags[s].pin_current := false;
    tags[s].pin_next := false;
  endfor;
  lanes_busy := false;
  for lane: lane_t do
    next_sample[lane] := SAMPLES;
    stage_t_reg[lane].valid := false;
    stage_r_reg[lane].valid := false;
    held[lane].valid := false;
  endfor;
end;

-- CHECKS

invariant "the lanes' slots stay pinned to their row groups"
  lanes_busy ->
  forall key: key_t do
    uses(lane_pattern, key) -> (tags[lane_map[key]].pin_current & hits(lane_map[key], key))
  endforall;
