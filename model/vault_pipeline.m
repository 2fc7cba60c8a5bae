const
  QUEUE_DEPTH: 2;
  BUFFER_ENTRIES: 2;
  POOL_ENTRIES: 2;
  WRITE_BUFFER_ENTRIES: 2;
  READ_LATENCY: 2;
  POOL_LATENCY: 2;
  READ_SPACING: 3;

type
  pair_t: scalarset(2);
  half_t: 0..1;
  value_t: scalarset(4);
  slot_t: 0..QUEUE_DEPTH - 1;
  count_t: 0..QUEUE_DEPTH;
  pick_t: 0..QUEUE_DEPTH;
  action_t: 0..QUEUE_DEPTH + 3;
  fault_t: 0..3;
  line_index_t: 0..BUFFER_ENTRIES - 1;
  pool_t: 0..POOL_ENTRIES - 1;
  kind_t: enum { READ, WRITE };
  flags_t: array[slot_t] of boolean;
  stage_t: enum { QUEUED, LOOKUP, NEED_POOL, POOL_WAIT, READY };

  -- value holds the expected data of a read (ghost) and the data of a write
  -- once it is in the write buffer
  request_t: record
    kind: kind_t;
    pair: pair_t;
    half: half_t;
    stage: stage_t;
    waiting: boolean;
    value: value_t;
    pool: pool_t;
    timer: 0..POOL_LATENCY;
  end;

  line_t: record
    valid: boolean;
    pair: pair_t;
    half: half_t;
    value: value_t;
  end;

  fill_t: record
    valid: boolean;
    pair: pair_t;
    half: half_t;
    data: array[half_t] of value_t;
    drop: array[half_t] of boolean;
    expect: value_t;
    timer: 1..READ_LATENCY;
    linked: boolean;
    link_half: half_t;
    link_expect: value_t;
  end;

var
  queue: array[slot_t] of request_t;
  count: count_t;
  buffer: array[line_index_t] of line_t;
  next_line: line_index_t;
  fill: fill_t;
  bank_busy: boolean;
  read_gap: 0..READ_SPACING - 1;
  dram: array[pair_t] of array[half_t] of value_t;
  pool: array[pool_t] of value_t;
  shadow: array[pair_t] of array[half_t] of value_t;
  draining: boolean;

-- lookup

function hit_line(p: pair_t; h: half_t): boolean;
begin
  return exists i: line_index_t do
    buffer[i].valid & buffer[i].pair = p & buffer[i].half = h
  end;
end;

function line_value(p: pair_t; h: half_t): value_t;
begin
  for i: line_index_t do
    if buffer[i].valid & buffer[i].pair = p & buffer[i].half = h then
      return buffer[i].value;
    end;
  end;
  error "line_value without a hit";
end;

-- hazards

function older_write_to_pair(i: slot_t): boolean;
begin
  return exists j: slot_t do
    j < i & queue[j].kind = WRITE & queue[j].pair = queue[i].pair
  end;
end;

function older_read_of_block(i: slot_t): boolean;
begin
  return exists j: slot_t do
    j < i & queue[j].kind = READ & queue[j].pair = queue[i].pair & queue[j].half = queue[i].half
  end;
end;

function write_pending(p: pair_t; h: half_t): boolean;
begin
  return exists j: slot_t do
    j < count & queue[j].kind = WRITE & queue[j].pair = p & queue[j].half = h
  end;
end;

function read_of_pair(p: pair_t; done: flags_t): boolean;
begin
  return exists j: slot_t do
    j < count & !done[j] & queue[j].kind = READ & queue[j].pair = p
  end;
end;

-- the waiting read of the pair with the lowest index, linked when the issuing read is its only older request
function link_candidate(i: slot_t): pick_t;
begin
  for j: slot_t do
    if j < count & j != i & queue[j].kind = READ & queue[j].waiting & queue[j].pair = queue[i].pair then
      if i < j & forall k: slot_t do (k < j & k != i) -> queue[k].pair != queue[i].pair end then
        return j;
      end;
      return QUEUE_DEPTH;
    end;
  end;
  return QUEUE_DEPTH;
end;

function bank_free(): boolean;
begin
  return !fill.valid & !bank_busy;
end;

function can_issue(i: slot_t): boolean;
begin
  if i >= count | !bank_free() then
    return false;
  end;
  if queue[i].kind = READ then
    return queue[i].stage = QUEUED & !queue[i].waiting & !older_write_to_pair(i);
  end;
  return queue[i].stage = READY & !older_write_to_pair(i) & !older_read_of_block(i);
end;

function buffered_writes(): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for j: slot_t do
    if j < count & queue[j].kind = WRITE & (queue[j].stage = POOL_WAIT | queue[j].stage = READY) then
      n := n + 1;
    end;
  end;
  return n;
end;

function pool_candidate(): pick_t;
begin
  for j: slot_t do
    if j < count & queue[j].kind = WRITE & queue[j].stage = NEED_POOL then
      return j;
    end;
  end;
  return QUEUE_DEPTH;
end;

function free_pool_entry(): pick_t;
begin
  for e: pool_t do
    if isundefined(pool[e]) then
      return e;
    end;
  end;
  return POOL_ENTRIES;
end;

-- read buffer install

procedure install(p: pair_t; h: half_t; v: value_t);
var placed: boolean;
begin
  placed := false;
  for i: line_index_t do
    if buffer[i].valid & buffer[i].pair = p & buffer[i].half = h then
      buffer[i].value := v;
      placed := true;
    end;
  end;
  if !placed then
    buffer[next_line].valid := true;
    buffer[next_line].pair := p;
    buffer[next_line].half := h;
    buffer[next_line].value := v;
    next_line := (next_line + 1) % BUFFER_ENTRIES;
  end;
end;

procedure invalidate_pair(p: pair_t);
begin
  for i: line_index_t do
    if buffer[i].valid & buffer[i].pair = p then
      undefine buffer[i];
      buffer[i].valid := false;
    end;
  end;
end;

-- one clock cycle
--
-- Every decision reads the registered state of the cycle. Arrivals are
-- applied last, so a write accepted in the cycle of an install clears the
-- halves that the install has just written.

procedure cycle(action: action_t; pool_go: boolean; arrival: boolean; kind: kind_t; p: pair_t; h: half_t; d: value_t);
var
  pick: pick_t;
  bad_requested: boolean;
  bad_partner: boolean;
  done: flags_t;
  returning: boolean;
  returned_pair: pair_t;
  issued_read: boolean;
  candidate: pick_t;
  entry: pool_t;
  old_count: count_t;
  kept: count_t;
  arriving: request_t;
  keep_arrival: boolean;
  link: pick_t;
begin
  for j: slot_t do done[j] := false; end;
  pick := QUEUE_DEPTH;
  if action < QUEUE_DEPTH then
    pick := action;
  end;
  bad_requested := action = QUEUE_DEPTH + 1 | action = QUEUE_DEPTH + 3;
  bad_partner := action = QUEUE_DEPTH + 2 | action = QUEUE_DEPTH + 3;
  old_count := count;
  returning := fill.valid & fill.timer = 1;
  issued_read := false;
  undefine returned_pair;
  keep_arrival := false;
  undefine arriving;

  -- reads released by a fill look up the buffer
  for j: slot_t do
    if j < old_count & queue[j].kind = READ & queue[j].stage = LOOKUP then
      if hit_line(queue[j].pair, queue[j].half) then
        assert "stale data after a fill wait" line_value(queue[j].pair, queue[j].half) = queue[j].value;
        cover "read answered from the buffer after a fill wait" true;
        cover "read answered from the buffer ahead of an older write to the other half" older_write_to_pair(j);
        done[j] := true;
      else
        cover "read reissued after a fill wait" true;
        queue[j].stage := QUEUED;
      end;
      queue[j].waiting := false;
    end;
  end;

  -- scheduler
  if pick < QUEUE_DEPTH then
    assert "scheduler picked a blocked request" can_issue(pick);
    alias r: queue[pick] do
      if r.kind = READ then
        assert "read passes an older write to its pair" !older_write_to_pair(pick);
        assert "second fetch of a buffered block" !hit_line(r.pair, r.half);
        fill.valid := true;
        fill.pair := r.pair;
        fill.half := r.half;
        for x: half_t do
          fill.data[x] := dram[r.pair][x];
          fill.drop[x] := write_pending(r.pair, x);
        end;
        fill.expect := r.value;
        cover "read issued ahead of a younger write to its pair" fill.drop[0] | fill.drop[1];
        fill.timer := READ_LATENCY;
        link := link_candidate(pick);
        if link < QUEUE_DEPTH then
          fill.linked := true;
          fill.link_half := queue[link].half;
          fill.link_expect := queue[link].value;
          done[link] := true;
        else
          fill.linked := false;
          undefine fill.link_half;
          undefine fill.link_expect;
        end;
        issued_read := true;
      else
        assert "write passes an older write to its pair" !older_write_to_pair(pick);
        dram[r.pair][r.half] := r.value;
        bank_busy := true;
      end;
      done[pick] := true;
    end;
  else
    bank_busy := false;
  end;

  -- fill return
  if returning then
    returned_pair := fill.pair;
    if !bad_requested then
      assert "read returns stale data" fill.data[fill.half] = fill.expect;
    end;
    if fill.linked then
      if fill.link_half = fill.half then
        cover "linked read of the same block" true;
        if !bad_requested then
          assert "linked read returns stale data" fill.data[fill.half] = fill.link_expect;
        end;
      else
        cover "linked read of the other half" true;
        cover "linked read with a write to the pair accepted during the fill" fill.drop[0] | fill.drop[1];
        if !bad_partner then
          assert "linked read returns stale data" fill.data[fill.link_half] = fill.link_expect;
        end;
      end;
    end;
    if !fill.drop[fill.half] & !bad_requested then
      install(fill.pair, fill.half, fill.data[fill.half]);
    end;
    cover "uncorrectable partner with a read waiting" bad_partner &
      exists j: slot_t do
        j < old_count & queue[j].kind = READ & queue[j].pair = fill.pair & queue[j].half != fill.half
      end;
    if !fill.drop[1 - fill.half] & !bad_partner then
      install(fill.pair, 1 - fill.half, fill.data[1 - fill.half]);
    end;
    for j: slot_t do
      if j < old_count & !done[j] & queue[j].kind = READ & queue[j].stage = QUEUED & queue[j].pair = fill.pair then
        queue[j].stage := LOOKUP;
      end;
    end;
    undefine fill;
    fill.valid := false;
  elsif fill.valid & !issued_read then
    fill.timer := fill.timer - 1;
  end;

  -- pool data and pool requests
  for j: slot_t do
    if j < old_count & !done[j] & queue[j].kind = WRITE & queue[j].stage = POOL_WAIT then
      if queue[j].timer = 1 then
        assert "pool entry read after it was freed" !isundefined(pool[queue[j].pool]);
        queue[j].value := pool[queue[j].pool];
        undefine pool[queue[j].pool];
        undefine queue[j].pool;
        undefine queue[j].timer;
        queue[j].stage := READY;
      else
        queue[j].timer := queue[j].timer - 1;
      end;
    end;
  end;
  if pool_go then
    candidate := pool_candidate();
    queue[candidate].stage := POOL_WAIT;
    queue[candidate].timer := POOL_LATENCY;
  end;

  -- arrival
  if arrival then
    arriving.kind := kind;
    arriving.pair := p;
    arriving.half := h;
    arriving.waiting := false;
    if kind = READ then
      if hit_line(p, h) then
        assert "hit returns stale data" line_value(p, h) = shadow[p][h];
      else
        arriving.value := shadow[p][h];
        if returning & returned_pair = p then
          arriving.stage := LOOKUP;
        else
          arriving.stage := QUEUED;
          arriving.waiting := read_of_pair(p, done) | (fill.valid & fill.pair = p);
        end;
        keep_arrival := true;
      end;
    else
      entry := free_pool_entry();
      pool[entry] := d;
      shadow[p][h] := d;
      arriving.stage := NEED_POOL;
      arriving.pool := entry;
      invalidate_pair(p);
      if fill.valid & fill.pair = p then
        cover "write accepted during a fill of its pair" !returning;
        fill.drop[h] := true;
      end;
      keep_arrival := true;
    end;
  end;

  -- read spacing
  if arrival & kind = READ then
    read_gap := READ_SPACING - 1;
  elsif read_gap > 0 then
    read_gap := read_gap - 1;
  end;

  -- retire and append, oldest first
  kept := 0;
  for j: slot_t do
    if j < old_count & !done[j] then
      queue[kept] := queue[j];
      kept := kept + 1;
    end;
  end;
  if keep_arrival then
    queue[kept] := arriving;
    kept := kept + 1;
  end;
  for j: slot_t do
    if j >= kept then
      undefine queue[j];
    end;
  end;
  count := kept;
end;

-- environment guards
--
-- An action either issues one queued request or, in a cycle in which a fill
-- returns, names the halves that come back uncorrectable.

function action_allowed(action: action_t): boolean;
begin
  if action < QUEUE_DEPTH then
    return can_issue(action);
  elsif action = QUEUE_DEPTH then
    return true;
  end;
  return fill.valid & fill.timer = 1;
end;

function pool_allowed(pool_go: boolean): boolean;
begin
  return !pool_go | (pool_candidate() < QUEUE_DEPTH & buffered_writes() < WRITE_BUFFER_ENTRIES);
end;

function idle(): boolean;
begin
  return count = 0 & !fill.valid;
end;

function oldest_ready(): pick_t;
begin
  for j: slot_t do
    if can_issue(j) then
      return j;
    end;
  end;
  return QUEUE_DEPTH;
end;

ruleset action: action_t; pool_go: boolean do

  rule "idle port"
    !draining & action_allowed(action) & pool_allowed(pool_go)
  ==>
  var p: pair_t; d: value_t;
  begin
    undefine p;
    undefine d;
    cycle(action, pool_go, false, READ, p, 0, d);
  end;

  ruleset p: pair_t; h: half_t do
    rule "read request"
      !draining & count < QUEUE_DEPTH & read_gap = 0 & action_allowed(action) & pool_allowed(pool_go)
    ==>
    var d: value_t;
    begin
      undefine d;
      cycle(action, pool_go, true, READ, p, h, d);
    end;

    ruleset d: value_t do
      rule "write request"
        !draining & count < QUEUE_DEPTH & free_pool_entry() < POOL_ENTRIES &
        action_allowed(action) & pool_allowed(pool_go)
      ==>
      begin
        cycle(action, pool_go, true, WRITE, p, h, d);
      end;
    end;
  end;
end;

-- progress check
--
-- From any state the port may stop and the vault then runs a work-conserving
-- schedule (oldest ready request, pool fetch whenever there is room) with ECC
-- faults still free. A drain cycle that leaves the state unchanged is reported
-- by the stuttering deadlock check, and a drain can't cycle because no request
-- moves backwards without a fill, which retires a request.

rule "stop the port"
  !draining & !idle()
==>
begin
  draining := true;
end;

ruleset fault: fault_t do
  rule "drain"
    draining & !idle() & (fault = 0 | action_allowed(QUEUE_DEPTH + fault))
  ==>
  var p: pair_t; d: value_t;
  begin
    undefine p;
    undefine d;
    if fault = 0 then
      cycle(oldest_ready(), pool_allowed(true), false, READ, p, 0, d);
    else
      cycle(QUEUE_DEPTH + fault, pool_allowed(true), false, READ, p, 0, d);
    end;
  end;
end;

rule "drained"
  draining & idle()
==>
begin
  draining := false;
end;

ruleset v: value_t do
  startstate
  begin
    undefine queue;
    count := 0;
    for i: line_index_t do
      undefine buffer[i];
      buffer[i].valid := false;
    end;
    next_line := 0;
    undefine fill;
    fill.valid := false;
    bank_busy := false;
    read_gap := 0;
    draining := false;
    undefine pool;
    for p: pair_t do
      for h: half_t do
        dram[p][h] := v;
        shadow[p][h] := v;
      end;
    end;
  end;
end;

-- table invariants

invariant "one buffer entry per block"
  forall i: line_index_t do forall k: line_index_t do
    (i < k & buffer[i].valid & buffer[k].valid) ->
      !(buffer[i].pair = buffer[k].pair & buffer[i].half = buffer[k].half)
  end end;

invariant "buffer holds the last accepted data"
  forall i: line_index_t do
    buffer[i].valid -> buffer[i].value = shadow[buffer[i].pair][buffer[i].half]
  end;

invariant "pool entry held by exactly one write"
  forall e: pool_t do
    !isundefined(pool[e]) ->
      (exists j: slot_t do
         j < count & queue[j].kind = WRITE & (queue[j].stage = NEED_POOL | queue[j].stage = POOL_WAIT) &
         queue[j].pool = e
       end) &
      (forall j: slot_t do forall k: slot_t do
         (j < k & k < count & queue[j].kind = WRITE & queue[k].kind = WRITE &
          !isundefined(queue[j].pool) & !isundefined(queue[k].pool)) -> queue[j].pool != queue[k].pool
       end end)
  end;

invariant "write buffer within its two entries"
  buffered_writes() <= WRITE_BUFFER_ENTRIES;
