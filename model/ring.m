const
  SLOTS: 4;
  RESERVE: 1;                  -- fill reserve, 4 in the design
  IMAGES: 2;                   -- spill images outstanding, 64 in the design
  STAGE_DEPTH: 1;
  QUEUE_DEPTH: 2;              -- launch queue, 4 in the design
  HIGH_WATER: 1;
  SPILL_DELAY: 1;
  IDS: SLOTS + IMAGES + 1;     -- record names, reused modulo IDS

type
  slot_t: 0..SLOTS-1;
  request_t: 0..SLOTS;         -- SLOTS means no consumer request
  id_t: 0..IDS-1;
  image_t: 0..IMAGES-1;
  slot_state_t: enum { Free, Pending, Waiting, Queued };
  image_state_t: enum { Writing, Acked, Requested, Loaded };
  phase_t: enum { Any, Busy };

  word_t: record
    slot: slot_t;
    id: id_t;
  end;

  image_entry_t: record
    id: id_t;
    stage: image_state_t;
  end;

var
  -- SLOT TABLE
  state: array [slot_t] of slot_state_t;
  owner: array [slot_t] of id_t;             -- record allocated to the slot
  ring: array [slot_t] of id_t;              -- record whose words are in the lane stores
  allocation: slot_t;
  launch: slot_t;

  -- STAGING AND MASK AND TAG FIFO
  stage: array [0..STAGE_DEPTH-1] of word_t;
  stage_count: 0..STAGE_DEPTH;

  -- LAUNCH QUEUE AND CONSUMERS
  queue: array [0..QUEUE_DEPTH-1] of word_t;
  queue_count: 0..QUEUE_DEPTH;
  delivered: array [slot_t] of boolean;
  expected: array [slot_t] of id_t;          -- record named by the delivered launch word

  -- SPILL ENGINE
  spill_enable: boolean;
  above: 0..SPILL_DELAY;
  memory: array [image_t] of image_entry_t;  -- circular image buffer in spill order
  spill_index: image_t;
  fill_index: image_t;
  spilled: 0..IMAGES;

  -- ORDER CHECK
  next_id: id_t;
  next_launch: id_t;

  -- ENVIRONMENT
  phase: phase_t;
  calm: boolean;

-- COUNTS AND SEARCHES

function count_state(s: slot_state_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: slot_t do
    if state[i] = s then n := n + 1; end;
  end;
  return n;
end;

function unlaunched(): 0..SLOTS;
begin
  return count_state(Pending) + count_state(Waiting);
end;

-- First free slot at or after the allocation pointer, short of the launch
-- pointer while any record is pending or waiting.  SLOTS means none.
function candidate(): request_t;
var s: slot_t; span: 0..SLOTS;
begin
  if unlaunched() = 0 then
    span := SLOTS;
  else
    span := (launch + SLOTS - allocation) % SLOTS;
  end;
  s := allocation;
  for k: 0..SLOTS-1 do
    if k < span then
      if state[s] = Free then return s; end;
      s := (s + 1) % SLOTS;
    end;
  end;
  return SLOTS;
end;

function producer_ready(): boolean;
begin
  if stage_count = STAGE_DEPTH then return false; end;
  if spilled > 0 & count_state(Free) <= RESERVE then return false; end;
  return candidate() != SLOTS;
end;

function oldest_delivered(): request_t;
begin
  for i: slot_t do
    if delivered[i] then return i; end;
  end;
  return SLOTS;
end;

-- Fill slot: any free slot other than the one that the producer takes in
-- the same cycle.
function fill_slot_ok(s: slot_t; handshake: boolean): boolean;
begin
  if state[s] != Free then return false; end;
  if handshake & s = candidate() then return false; end;
  return true;
end;

function first_fill_slot(handshake: boolean): slot_t;
begin
  for i: slot_t do
    if fill_slot_ok(i, handshake) then return i; end;
  end;
  return 0;
end;

-- ARBITER REQUESTS

function fill_wanted(): boolean;
begin
  return spilled > 0
       & memory[fill_index].stage = Loaded
       & queue_count < QUEUE_DEPTH
       & count_state(Free) > 0;
end;

-- A spill starts only while the launch queue is full.  Otherwise the
-- dispatcher is taking launches, and a spill would only send the next record
-- to launch through memory.
function spill_wanted(): boolean;
begin
  return spill_enable
       & queue_count = QUEUE_DEPTH
       & above = SPILL_DELAY
       & count_state(Waiting) >= HIGH_WATER
       & spilled < IMAGES
       & state[launch] = Waiting;
end;

function fetch_wanted(): boolean;
begin
  return spilled = 0 & state[launch] = Waiting & queue_count < QUEUE_DEPTH;
end;

function read_request_ok(request: request_t): boolean;
begin
  if request = SLOTS then return true; end;
  return delivered[request] | state[request] != Queued;
end;

function fill_granted(request: request_t): boolean;
begin
  return request = SLOTS & fill_wanted();
end;

-- Environment inputs of one cycle.  Rule "cycle" fills the first allowed
-- free slot, and rule "cycle, fill elsewhere" takes any other one.
function inputs_ok(valid: boolean; accept: boolean; request: request_t;
                   lsu: boolean): boolean;
begin
  if phase = Busy then
    return valid & accept & lsu & request = oldest_delivered();
  end;
  return read_request_ok(request);
end;

-- LAUNCH QUEUE PUSH WITH ORDER CHECK

procedure push_launch(s: slot_t; id: id_t);
begin
  assert id = next_launch "launch out of arrival order";
  assert queue_count < QUEUE_DEPTH "launch queue overflow";
  queue[queue_count].slot := s;
  queue[queue_count].id := id;
  queue_count := queue_count + 1;
  next_launch := (next_launch + 1) % IDS;
end;

-- Record names are kept relative to the next record to launch, so that
-- states that differ only by a rotation of names are stored once.
procedure rename();
var shift: id_t;
begin
  shift := next_launch;
  if shift != 0 then
    for i: slot_t do
      if !isundefined(owner[i]) then owner[i] := (owner[i] + IDS - shift) % IDS; end;
      if !isundefined(ring[i]) then ring[i] := (ring[i] + IDS - shift) % IDS; end;
      if !isundefined(expected[i]) then expected[i] := (expected[i] + IDS - shift) % IDS; end;
    end;
    for k: 0..STAGE_DEPTH-1 do
      if k < stage_count then stage[k].id := (stage[k].id + IDS - shift) % IDS; end;
    end;
    for k: 0..QUEUE_DEPTH-1 do
      if k < queue_count then queue[k].id := (queue[k].id + IDS - shift) % IDS; end;
    end;
    for i: image_t do
      if !isundefined(memory[i].id) then memory[i].id := (memory[i].id + IDS - shift) % IDS; end;
    end;
    next_id := (next_id + IDS - shift) % IDS;
    next_launch := 0;
  end;
end;

-- ONE CLOCK CYCLE

procedure step(valid: boolean; accept: boolean; request: request_t; lsu: boolean;
               fill_slot: slot_t);
var
  waiting_count: 0..SLOTS;
  handshake: boolean;
  taken: request_t;
  read_grant, fill_grant, spill_grant, fetch_grant, write_grant: boolean;
  room: boolean;
  head: word_t;
  s: slot_t;
  i: image_t;
  found: boolean;
begin
  -- start-of-cycle view
  waiting_count := count_state(Waiting);
  room := queue_count < QUEUE_DEPTH;
  handshake := valid & producer_ready();
  taken := candidate();

  -- ring arbiter
  read_grant := request != SLOTS;
  fill_grant := !read_grant & fill_wanted();
  spill_grant := !read_grant & !fill_grant & spill_wanted();
  fetch_grant := !read_grant & !fill_grant & !spill_grant & fetch_wanted();
  write_grant := !read_grant & !fill_grant & !spill_grant & !fetch_grant & stage_count > 0;

  assert !(calm & (fetch_grant | spill_grant | fill_grant)) "ring left one access per record after the backlog drained";

  -- LSU: acknowledgements in order, fills in request order into one register
  if lsu & spilled > 0 then
    i := fill_index;
    found := false;
    for k: 0..IMAGES-1 do
      if !found & k < spilled then
        if memory[i].stage = Writing then
          memory[i].stage := Acked;
          found := true;
        end;
        i := (i + 1) % IMAGES;
      end;
    end;
    if memory[fill_index].stage = Requested then
      memory[fill_index].stage := Loaded;
    end;
  end;

  -- fill request for the oldest image not yet requested
  if spilled > 0 & room then
    i := fill_index;
    found := false;
    for k: 0..IMAGES-1 do
      if !found & k < spilled then
        if memory[i].stage = Acked then
          memory[i].stage := Requested;
          found := true;
        elsif memory[i].stage = Writing then
          found := true;
        end;
        i := (i + 1) % IMAGES;
      end;
    end;
  end;

  -- dispatcher takes the head launch word
  if accept & queue_count > 0 then
    assert state[queue[0].slot] = Queued "launched slot not queued";
    delivered[queue[0].slot] := true;
    expected[queue[0].slot] := queue[0].id;
    for k: 0..QUEUE_DEPTH-1 do
      if k < queue_count - 1 then queue[k] := queue[k + 1]; end;
    end;
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  end;

  -- consumer read
  if read_grant then
    if state[request] = Queued then
      assert delivered[request] "read of a slot still in the launch queue";
      assert ring[request] = expected[request] "consumer read the wrong record";
      state[request] := Free;
      delivered[request] := false;
      undefine owner[request];
      undefine ring[request];
      undefine expected[request];
    end;
  end;

  -- fill write into a free slot, launch word in the same cycle
  if fill_grant then
    assert state[fill_slot] = Free "fill into an occupied slot";
    state[fill_slot] := Queued;
    owner[fill_slot] := memory[fill_index].id;
    ring[fill_slot] := memory[fill_index].id;
    push_launch(fill_slot, memory[fill_index].id);
    undefine memory[fill_index];
    fill_index := (fill_index + 1) % IMAGES;
    spilled := spilled - 1;
  end;

  -- spill read of the oldest waiting record
  if spill_grant then
    s := launch;
    assert state[s] = Waiting & !delivered[s] "spill of a launched record";
    assert isundefined(memory[spill_index].id) "spill image overwritten";
    memory[spill_index].id := ring[s];
    memory[spill_index].stage := Writing;
    spill_index := (spill_index + 1) % IMAGES;
    spilled := spilled + 1;
    state[s] := Free;
    undefine owner[s];
    undefine ring[s];
  end;

  -- launch fetch from the descriptor
  if fetch_grant then
    s := launch;
    assert state[s] = Waiting "launch fetch of an unwritten record";
    state[s] := Queued;
    push_launch(s, ring[s]);
  end;

  -- staging write, with the launch word from the mask and tag FIFO
  if write_grant then
    head := stage[0];
    assert state[head.slot] = Pending & owner[head.slot] = head.id "staging write to a slot it does not own";
    ring[head.slot] := head.id;
    if head.slot = launch & spilled = 0 & room then
      state[head.slot] := Queued;
      push_launch(head.slot, head.id);
    else
      state[head.slot] := Waiting;
    end;
    for k: 0..STAGE_DEPTH-1 do
      if k < stage_count - 1 then stage[k] := stage[k + 1]; end;
    end;
    undefine stage[stage_count - 1];
    stage_count := stage_count - 1;
  end;

  -- producer handshake
  if handshake then
    assert taken != SLOTS & state[taken] = Free "allocation of an occupied slot";
    state[taken] := Pending;
    owner[taken] := next_id;
    stage[stage_count].slot := taken;
    stage[stage_count].id := next_id;
    stage_count := stage_count + 1;
    next_id := (next_id + 1) % IDS;
    allocation := (taken + 1) % SLOTS;
  end;

  -- spill trigger
  if spill_enable & waiting_count >= HIGH_WATER then
    if above < SPILL_DELAY then above := above + 1; end;
  else
    above := 0;
  end;

  -- launch pointer
  if unlaunched() = 0 then
    launch := allocation;
  else
    found := false;
    s := launch;
    for k: 0..SLOTS-1 do
      if !found then
        if state[s] = Pending | state[s] = Waiting then
          found := true;
        else
          s := (s + 1) % SLOTS;
        end;
      end;
    end;
    launch := s;
  end;

  if phase = Busy & count_state(Waiting) = 0 & spilled = 0 then
    calm := true;
  end;
  rename();
end;

ruleset valid: boolean; accept: boolean; request: request_t; lsu: boolean do
rule "cycle"
  inputs_ok(valid, accept, request, lsu)
==>
begin
  step(valid, accept, request, lsu, first_fill_slot(valid & producer_ready()));
end;
end;

ruleset fill_slot: slot_t; valid: boolean; accept: boolean; request: request_t;
        lsu: boolean do
rule "cycle, fill elsewhere"
  phase = Any
  & fill_granted(request)
  & fill_slot_ok(fill_slot, valid & producer_ready())
  & fill_slot != first_fill_slot(valid & producer_ready())
  & inputs_ok(valid, accept, request, lsu)
==>
begin
  step(valid, accept, request, lsu, fill_slot);
end;
end;

-- END OF DISPATCHER STALL
rule "dispatcher and consumers become always ready"
  phase = Any
==>
begin
  phase := Busy;
end;

ruleset enable: boolean do
startstate
begin
  for i: slot_t do
    state[i] := Free;
    undefine owner[i];
    undefine ring[i];
    delivered[i] := false;
    undefine expected[i];
  end;
  allocation := 0;
  launch := 0;
  undefine stage;
  stage_count := 0;
  undefine queue;
  queue_count := 0;
  spill_enable := enable;
  above := 0;
  undefine memory;
  spill_index := 0;
  fill_index := 0;
  spilled := 0;
  next_id := 0;
  next_launch := 0;
  phase := Any;
  calm := false;
end;
end;

-- PROPERTIES

-- Records not yet launched, oldest first: spilled images in spill order,
-- then pending and waiting slots in ring order from the launch pointer.  They
-- must be exactly the records from next_launch up to next_id, and the slots
-- must lie in [launch, allocation).
function arrival_order_ok(): boolean;
var expect_id: id_t; i: image_t; s: slot_t; span: 0..SLOTS; seen: 0..SLOTS;
begin
  expect_id := next_launch;
  i := fill_index;
  for k: 0..IMAGES-1 do
    if k < spilled then
      if isundefined(memory[i].id) then return false; end;
      if memory[i].id != expect_id then return false; end;
      expect_id := (expect_id + 1) % IDS;
      i := (i + 1) % IMAGES;
    end;
  end;

  if unlaunched() = 0 then
    return expect_id = next_id & launch = allocation;
  end;
  span := (allocation + SLOTS - launch) % SLOTS;
  if span = 0 then span := SLOTS; end;
  s := launch;
  seen := 0;
  for k: 0..SLOTS-1 do
    if k < span then
      if state[s] = Pending | state[s] = Waiting then
        if owner[s] != expect_id then return false; end;
        expect_id := (expect_id + 1) % IDS;
        seen := seen + 1;
      end;
      s := (s + 1) % SLOTS;
    end;
  end;
  return seen = unlaunched() & expect_id = next_id;
end;

invariant "pending and waiting records in [launch, allocation) in arrival order"
  arrival_order_ok();

invariant "slot records agree"
  forall i: slot_t do
    (state[i] = Free -> isundefined(owner[i]) & isundefined(ring[i]) & !delivered[i])
    & (state[i] = Pending -> isundefined(ring[i]))
    & ((state[i] = Waiting | state[i] = Queued) -> ring[i] = owner[i])
    & (delivered[i] -> state[i] = Queued)
  end;

invariant "each queued record is in the launch queue or delivered, once"
  forall i: slot_t do
    state[i] = Queued ->
      (delivered[i] & !exists k: 0..QUEUE_DEPTH-1 do k < queue_count & queue[k].slot = i end)
      | (!delivered[i] & exists k: 0..QUEUE_DEPTH-1 do k < queue_count & queue[k].slot = i end)
  end
  & forall k: 0..QUEUE_DEPTH-1 do
      k < queue_count -> (state[queue[k].slot] = Queued & queue[k].id = owner[queue[k].slot])
    end;

invariant "staging FIFO holds the pending records"
  stage_count = count_state(Pending)
  & forall k: 0..STAGE_DEPTH-1 do
      k < stage_count -> state[stage[k].slot] = Pending
    end;

invariant "fill reserve kept while records are spilled"
  spilled > 0 -> count_state(Free) + count_state(Queued) >= RESERVE;

liveness "backlog drains after the dispatcher stall"
  phase = Any | calm;

cover "all slots queued"
  count_state(Queued) = SLOTS;

cover "images at the limit"
  spilled = IMAGES;

cover "more spilled records than the reserve, producers down to the reserve"
  spilled > RESERVE & count_state(Free) = RESERVE & unlaunched() > 0;
