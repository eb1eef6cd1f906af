const
  LINES: 2;
  WAYS: 2;
  ENTRIES: 2;
  QUEUE: 2;
  REQUESTS: 3;
  STAGES: 1;
  SLICE_OUT: 2;
  WIRE: 1;
  PARK_ENTRIES: 1;

  FAILURES: 1;
  SHARED_GRANTS: 1;
  QUIESCE_AFTER_FAILURE: 1;
  PLAIN_FAILURES: 1;
  FILTER_ERRORS: 1;
  SILENT_DROP: 0;

  -- device messages that survive a device reset: 0 none, 1 tagged responses, 2 all
  LATE_MESSAGES: 1;

  -- rules under test, 1 as specified, 0 to show the counterexample without the rule
  RULE_GENERATION: 1;
  RULE_BUSY_MASK: 1;
  RULE_WALKER_SKIPS_PARKED: 1;
  RULE_QUIESCED_REPLAY: 1;
  RULE_HOLD_FLAG: 1;
  RULE_HOLD_COUNTS_REGISTER: 1;
  RULE_REPLAY_IGNORES_COUNT: 1;
  RULE_STAGING_OPEN: 1;
  RULE_HOLD_WAITS: 1;
  RULE_SWEEP_RECALLS: 1;
  RULE_RESPONSE_WAITS_STAGING: 1;
  RULE_EVICT_BEFORE_REQUEST: 1;

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS-1;
  way_index_t: 0..WAYS;
  entry_t: 0..ENTRIES-1;
  entry_index_t: 0..ENTRIES;
  request_t: scalarset(REQUESTS);
  stage_t: 0..STAGES-1;
  stage_index_t: 0..STAGES;
  generation_t: 0..1;
  parked_t: 0..REQUESTS;
  out_count_t: 0..SLICE_OUT;
  out_index_t: 0..SLICE_OUT-1;
  wire_count_t: 0..WIRE;
  wire_index_t: 0..WIRE-1;
  queue_count_t: 0..QUEUE;

  mode_t: enum { QUIESCED, ONLINE, QUIESCING, REJOINING, FAILED, RECOVERING };
  filter_state_t: enum { SHARED, EXCLUSIVE };
  cache_t: enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  want_t: enum { NO_WANT, WANT_S, WANT_E };
  host_op_t: enum { SNP_DATA, GNT_S, GNT_E };
  status_t: enum { IDLE, INPUT, PARKED, REPLAYING, FORWARDED };
  transaction_t: enum { NO_TX, SNOOP_TX, RECALL_TX };
  device_op_t: enum { DEV_SNP_DATA, DEV_RECALL, DEV_GNT_S, DEV_GNT_E };
  device_msg_t: enum { DRSP_I, DRSP_S, DRSP_I_D, DRSP_S_D, EVICT_CLEAN, EVICT_DIRTY };
  answer_t: enum { ANS_I, ANS_S, ANS_DATA, ANS_POISON, ANS_PULL, ANS_ERROR };
  memory_t: enum { FRESH, STALE, POISONED };

  way_r: record
    valid: boolean;
    pinned: boolean;
    line: line_t;
    state: filter_state_t;
  end;

  entry_r: record
    tx: transaction_t;
    parked: parked_t;
    generation: generation_t;
    line: line_t;
    way: way_t;
    state: filter_state_t;
    request: request_t;
  end;

  request_r: record
    status: status_t;
    line: line_t;
    op: host_op_t;
    entry: entry_t;
    before: array[request_t] of boolean;
  end;

  park_r: record
    request: request_t;
    counted: boolean;
  end;

  to_device_r: record
    op: device_op_t;
    line: line_t;
    entry: entry_t;
    generation: generation_t;
  end;

  from_device_r: record
    op: device_msg_t;
    line: line_t;
    entry: entry_t;
    generation: generation_t;
    latest: boolean;
    stage: stage_t;
  end;

  stage_r: record
    used: boolean;
    sent: boolean;
    line: line_t;
    latest: boolean;
  end;

var
  -- containment controller and its broadcast to the slice
  mode: mode_t;
  broadcast: array[0..1] of mode_t;
  broadcast_count: 0..2;
  slice_mode: mode_t;
  writes_enabled: boolean;
  sources_enabled: boolean;
  fail_budget: 0..1;
  failed_once: boolean;
  device_lost: boolean;
  poisoned_set: boolean;
  marker_pending: boolean;
  marker_seen: boolean;
  swept: boolean;
  walking: boolean;
  walk_done: boolean;
  rejoin_left: 0..QUEUE;

  -- slice tables
  ways: array[way_t] of way_r;
  entries: array[entry_t] of entry_r;
  hold: boolean;
  parked_open: parked_t;

  -- request path
  requests: array[request_t] of request_r;
  input: array[queue_count_t] of request_t;
  input_count: queue_count_t;
  queue: array[queue_count_t] of park_r;
  queue_count: queue_count_t;
  replay_valid: boolean;
  replay: park_r;

  -- device paths
  slice_out: array[out_index_t] of to_device_r;
  slice_out_count: out_count_t;
  from_device: array[wire_index_t] of from_device_r;
  from_device_count: wire_count_t;
  slice_path: array[wire_index_t] of from_device_r;
  slice_path_count: wire_count_t;
  stages: array[stage_t] of stage_r;

  -- device and host
  cache: array[line_t] of cache_t;
  want: array[line_t] of want_t;
  granted: array[line_t] of boolean;
  memory: array[line_t] of memory_t;

-- lookups

function way_of(l: line_t): way_index_t;
begin
  for w: way_t do
    if ways[w].valid & !ways[w].pinned & ways[w].line = l then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function entry_of(l: line_t): entry_index_t;
begin
  for e: entry_t do
    if (entries[e].tx != NO_TX | entries[e].parked > 0) & entries[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry(): entry_index_t;
begin
  for e: entry_t do
    if entries[e].tx = NO_TX & entries[e].parked = 0 then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function parked_entries(): entry_index_t;
var n: entry_index_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].tx = NO_TX & entries[e].parked > 0 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function busy(w: way_t): boolean;
begin
  return exists e: entry_t do entries[e].tx != NO_TX & entries[e].way = w end;
end;

function any_transaction(): boolean;
begin
  return exists e: entry_t do entries[e].tx != NO_TX end;
end;

function staged(l: line_t): boolean;
begin
  return exists s: stage_t do stages[s].used & stages[s].line = l end;
end;

function free_stage(): stage_index_t;
begin
  for s: stage_t do
    if !stages[s].used then
      return s;
    endif;
  endfor;
  return STAGES;
end;

function staging_empty(): boolean;
begin
  return forall s: stage_t do !stages[s].used end;
end;

function is_grant(op: host_op_t): boolean;
begin
  return op = GNT_S | op = GNT_E;
end;

function forwarding(m: mode_t): boolean;
begin
  return m = ONLINE | m = QUIESCING | m = REJOINING;
end;

-- entry for a device transaction on line l: the line's parked-line entry, else a free one
function transaction_entry(l: line_t): entry_index_t;
var e: entry_index_t;
begin
  e := entry_of(l);
  if e != ENTRIES then
    if entries[e].tx = NO_TX then
      return e;
    endif;
    return ENTRIES;
  endif;
  return free_entry();
end;

-- way a grant to line l takes, WAYS if it must wait
function grant_way(l: line_t): way_index_t;
begin
  if way_of(l) != WAYS then
    return way_of(l);
  endif;
  for w: way_t do
    if !ways[w].valid & (RULE_BUSY_MASK = 0 | !busy(w)) then
      return w;
    endif;
  endfor;
  for w: way_t do
    if ways[w].valid & !ways[w].pinned & (RULE_BUSY_MASK = 0 | !busy(w)) & transaction_entry(ways[w].line) != ENTRIES then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function grant_in_flight(l: line_t): boolean;
begin
  return forwarding(mode)
       & exists i: out_index_t do i < slice_out_count & (slice_out[i].op = DEV_GNT_S | slice_out[i].op = DEV_GNT_E) & slice_out[i].line = l end;
end;

function covered(l: line_t): boolean;
begin
  return (exists w: way_t do ways[w].valid & ways[w].line = l end)
       | (exists e: entry_t do entries[e].tx != NO_TX & entries[e].line = l end);
end;

function evict_in_flight(l: line_t): boolean;
begin
  return (exists i: wire_index_t do i < from_device_count & (from_device[i].op = EVICT_CLEAN | from_device[i].op = EVICT_DIRTY) & from_device[i].line = l end)
       | (exists i: wire_index_t do i < slice_path_count & (slice_path[i].op = EVICT_CLEAN | slice_path[i].op = EVICT_DIRTY) & slice_path[i].line = l end);
end;

function has_data(op: device_msg_t): boolean;
begin
  return op = DRSP_I_D | op = DRSP_S_D | op = EVICT_DIRTY;
end;

-- request bookkeeping

procedure leave(r: request_t);
begin
  for q: request_t do
    assert !requests[r].before[q] "same-line order";
  endfor;
  for q: request_t do
    requests[q].before[r] := false;
  endfor;
end;

procedure answer(r: request_t; a: answer_t);
begin
  alias rq: requests[r] do
    assert rq.status != IDLE "answer to a request that is not open";
    if is_grant(rq.op) then
      assert a = ANS_PULL | a = ANS_ERROR "grant answered as a snoop";
      if a = ANS_ERROR then
        want[rq.line] := NO_WANT;
        granted[rq.line] := false;
      endif;
    else
      assert a != ANS_PULL & a != ANS_ERROR "snoop answered as a grant";
      if a = ANS_I | a = ANS_S then
        assert memory[rq.line] != STALE "stale answer to a snoop";
      endif;
    endif;
    rq.status := IDLE;
    undefine rq.line;
    undefine rq.op;
    undefine rq.entry;
  endalias;
end;

procedure send(op: device_op_t; l: line_t; e: entry_t);
begin
  assert slice_out_count < SLICE_OUT "slice output overflow";
  slice_out[slice_out_count].op := op;
  slice_out[slice_out_count].line := l;
  if op = DEV_SNP_DATA | op = DEV_RECALL then
    slice_out[slice_out_count].entry := e;
    slice_out[slice_out_count].generation := entries[e].generation;
  endif;
  slice_out_count := slice_out_count + 1;
end;

procedure close_entry(e: entry_t);
begin
  entries[e].tx := NO_TX;
  if entries[e].parked = 0 then
    undefine entries[e].line;
    undefine entries[e].way;
    undefine entries[e].state;
    undefine entries[e].request;
  else
    undefine entries[e].way;
    undefine entries[e].state;
    undefine entries[e].request;
  endif;
end;

procedure open_recall(w: way_t);
var e: entry_index_t;
begin
  e := transaction_entry(ways[w].line);
  assert e != ENTRIES "recall without an entry";
  entries[e].tx := RECALL_TX;
  entries[e].line := ways[w].line;
  entries[e].way := w;
  entries[e].state := ways[w].state;
  send(DEV_RECALL, ways[w].line, e);
  ways[w].valid := false;
  undefine ways[w].line;
  undefine ways[w].state;
end;

procedure push_mode(m: mode_t);
begin
  mode := m;
  broadcast[broadcast_count] := m;
  broadcast_count := broadcast_count + 1;
end;

procedure fail();
begin
  fail_budget := 0;
  failed_once := true;
  push_mode(FAILED);
  device_lost := true;
  marker_pending := true;
end;

-- issue: a request waits only here, and only for the causes below

-- entry a parking request counts on, ENTRIES if it parks without one
function park_entry(r: request_t): entry_index_t;
var e: entry_index_t;
begin
  e := entry_of(requests[r].line);
  if e != ENTRIES then
    return e;
  endif;
  if !hold & parked_entries() < PARK_ENTRIES then
    return free_entry();
  endif;
  return ENTRIES;
end;

function must_park(r: request_t): boolean;
begin
  return entry_of(requests[r].line) != ENTRIES
       | hold
       | (is_grant(requests[r].op) & (slice_mode = QUIESCED | slice_mode = QUIESCING));
end;

function resources_wait(r: request_t): boolean;
var l: line_t; w: way_index_t;
begin
  l := requests[r].line;
  if poisoned_set | !forwarding(slice_mode) then
    return false;
  endif;
  if is_grant(requests[r].op) then
    if slice_mode = QUIESCING then
      return true;
    endif;
    w := grant_way(l);
    if w = WAYS then
      return true;
    endif;
    if ways[w].valid & ways[w].line != l then
      return slice_out_count + 2 > SLICE_OUT;
    endif;
    return slice_out_count = SLICE_OUT;
  endif;
  if way_of(l) = WAYS then
    return false;
  endif;
  return transaction_entry(l) = ENTRIES | slice_out_count = SLICE_OUT;
end;

function request_waits(r: request_t): boolean;
begin
  if RULE_STAGING_OPEN = 1 & staged(requests[r].line) then
    return true;
  endif;
  if RULE_HOLD_WAITS = 1 & hold & (slice_mode = ONLINE | slice_mode = REJOINING | slice_mode = FAILED) then
    return true;
  endif;
  if must_park(r) then
    return RULE_HOLD_FLAG = 0 & park_entry(r) = ENTRIES;
  endif;
  return resources_wait(r);
end;

function replay_waits(r: request_t): boolean;
var e: entry_index_t;
begin
  if RULE_STAGING_OPEN = 1 & staged(requests[r].line) then
    return true;
  endif;
  e := entry_of(requests[r].line);
  if e != ENTRIES then
    if entries[e].tx != NO_TX then
      return true;
    endif;
  endif;
  if RULE_QUIESCED_REPLAY = 0 & is_grant(requests[r].op) & slice_mode = QUIESCED then
    return true;
  endif;
  return resources_wait(r);
end;

-- decide without parking

procedure decide(r: request_t);
var l: line_t; w: way_index_t; e: entry_index_t;
begin
  l := requests[r].line;
  leave(r);

  if poisoned_set then
    if is_grant(requests[r].op) then
      answer(r, ANS_ERROR);
    else
      answer(r, ANS_POISON);
    endif;
    return;
  endif;

  if slice_mode = QUIESCED then
    if is_grant(requests[r].op) then
      answer(r, ANS_ERROR);
    else
      answer(r, ANS_I);
    endif;
    return;
  endif;

  if slice_mode = FAILED | slice_mode = RECOVERING then
    if is_grant(requests[r].op) then
      answer(r, ANS_ERROR);
    else
      w := way_of(l);
      if w != WAYS then
        if ways[w].state = EXCLUSIVE then
          answer(r, ANS_POISON);
          return;
        endif;
      endif;
      answer(r, ANS_I);
    endif;
    return;
  endif;

  -- online, quiescing, rejoining
  if is_grant(requests[r].op) then
    w := grant_way(l);
    if ways[w].valid & ways[w].line != l then
      open_recall(w);
    endif;
    ways[w].valid := true;
    ways[w].pinned := false;
    ways[w].line := l;
    if requests[r].op = GNT_E then
      ways[w].state := EXCLUSIVE;
      send(DEV_GNT_E, l, 0);
    else
      ways[w].state := SHARED;
      send(DEV_GNT_S, l, 0);
    endif;
    answer(r, ANS_PULL);
    return;
  endif;

  w := way_of(l);
  if w = WAYS then
    answer(r, ANS_I);
    return;
  endif;
  e := transaction_entry(l);
  entries[e].tx := SNOOP_TX;
  entries[e].line := l;
  entries[e].way := w;
  entries[e].state := ways[w].state;
  entries[e].request := r;
  requests[r].status := FORWARDED;
  requests[r].entry := e;
  send(DEV_SNP_DATA, l, e);
end;

procedure park(r: request_t);
var e: entry_index_t; counted: boolean;
begin
  assert queue_count < QUEUE "park finds the queue full";
  e := park_entry(r);
  counted := true;
  if e = ENTRIES then
    assert RULE_HOLD_FLAG = 1 "park without an entry";
    counted := false;
    hold := true;
  elsif entries[e].parked = 0 & entries[e].tx = NO_TX then
    entries[e].parked := 1;
    entries[e].line := requests[r].line;
  else
    entries[e].parked := entries[e].parked + 1;
  endif;
  parked_open := parked_open + 1;
  requests[r].status := PARKED;
  queue[queue_count].request := r;
  queue[queue_count].counted := counted;
  queue_count := queue_count + 1;
end;

procedure replay_done(r: request_t; counted: boolean; l: line_t);
var e: entry_index_t;
begin
  if counted | RULE_REPLAY_IGNORES_COUNT = 0 then
    e := entry_of(l);
    assert e != ENTRIES "replay of a counted request finds no entry";
    assert entries[e].parked > 0 "parked count underflow";
    entries[e].parked := entries[e].parked - 1;
    if entries[e].parked = 0 & entries[e].tx = NO_TX then
      undefine entries[e].line;
    endif;
  endif;
  parked_open := parked_open - 1;
  if parked_open = 0 then
    hold := false;
  endif;
end;

procedure queue_pop_check();
begin
  if RULE_HOLD_COUNTS_REGISTER = 0 & queue_count = 0 then
    hold := false;
  endif;
end;

-- device message at the head of the slice path

procedure slice_receive(m: from_device_r);
var w: way_index_t; e: entry_t; r: request_t;
begin
  if m.op = EVICT_CLEAN | m.op = EVICT_DIRTY then
    w := way_of(m.line);
    assert w != WAYS | (exists x: entry_t do entries[x].tx != NO_TX & entries[x].line = m.line end)
           | (exists x: way_t do ways[x].pinned & ways[x].line = m.line end)
           "eviction of a line that the filter does not hold";
    if w != WAYS then
      ways[w].valid := false;
      undefine ways[w].line;
      undefine ways[w].state;
    endif;
    if m.op = EVICT_DIRTY then
      stages[m.stage].sent := true;
    endif;
    return;
  endif;

  e := m.entry;
  if has_data(m.op) then
    stages[m.stage].sent := true;
  endif;
  if RULE_GENERATION = 1 & entries[e].generation != m.generation then
    if has_data(m.op) then
      stages[m.stage].used := false;
      stages[m.stage].sent := false;
      undefine stages[m.stage].line;
      undefine stages[m.stage].latest;
    endif;
    return;
  endif;
  assert entries[e].tx != NO_TX "response with no open transaction";
  assert entries[e].line = m.line "response for another line";

  if entries[e].tx = RECALL_TX then
    assert m.op = DRSP_I | m.op = DRSP_I_D "recall answered with a shared state";
    close_entry(e);
    return;
  endif;

  r := entries[e].request;
  assert requests[r].status = FORWARDED & requests[r].entry = e "snoop response without its request";
  alias w2: ways[entries[e].way] do
    assert !w2.valid | w2.pinned | w2.line = entries[e].line "snoop response writes a way that holds another line";
    if !w2.pinned then
      if m.op = DRSP_S | m.op = DRSP_S_D then
        w2.valid := true;
        w2.line := entries[e].line;
        w2.state := SHARED;
      else
        w2.valid := false;
        undefine w2.line;
        undefine w2.state;
      endif;
    endif;
  endalias;
  if m.op = DRSP_I then
    answer(r, ANS_I);
  elsif m.op = DRSP_S then
    answer(r, ANS_S);
  else
    answer(r, ANS_DATA);
  endif;
  close_entry(e);
end;

-- start

startstate "after reset"
begin
  mode := QUIESCED;
  slice_mode := QUIESCED;
  undefine broadcast;
  broadcast_count := 0;
  writes_enabled := true;
  sources_enabled := true;
  fail_budget := FAILURES;
  failed_once := false;
  device_lost := false;
  poisoned_set := false;
  marker_pending := false;
  marker_seen := false;
  swept := false;
  walking := false;
  walk_done := false;
  rejoin_left := 0;
  for w: way_t do
    ways[w].valid := false;
    ways[w].pinned := false;
    undefine ways[w].line;
    undefine ways[w].state;
  endfor;
  for e: entry_t do
    entries[e].tx := NO_TX;
    entries[e].parked := 0;
    entries[e].generation := 0;
    undefine entries[e].line;
    undefine entries[e].way;
    undefine entries[e].state;
    undefine entries[e].request;
  endfor;
  hold := false;
  parked_open := 0;
  for r: request_t do
    requests[r].status := IDLE;
    undefine requests[r].line;
    undefine requests[r].op;
    undefine requests[r].entry;
    for q: request_t do
      requests[r].before[q] := false;
    endfor;
  endfor;
  undefine input;
  input_count := 0;
  undefine queue;
  queue_count := 0;
  replay_valid := false;
  undefine replay;
  undefine slice_out;
  slice_out_count := 0;
  undefine from_device;
  from_device_count := 0;
  undefine slice_path;
  slice_path_count := 0;
  for s: stage_t do
    stages[s].used := false;
    stages[s].sent := false;
    undefine stages[s].line;
    undefine stages[s].latest;
  endfor;
  for l: line_t do
    cache[l] := CACHE_I;
    want[l] := NO_WANT;
    granted[l] := false;
    memory[l] := FRESH;
  endfor;
end;

-- host

ruleset r: request_t; l: line_t; op: host_op_t do
  rule "host sends a request"
    sources_enabled & requests[r].status = IDLE
    & input_count + queue_count < QUEUE
    & (op = SNP_DATA
       | (SHARED_GRANTS = 1 & op = GNT_S & want[l] = WANT_S & !granted[l])
       | (op = GNT_E & want[l] = WANT_E & !granted[l]))
  ==>
  begin
    for q: request_t do
      requests[r].before[q] := (requests[q].status = INPUT | requests[q].status = PARKED | requests[q].status = REPLAYING)
                               & requests[q].line = l;
    endfor;
    requests[r].status := INPUT;
    requests[r].line := l;
    requests[r].op := op;
    if is_grant(op) then
      granted[l] := true;
    endif;
    input[input_count] := r;
    input_count := input_count + 1;
  end;
endruleset;

ruleset s: stage_t do
  rule "host takes staged data"
    stages[s].used & stages[s].sent
  ==>
  begin
    assert stages[s].latest "stale data written to host memory";
    memory[stages[s].line] := FRESH;
    stages[s].used := false;
    stages[s].sent := false;
    undefine stages[s].line;
    undefine stages[s].latest;
  end;
endruleset;

-- slice issue and decide

rule "issue a new request"
  input_count > 0
  & !request_waits(input[0])
==>
var r: request_t;
begin
  r := input[0];
  for i: queue_count_t do
    if i + 1 < input_count then
      input[i] := input[i + 1];
    endif;
  endfor;
  input_count := input_count - 1;
  undefine input[input_count];
  if must_park(r) then
    park(r);
  else
    decide(r);
  endif;
end;

rule "launch a replay"
  queue_count > 0
  & !replay_valid
  & slice_mode != QUIESCING
  & (RULE_QUIESCED_REPLAY = 1 | slice_mode != QUIESCED)
  & (RULE_HOLD_FLAG = 1 | input_count = 0)
==>
begin
  replay_valid := true;
  replay := queue[0];
  requests[replay.request].status := REPLAYING;
  for i: queue_count_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  if rejoin_left > 0 then
    rejoin_left := rejoin_left - 1;
  endif;
  queue_pop_check();
end;

rule "decide a replay"
  replay_valid
  & !replay_waits(replay.request)
==>
var r: request_t; counted: boolean; l: line_t;
begin
  r := replay.request;
  counted := replay.counted;
  l := requests[r].line;
  replay_valid := false;
  undefine replay;
  if RULE_REPLAY_IGNORES_COUNT = 0 & entry_of(l) != ENTRIES then
    error "replay parks again";
    replay_done(r, counted, l);
  else
    decide(r);
    replay_done(r, counted, l);
  endif;
end;

-- walker

ruleset w: way_t do
  rule "walker recalls a way"
    slice_mode = QUIESCING & walking
    & ways[w].valid & !ways[w].pinned & !busy(w)
    & (RULE_WALKER_SKIPS_PARKED = 1 | entry_of(ways[w].line) = ENTRIES)
    & transaction_entry(ways[w].line) != ENTRIES
    & slice_out_count < SLICE_OUT
  ==>
  begin
    open_recall(w);
  end;
endruleset;

rule "walker finishes the set"
  slice_mode = QUIESCING & walking
  & (forall w: way_t do (!ways[w].valid | ways[w].pinned) & !busy(w) end)
==>
begin
  walking := false;
  walk_done := true;
end;

rule "recovery walk"
  slice_mode = RECOVERING & walking & swept
==>
begin
  for w: way_t do
    if ways[w].valid & !ways[w].pinned then
      if ways[w].state = EXCLUSIVE then
        memory[ways[w].line] := POISONED;
      endif;
      ways[w].valid := false;
      undefine ways[w].line;
      undefine ways[w].state;
    endif;
  endfor;
  walking := false;
  walk_done := true;
end;

-- fail marker and fail sweep

rule "fail marker reaches the slice"
  marker_pending & slice_path_count = 0
==>
begin
  marker_pending := false;
  marker_seen := true;
end;

rule "fail sweep"
  marker_seen & !swept & (slice_mode = FAILED | slice_mode = RECOVERING)
==>
begin
  for e: entry_t do
    if entries[e].tx = SNOOP_TX then
      if entries[e].state = EXCLUSIVE then
        answer(entries[e].request, ANS_POISON);
      else
        answer(entries[e].request, ANS_I);
      endif;
    elsif entries[e].tx = RECALL_TX & RULE_SWEEP_RECALLS = 1 & entries[e].state = EXCLUSIVE then
      memory[entries[e].line] := POISONED;
    endif;
    if entries[e].tx != NO_TX then
      close_entry(e);
      entries[e].generation := (entries[e].generation + 1) % 2;
    endif;
  endfor;
  marker_seen := false;
  swept := true;
end;

-- containment broadcast

rule "slice sees the next state"
  broadcast_count > 0
==>
begin
  slice_mode := broadcast[0];
  if broadcast_count = 2 then
    broadcast[0] := broadcast[1];
  else
    undefine broadcast[0];
  endif;
  undefine broadcast[1];
  broadcast_count := broadcast_count - 1;
  if slice_mode = QUIESCING | slice_mode = RECOVERING then
    walking := true;
    walk_done := false;
  elsif slice_mode = FAILED then
    walking := false;
    walk_done := false;
  elsif slice_mode = QUIESCED then
    swept := false;
    walk_done := false;
  endif;
end;

-- register writes and faults

rule "write quiesce"
  mode = ONLINE & writes_enabled & broadcast_count < 2
  & (QUIESCE_AFTER_FAILURE = 1 | !failed_once)
==>
begin
  push_mode(QUIESCING);
end;

rule "write rejoin"
  mode = QUIESCED & writes_enabled & broadcast_count < 2 & !device_lost
==>
begin
  rejoin_left := queue_count;
  push_mode(REJOINING);
end;

rule "write recover"
  mode = FAILED & writes_enabled & broadcast_count < 2
==>
begin
  push_mode(RECOVERING);
end;

rule "fail by register, dev_fatal or timeout"
  mode != FAILED & fail_budget > 0 & broadcast_count < 2
  & PLAIN_FAILURES = 1
==>
begin
  fail();
end;

ruleset w: way_t do
  rule "uncorrectable filter error"
    FILTER_ERRORS = 1 & mode != FAILED & fail_budget > 0 & broadcast_count < 2 & ways[w].valid
  ==>
  begin
    ways[w].pinned := true;
    poisoned_set := true;
    fail();
  end;
endruleset;

-- from any state the model can stop every source of new work, so a state whose
-- open requests can no longer finish is reported as a deadlock
rule "no more requests, writes or faults"
  sources_enabled
==>
begin
  sources_enabled := false;
  writes_enabled := false;
  fail_budget := 0;
end;

rule "quiet"
  !sources_enabled & forall r: request_t do requests[r].status = IDLE end
==>
begin
end;

rule "rejoin completes"
  mode = REJOINING & slice_mode = REJOINING & broadcast_count = 0 & rejoin_left = 0
==>
begin
  push_mode(ONLINE);
end;

rule "quiesce completes"
  mode = QUIESCING & slice_mode = QUIESCING & broadcast_count = 0
  & walk_done & !any_transaction() & staging_empty()
==>
begin
  for l: line_t do
    assert cache[l] = CACHE_I "device holds a line after quiesce";
  endfor;
  assert slice_out_count = 0 "message to the device in flight after quiesce";
  for i: wire_index_t do
    if i < from_device_count then
      assert from_device[i].op != EVICT_CLEAN & from_device[i].op != EVICT_DIRTY
             & entries[from_device[i].entry].generation != from_device[i].generation
             "device message in flight after quiesce";
    endif;
    if i < slice_path_count then
      assert slice_path[i].op != EVICT_CLEAN & slice_path[i].op != EVICT_DIRTY
             & entries[slice_path[i].entry].generation != slice_path[i].generation
             "device message in flight after quiesce";
    endif;
  endfor;
  push_mode(QUIESCED);
end;

rule "recovery completes"
  mode = RECOVERING & slice_mode = RECOVERING & broadcast_count = 0
  & walk_done & !any_transaction() & staging_empty() & slice_out_count = 0
==>
begin
  push_mode(QUIESCED);
end;

-- egress gate

rule "egress drops after a failure"
  slice_out_count > 0 & (mode = FAILED | mode = RECOVERING)
==>
begin
  for i: out_index_t do
    if i + 1 < slice_out_count then
      slice_out[i] := slice_out[i + 1];
    endif;
  endfor;
  slice_out_count := slice_out_count - 1;
  undefine slice_out[slice_out_count];
end;

rule "containment passes a device message"
  from_device_count > 0 & forwarding(mode) & slice_path_count < WIRE
  & (!has_data(from_device[0].op) | free_stage() != STAGES)
==>
var m: from_device_r; s: stage_index_t;
begin
  m := from_device[0];
  if has_data(m.op) then
    s := free_stage();
    stages[s].used := true;
    stages[s].line := m.line;
    stages[s].latest := m.latest;
    m.stage := s;
  endif;
  slice_path[slice_path_count] := m;
  slice_path_count := slice_path_count + 1;
  for i: wire_index_t do
    if i + 1 < from_device_count then
      from_device[i] := from_device[i + 1];
    endif;
  endfor;
  from_device_count := from_device_count - 1;
  undefine from_device[from_device_count];
end;

rule "containment discards a device message"
  from_device_count > 0 & !forwarding(mode)
==>
begin
  for i: wire_index_t do
    if i + 1 < from_device_count then
      from_device[i] := from_device[i + 1];
    endif;
  endfor;
  from_device_count := from_device_count - 1;
  undefine from_device[from_device_count];
end;

rule "slice takes a device message"
  slice_path_count > 0
  & (RULE_RESPONSE_WAITS_STAGING = 0
     | slice_path[0].op = EVICT_CLEAN | slice_path[0].op = EVICT_DIRTY
     | !(exists s: stage_t do stages[s].used & stages[s].line = slice_path[0].line
                              & (!has_data(slice_path[0].op) | s != slice_path[0].stage) end))
==>
var m: from_device_r;
begin
  m := slice_path[0];
  for i: wire_index_t do
    if i + 1 < slice_path_count then
      slice_path[i] := slice_path[i + 1];
    endif;
  endfor;
  slice_path_count := slice_path_count - 1;
  undefine slice_path[slice_path_count];
  slice_receive(m);
end;

-- device

procedure device_send(op: device_msg_t; l: line_t; e: entry_t; g: generation_t);
begin
  from_device[from_device_count].op := op;
  from_device[from_device_count].line := l;
  if op != EVICT_CLEAN & op != EVICT_DIRTY then
    from_device[from_device_count].entry := e;
    from_device[from_device_count].generation := g;
  endif;
  if has_data(op) then
    from_device[from_device_count].latest := true;
  endif;
  from_device_count := from_device_count + 1;
end;

ruleset keep: boolean do
  rule "device answers a snoop or recall"
    slice_out_count > 0 & mode != FAILED & mode != RECOVERING & from_device_count < WIRE
    & (slice_out[0].op = DEV_SNP_DATA | slice_out[0].op = DEV_RECALL)
    & (!keep | (slice_out[0].op = DEV_SNP_DATA & cache[slice_out[0].line] != CACHE_I))
  ==>
  var m: to_device_r;
  begin
    assert mode != QUIESCED & !device_lost "message to a failed or quiesced device";
    m := slice_out[0];
    if cache[m.line] = CACHE_M then
      if keep then
        device_send(DRSP_S_D, m.line, m.entry, m.generation);
      else
        device_send(DRSP_I_D, m.line, m.entry, m.generation);
      endif;
    else
      if keep then
        device_send(DRSP_S, m.line, m.entry, m.generation);
      else
        device_send(DRSP_I, m.line, m.entry, m.generation);
      endif;
    endif;
    if keep then
      cache[m.line] := CACHE_S;
    else
      cache[m.line] := CACHE_I;
    endif;
    for i: out_index_t do
      if i + 1 < slice_out_count then
        slice_out[i] := slice_out[i + 1];
      endif;
    endfor;
    slice_out_count := slice_out_count - 1;
    undefine slice_out[slice_out_count];
  end;
endruleset;

rule "device takes a grant"
  slice_out_count > 0 & mode != FAILED & mode != RECOVERING
  & (slice_out[0].op = DEV_GNT_S | slice_out[0].op = DEV_GNT_E)
==>
var m: to_device_r;
begin
  assert mode != QUIESCED & !device_lost "message to a failed or quiesced device";
  m := slice_out[0];
  if m.op = DEV_GNT_S then
    assert want[m.line] = WANT_S "unexpected shared grant at the device";
    cache[m.line] := CACHE_S;
  else
    assert want[m.line] = WANT_E "unexpected exclusive grant at the device";
    cache[m.line] := CACHE_E;
  endif;
  want[m.line] := NO_WANT;
  granted[m.line] := false;
  for i: out_index_t do
    if i + 1 < slice_out_count then
      slice_out[i] := slice_out[i + 1];
    endif;
  endfor;
  slice_out_count := slice_out_count - 1;
  undefine slice_out[slice_out_count];
end;

ruleset l: line_t; w: want_t do
  rule "device asks for a line"
    sources_enabled & !device_lost & want[l] = NO_WANT & w != NO_WANT & (SHARED_GRANTS = 1 | w = WANT_E)
    & (cache[l] = CACHE_I | (cache[l] = CACHE_S & w = WANT_E))
    & (RULE_EVICT_BEFORE_REQUEST = 0 | !evict_in_flight(l))
  ==>
  begin
    want[l] := w;
  end;
endruleset;

ruleset l: line_t do
  rule "device writes a line"
    !device_lost & cache[l] = CACHE_E
  ==>
  begin
    cache[l] := CACHE_M;
    memory[l] := STALE;
    for i: wire_index_t do
      if i < from_device_count then
        if has_data(from_device[i].op) & from_device[i].line = l then
          from_device[i].latest := false;
        endif;
      endif;
      if i < slice_path_count then
        if has_data(slice_path[i].op) & slice_path[i].line = l then
          slice_path[i].latest := false;
        endif;
      endif;
    endfor;
    for s: stage_t do
      if stages[s].used & stages[s].line = l then
        stages[s].latest := false;
      endif;
    endfor;
  end;

  rule "device evicts a line"
    !device_lost & cache[l] != CACHE_I & want[l] = NO_WANT & from_device_count < WIRE
  ==>
  begin
    if cache[l] = CACHE_M then
      device_send(EVICT_DIRTY, l, 0, 0);
    else
      device_send(EVICT_CLEAN, l, 0, 0);
    endif;
    cache[l] := CACHE_I;
  end;

  rule "device drops a shared line"
    SILENT_DROP = 1 & !device_lost & cache[l] = CACHE_S & want[l] = NO_WANT
  ==>
  begin
    cache[l] := CACHE_I;
  end;
endruleset;

-- a device reset takes far longer than the broadcast and the fail sweep, so it is
-- taken only after the slice has swept, and software resets the device only once
-- the engine holds no grant that the host sent before the failure
rule "device and link reset"
  device_lost & broadcast_count = 0 & (swept | slice_mode = QUIESCED)
  & !(exists r: request_t do requests[r].status != IDLE & requests[r].status != FORWARDED
                             & is_grant(requests[r].op) end)
==>
var kept: wire_count_t;
begin
  for l: line_t do
    cache[l] := CACHE_I;
    want[l] := NO_WANT;
    granted[l] := false;
  endfor;
  kept := 0;
  for i: wire_index_t do
    if i < from_device_count then
      if LATE_MESSAGES = 2
         | (LATE_MESSAGES = 1 & from_device[i].op != EVICT_CLEAN & from_device[i].op != EVICT_DIRTY) then
        from_device[kept] := from_device[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: wire_index_t do
    if i >= kept then
      undefine from_device[i];
    endif;
  endfor;
  from_device_count := kept;
  device_lost := false;
end;

-- properties

invariant "ownership"
  device_lost
  | forall l: line_t do
      (cache[l] != CACHE_I | grant_in_flight(l)) -> covered(l)
    end;

invariant "parked requests are counted"
  parked_open = queue_count + (replay_valid ? 1 : 0);

invariant "hold flag clears"
  parked_open = 0 -> !hold;
