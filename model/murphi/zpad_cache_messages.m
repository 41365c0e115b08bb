-- Left out to keep the state space small: the banks and their words (a slot
-- holds one word a column), the fill path's six cycles and the lane
-- pipeline, which the pipeline model covers, and memory latency, which is
-- left to the interleaving. Sizes are two slots, three row groups on two
-- source faces, two beat columns, two lanes and three tiles a pad command.

const
  SLOTS: 2;
  KEYS: 3;
  COLUMNS: 2;
  LANES: 2;
  TILES: 3;
  PATTERNS: 5;
  QUEUE: 2;
  DEPTH: 4;

type
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  column_t: 0..COLUMNS-1;
  lane_t: 0..LANES-1;
  pattern_t: 0..PATTERNS-1;
  version_t: 0..1;
  count_t: 0..DEPTH;
  tiles_t: 0..TILES;

  need_t: record
    used: boolean;
    low: column_t;
    high: column_t;
  end;

  map_t: array [key_t] of slot_t;

  request_t: record
    slot: slot_t;
    key: key_t;
    column: column_t;
  end;

  beat_t: record
    key: key_t;
    column: column_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    key: key_t;
    low: column_t;
    high: column_t;
    pin_current: boolean;
    pin_next: boolean;
  end;

  word_t: record
    valid: boolean;
    key: key_t;
    version: version_t;
  end;

  walker_state_t: enum { walk_idle, walk_lookup, walk_wait, walk_sent };

var
  -- top
  version: version_t;
  tiles_sent: tiles_t;
  tiles_done: tiles_t;
  credits: 0..QUEUE;

  -- channels
  tile_queue: array [0..QUEUE-1] of pattern_t;
  tile_count: 0..QUEUE;
  read_queue: array [0..DEPTH-1] of request_t;
  read_count: count_t;
  beat_queue: array [0..DEPTH-1] of beat_t;
  beat_count: count_t;
  descriptors: array [0..DEPTH-1] of request_t;
  descriptor_count: count_t;
  written_count: count_t;
  map_message: boolean;
  map_message_value: map_t;
  map_message_need: pattern_t;
  release_message: boolean;
  done_message: boolean;
  credit_messages: 0..QUEUE;
  clear_message: boolean;

  -- walker and tags
  walker: walker_state_t;
  walk_need: pattern_t;
  walk_key: 0..KEYS;
  walk_map: map_t;
  outstanding: count_t;
  lanes_have_tile: boolean;
  tags: array [slot_t] of tag_t;

  -- banks, one line of two words a slot
  bank: array [slot_t] of array [column_t] of word_t;

  -- lanes
  lane_busy: boolean;
  lane_map: map_t;
  lane_need: pattern_t;
  lane_pending: boolean;
  pending_map: map_t;
  pending_need: pattern_t;
  lane_read: array [lane_t] of array [key_t] of array [column_t] of boolean;
  lane_finished: array [lane_t] of boolean;

-- TILE PATTERNS

function need(pattern: pattern_t; key: key_t): need_t;
var result: need_t;
begin
  result.used := false;
  result.low := 0;
  result.high := 0;
  switch pattern
  case 0:
    if key = 0 then result.used := true; endif;
  case 1:
    if key = 0 then result.used := true; result.high := 1; endif;
  case 2:
    if key = 1 then result.used := true; result.low := 1; result.high := 1; endif;
  case 3:
    if key = 0 | key = 2 then result.used := true; endif;
  case 4:
    if key = 1 then result.used := true; result.high := 1; endif;
    if key = 2 then result.used := true; result.low := 1; result.high := 1; endif;
  endswitch;
  return result;
end;

function uses(pattern: pattern_t; key: key_t): boolean;
var wanted: need_t;
begin
  wanted := need(pattern, key);
  return wanted.used;
end;

function lowest(pattern: pattern_t; key: key_t): column_t;
var wanted: need_t;
begin
  wanted := need(pattern, key);
  return wanted.low;
end;

function highest(pattern: pattern_t; key: key_t): column_t;
var wanted: need_t;
begin
  wanted := need(pattern, key);
  return wanted.high;
end;

function pinned(slot: slot_t): boolean;
begin
  return tags[slot].pin_current | tags[slot].pin_next;
end;

-- CHANNEL HELPERS

procedure push_read(slot: slot_t; key: key_t; column: column_t);
begin
  if read_count = DEPTH | descriptor_count = DEPTH then
    error "read request or descriptor queue overflow";
  endif;
  read_queue[read_count].slot := slot;
  read_queue[read_count].key := key;
  read_queue[read_count].column := column;
  read_count := read_count + 1;
  descriptors[descriptor_count].slot := slot;
  descriptors[descriptor_count].key := key;
  descriptors[descriptor_count].column := column;
  descriptor_count := descriptor_count + 1;
  outstanding := outstanding + 1;
end;

procedure fetch(slot: slot_t; key: key_t; low: column_t; high: column_t);
begin
  for column: column_t do
    if low <= column & column <= high then
      push_read(slot, key, column);
    endif;
  endfor;
end;

procedure clear_lane_state();
begin
  for lane: lane_t do
    lane_finished[lane] := false;
    for key: key_t do
      for column: column_t do
        lane_read[lane][key][column] := false;
      endfor;
    endfor;
  endfor;
end;

-- The pins move when the map goes to idle lanes or when the release of the
-- tile in the lanes arrives. A separate start event could arrive after the
-- lanes had already finished the tile.
procedure rotate_pins();
begin
  for slot: slot_t do
    tags[slot].pin_current := tags[slot].pin_next;
    tags[slot].pin_next := false;
  endfor;
  lanes_have_tile := true;
  walker := walk_idle;
  undefine walk_need;
  undefine walk_map;
  walk_key := 0;
  if tile_count = 0 then
    error "tile started with an empty queue";
  endif;
  for i: 0..QUEUE-2 do
    if i + 1 < tile_count then
      tile_queue[i] := tile_queue[i + 1];
    else
      undefine tile_queue[i];
    endif;
  endfor;
  undefine tile_queue[QUEUE - 1];
  tile_count := tile_count - 1;
  if credit_messages = QUEUE then
    error "credit overflow";
  endif;
  credit_messages := credit_messages + 1;
end;

-- TOP

ruleset pattern: pattern_t do
  rule "top sends a tile"
    tiles_sent < TILES & credits > 0 & !clear_message
  ==>
  begin
    if tile_count = QUEUE then
      error "tile queue overflow";
    endif;
    tile_queue[tile_count] := pattern;
    tile_count := tile_count + 1;
    credits := credits - 1;
    tiles_sent := tiles_sent + 1;
  end;
endruleset;

rule "top takes a credit"
  credit_messages > 0
==>
begin
  credit_messages := credit_messages - 1;
  credits := credits + 1;
end;

rule "top takes a tile done"
  done_message
==>
begin
  done_message := false;
  tiles_done := tiles_done + 1;
end;

-- the top sees the slice as idle once every tile it sent is done
rule "top starts the next pad command"
  tiles_sent = TILES & tiles_done = TILES & credits = QUEUE & credit_messages = 0
==>
begin
  clear_message := true;
  version := 1 - version;
  tiles_sent := 0;
  tiles_done := 0;
end;

-- MEMORY

rule "memory returns the oldest read"
  read_count > 0
==>
begin
  if beat_count = DEPTH then
    error "beat queue overflow";
  endif;
  beat_queue[beat_count].key := read_queue[0].key;
  beat_queue[beat_count].column := read_queue[0].column;
  beat_queue[beat_count].version := version;
  beat_count := beat_count + 1;
  for i: 0..DEPTH-2 do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    else
      undefine read_queue[i];
    endif;
  endfor;
  undefine read_queue[DEPTH - 1];
  read_count := read_count - 1;
end;

-- FILL PATH

rule "fill path writes a beat"
  beat_count > 0
==>
var slot: slot_t;
begin
  if descriptor_count = 0 then
    error "beat without a request";
  endif;
  if descriptors[0].key != beat_queue[0].key | descriptors[0].column != beat_queue[0].column then
    error "beat out of request order";
  endif;
  slot := descriptors[0].slot;
  if !tags[slot].valid | tags[slot].key != beat_queue[0].key then
    error "beat lands in a slot that was taken while its fetch was in flight";
  endif;
  bank[slot][beat_queue[0].column].valid := true;
  bank[slot][beat_queue[0].column].key := beat_queue[0].key;
  bank[slot][beat_queue[0].column].version := beat_queue[0].version;
  for i: 0..DEPTH-2 do
    if i + 1 < beat_count then
      beat_queue[i] := beat_queue[i + 1];
    else
      undefine beat_queue[i];
    endif;
    if i + 1 < descriptor_count then
      descriptors[i] := descriptors[i + 1];
    else
      undefine descriptors[i];
    endif;
  endfor;
  undefine beat_queue[DEPTH - 1];
  undefine descriptors[DEPTH - 1];
  beat_count := beat_count - 1;
  descriptor_count := descriptor_count - 1;
  if written_count = DEPTH then
    error "written message overflow";
  endif;
  written_count := written_count + 1;
end;

-- WALKER AND TAGS

rule "walker takes a written message"
  written_count > 0
==>
begin
  if !(walker = walk_lookup | walker = walk_wait) | outstanding = 0 then
    error "written message that the walker does not expect";
  endif;
  written_count := written_count - 1;
  outstanding := outstanding - 1;
end;

rule "walker starts the next tile"
  walker = walk_idle & tile_count > 0 & !clear_message
==>
begin
  walker := walk_lookup;
  walk_need := tile_queue[0];
  walk_key := 0;
  for key: key_t do
    walk_map[key] := 0;
  endfor;
end;

rule "walker skips an unused row group"
  walker = walk_lookup & walk_key < KEYS & !uses(walk_need, walk_key)
==>
begin
  walk_key := walk_key + 1;
end;

function hits(slot: slot_t; key: key_t): boolean;
begin
  return tags[slot].valid & tags[slot].key = key;
end;

function missing(key: key_t): boolean;
begin
  return forall slot: slot_t do !hits(slot, key) endforall;
end;

-- a miss takes invalid slots first, then any unpinned slot
function takeable(slot: slot_t): boolean;
begin
  if pinned(slot) then
    return false;
  endif;
  return !tags[slot].valid | forall other: slot_t do tags[other].valid endforall;
end;

ruleset slot: slot_t do
  rule "walker hits a row group"
    walker = walk_lookup & walk_key < KEYS & uses(walk_need, walk_key)
    & hits(slot, walk_key)
  ==>
  var wanted: need_t;
      low: column_t;
      high: column_t;
  begin
    wanted := need(walk_need, walk_key);
    if !(tags[slot].low <= wanted.low & wanted.high <= tags[slot].high) then
      low := tags[slot].low;
      high := tags[slot].high;
      if wanted.low < low then low := wanted.low; endif;
      if wanted.high > high then high := wanted.high; endif;
      tags[slot].low := low;
      tags[slot].high := high;
      fetch(slot, walk_key, low, high);
    endif;
    tags[slot].pin_next := true;
    walk_map[walk_key] := slot;
    walk_key := walk_key + 1;
  end;

  rule "walker takes a slot for a miss"
    walker = walk_lookup & walk_key < KEYS & uses(walk_need, walk_key)
    & missing(walk_key) & takeable(slot)
  ==>
  var wanted: need_t;
  begin
    wanted := need(walk_need, walk_key);
    tags[slot].valid := true;
    tags[slot].key := walk_key;
    tags[slot].low := wanted.low;
    tags[slot].high := wanted.high;
    tags[slot].pin_next := true;
    fetch(slot, walk_key, wanted.low, wanted.high);
    walk_map[walk_key] := slot;
    walk_key := walk_key + 1;
  end;
endruleset;

rule "walker finishes the lookups"
  walker = walk_lookup & walk_key = KEYS
==>
begin
  walker := walk_wait;
end;

-- The barrier sends the map only when every beat is written. A tile whose
-- row groups all hit passes it at once, so the walker also waits until the
-- lanes have taken the previous map.
rule "walker sends the slot map"
  walker = walk_wait & outstanding = 0 & !map_message
==>
begin
  map_message := true;
  map_message_value := walk_map;
  map_message_need := walk_need;
  if lanes_have_tile then
    walker := walk_sent;
  else
    rotate_pins();
  endif;
end;

-- tile_done leaves only after the pins are dropped, because the top may
-- send cfg_clear as soon as it has every tile_done of a pad command
rule "walker takes a release"
  release_message & !done_message
==>
begin
  if !lanes_have_tile then
    error "release without a tile in the lanes";
  endif;
  release_message := false;
  done_message := true;
  for slot: slot_t do
    tags[slot].pin_current := false;
  endfor;
  if walker = walk_sent then
    rotate_pins();
  else
    lanes_have_tile := false;
  endif;
end;

-- cfg_clear reaches the walker, the tags, the fill path and the lanes in
-- one cycle. Taken one unit at a time, the walker could start a fetch of
-- the new pad command before the fill path had seen the clear.
rule "slice takes clear"
  clear_message
==>
begin
  if walker != walk_idle | tile_count > 0 | lanes_have_tile | outstanding > 0 then
    error "clear while the walker is busy";
  endif;
  if descriptor_count > 0 | beat_count > 0 then
    error "clear with a fetch in flight";
  endif;
  if lane_busy | lane_pending then
    error "clear while the lanes are busy";
  endif;
  for slot: slot_t do
    tags[slot].valid := false;
    undefine tags[slot].key;
    undefine tags[slot].low;
    undefine tags[slot].high;
    tags[slot].pin_current := false;
    tags[slot].pin_next := false;
  endfor;
  clear_message := false;
end;

-- LANES

rule "lanes take a slot map"
  map_message
==>
begin
  if lane_pending then
    error "slot map with one already waiting";
  endif;
  map_message := false;
  if lane_busy then
    lane_pending := true;
    pending_map := map_message_value;
    pending_need := map_message_need;
  else
    lane_busy := true;
    lane_map := map_message_value;
    lane_need := map_message_need;
    clear_lane_state();
  endif;
  undefine map_message_value;
  undefine map_message_need;
end;

ruleset lane: lane_t; key: key_t; column: column_t do
  rule "lane reads a word"
    lane_busy & !lane_finished[lane] & uses(lane_need, key)
    & lowest(lane_need, key) <= column & column <= highest(lane_need, key)
    & !lane_read[lane][key][column]
  ==>
  var word: word_t;
  begin
    if !pinned(lane_map[key]) then
      error "lane reads a slot that no tile has pinned";
    endif;
    word := bank[lane_map[key]][column];
    if !word.valid | word.key != key then
      error "lane reads a word of another row group";
    endif;
    if word.version != version then
      error "lane reads stale data";
    endif;
    lane_read[lane][key][column] := true;
  end;
endruleset;

function read_all(lane: lane_t): boolean;
begin
  return forall key: key_t do
    forall column: column_t do
      (uses(lane_need, key) & lowest(lane_need, key) <= column
       & column <= highest(lane_need, key)) -> lane_read[lane][key][column]
    endforall
  endforall;
end;

ruleset lane: lane_t do
  rule "lane finishes the tile"
    lane_busy & !lane_finished[lane] & read_all(lane)
  ==>
  begin
    lane_finished[lane] := true;
  end;
endruleset;

rule "lanes release the tile"
  lane_busy & lane_finished[0] & lane_finished[1] & !release_message
==>
begin
  release_message := true;
  clear_lane_state();
  if lane_pending then
    lane_map := pending_map;
    lane_need := pending_need;
    lane_pending := false;
    undefine pending_map;
    undefine pending_need;
  else
    lane_busy := false;
    undefine lane_map;
    undefine lane_need;
  endif;
end;

-- START

startstate
begin
  version := 0;
  tiles_sent := 0;
  tiles_done := 0;
  credits := QUEUE;
  tile_count := 0;
  read_count := 0;
  beat_count := 0;
  descriptor_count := 0;
  written_count := 0;
  map_message := false;
  release_message := false;
  done_message := false;
  credit_messages := 0;
  clear_message := false;
  walker := walk_idle;
  walk_key := 0;
  outstanding := 0;
  lanes_have_tile := false;
  for slot: slot_t do
    tags[slot].valid := false;
    tags[slot].pin_current := false;
    tags[slot].pin_next := false;
    for column: column_t do
      bank[slot][column].valid := false;
    endfor;
  endfor;
  lane_busy := false;
  lane_pending := false;
  clear_lane_state();
end;

-- CHECKS

invariant "the lanes' slots stay pinned to their row groups"
  lane_busy ->
  forall key: key_t do
    uses(lane_need, key) ->
      (pinned(lane_map[key]) & hits(lane_map[key], key))
  endforall;

invariant "no slot pinned without a valid tag"
  forall slot: slot_t do
    pinned(slot) -> tags[slot].valid
  endforall;

invariant "the walker holds at most the next tile"
  tile_count <= QUEUE & (walker != walk_idle -> tile_count > 0);
