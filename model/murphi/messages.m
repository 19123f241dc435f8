-- router, two slices and the flush unit, one rule firing per core_clk cycle
--
-- slice 1 stands for the far slice and holds the one set that every key maps
-- to, so its third key spills. slice 0 only passes lanes, credits, busy,
-- spill_hold and drain traffic, and answers its drain requests with misses.
-- with one target slice the router sends at most one contribution a cycle,
-- so the two lanes are folded into one. lines are counted when they leave
-- the chain into the top, which is in order and may not drop a line.

const
  NUM_SLICES : 2;
  IN_DEPTH : 2;
  -- the liveness check is slow, so it runs in a configuration of its own
  CHECK_LIVENESS : false;
  -- the sequencer may end a tile
  TILE_DONE : true;
  NUM_WAYS : 2;
  NUM_KEYS : 3;
  TOP_PIPE : 3;
  STAGING_LINES : 8;
  W_QUEUE : 2;
  SPILL_BUFFER : 2;
  MAX_UNANSWERED : 4;

  -- arbitration at a shared slice: fixed priority for port 0, or the
  -- round-robin of revision ECO 1 with one turn flop per slice
  ROUND_ROBIN : false;
  -- padding keys of revision ECO 2, accepted and dropped at the router. the
  -- padding key stands for a key that hashes to the far slice
  PADDING : false;
  -- ghost checks of the send order per key and of the wait at ties
  CHECK_ORDER : false;
  CHECK_WAIT : false;
  WAIT_BOUND : 1;

  -- spill_hold rises in the cycle after staged and pipeline lines exceed
  -- STAGING_LINES - SPILL_HOLD_FREE. the far slice's last line enters the
  -- top 2 * NUM_SLICES + 1 cycles after the line that crossed, and that line
  -- already takes one of the free lines
  SPILL_HOLD_FREE : 2 * NUM_SLICES + 2;

  -- known bad variants, all false for the design as planned
  -- quiet condition ignores the skid buffers
  BAD_QUIET_IGNORES_SKID : false;
  -- quiet condition needs one cycle instead of NUM_SLICES
  BAD_QUIET_ONE_CYCLE : false;
  -- threshold one line below the derived value
  BAD_SPILL_HOLD_LOW : false;
  -- drain requests go to the far slice first
  BAD_DRAIN_FAR_FIRST : false;
  -- turn flop keeps its reset value
  BAD_TURN_NO_TOGGLE : false;
  -- a tie is counted while the slice has no credit
  BAD_TIE_IGNORES_CREDIT : false;
  -- the lane register enters the lookup stage ahead of the input queue
  BAD_LANE_BEFORE_QUEUE : false;
  -- a padding head with a credit at its slice is also sent on the lane
  BAD_PADDING_SENT : false;
  -- a padding head takes part in a tie
  BAD_PADDING_IN_TIE : false;
  -- a padding head is dropped only while its slice has a credit
  BAD_PADDING_NEEDS_CREDIT : false;

  FAR_SLICE : NUM_SLICES - 1;
  NUM_REQUESTS : NUM_SLICES * NUM_WAYS;
  MAX_PENDING : 12;
  TRANSIT_MAX : 2 * NUM_SLICES - 1;

type
  key_t : scalarset(NUM_KEYS);
  slice_t : 0..NUM_SLICES-1;
  way_t : 0..NUM_WAYS-1;
  port_t : 0..1;
  request_t : 0..NUM_REQUESTS;
  credit_t : 0..IN_DEPTH;
  queue_index_t : 0..IN_DEPTH-1;
  pending_t : 0..MAX_PENDING;
  phase_t : enum { TILE_OPEN, BARRIER, DRAIN };

  -- older is a ghost field: the contributions of the same key that were
  -- sent earlier and have not yet been merged or left as a spill line
  entry_t : record
    valid : boolean;
    padding : boolean;
    key : key_t;
    older : pending_t;
  end;

  lane_t : record
    valid : boolean;
    target : slice_t;
    key : key_t;
    older : pending_t;
  end;

  request_register_t : record
    valid : boolean;
    target : slice_t;
    way : way_t;
  end;

  response_t : record
    valid : boolean;
    hit : boolean;
    key : key_t;
  end;

  chain_t : record
    valid : boolean;
    spill : boolean;
    hit : boolean;
    origin : slice_t;
    way : way_t;
    key : key_t;
    older : pending_t;
  end;

  -- a merge and a spill line can finish in one cycle
  done_t : array [key_t] of 0..2;

var
  -- ports and router
  skid : array [port_t] of entry_t;
  credits : array [slice_t] of credit_t;
  transit : 0..TRANSIT_MAX;
  port1_turn : array [slice_t] of boolean;

  -- eastward lane, one register per slice
  lanes : array [slice_t] of lane_t;

  -- far slice: queue, lookup stage, table, spill buffer
  queue : array [queue_index_t] of key_t;
  queue_count : 0..IN_DEPTH;
  lookup : entry_t;
  valid_bits : array [way_t] of boolean;
  tags : array [way_t] of key_t;
  spill_buffer : array [0..SPILL_BUFFER-1] of key_t;
  spill_count : 0..SPILL_BUFFER;
  queue_older : array [queue_index_t] of pending_t;
  spill_older : array [0..SPILL_BUFFER-1] of pending_t;

  -- westward and eastward chain registers of every slice
  credit_chain : array [slice_t] of array [slice_t] of boolean;
  busy_chain : array [slice_t] of boolean;
  hold_chain : array [slice_t] of boolean;
  request_chain : array [slice_t] of request_register_t;
  drain_response : array [slice_t] of response_t;
  drain_chain : array [slice_t] of chain_t;

  -- flush unit and AXI path
  phase : phase_t;
  quiet_cycles : 0..NUM_SLICES;
  next_request : request_t;
  unanswered : array [0..MAX_UNANSWERED-1] of request_register_t;
  unanswered_count : 0..MAX_UNANSWERED;
  spill_hold : boolean;
  top_pipe : array [0..TOP_PIPE-1] of boolean;
  staged : 0..STAGING_LINES;
  w_queue : 0..W_QUEUE;
  b_owed : boolean;

  -- ghost state
  unmerged : array [key_t] of pending_t;
  in_slot : array [key_t] of boolean;
  line_seen : array [key_t] of boolean;
  tie_waits : array [port_t] of 0..WAIT_BOUND;

function hold_free() : 0..STAGING_LINES;
begin
  if BAD_SPILL_HOLD_LOW then
    return SPILL_HOLD_FREE - 1;
  endif;
  return SPILL_HOLD_FREE;
end;

function lines_in_top() : boolean;
begin
  if staged > 0 | w_queue > 0 then
    return true;
  endif;
  for i : 0..TOP_PIPE-1 do
    if top_pipe[i] then
      return true;
    endif;
  endfor;
  return false;
end;

function skid_empty() : boolean;
begin
  for p : port_t do
    if skid[p].valid then
      return false;
    endif;
  endfor;
  return true;
end;

function all_credits_back() : boolean;
begin
  for s : slice_t do
    if credits[s] != IN_DEPTH then
      return false;
    endif;
  endfor;
  return true;
end;

function far_busy() : boolean;
begin
  return queue_count > 0 | lookup.valid | spill_count > 0;
end;

function local_busy(s : slice_t) : boolean;
begin
  if lanes[s].valid then
    return true;
  endif;
  if s = FAR_SLICE then
    return far_busy();
  endif;
  return false;
end;

function system_idle() : boolean;
begin
  if phase != TILE_OPEN | !skid_empty() | transit != 0 | lines_in_top() | b_owed then
    return false;
  endif;
  for s : slice_t do
    if local_busy(s) | busy_chain[s] | drain_chain[s].valid then
      return false;
    endif;
  endfor;
  return all_credits_back();
end;

-- contributions of a key sent and not yet merged or out as a spill line
function in_flight(key : key_t) : pending_t;
var
  count : pending_t;
begin
  count := 0;
  for s : slice_t do
    if lanes[s].valid then
      if lanes[s].key = key then
        count := count + 1;
      endif;
    endif;
    if drain_chain[s].valid & drain_chain[s].spill then
      if drain_chain[s].key = key then
        count := count + 1;
      endif;
    endif;
  endfor;
  for i : queue_index_t do
    if i < queue_count then
      if queue[i] = key then
        count := count + 1;
      endif;
    endif;
  endfor;
  if lookup.valid then
    if lookup.key = key then
      count := count + 1;
    endif;
  endif;
  for i : 0..SPILL_BUFFER-1 do
    if i < spill_count then
      if spill_buffer[i] = key then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- every contribution of a key that is still in flight moves up by the
-- number of that key's contributions that finished in this cycle
procedure move_up(done : done_t);
begin
  for k : key_t do
    if done[k] > 0 then
      for s : slice_t do
        if lanes[s].valid then
          if lanes[s].key = k then
            if lanes[s].older < done[k] then
              error "voxel accumulates out of send order";
            endif;
            lanes[s].older := lanes[s].older - done[k];
          endif;
        endif;
        if drain_chain[s].valid & drain_chain[s].spill then
          if drain_chain[s].key = k then
            if drain_chain[s].older < done[k] then
              error "voxel accumulates out of send order";
            endif;
            drain_chain[s].older := drain_chain[s].older - done[k];
          endif;
        endif;
      endfor;
      for i : queue_index_t do
        if i < queue_count then
          if queue[i] = k then
            if queue_older[i] < done[k] then
              error "voxel accumulates out of send order";
            endif;
            queue_older[i] := queue_older[i] - done[k];
          endif;
        endif;
      endfor;
      if lookup.valid then
        if lookup.key = k then
          if lookup.older < done[k] then
            error "voxel accumulates out of send order";
          endif;
          lookup.older := lookup.older - done[k];
        endif;
      endif;
      for i : 0..SPILL_BUFFER-1 do
        if i < spill_count then
          if spill_buffer[i] = k then
            if spill_older[i] < done[k] then
              error "voxel accumulates out of send order";
            endif;
            spill_older[i] := spill_older[i] - done[k];
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure cycle(var offer : array [port_t] of entry_t; done_valid : boolean; w_ready : boolean);
var
  accept : array [port_t] of boolean;
  done_taken : boolean;
  arriving : array [slice_t] of boolean;
  sent : array [port_t] of boolean;
  send_slice : array [port_t] of slice_t;
  slice_sent : array [slice_t] of boolean;
  available : 0..IN_DEPTH+1;
  eligible : array [port_t] of boolean;
  padding_head : array [port_t] of boolean;
  dropped : array [port_t] of boolean;
  tie : boolean;
  port1_wins : boolean;
  sent_older : pending_t;
  done : done_t;
  quiet : boolean;
  arrival : entry_t;
  local_credit : boolean;
  lookup_go : boolean;
  lookup_spill : boolean;
  lookup_way : 0..NUM_WAYS;
  take_queue : boolean;
  take_lane : boolean;
  next_lookup : entry_t;
  insert_spill : boolean;
  next_lanes : array [slice_t] of lane_t;
  next_credit_chain : array [slice_t] of array [slice_t] of boolean;
  next_busy_chain : array [slice_t] of boolean;
  next_hold_chain : array [slice_t] of boolean;
  next_request_chain : array [slice_t] of request_register_t;
  next_response : array [slice_t] of response_t;
  next_drain_chain : array [slice_t] of chain_t;
  issue : boolean;
  issued : request_register_t;
  head : chain_t;
  pipe_out : boolean;
  pipe_lines : 0..TOP_PIPE;
  w_room : boolean;
  next_spill_hold : boolean;
  flush_done : boolean;
begin
  -- handshakes at the ports and the sequencer port
  for p : port_t do
    accept[p] := offer[p].valid & phase = TILE_OPEN & !skid[p].valid;
  endfor;
  done_taken := done_valid & phase = TILE_OPEN;
  cover "tile-done while a port 1 entry waits" (done_taken & skid[1].valid) | !TILE_DONE;

  -- router: a returning credit is usable at once
  for s : slice_t do
    arriving[s] := credit_chain[0][s];
    slice_sent[s] := false;
  endfor;
  available := credits[FAR_SLICE] + (arriving[FAR_SLICE] ? 1 : 0);

  -- padding heads
  for p : port_t do
    eligible[p] := skid[p].valid;
    padding_head[p] := false;
    dropped[p] := false;
    if PADDING & skid[p].valid then
      if skid[p].padding then
        padding_head[p] := true;
        eligible[p] := false;
        dropped[p] := available > 0 | !BAD_PADDING_NEEDS_CREDIT;
      endif;
    endif;
  endfor;
  cover "padding head dropped without a credit" (padding_head[0] & available = 0) | !PADDING;

  -- tie at the far slice: port 0 first, or the turn flop under round-robin
  tie := eligible[0] & eligible[1] & (available > 0 | BAD_TIE_IGNORES_CREDIT);
  if BAD_PADDING_IN_TIE then
    tie := skid[0].valid & skid[1].valid & available > 0;
  endif;
  port1_wins := ROUND_ROBIN & tie & port1_turn[FAR_SLICE];
  for p : port_t do
    send_slice[p] := FAR_SLICE;
    sent[p] := (eligible[p] | BAD_PADDING_SENT & padding_head[p]) & available > 0;
  endfor;
  sent[0] := sent[0] & !port1_wins;
  sent[1] := sent[1] & !(tie & !port1_wins);
  slice_sent[FAR_SLICE] := sent[0] | sent[1];
  for p : port_t do
    if skid[p].valid then
      cover "router waits for a credit" available = 0;
      cover "port 1 waits behind port 0" p = 1 & sent[0] & !sent[1];
    endif;
    if sent[p] & padding_head[p] then
      error "padding key sent to a slice";
    endif;
    if padding_head[p] & !dropped[p] then
      error "padding key waits at the router";
    endif;
  endfor;
  cover "port 1 wins a tie" port1_wins | !ROUND_ROBIN;
  cover "head that lost a tie wins the next"
    (port1_wins & tie_waits[1] = WAIT_BOUND) | (sent[0] & tie & tie_waits[0] = WAIT_BOUND) | !CHECK_WAIT;

  -- a padding head never holds back the other port
  for p : port_t do
    if eligible[p] & available > 0 & !sent[p] & padding_head[1-p] then
      error "contribution waits behind a padding key";
    endif;
  endfor;

  -- bounded wait: a head that waits while its slice has a credit has lost a
  -- tie, and it may lose WAIT_BOUND of them
  if CHECK_WAIT then
    for p : port_t do
      if sent[p] then
        tie_waits[p] := 0;
      elsif eligible[p] & available > 0 then
        if tie_waits[p] = WAIT_BOUND then
          error "head waits at more ties than the bound";
        endif;
        tie_waits[p] := tie_waits[p] + 1;
      endif;
    endfor;
  endif;

  -- ghost place of the sent contribution behind its key's earlier ones
  if CHECK_ORDER then
    for p : port_t do
      if sent[p] then
        sent_older := in_flight(skid[p].key);
      endif;
    endfor;
    for k : key_t do
      done[k] := 0;
    endfor;
  endif;

  -- tile-done barrier
  quiet := transit = 0 & !lines_in_top() & !busy_chain[0] & !accept[0] & !accept[1];
  if !BAD_QUIET_IGNORES_SKID then
    quiet := quiet & skid_empty();
  endif;
  for s : slice_t do
    if credits[s] + (arriving[s] ? 1 : 0) != IN_DEPTH then
      quiet := false;
    endif;
  endfor;

  -- far slice: arrival from its lane register
  arrival.valid := false;
  if lanes[FAR_SLICE].valid then
    if phase = DRAIN then
      error "contribution reaches a slice during the drain";
    endif;
    arrival.valid := true;
    arrival.key := lanes[FAR_SLICE].key;
    if CHECK_ORDER then
      arrival.older := lanes[FAR_SLICE].older;
    endif;
  endif;

  -- far slice: lookup stage hits, allocates or spills
  lookup_go := false;
  lookup_spill := false;
  lookup_way := NUM_WAYS;
  if lookup.valid then
    for w : way_t do
      if valid_bits[w] then
        if tags[w] = lookup.key then
          lookup_way := w;
        endif;
      endif;
    endfor;
    if lookup_way = NUM_WAYS then
      for w : way_t do
        if !valid_bits[w] & lookup_way = NUM_WAYS then
          lookup_way := w;
        endif;
      endfor;
    endif;
    if lookup_way = NUM_WAYS then
      lookup_spill := true;
      lookup_go := spill_count < SPILL_BUFFER;
    else
      lookup_go := true;
    endif;
  endif;

  take_queue := false;
  take_lane := false;
  next_lookup.valid := false;
  if lookup.valid & !lookup_go then
    next_lookup := lookup;
  elsif arrival.valid & BAD_LANE_BEFORE_QUEUE then
    take_lane := true;
    next_lookup := arrival;
  elsif queue_count > 0 then
    take_queue := true;
    next_lookup.valid := true;
    next_lookup.key := queue[0];
    if CHECK_ORDER then
      next_lookup.older := queue_older[0];
    endif;
  elsif arrival.valid then
    take_lane := true;
    next_lookup := arrival;
  endif;
  local_credit := take_queue | take_lane;

  -- far slice: spill line into an empty chain slot while the hold is low
  insert_spill := spill_count > 0 & !hold_chain[FAR_SLICE] & !drain_response[FAR_SLICE].valid;
  cover "spill held by spill_hold" spill_count > 0 & hold_chain[FAR_SLICE];

  -- drain requests from the flush unit
  issue := false;
  if phase = DRAIN & next_request < NUM_REQUESTS & staged = 0 & unanswered_count < MAX_UNANSWERED then
    issue := true;
    issued.valid := true;
    if BAD_DRAIN_FAR_FIRST then
      issued.target := NUM_SLICES - 1 - next_request / NUM_WAYS;
    else
      issued.target := next_request / NUM_WAYS;
    endif;
    issued.way := next_request % NUM_WAYS;
  endif;

  -- slices: drain reads, lane hops and chain hops
  for s : slice_t do
    undefine next_response[s];
    next_response[s].valid := false;
    if request_chain[s].valid & request_chain[s].target = s then
      if local_busy(s) then
        error "drain request reaches a busy slice";
      endif;
      next_response[s].valid := true;
      if s = FAR_SLICE & valid_bits[request_chain[s].way] then
        next_response[s].hit := true;
        next_response[s].key := tags[request_chain[s].way];
      else
        next_response[s].hit := false;
      endif;
    endif;

    undefine next_lanes[s];
    next_lanes[s].valid := false;
    if s = 0 then
      for p : port_t do
        if sent[p] then
          if next_lanes[0].valid then
            error "two sends on one lane";
          endif;
          next_lanes[0].valid := true;
          next_lanes[0].target := send_slice[p];
          next_lanes[0].key := skid[p].key;
          if CHECK_ORDER then
            next_lanes[0].older := sent_older;
          endif;
        endif;
      endfor;
    elsif lanes[s-1].valid & lanes[s-1].target != s-1 then
      next_lanes[s] := lanes[s-1];
    endif;

    undefine next_request_chain[s];
    next_request_chain[s].valid := false;
    if s = 0 then
      if issue then
        next_request_chain[0] := issued;
      endif;
    elsif request_chain[s-1].valid & request_chain[s-1].target != s-1 then
      next_request_chain[s] := request_chain[s-1];
    endif;

    if s = 0 then
      next_hold_chain[0] := spill_hold;
    else
      next_hold_chain[s] := hold_chain[s-1];
    endif;

    for j : slice_t do
      if j = s then
        next_credit_chain[s][j] := s = FAR_SLICE & local_credit;
      elsif j > s & s < NUM_SLICES - 1 then
        next_credit_chain[s][j] := credit_chain[s+1][j];
      else
        next_credit_chain[s][j] := false;
      endif;
    endfor;

    next_busy_chain[s] := local_busy(s);
    if s < NUM_SLICES - 1 then
      next_busy_chain[s] := next_busy_chain[s] | busy_chain[s+1];
    endif;

    undefine next_drain_chain[s];
    next_drain_chain[s].valid := false;
    if s < NUM_SLICES - 1 then
      if drain_chain[s+1].valid then
        next_drain_chain[s] := drain_chain[s+1];
      endif;
    endif;
    if drain_response[s].valid then
      if next_drain_chain[s].valid then
        error "drain response collides on the chain";
      endif;
      next_drain_chain[s].valid := true;
      next_drain_chain[s].spill := false;
      next_drain_chain[s].hit := drain_response[s].hit;
      next_drain_chain[s].origin := s;
      if drain_response[s].hit then
        next_drain_chain[s].key := drain_response[s].key;
      endif;
    elsif s = FAR_SLICE & insert_spill then
      if next_drain_chain[s].valid then
        error "spill line collides on the chain";
      endif;
      next_drain_chain[s].valid := true;
      next_drain_chain[s].spill := true;
      next_drain_chain[s].hit := true;
      next_drain_chain[s].origin := s;
      next_drain_chain[s].key := spill_buffer[0];
      if CHECK_ORDER then
        next_drain_chain[s].older := spill_older[0];
      endif;
    endif;
  endfor;

  -- flush unit: the chain enters the top
  head := drain_chain[0];
  cover "drained line from the far slice"
    (head.valid & !head.spill & head.hit & head.origin = FAR_SLICE) | !TILE_DONE;
  if head.valid & head.spill then
    if phase = DRAIN then
      error "spill line during the drain";
    endif;
    unmerged[head.key] := unmerged[head.key] - 1;
    if CHECK_ORDER then
      if head.older != 0 then
        error "voxel accumulates out of send order";
      endif;
      done[head.key] := done[head.key] + 1;
    endif;
  elsif head.valid then
    if unanswered_count = 0 then
      error "drain response without a request";
    endif;
    if unanswered[0].target != head.origin then
      error "drain response out of order";
    endif;
    if head.hit then
      if line_seen[head.key] then
        error "second line for one key in one tile";
      endif;
      line_seen[head.key] := true;
    endif;
    for i : 0..MAX_UNANSWERED-1 do
      if i < MAX_UNANSWERED - 1 then
        unanswered[i] := unanswered[i+1];
      endif;
    endfor;
    undefine unanswered[MAX_UNANSWERED-1];
    unanswered[MAX_UNANSWERED-1].valid := false;
    unanswered_count := unanswered_count - 1;
  endif;
  if issue then
    unanswered[unanswered_count] := issued;
    unanswered_count := unanswered_count + 1;
    next_request := next_request + 1;
  endif;

  -- top path: delay line, cut-through to the W queue, or staging
  pipe_lines := 0;
  for i : 0..TOP_PIPE-1 do
    if top_pipe[i] then
      pipe_lines := pipe_lines + 1;
    endif;
  endfor;
  next_spill_hold := staged + pipe_lines > STAGING_LINES - hold_free();
  pipe_out := top_pipe[TOP_PIPE-1];
  cover "staging fills" (pipe_out & staged = STAGING_LINES - 1) | IN_DEPTH < 2 * NUM_SLICES;
  w_room := w_queue < W_QUEUE;
  if w_queue > 0 & w_ready then
    w_queue := w_queue - 1;
    b_owed := true;
  else
    b_owed := false;
  endif;
  if pipe_out then
    if staged = 0 & w_room then
      w_queue := w_queue + 1;
    elsif staged = STAGING_LINES then
      error "staging overflow";
    else
      staged := staged + 1;
    endif;
  elsif staged > 0 & w_room then
    staged := staged - 1;
    w_queue := w_queue + 1;
  endif;
  for i : 0..TOP_PIPE-1 do
    if i < TOP_PIPE - 1 then
      top_pipe[TOP_PIPE-1-i] := top_pipe[TOP_PIPE-2-i];
    endif;
  endfor;
  top_pipe[0] := head.valid & head.hit;
  spill_hold := next_spill_hold;

  -- far slice: lookup, spill buffer and queue updates
  if insert_spill then
    for i : 0..SPILL_BUFFER-1 do
      if i + 1 < spill_count then
        spill_buffer[i] := spill_buffer[i+1];
        if CHECK_ORDER then
          spill_older[i] := spill_older[i+1];
        endif;
      endif;
    endfor;
    undefine spill_buffer[spill_count-1];
    undefine spill_older[spill_count-1];
    spill_count := spill_count - 1;
  endif;
  if lookup.valid & lookup_go then
    if lookup_spill then
      spill_buffer[spill_count] := lookup.key;
      if CHECK_ORDER then
        spill_older[spill_count] := lookup.older;
      endif;
      spill_count := spill_count + 1;
    else
      if CHECK_ORDER then
        if lookup.older != 0 then
          error "voxel accumulates out of send order";
        endif;
        done[lookup.key] := done[lookup.key] + 1;
      endif;
      if !valid_bits[lookup_way] then
        valid_bits[lookup_way] := true;
        tags[lookup_way] := lookup.key;
      endif;
      unmerged[lookup.key] := unmerged[lookup.key] - 1;
      in_slot[lookup.key] := true;
    endif;
  endif;
  for s : slice_t do
    if next_response[s].valid & s = FAR_SLICE then
      if next_response[s].hit then
        in_slot[next_response[s].key] := false;
      endif;
      valid_bits[request_chain[s].way] := false;
    endif;
  endfor;
  lookup := next_lookup;
  if !lookup.valid then
    undefine lookup.key;
    undefine lookup.older;
  endif;
  if take_queue then
    for i : queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
        if CHECK_ORDER then
          queue_older[i] := queue_older[i+1];
        endif;
      endif;
    endfor;
    undefine queue[queue_count-1];
    undefine queue_older[queue_count-1];
    queue_count := queue_count - 1;
  endif;
  if arrival.valid & !take_lane then
    if queue_count = IN_DEPTH then
      error "contribution reaches a full input queue";
    endif;
    queue[queue_count] := arrival.key;
    if CHECK_ORDER then
      queue_older[queue_count] := arrival.older;
    endif;
    queue_count := queue_count + 1;
  endif;

  -- router credits and transit cover
  for s : slice_t do
    if arriving[s] & credits[s] = IN_DEPTH & !slice_sent[s] then
      error "credit returned to a full counter";
    endif;
    credits[s] := credits[s] + (arriving[s] ? 1 : 0) - (slice_sent[s] ? 1 : 0);
  endfor;
  if transit > 0 then
    transit := transit - 1;
  endif;
  for p : port_t do
    if sent[p] & transit < 2 * send_slice[p] + 1 then
      transit := 2 * send_slice[p] + 1;
    endif;
  endfor;

  -- chains move one register
  lanes := next_lanes;
  credit_chain := next_credit_chain;
  busy_chain := next_busy_chain;
  hold_chain := next_hold_chain;
  request_chain := next_request_chain;
  drain_response := next_response;
  drain_chain := next_drain_chain;
  if CHECK_ORDER then
    move_up(done);
  endif;

  -- turn flop and ports
  if ROUND_ROBIN & tie & !BAD_TURN_NO_TOGGLE then
    port1_turn[FAR_SLICE] := !port1_turn[FAR_SLICE];
  endif;
  for p : port_t do
    if sent[p] | dropped[p] then
      skid[p].valid := false;
      undefine skid[p].padding;
      undefine skid[p].key;
    endif;
  endfor;

  -- flush unit phases
  flush_done := false;
  switch phase
  case TILE_OPEN:
    if done_taken then
      phase := BARRIER;
      quiet_cycles := 0;
    endif;
  case BARRIER:
    if quiet & (quiet_cycles = NUM_SLICES - 1 | BAD_QUIET_ONE_CYCLE) then
      phase := DRAIN;
      quiet_cycles := 0;
      next_request := 0;
    elsif quiet then
      quiet_cycles := quiet_cycles + 1;
    else
      quiet_cycles := 0;
    endif;
  case DRAIN:
    if next_request = NUM_REQUESTS & unanswered_count = 0 & !issue & !lines_in_top() & !b_owed & !head.valid then
      flush_done := true;
    endif;
  endswitch;
  if flush_done then
    for k : key_t do
      if unmerged[k] != 0 then
        error "tile ends with a contribution not in any line";
      endif;
      if in_slot[k] then
        error "tile ends with a contribution left in the table";
      endif;
      line_seen[k] := false;
    endfor;
    phase := TILE_OPEN;
    next_request := 0;
  endif;

  -- accepted contributions belong to the open tile
  for p : port_t do
    if accept[p] then
      skid[p] := offer[p];
      if !PADDING then
        unmerged[offer[p].key] := unmerged[offer[p].key] + 1;
      elsif !offer[p].padding then
        unmerged[offer[p].key] := unmerged[offer[p].key] + 1;
      endif;
    endif;
  endfor;
end;

startstate "reset"
begin
  for p : port_t do
    skid[p].valid := false;
    undefine skid[p].key;
  endfor;
  for s : slice_t do
    credits[s] := IN_DEPTH;
    lanes[s].valid := false;
    undefine lanes[s].target;
    undefine lanes[s].key;
    for j : slice_t do
      credit_chain[s][j] := false;
    endfor;
    busy_chain[s] := false;
    hold_chain[s] := false;
    request_chain[s].valid := false;
    undefine request_chain[s].target;
    undefine request_chain[s].way;
    drain_response[s].valid := false;
    undefine drain_response[s].hit;
    undefine drain_response[s].key;
    drain_chain[s].valid := false;
    undefine drain_chain[s].spill;
    undefine drain_chain[s].hit;
    undefine drain_chain[s].origin;
    undefine drain_chain[s].way;
    undefine drain_chain[s].key;
  endfor;
  transit := 0;
  for s : slice_t do
    port1_turn[s] := false;
  endfor;
  undefine queue;
  undefine queue_older;
  queue_count := 0;
  lookup.valid := false;
  undefine lookup.key;
  for w : way_t do
    valid_bits[w] := false;
  endfor;
  undefine tags;
  undefine spill_buffer;
  undefine spill_older;
  spill_count := 0;
  phase := TILE_OPEN;
  quiet_cycles := 0;
  next_request := 0;
  for i : 0..MAX_UNANSWERED-1 do
    unanswered[i].valid := false;
    undefine unanswered[i].target;
    undefine unanswered[i].way;
  endfor;
  unanswered_count := 0;
  spill_hold := false;
  for i : 0..TOP_PIPE-1 do
    top_pipe[i] := false;
  endfor;
  staged := 0;
  w_queue := 0;
  b_owed := false;
  for k : key_t do
    unmerged[k] := 0;
    in_slot[k] := false;
    line_seen[k] := false;
  endfor;
  for p : port_t do
    tie_waits[p] := 0;
  endfor;
end;

function contribution(key : key_t) : entry_t;
var
  offer : entry_t;
begin
  undefine offer;
  offer.valid := true;
  offer.key := key;
  if PADDING then
    offer.padding := false;
  endif;
  return offer;
end;

function padding_key() : entry_t;
var
  offer : entry_t;
begin
  undefine offer;
  offer.valid := true;
  offer.padding := true;
  return offer;
end;

function no_offer() : entry_t;
var
  offer : entry_t;
begin
  undefine offer;
  offer.valid := false;
  return offer;
end;

-- offers on both ports, tile-done and W backpressure from outside
ruleset done_valid : boolean do
  ruleset w_ready : boolean do
    rule "no offer"
      (!done_valid | TILE_DONE & phase = TILE_OPEN) & (w_ready | w_queue > 0)
    ==>
    var
      offer : array [port_t] of entry_t;
    begin
      offer[0] := no_offer();
      offer[1] := no_offer();
      cycle(offer, done_valid, w_ready);
    end;

    ruleset key0 : key_t do
      rule "port 0 offers"
        (!done_valid | TILE_DONE & phase = TILE_OPEN) & (w_ready | w_queue > 0) &
        phase = TILE_OPEN & !skid[0].valid
      ==>
      var
        offer : array [port_t] of entry_t;
      begin
        offer[0] := contribution(key0);
        offer[1] := no_offer();
        cycle(offer, done_valid, w_ready);
      end;

      rule "port 1 offers"
        (!done_valid | TILE_DONE & phase = TILE_OPEN) & (w_ready | w_queue > 0) &
        phase = TILE_OPEN & !skid[1].valid
      ==>
      var
        offer : array [port_t] of entry_t;
      begin
        offer[0] := no_offer();
        offer[1] := contribution(key0);
        cycle(offer, done_valid, w_ready);
      end;

      ruleset key1 : key_t do
        rule "both ports offer"
          (!done_valid | TILE_DONE & phase = TILE_OPEN) & (w_ready | w_queue > 0) &
          phase = TILE_OPEN & !skid[0].valid & !skid[1].valid
        ==>
        var
          offer : array [port_t] of entry_t;
        begin
          offer[0] := contribution(key0);
          offer[1] := contribution(key1);
          cycle(offer, done_valid, w_ready);
        end;
      endruleset;

      rule "port 0 offers, port 1 offers padding"
        PADDING & (!done_valid | TILE_DONE & phase = TILE_OPEN) & (w_ready | w_queue > 0) &
        phase = TILE_OPEN & !skid[0].valid & !skid[1].valid
      ==>
      var
        offer : array [port_t] of entry_t;
      begin
        offer[0] := contribution(key0);
        offer[1] := padding_key();
        cycle(offer, done_valid, w_ready);
      end;

      rule "port 0 offers padding, port 1 offers"
        PADDING & (!done_valid | TILE_DONE & phase = TILE_OPEN) & (w_ready | w_queue > 0) &
        phase = TILE_OPEN & !skid[0].valid & !skid[1].valid
      ==>
      var
        offer : array [port_t] of entry_t;
      begin
        offer[0] := padding_key();
        offer[1] := contribution(key0);
        cycle(offer, done_valid, w_ready);
      end;
    endruleset;

    -- padding keys
    ruleset port : port_t do
      rule "one port offers padding"
        PADDING & (!done_valid | TILE_DONE & phase = TILE_OPEN) & (w_ready | w_queue > 0) &
        phase = TILE_OPEN & !skid[port].valid
      ==>
      var
        offer : array [port_t] of entry_t;
      begin
        offer[0] := no_offer();
        offer[1] := no_offer();
        offer[port] := padding_key();
        cycle(offer, done_valid, w_ready);
      end;
    endruleset;

    rule "both ports offer padding"
      PADDING & (!done_valid | TILE_DONE & phase = TILE_OPEN) & (w_ready | w_queue > 0) &
      phase = TILE_OPEN & !skid[0].valid & !skid[1].valid
    ==>
    var
      offer : array [port_t] of entry_t;
    begin
      offer[0] := padding_key();
      offer[1] := padding_key();
      cycle(offer, done_valid, w_ready);
    end;
  endruleset;
endruleset;

liveness "flush completes and the block goes idle"
  !CHECK_LIVENESS | system_idle();
