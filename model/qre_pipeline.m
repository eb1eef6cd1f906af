const
  LINES: 2;
  ENTRIES: 2;
  QUEUE: 2;
  REQUESTS: 2;
  WRITES_QUEUED: 2;
  OUTPUT: 2;
  PARK_ENTRIES: 1;
  FAILURES: 1;
  SHARED_GRANTS: 1;
  QUIESCE_AFTER_FAILURE: 1;
  PLAIN_FAILURES: 1;

  -- rules under test, 1 as specified, 0 to show the counterexample without the rule
  RULE_WRITE_INTERLOCK: 1;
  RULE_CLOSE_VIA_QUEUE: 1;
  RULE_STATE_ECHO: 1;
  RULE_SWEEP_VIA_QUEUE: 1;
  RULE_HOLD_AT_ISSUE: 1;
  RULE_WRITE_ROOM: 1;
  RULE_OUTPUT_CREDIT: 1;

type
  -- line l is the only line of set l, so the set index is the line
  line_t: 0..LINES-1;
  line_index_t: 0..LINES;
  entry_t: 0..ENTRIES-1;
  entry_index_t: 0..ENTRIES;
  request_t: scalarset(REQUESTS);
  generation_t: 0..1;
  parked_t: 0..REQUESTS;
  queue_count_t: 0..QUEUE;
  write_count_t: 0..WRITES_QUEUED;
  write_index_t: 0..WRITES_QUEUED-1;
  output_count_t: 0..OUTPUT;
  output_index_t: 0..OUTPUT-1;
  stage_t: enum { READ, CHECK, DECIDE };

  mode_t: enum { QUIESCED, ONLINE, QUIESCING, REJOINING, FAILED, RECOVERING };
  filter_state_t: enum { SHARED, EXCLUSIVE };
  cache_t: enum { CACHE_I, CACHE_S, CACHE_E, CACHE_M };
  want_t: enum { NO_WANT, WANT_S, WANT_E };
  host_op_t: enum { SNP_DATA, GNT_S, GNT_E };
  status_t: enum { IDLE, INPUT, PARKED, REPLAYING, IN_PIPE, FORWARDED };
  transaction_t: enum { NO_TX, SNOOP_TX, RECALL_TX };
  access_t: enum { NEW_REQUEST, REPLAY, EVICTION, WALK };
  device_op_t: enum { DEV_SNP_DATA, DEV_RECALL, DEV_GNT_S, DEV_GNT_E };
  device_msg_t: enum { DRSP_I, DRSP_S, DRSP_I_D, DRSP_S_D, EVICT_CLEAN, EVICT_DIRTY };
  answer_t: enum { ANS_I, ANS_S, ANS_DATA, ANS_POISON, ANS_PULL, ANS_ERROR };
  memory_t: enum { FRESH, STALE, POISONED };

  way_r: record
    valid: boolean;
    state: filter_state_t;
  end;

  entry_r: record
    tx: transaction_t;
    parked: parked_t;
    generation: generation_t;
    line: line_t;
    state: filter_state_t;
    request: request_t;
  end;

  request_r: record
    status: status_t;
    line: line_t;
    op: host_op_t;
    before: array[request_t] of boolean;
  end;

  -- an access in read, check or decide, with what it captured at issue
  access_r: record
    valid: boolean;
    kind: access_t;
    request: request_t;
    counted: boolean;
    line: line_t;
    dirty: boolean;
    latest: boolean;
    way: way_r;
    entry: entry_index_t;
    reserved: boolean;
    older_write: boolean;
    held: boolean;
  end;

  write_r: record
    line: line_t;
    update: boolean;
    way: way_r;
    close: entry_index_t;
    generation: generation_t;
    sweep: boolean;
    request: request_t;
    answer: answer_t;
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
  end;

var
  -- containment controller, broadcast registers and status registers
  mode: mode_t;
  broadcast: array[0..1] of mode_t;
  slice_mode: mode_t;
  status_walking: boolean;
  status_open: boolean;
  status_mode: mode_t;
  writes_enabled: boolean;
  sources_enabled: boolean;
  fail_budget: 0..1;
  failed_once: boolean;
  device_lost: boolean;
  marker_pending: boolean;
  marker_seen: boolean;
  swept: boolean;
  rejoin_left: queue_count_t;
  mode_changed: boolean;

  -- slice
  ways: array[line_t] of way_r;
  entries: array[entry_t] of entry_r;
  reserved: entry_index_t;
  hold: boolean;
  parked_open: parked_t;
  pipe: array[stage_t] of access_r;
  writes: array[write_index_t] of write_r;
  write_count: write_count_t;
  walking: boolean;
  walk_next: line_index_t;
  input: array[queue_count_t] of request_t;
  input_count: queue_count_t;
  device_in_valid: boolean;
  device_in: from_device_r;
  output: array[output_index_t] of to_device_r;
  output_count: output_count_t;

  -- top
  queue: array[queue_count_t] of park_r;
  queue_count: queue_count_t;
  replay_valid: boolean;
  replay: park_r;
  wire_valid: boolean;
  wire: from_device_r;

  -- device and host
  cache: array[line_t] of cache_t;
  want: array[line_t] of want_t;
  granted: array[line_t] of boolean;
  memory: array[line_t] of memory_t;
  requests: array[request_t] of request_r;

-- lookups

function entry_of(l: line_t): entry_index_t;
begin
  for e: entry_t do
    if (entries[e].tx != NO_TX | entries[e].parked > 0) & entries[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entries(): entry_index_t;
var n: entry_index_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].tx = NO_TX & entries[e].parked = 0 then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function a_free_entry(): entry_index_t;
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

function transaction_open(l: line_t): boolean;
begin
  return exists e: entry_t do entries[e].tx != NO_TX & entries[e].line = l end;
end;

function any_transaction(): boolean;
begin
  return exists e: entry_t do entries[e].tx != NO_TX end;
end;

function set_in_flight(l: line_t): boolean;
begin
  return exists s: stage_t do pipe[s].valid & pipe[s].line = l end;
end;

function in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  for s: stage_t do
    if pipe[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function sends(a: access_r): boolean;
begin
  return a.valid & a.kind != EVICTION;
end;

function output_free(): boolean;
var n: 0..OUTPUT+3;
begin
  if RULE_OUTPUT_CREDIT = 0 then
    return true;
  endif;
  n := output_count;
  for s: stage_t do
    if sends(pipe[s]) then
      n := n + 1;
    endif;
  endfor;
  return n < OUTPUT;
end;

function is_grant(op: host_op_t): boolean;
begin
  return op = GNT_S | op = GNT_E;
end;

function forwarding(m: mode_t): boolean;
begin
  return m = ONLINE | m = QUIESCING | m = REJOINING;
end;

function covered(l: line_t): boolean;
begin
  return ways[l].valid
       | transaction_open(l)
       | (exists w: write_index_t do w < write_count & writes[w].line = l & writes[w].update & writes[w].way.valid end);
end;

function grant_in_flight(l: line_t): boolean;
begin
  return forwarding(mode)
       & exists i: output_index_t do i < output_count & (output[i].op = DEV_GNT_S | output[i].op = DEV_GNT_E) & output[i].line = l end;
end;

function has_data(op: device_msg_t): boolean;
begin
  return op = DRSP_I_D | op = DRSP_S_D | op = EVICT_DIRTY;
end;

function same_way(x: way_r; y: way_r): boolean;
begin
  if x.valid != y.valid then
    return false;
  endif;
  return !x.valid | x.state = y.state;
end;

function close_queued(e: entry_t): boolean;
begin
  return exists w: write_index_t do w < write_count & writes[w].close = e end;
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
  endalias;
end;

procedure send(op: device_op_t; l: line_t; e: entry_index_t);
begin
  assert output_count < OUTPUT "slice output overflow";
  output[output_count].op := op;
  output[output_count].line := l;
  if op = DEV_SNP_DATA | op = DEV_RECALL then
    output[output_count].entry := e;
    output[output_count].generation := entries[e].generation;
  endif;
  output_count := output_count + 1;
end;

procedure queue_write(l: line_t; update: boolean; valid: boolean; state: filter_state_t; close: entry_index_t);
begin
  assert write_count < WRITES_QUEUED "write queue overflow";
  alias w: writes[write_count] do
    w.line := l;
    w.update := update;
    if update then
      w.way.valid := valid;
      if valid then
        w.way.state := state;
      endif;
    endif;
    w.close := close;
    w.sweep := false;
    if close != ENTRIES then
      w.generation := entries[close].generation;
    endif;
  endalias;
  write_count := write_count + 1;
end;

procedure queue_answer(r: request_t; a: answer_t);
begin
  writes[write_count - 1].request := r;
  writes[write_count - 1].answer := a;
end;

procedure free_if_idle(e: entry_t);
begin
  if entries[e].tx = NO_TX & entries[e].parked = 0 then
    undefine entries[e].line;
    undefine entries[e].state;
    undefine entries[e].request;
  endif;
end;

procedure close_entry(e: entry_t);
begin
  entries[e].tx := NO_TX;
  undefine entries[e].state;
  undefine entries[e].request;
  free_if_idle(e);
end;

procedure park(r: request_t; snapshot: entry_index_t);
var e: entry_index_t; counted: boolean;
begin
  assert queue_count < QUEUE "park finds the queue full";
  counted := true;
  if snapshot != ENTRIES then
    assert (entries[snapshot].tx != NO_TX | entries[snapshot].parked > 0) & entries[snapshot].line = requests[r].line
           "park counts on an entry that another line holds";
    entries[snapshot].parked := entries[snapshot].parked + 1;
  elsif !hold & parked_entries() < PARK_ENTRIES & free_entries() > reserved then
    e := a_free_entry();
    entries[e].parked := 1;
    entries[e].line := requests[r].line;
  else
    counted := false;
    hold := true;
  endif;
  parked_open := parked_open + 1;
  requests[r].status := PARKED;
  queue[queue_count].request := r;
  queue[queue_count].counted := counted;
  queue_count := queue_count + 1;
end;

procedure replay_done(counted: boolean; l: line_t; snapshot: entry_index_t);
begin
  if counted then
    assert snapshot != ENTRIES "replay of a counted request finds no entry";
    assert entries[snapshot].line = l & entries[snapshot].parked > 0 "parked count on the wrong entry";
    entries[snapshot].parked := entries[snapshot].parked - 1;
    free_if_idle(snapshot);
  endif;
  parked_open := parked_open - 1;
  if parked_open = 0 then
    hold := false;
  endif;
end;

-- fail sweep of one entry: answer it from the state kept at the decision
procedure sweep_entry(e: entry_t);
begin
  if entries[e].tx = SNOOP_TX then
    if entries[e].state = EXCLUSIVE then
      answer(entries[e].request, ANS_POISON);
    else
      answer(entries[e].request, ANS_I);
    endif;
  elsif entries[e].state = EXCLUSIVE then
    memory[entries[e].line] := POISONED;
  endif;
  close_entry(e);
  entries[e].generation := (entries[e].generation + 1) % 2;
end;

-- decide stage

procedure decide_request(a: access_r);
var r: request_t; l: line_t; e: entry_index_t;
begin
  r := a.request;
  l := a.line;
  leave(r);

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
    elsif a.way.valid & a.way.state = EXCLUSIVE then
      answer(r, ANS_POISON);
    else
      answer(r, ANS_I);
    endif;
    return;
  endif;

  if is_grant(requests[r].op) then
    if requests[r].op = GNT_E then
      queue_write(l, true, true, EXCLUSIVE, ENTRIES);
      send(DEV_GNT_E, l, ENTRIES);
    else
      queue_write(l, true, true, SHARED, ENTRIES);
      send(DEV_GNT_S, l, ENTRIES);
    endif;
    answer(r, ANS_PULL);
    return;
  endif;

  if !a.way.valid then
    answer(r, ANS_I);
    return;
  endif;

  -- forward on the line's parked-line entry, else on the entry reserved at issue
  if a.entry != ENTRIES then
    e := a.entry;
    assert entries[e].tx = NO_TX & entries[e].line = l "forward on an entry that is not the line's";
  else
    assert a.reserved "forward without a reserved entry";
    e := a_free_entry();
    reserved := reserved - 1;
  endif;
  entries[e].tx := SNOOP_TX;
  entries[e].line := l;
  entries[e].state := a.way.state;
  entries[e].request := r;
  requests[r].status := FORWARDED;
  send(DEV_SNP_DATA, l, e);
end;

procedure decide(a: access_r);
var r: request_t; e: entry_index_t; reserved_used: boolean;
begin
  reserved_used := false;
  assert !a.older_write & same_way(a.way, ways[a.line]) "filter read misses an earlier write";
  assert a.entry = entry_of(a.line) "tracker compare misses an earlier change";

  if a.kind = NEW_REQUEST then
    r := a.request;
    if a.entry != ENTRIES | hold | (RULE_HOLD_AT_ISSUE = 1 & a.held) | (is_grant(requests[r].op) & (slice_mode = QUIESCED | slice_mode = QUIESCING)) then
      park(r, a.entry);
    else
      reserved_used := a.reserved & a.entry = ENTRIES & a.way.valid & forwarding(slice_mode) & !is_grant(requests[r].op);
      decide_request(a);
    endif;

  elsif a.kind = REPLAY then
    r := a.request;
    reserved_used := a.reserved & a.entry = ENTRIES & a.way.valid & forwarding(slice_mode) & !is_grant(requests[r].op);
    decide_request(a);
    replay_done(a.counted, a.line, a.entry);

  elsif a.kind = EVICTION then
    if a.way.valid then
      queue_write(a.line, true, false, SHARED, ENTRIES);
    endif;
    if a.dirty then
      assert a.latest "stale data written to host memory";
      memory[a.line] := FRESH;
    endif;

  else
    -- walker: recall the way of the set unless a transaction holds it
    if a.way.valid & forwarding(slice_mode) then
      if a.entry != ENTRIES then
        e := a.entry;
        assert entries[e].tx = NO_TX & entries[e].line = a.line "walker recall on an entry that is not the line's";
      else
        assert a.reserved "walker recall without a reserved entry";
        e := a_free_entry();
        reserved := reserved - 1;
        reserved_used := true;
      endif;
      entries[e].tx := RECALL_TX;
      entries[e].line := a.line;
      entries[e].state := a.way.state;
      queue_write(a.line, true, false, SHARED, ENTRIES);
      send(DEV_RECALL, a.line, e);
    endif;
    if walk_next = a.line then
      walk_next := walk_next + 1;
    endif;
  endif;

  if a.reserved & !reserved_used then
    reserved := reserved - 1;
  endif;
end;

-- device message that the slice takes from its input

procedure slice_receive(m: from_device_r);
var e: entry_t; r: request_t;
begin
  e := m.entry;
  if entries[e].generation != m.generation then
    return;
  endif;
  assert entries[e].tx != NO_TX "response with no open transaction";
  assert entries[e].line = m.line "response for another line";

  if has_data(m.op) then
    assert m.latest "stale data written to host memory";
    memory[m.line] := FRESH;
  endif;

  if entries[e].tx = RECALL_TX then
    assert m.op = DRSP_I | m.op = DRSP_I_D "recall answered with a shared state";
    if RULE_CLOSE_VIA_QUEUE = 1 then
      queue_write(m.line, false, false, SHARED, e);
    else
      close_entry(e);
    endif;
    return;
  endif;

  r := entries[e].request;
  if m.op = DRSP_S | m.op = DRSP_S_D then
    queue_write(m.line, true, true, SHARED, e);
    queue_answer(r, (m.op = DRSP_S ? ANS_S : ANS_DATA));
  else
    queue_write(m.line, true, false, SHARED, e);
    queue_answer(r, (m.op = DRSP_I ? ANS_I : ANS_DATA));
  endif;
end;

-- issue stage

function may_issue(l: line_t): boolean;
begin
  return !set_in_flight(l);
end;

function reservation_free(): boolean;
begin
  return free_entries() > reserved;
end;

function replay_can_issue(): boolean;
var r: request_t; l: line_t;
begin
  if !replay_valid then
    return false;
  endif;
  r := replay.request;
  l := requests[r].line;
  if !may_issue(l) | transaction_open(l) | !output_free() then
    return false;
  endif;
  if is_grant(requests[r].op) & slice_mode = QUIESCING then
    return false;
  endif;
  if !is_grant(requests[r].op) & forwarding(slice_mode) & entry_of(l) = ENTRIES & ways[l].valid then
    return reservation_free();
  endif;
  return true;
end;

function eviction_can_issue(): boolean;
begin
  return device_in_valid & (device_in.op = EVICT_CLEAN | device_in.op = EVICT_DIRTY) & may_issue(device_in.line);
end;

function request_can_issue(): boolean;
var r: request_t; l: line_t;
begin
  if input_count = 0 then
    return false;
  endif;
  r := input[0];
  l := requests[r].line;
  if !may_issue(l) | !output_free() then
    return false;
  endif;
  if hold & (slice_mode = ONLINE | slice_mode = REJOINING | slice_mode = FAILED) then
    return false;
  endif;
  if !is_grant(requests[r].op) & forwarding(slice_mode) & entry_of(l) = ENTRIES & !hold & ways[l].valid then
    return reservation_free();
  endif;
  return true;
end;

function walker_can_issue(): boolean;
var l: line_t;
begin
  if !walking | walk_next = LINES | slice_mode != QUIESCING then
    return false;
  endif;
  l := walk_next;
  if !may_issue(l) | transaction_open(l) | !output_free() then
    return false;
  endif;
  if ways[l].valid & entry_of(l) = ENTRIES then
    return reservation_free();
  endif;
  return true;
end;

function write_can_go(): boolean;
begin
  if write_count = 0 then
    return false;
  endif;
  return RULE_WRITE_INTERLOCK = 0 | !set_in_flight(writes[0].line);
end;

-- capture at issue: the filter word read and the registered tracker compare
procedure capture(var a: access_r; kind: access_t; l: line_t);
begin
  a.valid := true;
  a.kind := kind;
  a.line := l;
  a.way := ways[l];
  a.entry := entry_of(l);
  a.reserved := false;
  a.held := hold;
  a.older_write := exists w: write_index_t do w < write_count & writes[w].line = l end;
end;

-- start

startstate "after reset"
begin
  mode := QUIESCED;
  for i: 0..1 do
    broadcast[i] := QUIESCED;
  endfor;
  slice_mode := QUIESCED;
  status_walking := false;
  status_open := false;
  status_mode := QUIESCED;
  writes_enabled := true;
  sources_enabled := true;
  fail_budget := FAILURES;
  failed_once := false;
  device_lost := false;
  marker_pending := false;
  marker_seen := false;
  swept := false;
  rejoin_left := 0;
  mode_changed := false;
  for l: line_t do
    ways[l].valid := false;
    undefine ways[l].state;
    cache[l] := CACHE_I;
    want[l] := NO_WANT;
    granted[l] := false;
    memory[l] := FRESH;
  endfor;
  for e: entry_t do
    entries[e].tx := NO_TX;
    entries[e].parked := 0;
    entries[e].generation := 0;
    undefine entries[e].line;
    undefine entries[e].state;
    undefine entries[e].request;
  endfor;
  reserved := 0;
  hold := false;
  parked_open := 0;
  for s: stage_t do
    undefine pipe[s];
    pipe[s].valid := false;
  endfor;
  undefine writes;
  write_count := 0;
  walking := false;
  walk_next := 0;
  undefine input;
  input_count := 0;
  device_in_valid := false;
  undefine device_in;
  undefine output;
  output_count := 0;
  undefine queue;
  queue_count := 0;
  replay_valid := false;
  undefine replay;
  wire_valid := false;
  undefine wire;
  for r: request_t do
    requests[r].status := IDLE;
    undefine requests[r].line;
    undefine requests[r].op;
    for q: request_t do
      requests[r].before[q] := false;
    endfor;
  endfor;
end;

-- one clock edge of the slice and of the top's queue, broadcast and status registers

rule "clock"
  RULE_OUTPUT_CREDIT = 1 | !(pipe[DECIDE].valid & output_count = OUTPUT)
==>
var
  decided: access_r;
  write_going: boolean;
  issued: boolean;
  next: access_r;
  old_slice_mode: mode_t;
  w: write_r;
  m: from_device_r;
  r: request_t;
begin
  old_slice_mode := slice_mode;
  mode_changed := false;

  -- queued write takes the port first, unless an access to its set is in flight
  write_going := write_can_go();
  if write_going then
    w := writes[0];
    for i: write_index_t do
      if i + 1 < write_count then
        writes[i] := writes[i + 1];
      endif;
    endfor;
    write_count := write_count - 1;
    undefine writes[write_count];
  endif;

  -- issue: replay, then eviction lookup, then new request, then walker
  issued := false;
  undefine next;
  next.valid := false;
  if !write_going then
    if replay_can_issue() then
      r := replay.request;
      capture(next, REPLAY, requests[r].line);
      next.request := r;
      next.counted := replay.counted;
      requests[r].status := IN_PIPE;
      replay_valid := false;
      undefine replay;
      issued := true;
    elsif eviction_can_issue() then
      capture(next, EVICTION, device_in.line);
      next.dirty := device_in.op = EVICT_DIRTY;
      if next.dirty then
        next.latest := device_in.latest;
      endif;
      device_in_valid := false;
      undefine device_in;
      issued := true;
    elsif request_can_issue() then
      r := input[0];
      capture(next, NEW_REQUEST, requests[r].line);
      next.request := r;
      requests[r].status := IN_PIPE;
      for i: queue_count_t do
        if i + 1 < input_count then
          input[i] := input[i + 1];
        endif;
      endfor;
      input_count := input_count - 1;
      undefine input[input_count];
      issued := true;
    elsif walker_can_issue() then
      capture(next, WALK, walk_next);
      issued := true;
    endif;
  endif;
  if issued then
    if (next.kind = REPLAY | next.kind = NEW_REQUEST) then
      if !is_grant(requests[next.request].op) & forwarding(slice_mode) & next.entry = ENTRIES & next.way.valid
         & !(next.kind = NEW_REQUEST & hold) then
        next.reserved := true;
        reserved := reserved + 1;
      endif;
    elsif next.kind = WALK & next.way.valid & next.entry = ENTRIES then
      next.reserved := true;
      reserved := reserved + 1;
    endif;
  endif;

  -- pipe advances
  decided := pipe[DECIDE];
  pipe[DECIDE] := pipe[CHECK];
  pipe[CHECK] := pipe[READ];
  if issued then
    pipe[READ] := next;
  else
    undefine pipe[READ];
    pipe[READ].valid := false;
  endif;

  -- the write and its tracker close land at this edge
  if write_going then
    if w.update then
      ways[w.line] := w.way;
    endif;
    if w.close != ENTRIES then
      if entries[w.close].tx != NO_TX & entries[w.close].generation = w.generation then
        if w.sweep then
          sweep_entry(w.close);
        else
          if entries[w.close].tx = SNOOP_TX then
            answer(w.request, w.answer);
          endif;
          close_entry(w.close);
        endif;
      endif;
    endif;
  endif;

  -- decide
  if decided.valid then
    decide(decided);
  endif;

  -- a device response becomes a queued write; an eviction waits for its lookup
  if device_in_valid & device_in.op != EVICT_CLEAN & device_in.op != EVICT_DIRTY
     & (RULE_WRITE_ROOM = 0 & write_count < WRITES_QUEUED
        | RULE_WRITE_ROOM = 1 & write_count + in_flight() < WRITES_QUEUED) then
    m := device_in;
    device_in_valid := false;
    undefine device_in;
    slice_receive(m);
  endif;

  -- fail marker and fail sweep
  if marker_pending & !device_in_valid then
    marker_pending := false;
    marker_seen := true;
  endif;
  if marker_seen & !swept & (slice_mode = FAILED | slice_mode = RECOVERING) then
    if RULE_SWEEP_VIA_QUEUE = 1 then
      for e: entry_t do
        if entries[e].tx != NO_TX & !close_queued(e) & write_count + in_flight() < WRITES_QUEUED then
          queue_write(entries[e].line, false, false, SHARED, e);
          writes[write_count - 1].sweep := true;
        endif;
      endfor;
      if !any_transaction() then
        marker_seen := false;
        swept := true;
      endif;
    else
      for e: entry_t do
        if entries[e].tx != NO_TX then
          sweep_entry(e);
        endif;
      endfor;
      marker_seen := false;
      swept := true;
    endif;
  endif;

  -- recovery walk, once the sweep is done and the pipe is empty
  if slice_mode = RECOVERING & walking & swept & write_count = 0
     & !(exists s: stage_t do pipe[s].valid end) then
    for l: line_t do
      if ways[l].valid then
        if ways[l].state = EXCLUSIVE then
          memory[l] := POISONED;
        endif;
        ways[l].valid := false;
        undefine ways[l].state;
      endif;
    endfor;
    walking := false;
  endif;

  -- walker done
  if slice_mode = QUIESCING & walking & walk_next = LINES
     & !(exists s: stage_t do pipe[s].valid & pipe[s].kind = WALK end) then
    walking := false;
  endif;

  -- park queue to replay register; replays run in every state but QUIESCING
  if !replay_valid & queue_count > 0 & slice_mode != QUIESCING then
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
  endif;

  -- containment state reaches the slice through two registers
  slice_mode := broadcast[1];
  broadcast[1] := broadcast[0];
  broadcast[0] := mode;
  if slice_mode != old_slice_mode then
    if slice_mode = QUIESCING | slice_mode = RECOVERING then
      walking := true;
      walk_next := 0;
    elsif slice_mode = FAILED then
      walking := false;
    elsif slice_mode = QUIESCED then
      swept := false;
    endif;
  endif;

  -- containment reads the slice status one register late
  if mode = QUIESCING & !status_walking & !status_open & output_count = 0
     & (RULE_STATE_ECHO = 0 | status_mode = mode) then
    for l: line_t do
      assert cache[l] = CACHE_I "device holds a line after quiesce";
    endfor;
    mode := QUIESCED;
  elsif mode = RECOVERING & swept & !status_walking & !status_open & output_count = 0
        & (RULE_STATE_ECHO = 0 | status_mode = mode) then
    mode := QUIESCED;
  elsif mode = REJOINING & rejoin_left = 0 & (RULE_STATE_ECHO = 0 | status_mode = mode) then
    mode := ONLINE;
  endif;
  if mode != QUIESCING & mode != RECOVERING then
    status_mode := QUIESCED;
  endif;
  status_walking := walking;
  status_mode := slice_mode;
  status_open := any_transaction();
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
      requests[r].before[q] := (requests[q].status = INPUT | requests[q].status = PARKED
                                | requests[q].status = REPLAYING | requests[q].status = IN_PIPE)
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

-- register writes and faults

rule "write quiesce"
  writes_enabled & mode = ONLINE
  & !mode_changed
  & (RULE_STATE_ECHO = 0 | status_mode = mode)
  & (QUIESCE_AFTER_FAILURE = 1 | !failed_once)
==>
begin
  mode := QUIESCING;
  mode_changed := true;
end;

rule "write rejoin"
  writes_enabled & mode = QUIESCED & !device_lost
  & !mode_changed
  & (RULE_STATE_ECHO = 0 | status_mode = mode)
==>
begin
  rejoin_left := queue_count;
  mode := REJOINING;
  mode_changed := true;
end;

rule "write recover"
  writes_enabled & mode = FAILED
  & !mode_changed
  & (RULE_STATE_ECHO = 0 | status_mode = mode)
==>
begin
  mode := RECOVERING;
  mode_changed := true;
end;

rule "fail by register, dev_fatal or timeout"
  fail_budget > 0 & mode != FAILED
  & !mode_changed
  & PLAIN_FAILURES = 1
==>
begin
  fail_budget := 0;
  failed_once := true;
  mode := FAILED;
  mode_changed := true;
  device_lost := true;
  marker_pending := true;
end;

rule "no more requests, writes or faults"
  sources_enabled
==>
begin
  sources_enabled := false;
  writes_enabled := false;
  fail_budget := 0;
end;

rule "quiet, start again"
  !sources_enabled & forall r: request_t do requests[r].status = IDLE end
==>
begin
  sources_enabled := true;
end;

-- egress gate and device ingress

rule "egress drops after a failure"
  output_count > 0 & (mode = FAILED | mode = RECOVERING)
==>
begin
  for i: output_index_t do
    if i + 1 < output_count then
      output[i] := output[i + 1];
    endif;
  endfor;
  output_count := output_count - 1;
  undefine output[output_count];
end;

rule "containment passes a device message"
  wire_valid & forwarding(mode) & !device_in_valid
==>
begin
  device_in := wire;
  device_in_valid := true;
  wire_valid := false;
  undefine wire;
end;

rule "containment discards a device message"
  wire_valid & !forwarding(mode)
==>
begin
  wire_valid := false;
  undefine wire;
end;

-- device

procedure device_send(op: device_msg_t; l: line_t; e: entry_t; g: generation_t);
begin
  wire_valid := true;
  wire.op := op;
  wire.line := l;
  if op != EVICT_CLEAN & op != EVICT_DIRTY then
    wire.entry := e;
    wire.generation := g;
  endif;
  if has_data(op) then
    wire.latest := true;
  endif;
end;

procedure output_pop();
begin
  for i: output_index_t do
    if i + 1 < output_count then
      output[i] := output[i + 1];
    endif;
  endfor;
  output_count := output_count - 1;
  undefine output[output_count];
end;

ruleset keep: boolean do
  rule "device answers a snoop or recall"
    output_count > 0 & mode != FAILED & mode != RECOVERING & !wire_valid
    & (output[0].op = DEV_SNP_DATA | output[0].op = DEV_RECALL)
    & (!keep | (output[0].op = DEV_SNP_DATA & cache[output[0].line] != CACHE_I))
  ==>
  var m: to_device_r;
  begin
    assert mode != QUIESCED & !device_lost "message to a failed or quiesced device";
    m := output[0];
    if cache[m.line] = CACHE_M then
      device_send((keep ? DRSP_S_D : DRSP_I_D), m.line, m.entry, m.generation);
    else
      device_send((keep ? DRSP_S : DRSP_I), m.line, m.entry, m.generation);
    endif;
    cache[m.line] := (keep ? CACHE_S : CACHE_I);
    output_pop();
  end;
endruleset;

rule "device takes a grant"
  output_count > 0 & mode != FAILED & mode != RECOVERING
  & (output[0].op = DEV_GNT_S | output[0].op = DEV_GNT_E)
==>
var m: to_device_r;
begin
  assert mode != QUIESCED & !device_lost "message to a failed or quiesced device";
  m := output[0];
  if m.op = DEV_GNT_S then
    assert want[m.line] = WANT_S "unexpected shared grant at the device";
    cache[m.line] := CACHE_S;
  else
    assert want[m.line] = WANT_E "unexpected exclusive grant at the device";
    cache[m.line] := CACHE_E;
  endif;
  want[m.line] := NO_WANT;
  granted[m.line] := false;
  output_pop();
end;

ruleset l: line_t; v: want_t do
  rule "device asks for a line"
    sources_enabled & !device_lost & want[l] = NO_WANT & v != NO_WANT & (SHARED_GRANTS = 1 | v = WANT_E)
    & (cache[l] = CACHE_I | (cache[l] = CACHE_S & v = WANT_E))
    & !(wire_valid & (wire.op = EVICT_CLEAN | wire.op = EVICT_DIRTY) & wire.line = l)
    & !(device_in_valid & (device_in.op = EVICT_CLEAN | device_in.op = EVICT_DIRTY) & device_in.line = l)
    & !(exists s: stage_t do pipe[s].valid & pipe[s].kind = EVICTION & pipe[s].line = l end)
  ==>
  begin
    want[l] := v;
  end;
endruleset;

ruleset l: line_t do
  rule "device writes a line"
    !device_lost & cache[l] = CACHE_E
  ==>
  begin
    cache[l] := CACHE_M;
    memory[l] := STALE;
    if wire_valid then
      if has_data(wire.op) & wire.line = l then
        wire.latest := false;
      endif;
    endif;
    if device_in_valid then
      if has_data(device_in.op) & device_in.line = l then
        device_in.latest := false;
      endif;
    endif;
    for s: stage_t do
      if pipe[s].valid then
        if pipe[s].kind = EVICTION & pipe[s].dirty & pipe[s].line = l then
          pipe[s].latest := false;
        endif;
      endif;
    endfor;
  end;

  rule "device evicts a line"
    !device_lost & cache[l] != CACHE_I & want[l] = NO_WANT & !wire_valid
  ==>
  begin
    if cache[l] = CACHE_M then
      device_send(EVICT_DIRTY, l, 0, 0);
    else
      device_send(EVICT_CLEAN, l, 0, 0);
    endif;
    cache[l] := CACHE_I;
  end;
endruleset;

-- a device reset takes far longer than the fail sweep, and software resets the
-- device only once the engine holds no grant from before the failure
rule "device and link reset"
  device_lost & (swept | mode = QUIESCED & slice_mode = QUIESCED)
  & !(exists r: request_t do requests[r].status != IDLE & requests[r].status != FORWARDED
                             & is_grant(requests[r].op) end)
==>
begin
  for l: line_t do
    cache[l] := CACHE_I;
    want[l] := NO_WANT;
    granted[l] := false;
  endfor;
  if wire_valid then
    if wire.op = EVICT_CLEAN | wire.op = EVICT_DIRTY then
      wire_valid := false;
      undefine wire;
    endif;
  endif;
  device_lost := false;
end;

-- properties

invariant "ownership"
  device_lost
  | forall l: line_t do
      (cache[l] != CACHE_I | grant_in_flight(l)) -> covered(l)
    end;

invariant "reservations"
  reserved <= free_entries();
