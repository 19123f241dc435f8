-- one accumulate slice of speed grade 9600, one rule firing per core_clk cycle
--
-- values are not numbers, as in the base pipeline model: every accumulator
-- word, window entry, SRAM output and read data register carries the key
-- whose latest sum it holds, or STALE once a younger add to that key has
-- finished.

const
  FWD_DEPTH : 2;
  IN_DEPTH : 2;
  NUM_KEYS : 4;
  NUM_SETS : 2;
  NUM_WAYS : 2;
  NUM_BANKS : 2;
  -- keys below SET0_KEYS use set 0 (bank 0), the others set 1 (bank 1).
  -- three keys in set 0 let it spill
  SET0_KEYS : 3;

  -- known bad variants, all false for the grade as planned
  -- the base's old-value rule: forward a match only if it is held at the
  -- add, else read the SRAM, with no stall for an unwritten match
  BAD_BASE_OLD_VALUE : false;
  -- repeat stall only for a match in the oldest position
  BAD_REPEAT_STALL_OLDEST_ONLY : false;
  -- data stage holds during the window-full stall
  BAD_DATA_STALL : false;

  -- spill buffer can refuse a spill (spill_hold or a full drain chain)
  SPILL_BACKPRESSURE : true;
  -- tiles end and the table is drained, so slots are reused
  TILE_END : true;
  CHECK_LIVENESS : true;

  NUM_SLOTS : NUM_SETS * NUM_WAYS;
  ROWS : (NUM_SETS / NUM_BANKS) * NUM_WAYS;
  MAX_AHEAD : IN_DEPTH + 5;
  STALE : NUM_KEYS;
  NO_SLOT : NUM_SLOTS;
  NO_POSITION : FWD_DEPTH;

type
  key_t : 0..NUM_KEYS-1;
  set_t : 0..NUM_SETS-1;
  way_t : 0..NUM_WAYS-1;
  slot_t : 0..NUM_SLOTS-1;
  bank_t : 0..NUM_BANKS-1;
  row_t : 0..ROWS-1;
  position_t : 0..FWD_DEPTH-1;
  queue_index_t : 0..IN_DEPTH-1;
  queue_count_t : 0..IN_DEPTH;
  ahead_t : 0..MAX_AHEAD;
  value_t : 0..NUM_KEYS;
  owner_t : 0..NUM_SLOTS;
  source_t : enum { SOURCE_ZERO, SOURCE_SRAM, SOURCE_WINDOW };

  -- ahead counts older contributions of the same key still in the slice
  contribution_t : record
    key : key_t;
    ahead : ahead_t;
  end;

  read_entry_t : record
    key : key_t;
    ahead : ahead_t;
    slot : slot_t;
    new_slot : boolean;
  end;

  -- position is the window entry that the add reads, two cycles after the
  -- read stage chose it
  update_entry_t : record
    key : key_t;
    ahead : ahead_t;
    slot : slot_t;
    source : source_t;
    position : 0..FWD_DEPTH;
  end;

  window_entry_t : record
    valid : boolean;
    written : boolean;
    slot : slot_t;
    value : value_t;
  end;

var
  -- lane register and input queue
  lane_valid : boolean;
  lane : contribution_t;
  queue : array [queue_index_t] of contribution_t;
  queue_count : queue_count_t;

  -- tag stage with the tag word and valid bits taken at its entry edge
  tag_valid : boolean;
  tag_stage : contribution_t;
  tag_read_data : array [way_t] of key_t;
  tag_read_valid : array [way_t] of boolean;
  alloc_valid : boolean;
  alloc_set : set_t;
  alloc_way : way_t;
  alloc_key : key_t;

  -- coordinate table
  valid_bits : array [set_t] of array [way_t] of boolean;
  tag_ram : array [set_t] of array [way_t] of key_t;

  -- read, data and add stages
  read_valid : boolean;
  read_stage : read_entry_t;
  data_valid : boolean;
  data_stage : update_entry_t;
  add_valid : boolean;
  add_stage : update_entry_t;

  -- accumulator banks, single-port, and the read data register
  acc_ram : array [bank_t] of array [row_t] of value_t;
  acc_read_data : array [bank_t] of value_t;
  read_data : value_t;

  -- forwarding window, position 0 newest
  window : array [position_t] of window_entry_t;

  -- ghost state
  added : array [key_t] of boolean;
  owner : array [key_t] of owner_t;
  in_flight : array [key_t] of ahead_t;
  match_stalled : boolean;
  read_wait : 0..2;

function set_of_key(key : key_t) : set_t;
begin
  if key < SET0_KEYS then
    return 0;
  endif;
  return 1;
end;

function bank_of(slot : slot_t) : bank_t;
begin
  return (slot / NUM_WAYS) % NUM_BANKS;
end;

function row_of(slot : slot_t) : row_t;
begin
  return ((slot / NUM_WAYS) / NUM_BANKS) * NUM_WAYS + slot % NUM_WAYS;
end;

function slot_of(set : set_t; way : way_t) : slot_t;
begin
  return set * NUM_WAYS + way;
end;

function slice_idle() : boolean;
begin
  if lane_valid | queue_count > 0 | tag_valid | read_valid | data_valid | add_valid then
    return false;
  endif;
  for p : position_t do
    if window[p].valid & !window[p].written then
      return false;
    endif;
  endfor;
  return true;
end;

function holds(p : position_t; slot : slot_t) : boolean;
begin
  if !window[p].valid | isundefined(window[p].slot) then
    return false;
  endif;
  return window[p].slot = slot;
end;

-- a written entry behind a newer one of its slot can never be chosen again,
-- so it keeps its place but drops its slot and value
procedure clear_shadowed();
begin
  for p : position_t do
    if window[p].valid & window[p].written & !isundefined(window[p].slot) then
      if exists q : position_t do q < p & holds(q, window[p].slot) endexists then
        undefine window[p].slot;
        undefine window[p].value;
      endif;
    endif;
  endfor;
end;

-- the tag stage holds a contribution that finds both ways of its set taken.
-- only then does the spill buffer's answer matter
function spill_pending() : boolean;
var
  set : set_t;
begin
  if !tag_valid then
    return false;
  endif;
  set := set_of_key(tag_stage.key);
  for w : way_t do
    if alloc_valid & alloc_set = set & alloc_way = w then
      if alloc_key = tag_stage.key then
        return false;
      endif;
    elsif !tag_read_valid[w] then
      return false;
    elsif !isundefined(tag_read_data[w]) then
      if tag_read_data[w] = tag_stage.key then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- one contribution of a key has left the slice, so the younger ones move up
procedure retire(key : key_t);
begin
  in_flight[key] := in_flight[key] - 1;
  if lane_valid & lane.key = key then
    lane.ahead := lane.ahead - 1;
  endif;
  for i : queue_index_t do
    if i < queue_count & queue[i].key = key then
      queue[i].ahead := queue[i].ahead - 1;
    endif;
  endfor;
  if tag_valid & tag_stage.key = key then
    tag_stage.ahead := tag_stage.ahead - 1;
  endif;
  if read_valid & read_stage.key = key then
    read_stage.ahead := read_stage.ahead - 1;
  endif;
  if data_valid & data_stage.key = key then
    data_stage.ahead := data_stage.ahead - 1;
  endif;
  if add_valid & add_stage.key = key then
    add_stage.ahead := add_stage.ahead - 1;
  endif;
end;

procedure cycle(arrival : value_t; spill_ready : boolean);
var
  window_full : boolean;
  add_done : boolean;
  add_key : key_t;
  pushes : 0..2;
  read_go : boolean;
  match_stall : boolean;
  leaving_match : boolean;
  leaving_position : position_t;
  leaving_written : boolean;
  read_source : source_t;
  read_position : 0..FWD_DEPTH;
  read_bank : bank_t;
  bank_read : array [bank_t] of boolean;
  old_acc_ram : array [bank_t] of array [row_t] of value_t;
  data_go : boolean;
  tag_go : boolean;
  tag_spill : boolean;
  tag_hit : boolean;
  tag_way : way_t;
  tag_set : set_t;
  tag_slot : slot_t;
  spill_key : key_t;
  spill_done : boolean;
  old_tag_ram : array [set_t] of array [way_t] of key_t;
  effective_tag : array [way_t] of key_t;
  effective_valid : array [way_t] of boolean;
  old_valid_bits : array [set_t] of array [way_t] of boolean;
  tag_free : 0..NUM_WAYS;
  take_queue : boolean;
  take_lane : boolean;
  next_tag_valid : boolean;
  next_tag : contribution_t;
  next_tag_set : set_t;
  write_position : 0..FWD_DEPTH;
  write_slot : slot_t;
  pushed : window_entry_t;
  accept : boolean;
begin
  -- window full of unwritten entries
  window_full := add_valid & window[FWD_DEPTH-1].valid & !window[FWD_DEPTH-1].written;
  cover "window-full stall" window_full & read_valid;

  -- add stage: the old value must be the latest sum of the key
  add_done := add_valid;
  if add_done then
    add_key := add_stage.key;
    if add_stage.ahead != 0 then
      error "add out of order for its key";
    endif;
    if owner[add_key] != add_stage.slot then
      error "add to a slot that its key does not own";
    endif;
    if add_stage.source = SOURCE_SRAM then
      if isundefined(read_data) then
        error "add uses a read data register that was not loaded";
      endif;
      if read_data != add_key then
        error "add from the read data register misses a younger update";
      endif;
    elsif add_stage.source = SOURCE_WINDOW then
      if !window[add_stage.position].valid then
        error "add forwards from an empty window entry";
      endif;
      if !holds(add_stage.position, add_stage.slot) then
        error "add forwards from another slot";
      endif;
      if window[add_stage.position].value != add_key then
        error "add forwards a stale sum";
      endif;
    elsif added[add_key] then
      error "add starts from zero although its key already has a sum";
    endif;
  endif;

  -- data stage, held only by the bad variant
  data_go := data_valid & !(BAD_DATA_STALL & window_full);

  -- read stage: old-value source for the add two cycles later. the window
  -- then holds the data and add stages' updates as its newest entries, and
  -- the present entries moved down by one place for each of them
  read_go := false;
  match_stall := false;
  read_source := SOURCE_ZERO;
  read_position := NO_POSITION;
  for b : bank_t do
    bank_read[b] := false;
  endfor;
  if read_valid & !window_full & !(data_valid & !data_go) then
    read_go := true;
    pushes := (add_valid ? 1 : 0) + (data_valid ? 1 : 0);
    if read_stage.new_slot then
      read_source := SOURCE_ZERO;
    elsif data_valid & data_stage.slot = read_stage.slot then
      read_source := SOURCE_WINDOW;
      read_position := 0;
      cover "forward from the data stage" true;
    elsif add_valid & add_stage.slot = read_stage.slot then
      read_source := SOURCE_WINDOW;
      read_position := pushes - 1;
      cover "forward from the add stage" true;
    else
      for p : position_t do
        if read_position = NO_POSITION & p + pushes <= FWD_DEPTH - 1 then
          if holds(p, read_stage.slot) then
            read_position := p + pushes;
          endif;
        endif;
      endfor;
      leaving_match := false;
      leaving_written := false;
      for p : position_t do
        if p + pushes > FWD_DEPTH - 1 & holds(p, read_stage.slot) then
          if window[p].written then
            leaving_written := true;
          elsif p = FWD_DEPTH - 1 | !BAD_REPEAT_STALL_OLDEST_ONLY then
            leaving_match := true;
            leaving_position := p;
          endif;
        endif;
      endfor;
      if read_position != NO_POSITION then
        read_source := SOURCE_WINDOW;
        cover "forward from the oldest window entry" read_position = FWD_DEPTH - 1;
      elsif leaving_match & !BAD_BASE_OLD_VALUE then
        -- repeat stall: the match leaves before the add and the SRAM does not
        -- hold it yet. no read is issued, so the oldest unwritten entry is
        -- written now
        match_stall := true;
        read_go := false;
        cover "repeat stall on the oldest entry" leaving_position = FWD_DEPTH - 1;
        cover "repeat stall on the second oldest entry" leaving_position = FWD_DEPTH - 2;
      else
        read_source := SOURCE_SRAM;
        cover "sram read for a written match that leaves the window" leaving_written & !leaving_match;
      endif;
    endif;
    if read_go & read_source = SOURCE_SRAM then
      bank_read[bank_of(read_stage.slot)] := true;
    endif;
  endif;
  -- the matching entry is the oldest unwritten one, so one stall cycle
  -- writes it
  if match_stall & match_stalled then
    error "repeat stall in two cycles in a row";
  endif;
  match_stalled := match_stall;

  -- the window-full stall can hold the read stage for two cycles, while the
  -- data and add stages' updates enter, and nothing holds it longer
  if read_valid & !read_go then
    if read_wait = 2 then
      error "read stage waits more than two cycles";
    endif;
    read_wait := read_wait + 1;
  else
    read_wait := 0;
  endif;

  -- tag stage: compare, allocate or spill
  tag_go := false;
  tag_spill := false;
  tag_hit := false;
  if tag_valid then
    tag_set := set_of_key(tag_stage.key);
    for w : way_t do
      effective_valid[w] := tag_read_valid[w];
      if alloc_valid & alloc_set = tag_set & alloc_way = w then
        effective_tag[w] := alloc_key;
        effective_valid[w] := true;
        cover "tag bypass hit" alloc_key = tag_stage.key;
        cover "tag bypass other key" alloc_key != tag_stage.key;
      elsif isundefined(tag_read_data[w]) then
        undefine effective_tag[w];
      else
        effective_tag[w] := tag_read_data[w];
      endif;
    endfor;
    tag_free := NUM_WAYS;
    for w : way_t do
      if effective_valid[w] then
        if isundefined(effective_tag[w]) then
          error "tag compare on a valid way whose tag was never written";
        elsif effective_tag[w] = tag_stage.key then
          if tag_hit then
            error "two ways hold one key";
          endif;
          tag_hit := true;
          tag_way := w;
        endif;
      elsif tag_free = NUM_WAYS then
        tag_free := w;
      endif;
    endfor;
    if !tag_hit & tag_free = NUM_WAYS then
      tag_spill := true;
      tag_go := spill_ready;
    else
      tag_go := !read_valid | read_go;
      if !tag_hit then
        tag_way := tag_free;
      endif;
      tag_slot := slot_of(tag_set, tag_way);
    endif;
  endif;

  -- tag SRAM read for the contribution in the tag stage next cycle
  take_queue := false;
  take_lane := false;
  next_tag_valid := false;
  if tag_valid & !tag_go then
    next_tag_valid := true;
    next_tag := tag_stage;
  elsif queue_count > 0 then
    take_queue := true;
    next_tag_valid := true;
    next_tag := queue[0];
  elsif lane_valid then
    take_lane := true;
    next_tag_valid := true;
    next_tag := lane;
  endif;

  -- window write-back of the oldest unwritten entry, the read goes first
  write_position := NO_POSITION;
  for p : position_t do
    if window[p].valid & !window[p].written then
      write_position := p;
    endif;
  endfor;
  old_acc_ram := acc_ram;
  if write_position != NO_POSITION then
    write_slot := window[write_position].slot;
    cover "write-back waits for a read" bank_read[bank_of(write_slot)];
    if !bank_read[bank_of(write_slot)] then
      if window[write_position].value != STALE then
        if owner[window[write_position].value] != write_slot then
          error "write-back to a slot that its key does not own";
        endif;
      endif;
      acc_ram[bank_of(write_slot)][row_of(write_slot)] := window[write_position].value;
      window[write_position].written := true;
      clear_shadowed();
    endif;
  endif;

  -- read data register, loaded through its clock gate only after a read.
  -- the word it keeps otherwise is undefined here, so a use of it fails
  if data_go & data_stage.source = SOURCE_SRAM then
    if isundefined(acc_read_data[bank_of(data_stage.slot)]) then
      error "read data register loads an SRAM output that is not valid";
    endif;
    read_data := acc_read_data[bank_of(data_stage.slot)];
  elsif !(data_valid & !data_go) then
    undefine read_data;
  endif;

  -- accumulator read data, garbage after an edge without a read
  for b : bank_t do
    undefine acc_read_data[b];
  endfor;
  if read_go & read_source = SOURCE_SRAM then
    read_bank := bank_of(read_stage.slot);
    acc_read_data[read_bank] := old_acc_ram[read_bank][row_of(read_stage.slot)];
  endif;

  -- add result enters the window, every older sum of the key goes stale
  if add_done then
    for b : bank_t do
      for r : row_t do
        if acc_ram[b][r] = add_key then
          acc_ram[b][r] := STALE;
        endif;
      endfor;
      if !isundefined(acc_read_data[b]) then
        if acc_read_data[b] = add_key then
          acc_read_data[b] := STALE;
        endif;
      endif;
    endfor;
    if !isundefined(read_data) then
      if read_data = add_key then
        read_data := STALE;
      endif;
    endif;
    for p : position_t do
      if !isundefined(window[p].value) then
        if window[p].value = add_key then
          window[p].value := STALE;
        endif;
      endif;
    endfor;
    pushed := window[FWD_DEPTH-1];
    if pushed.valid & !pushed.written then
      error "unwritten update pushed out of the window";
    endif;
    for p : position_t do
      if p < FWD_DEPTH - 1 then
        window[FWD_DEPTH-1-p] := window[FWD_DEPTH-2-p];
      endif;
    endfor;
    window[0].valid := true;
    window[0].written := false;
    window[0].slot := add_stage.slot;
    window[0].value := add_key;
    clear_shadowed();
    added[add_key] := true;
  endif;

  -- data stage into the add stage
  if data_go then
    add_valid := true;
    add_stage := data_stage;
  elsif add_done then
    add_valid := false;
    undefine add_stage;
  endif;

  -- read stage into the data stage
  if read_go then
    data_valid := true;
    data_stage.key := read_stage.key;
    data_stage.ahead := read_stage.ahead;
    data_stage.slot := read_stage.slot;
    data_stage.source := read_source;
    data_stage.position := read_position;
  elsif data_go then
    data_valid := false;
    undefine data_stage;
  endif;

  -- tag stage into the read stage
  -- the bypass register holds the allocation made at the edge at which the
  -- contribution in the tag stage entered, and is kept while it is held
  old_tag_ram := tag_ram;
  old_valid_bits := valid_bits;
  if !tag_valid | tag_go then
    alloc_valid := false;
    undefine alloc_set;
    undefine alloc_way;
    undefine alloc_key;
  endif;
  if tag_valid & tag_go & !tag_spill then
    if tag_hit then
      if owner[tag_stage.key] != tag_slot then
        error "hit on a slot that its key does not own";
      endif;
    else
      if owner[tag_stage.key] != NO_SLOT then
        error "allocation for a key that already owns a slot";
      endif;
      for k : key_t do
        if owner[k] = tag_slot then
          error "allocation of a slot that another key owns";
        endif;
      endfor;
      owner[tag_stage.key] := tag_slot;
      valid_bits[tag_set][tag_way] := true;
      tag_ram[tag_set][tag_way] := tag_stage.key;
      alloc_valid := true;
      alloc_set := tag_set;
      alloc_way := tag_way;
      alloc_key := tag_stage.key;
    endif;
    read_valid := true;
    read_stage.key := tag_stage.key;
    read_stage.ahead := tag_stage.ahead;
    read_stage.slot := tag_slot;
    read_stage.new_slot := !tag_hit;
  elsif read_go then
    read_valid := false;
    undefine read_stage;
  endif;
  spill_done := tag_valid & tag_go & tag_spill;
  if spill_done then
    spill_key := tag_stage.key;
    if owner[spill_key] != NO_SLOT then
      error "spill of a key that owns a slot";
    endif;
    if tag_stage.ahead != 0 then
      error "spill out of order for its key";
    endif;
  endif;

  -- tag SRAM word read before this cycle's write, held while stalled
  if next_tag_valid & !(tag_valid & !tag_go) then
    next_tag_set := set_of_key(next_tag.key);
    for w : way_t do
      tag_read_valid[w] := old_valid_bits[next_tag_set][w];
      if !old_valid_bits[next_tag_set][w] | isundefined(old_tag_ram[next_tag_set][w]) then
        undefine tag_read_data[w];
      else
        tag_read_data[w] := old_tag_ram[next_tag_set][w];
      endif;
    endfor;
  elsif !next_tag_valid then
    undefine tag_read_data;
    undefine tag_read_valid;
  endif;
  tag_valid := next_tag_valid;
  if next_tag_valid then
    tag_stage := next_tag;
  else
    undefine tag_stage;
  endif;

  -- input queue and lane register
  cover "input queue full" queue_count = IN_DEPTH;
  accept := queue_count + (lane_valid ? 1 : 0) < IN_DEPTH;
  if take_queue then
    for i : queue_index_t do
      if i < IN_DEPTH - 1 then
        queue[i] := queue[i+1];
      endif;
    endfor;
    undefine queue[IN_DEPTH-1];
    queue_count := queue_count - 1;
  endif;
  if lane_valid & !take_lane then
    if queue_count = IN_DEPTH then
      error "input queue overflow";
    endif;
    queue[queue_count] := lane;
    queue_count := queue_count + 1;
  endif;
  if arrival != STALE & accept then
    lane_valid := true;
    lane.key := arrival;
    lane.ahead := in_flight[arrival];
    in_flight[arrival] := in_flight[arrival] + 1;
  else
    lane_valid := false;
    undefine lane;
  endif;

  -- ghost order bookkeeping
  if add_done then
    retire(add_key);
  endif;
  if spill_done then
    retire(spill_key);
  endif;
end;

startstate "reset"
begin
  lane_valid := false;
  undefine lane;
  undefine queue;
  queue_count := 0;
  tag_valid := false;
  undefine tag_stage;
  undefine tag_read_data;
  undefine tag_read_valid;
  alloc_valid := false;
  undefine alloc_set;
  undefine alloc_way;
  undefine alloc_key;
  for s : set_t do
    for w : way_t do
      valid_bits[s][w] := false;
    endfor;
  endfor;
  undefine tag_ram;
  read_valid := false;
  undefine read_stage;
  data_valid := false;
  undefine data_stage;
  add_valid := false;
  undefine add_stage;
  for b : bank_t do
    for r : row_t do
      acc_ram[b][r] := STALE;
    endfor;
  endfor;
  undefine acc_read_data;
  undefine read_data;
  for p : position_t do
    window[p].valid := false;
    undefine window[p].written;
    undefine window[p].slot;
    undefine window[p].value;
  endfor;
  for k : key_t do
    added[k] := false;
    owner[k] := NO_SLOT;
    in_flight[k] := 0;
  endfor;
  match_stalled := false;
  read_wait := 0;
end;

ruleset arrival : value_t do
  ruleset spill_ready : boolean do
    rule "cycle"
      (arrival = STALE | queue_count + (lane_valid ? 1 : 0) < IN_DEPTH) &
      (spill_ready | (SPILL_BACKPRESSURE & spill_pending()))
    ==>
    begin
      cycle(arrival, spill_ready);
    end;
  endruleset;
endruleset;

-- tile end: the flush drains every slot once the slice is idle
rule "drain"
  TILE_END & slice_idle() & exists s : set_t do exists w : way_t do valid_bits[s][w] endexists endexists
==>
var
  key : key_t;
begin
  for s : set_t do
    for w : way_t do
      if valid_bits[s][w] then
        key := tag_ram[s][w];
        if owner[key] != slot_of(s, w) then
          error "drained slot is not owned by its tag";
        endif;
        if acc_ram[bank_of(slot_of(s, w))][row_of(slot_of(s, w))] != key then
          error "drained slot does not hold the latest sum";
        endif;
        valid_bits[s][w] := false;
        undefine tag_ram[s][w];
      endif;
    endfor;
  endfor;
  for k : key_t do
    added[k] := false;
    owner[k] := NO_SLOT;
  endfor;
  for b : bank_t do
    for r : row_t do
      acc_ram[b][r] := STALE;
    endfor;
  endfor;
  -- every entry is written and older than any update of the next tile
  for p : position_t do
    undefine window[p].slot;
    undefine window[p].value;
  endfor;
end;

invariant "one slot per key in a set"
  forall s : set_t do
    (valid_bits[s][0] & valid_bits[s][1]) -> tag_ram[s][0] != tag_ram[s][1]
  endforall;

invariant "owner matches the coordinate table"
  forall k : key_t do
    owner[k] != NO_SLOT ->
      (valid_bits[owner[k] / NUM_WAYS][owner[k] % NUM_WAYS] &
       tag_ram[owner[k] / NUM_WAYS][owner[k] % NUM_WAYS] = k)
  endforall;

-- no update lost: the latest sum of every key that has one stands in the
-- window or in its slot
invariant "latest sum held in the window or the slot"
  forall k : key_t do
    added[k] ->
      (acc_ram[bank_of(owner[k])][row_of(owner[k])] = k |
       exists p : position_t do
         holds(p, owner[k]) & window[p].value = k
       endexists)
  endforall;

liveness "slice drains"
  !CHECK_LIVENESS | slice_idle();

invariant "idle slots hold the latest sum"
  slice_idle() ->
    forall s : set_t do
      forall w : way_t do
        valid_bits[s][w] ->
          acc_ram[bank_of(slot_of(s, w))][row_of(slot_of(s, w))] = tag_ram[s][w]
      endforall
    endforall;
