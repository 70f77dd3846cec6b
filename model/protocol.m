const
  SLOTS: 4;
  RESERVE: 1;                  -- fill reserve, 4 in the design
  IMAGES: 2;                   -- spill images outstanding, 64 in the design
  STAGE_DEPTH: 1;
  QUEUE_DEPTH: 1;              -- launch queue, 4 in the design
  CONSUMERS: 2;
  BEATS: 3;
  HIGH_WATER: 1;
  IDS: SLOTS + IMAGES + CONSUMERS + 1;
  GARBAGE: IDS;                -- data of an image that memory does not hold

type
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;
  data_t: 0..IDS;
  image_t: 0..IMAGES-1;
  beat_t: 0..BEATS;
  consumer_t: scalarset(CONSUMERS);
  slot_state_t: enum { Free, Pending, Waiting, Queued };
  image_state_t: enum { Writing, Acked, Requested, Loaded };
  consumer_state_t: enum { Idle, Holding, Reading };

  word_t: record
    slot: slot_t;
    id: id_t;
  end;

  image_entry_t: record
    id: data_t;
    stage: image_state_t;
    sent: beat_t;                -- spill beats sent to the LSU
    acked: beat_t;               -- spill beats acknowledged
  end;

  memory_cell_t: record
    id: id_t;
    written: beat_t;
  end;

  consumer_entry_t: record
    state: consumer_state_t;
    slot: slot_t;
    expect: id_t;
    response: data_t;            -- response in flight
  end;

var
  -- BUFFER
  state: array [slot_t] of slot_state_t;
  record_id: array [slot_t] of id_t;
  allocation: slot_t;
  launch: slot_t;
  queue: array [0..QUEUE_DEPTH-1] of word_t;
  queue_count: 0..QUEUE_DEPTH;
  image: array [image_t] of image_entry_t;   -- circular, in spill order
  spill_index: image_t;
  fill_index: image_t;
  spilled: 0..IMAGES;

  -- CONSUMERS
  consumer: array [consumer_t] of consumer_entry_t;

  -- LSU AND MEMORY
  memory: array [image_t] of memory_cell_t;

  -- ORDER CHECK
  next_id: id_t;
  next_launch: id_t;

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

function candidate(): 0..SLOTS;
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

function image_at(k: 0..IMAGES-1): image_t;
begin
  return (fill_index + k) % IMAGES;
end;

procedure push_launch(s: slot_t; id: id_t);
begin
  assert id = next_launch "launch out of arrival order";
  assert queue_count < QUEUE_DEPTH "launch queue overflow";
  queue[queue_count].slot := s;
  queue[queue_count].id := id;
  queue_count := queue_count + 1;
  next_launch := (next_launch + 1) % IDS;
end;

procedure update_launch_pointer();
var s: slot_t; found: boolean;
begin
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
end;

function shifted(id: id_t; shift: id_t): id_t;
begin
  return (id + IDS - shift) % IDS;
end;

-- Record names are kept relative to the next record to launch.
procedure rename();
var shift: id_t;
begin
  shift := next_launch;
  if shift != 0 then
    for i: slot_t do
      if !isundefined(record_id[i]) then record_id[i] := shifted(record_id[i], shift); end;
    end;
    for k: 0..QUEUE_DEPTH-1 do
      if k < queue_count then queue[k].id := shifted(queue[k].id, shift); end;
    end;
    for i: image_t do
      if !isundefined(image[i].id) then
        if image[i].id != GARBAGE then image[i].id := shifted(image[i].id, shift); end;
      end;
      if !isundefined(memory[i].id) then memory[i].id := shifted(memory[i].id, shift); end;
    end;
    for c: consumer_t do
      if !isundefined(consumer[c].expect) then consumer[c].expect := shifted(consumer[c].expect, shift); end;
      if !isundefined(consumer[c].response) then
        if consumer[c].response != GARBAGE then
          consumer[c].response := shifted(consumer[c].response, shift);
        end;
      end;
    end;
    next_id := shifted(next_id, shift);
    next_launch := 0;
  end;
end;

-- PRODUCER

rule "producer handshake"
  count_state(Pending) < STAGE_DEPTH
  & (spilled = 0 | count_state(Free) > RESERVE)
  & candidate() != SLOTS
==>
var s: slot_t;
begin
  s := candidate();
  state[s] := Pending;
  record_id[s] := next_id;
  next_id := (next_id + 1) % IDS;
  allocation := (s + 1) % SLOTS;
  update_launch_pointer();
end;

-- RING WRITE AND LAUNCH

rule "staging write"
  count_state(Pending) > 0
==>
var s: slot_t;
begin
  s := launch;
  while state[s] != Pending do s := (s + 1) % SLOTS; end;
  if s = launch & spilled = 0 & queue_count < QUEUE_DEPTH then
    state[s] := Queued;
    push_launch(s, record_id[s]);
  else
    state[s] := Waiting;
  end;
  update_launch_pointer();
  rename();
end;

rule "launch fetch"
  spilled = 0 & state[launch] = Waiting & queue_count < QUEUE_DEPTH
==>
begin
  state[launch] := Queued;
  push_launch(launch, record_id[launch]);
  update_launch_pointer();
  rename();
end;

-- DISPATCHER AND CONSUMERS

ruleset c: consumer_t do
rule "dispatcher launches a consumer wave"
  queue_count > 0 & consumer[c].state = Idle
==>
begin
  consumer[c].state := Holding;
  consumer[c].slot := queue[0].slot;
  consumer[c].expect := queue[0].id;
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue_count - 1 then queue[k] := queue[k + 1]; end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

rule "consumer read granted"
  consumer[c].state = Holding
==>
var s: slot_t;
begin
  consumer[c].state := Reading;
  s := consumer[c].slot;
  if state[s] = Queued then
    consumer[c].response := record_id[s];
    state[s] := Free;
    undefine record_id[s];
  else
    consumer[c].response := GARBAGE;
  end;
end;

rule "consumer receives a response"
  !isundefined(consumer[c].response)
==>
begin
  assert consumer[c].state = Reading "response that the consumer does not expect";
  assert consumer[c].response != GARBAGE "bad read of a launched slot";
  assert consumer[c].response = consumer[c].expect "consumer read the wrong record";
  undefine consumer[c];
  consumer[c].state := Idle;
end;
end;

-- SPILL

rule "spill read"
  queue_count = QUEUE_DEPTH
  & count_state(Waiting) >= HIGH_WATER
  & spilled < IMAGES
  & state[launch] = Waiting
==>
begin
  assert isundefined(image[spill_index].stage) & isundefined(memory[spill_index].id) "spill image overwritten";
  image[spill_index].id := record_id[launch];
  image[spill_index].stage := Writing;
  image[spill_index].sent := 0;
  image[spill_index].acked := 0;
  spill_index := (spill_index + 1) % IMAGES;
  spilled := spilled + 1;
  state[launch] := Free;
  undefine record_id[launch];
  update_launch_pointer();
end;

-- Beats leave in spill order, image after image.
rule "spill beat to the LSU"
  exists k: 0..IMAGES-1 do k < spilled & image[image_at(k)].sent < BEATS end
==>
var i: image_t; found: boolean;
begin
  found := false;
  for k: 0..IMAGES-1 do
    if !found & k < spilled then
      i := image_at(k);
      if image[i].sent < BEATS then
        image[i].sent := image[i].sent + 1;
        found := true;
      end;
    end;
  end;
end;

function written(i: image_t): beat_t;
begin
  if isundefined(memory[i].written) then return 0; end;
  return memory[i].written;
end;

-- The LSU writes the oldest beat in flight and pulses its acknowledgement,
-- which the buffer counts against its oldest image with a beat outstanding.
ruleset k: 0..IMAGES-1 do
rule "LSU writes a spill beat and acknowledges it"
  k < spilled
  & written(image_at(k)) < image[image_at(k)].sent
  & forall j: 0..IMAGES-1 do j < k -> written(image_at(j)) = image[image_at(j)].sent end
==>
var i: image_t; found: boolean;
begin
  i := image_at(k);
  if written(i) = 0 then
    memory[i].id := image[i].id;
    memory[i].written := 1;
  else
    memory[i].written := memory[i].written + 1;
  end;

  found := false;
  for m: 0..IMAGES-1 do
    if !found & m < spilled then
      i := image_at(m);
      if image[i].acked < image[i].sent then found := true; end;
    end;
  end;
  assert found & i = image_at(k) "acknowledgement that the buffer does not expect";
  image[i].acked := image[i].acked + 1;
  if image[i].acked = BEATS then image[i].stage := Acked; end;
end;
end;

-- FILL

rule "fill request"
  queue_count < QUEUE_DEPTH
  & exists k: 0..IMAGES-1 do
      k < spilled & image[image_at(k)].stage = Acked
      & forall j: 0..IMAGES-1 do j < k -> image[image_at(j)].stage != Acked & image[image_at(j)].stage != Writing end
    end
==>
var i: image_t; found: boolean;
begin
  found := false;
  for k: 0..IMAGES-1 do
    if !found & k < spilled then
      i := image_at(k);
      if image[i].stage = Acked then
        image[i].stage := Requested;
        found := true;
      end;
    end;
  end;
end;

-- Fills return in request order into the one fill register.  The three
-- fill beats are taken as one step.
rule "LSU returns a fill"
  spilled > 0 & image[fill_index].stage = Requested
==>
begin
  if written(fill_index) != BEATS then
    image[fill_index].id := GARBAGE;
  end;
  image[fill_index].stage := Loaded;
end;

ruleset s: slot_t do
rule "fill write"
  spilled > 0
  & image[fill_index].stage = Loaded
  & queue_count < QUEUE_DEPTH
  & state[s] = Free
==>
begin
  assert image[fill_index].id != GARBAGE "fill returned data that memory does not hold";
  state[s] := Queued;
  record_id[s] := image[fill_index].id;
  push_launch(s, image[fill_index].id);
  undefine image[fill_index];
  undefine memory[fill_index];
  fill_index := (fill_index + 1) % IMAGES;
  spilled := spilled - 1;
  rename();
end;
end;

startstate
begin
  for i: slot_t do
    state[i] := Free;
  end;
  undefine record_id;
  allocation := 0;
  launch := 0;
  undefine queue;
  queue_count := 0;
  undefine image;
  spill_index := 0;
  fill_index := 0;
  spilled := 0;
  undefine consumer;
  for c: consumer_t do
    consumer[c].state := Idle;
  end;
  undefine memory;
  next_id := 0;
  next_launch := 0;
end;

-- PROPERTIES

function arrival_order_ok(): boolean;
var expect_id: id_t; i: image_t; s: slot_t; span: 0..SLOTS; seen: 0..SLOTS;
begin
  expect_id := next_launch;
  for k: 0..IMAGES-1 do
    if k < spilled then
      i := image_at(k);
      if image[i].id != GARBAGE then
        if image[i].id != expect_id then return false; end;
      end;
      expect_id := (expect_id + 1) % IDS;
    end;
  end;
  if unlaunched() = 0 then
    return launch = allocation;
  end;
  span := (allocation + SLOTS - launch) % SLOTS;
  if span = 0 then span := SLOTS; end;
  s := launch;
  seen := 0;
  for k: 0..SLOTS-1 do
    if k < span then
      if state[s] = Pending | state[s] = Waiting then
        if record_id[s] != expect_id then return false; end;
        expect_id := (expect_id + 1) % IDS;
        seen := seen + 1;
      end;
      s := (s + 1) % SLOTS;
    end;
  end;
  return seen = unlaunched();
end;

invariant "pending and waiting records in [launch, allocation) in arrival order"
  arrival_order_ok();

invariant "each queued record is in the launch queue or held by one consumer"
  forall i: slot_t do
    state[i] = Queued ->
      (exists k: 0..QUEUE_DEPTH-1 do k < queue_count & queue[k].slot = i end
       | exists c: consumer_t do consumer[c].state != Idle & consumer[c].slot = i end)
  end
  & forall c: consumer_t do
      consumer[c].state = Holding
        -> state[consumer[c].slot] = Queued & record_id[consumer[c].slot] = consumer[c].expect
    end
  & forall c1: consumer_t do forall c2: consumer_t do
      (c1 != c2 & consumer[c1].state = Holding & consumer[c2].state = Holding)
        -> consumer[c1].slot != consumer[c2].slot
    end end;

invariant "fill reserve kept while records are spilled"
  spilled > 0 -> count_state(Free) + count_state(Queued) >= RESERVE;

liveness "buffer can always drain"
  spilled = 0 & count_state(Free) = SLOTS & queue_count = 0;

cover "more spilled records than the reserve, producers down to the reserve"
  spilled > RESERVE & count_state(Free) = RESERVE & unlaunched() > 0;

cover "fill request while a younger spill is in flight"
  exists k: 0..IMAGES-1 do k < spilled & image[image_at(k)].stage = Requested end
  & exists k: 0..IMAGES-1 do k < spilled & image[image_at(k)].stage = Writing end;
