const
  CORES: 2;
  TAGS: 2;
  QUADS: 1;
  PIXELS: 2;
  ACQUIRE_LIMIT: 1;
  POOL: 6;
  INPUT_DEPTH: 1;
  POSTED_DEPTH: 2 * PIXELS;
  WAITERS: CORES * TAGS - 1;
  NONOWNER_RELEASES: true;

type
  core_t: scalarset(CORES);
  tag_t: scalarset(TAGS);
  quad_t: scalarset(QUADS);
  pixel_t: 0..PIXELS-1;
  entry_t: 0..POOL-1;
  slot_t: 0..1;
  mask_t: array[pixel_t] of boolean;

  request_t: record
    acquire: boolean;
    core: core_t;
    tag: tag_t;
    quad: quad_t;
    mask: mask_t;
  end;

  owner_t: record
    core: core_t;
    tag: tag_t;
  end;

  wake_t: record
    core: core_t;
    tag: tag_t;
    mask: mask_t;
  end;

  pixel_word_t: record
    held: boolean;
    owner: owner_t;
    head: entry_t;
    tail: entry_t;
    list_valid: boolean;
  end;
  word_t: array[pixel_t] of pixel_word_t;

  waiter_entry_t: record
    next: entry_t;
    waiter: owner_t;
  end;

  posted_t: record
    entry: entry_t;
    value: waiter_entry_t;
  end;

  serial_pixel_t: record
    held: boolean;
    owner: owner_t;
    count: 0..WAITERS;
    waiters: array[0..WAITERS-1] of owner_t;
  end;
  serial_word_t: array[pixel_t] of serial_pixel_t;

  phase_t: enum { REGISTER, HOLD, UPDATE, POP, WRITE };

  operation_t: record
    request: request_t;
    phase: phase_t;
    follower: boolean;
    word: word_t;
    pops: mask_t;
    reading: 0..PIXELS;
    read_data: waiter_entry_t;
    freeing: array[entry_t] of boolean;
    expected: serial_word_t;
    expected_wakes: array[0..PIXELS-1] of wake_t;
    wake_count: 0..PIXELS;
    wakes_seen: 0..PIXELS;
  end;

  fragment_t: record
    busy: boolean;
    quad: quad_t;
    wanted: mask_t;
    granted: mask_t;
  end;

var
  memory: array[quad_t] of word_t;
  entries: array[entry_t] of waiter_entry_t;
  free_map: array[entry_t] of boolean;
  posted: array[0..POSTED_DEPTH-1] of posted_t;
  posted_count: 0..POSTED_DEPTH;
  busy: array[slot_t] of boolean;
  slots: array[slot_t] of operation_t;
  oldest: slot_t;
  input: array[0..INPUT_DEPTH-1] of request_t;
  input_count: 0..INPUT_DEPTH;
  serial: array[quad_t] of serial_word_t;
  fragments: array[core_t] of array[tag_t] of fragment_t;

-- common procedures

function mask_of(value: 0..(1 << PIXELS) - 1): mask_t;
var mask: mask_t;
begin
  for i: pixel_t do mask[i] := ((value >> i) & 1) = 1; end;
  return mask;
end;

function is_owner(pixel: pixel_word_t; core: core_t; tag: tag_t): boolean;
begin
  return pixel.held & pixel.owner.core = core & pixel.owner.tag = tag;
end;

function outstanding(core: core_t): 0..TAGS;
var total: 0..TAGS;
begin
  total := 0;
  for t: tag_t do
    if fragments[core][t].busy then
      if exists i: pixel_t do fragments[core][t].wanted[i] & !fragments[core][t].granted[i] end then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function fully_granted(core: core_t; tag: tag_t): boolean;
begin
  return fragments[core][tag].busy
       & forall i: pixel_t do fragments[core][tag].wanted[i] = fragments[core][tag].granted[i] end;
end;

-- waiter SRAM read with posted writes forwarded, newest first
function read_entry(entry: entry_t): waiter_entry_t;
var value: waiter_entry_t;
begin
  value := entries[entry];
  for k: 0..POSTED_DEPTH-1 do
    if k < posted_count then
      if posted[k].entry = entry then value := posted[k].value; end;
    end;
  end;
  return value;
end;

procedure allocate(var entry: entry_t);
begin
  for e: entry_t do
    if free_map[e] then
      free_map[e] := false;
      undefine entries[e];
      entry := e;
      return;
    end;
  end;
  error "waiter pool empty in the pipeline";
end;

procedure post(entry: entry_t; value: waiter_entry_t);
begin
  assert posted_count < POSTED_DEPTH "posted waiter writes overflow";
  posted[posted_count].entry := entry;
  posted[posted_count].value := value;
  posted_count := posted_count + 1;
end;

-- what the serial model says the words look like
function view(word: word_t): serial_word_t;
var result: serial_word_t;
var entry: entry_t;
var value: waiter_entry_t;
begin
  for i: pixel_t do
    result[i].held := word[i].held;
    result[i].count := 0;
    undefine result[i].owner;
    undefine result[i].waiters;
    if word[i].held then result[i].owner := word[i].owner; end;
    if word[i].list_valid then
      entry := word[i].head;
      while entry != word[i].tail do
        value := read_entry(entry);
        assert result[i].count < WAITERS "waiter list does not reach its tail";
        result[i].waiters[result[i].count] := value.waiter;
        result[i].count := result[i].count + 1;
        entry := value.next;
      end;
    end;
  end;
  return result;
end;

function linked(entry: entry_t): boolean;
var e: entry_t;
var value: waiter_entry_t;
begin
  for q: quad_t do
    for i: pixel_t do
      if memory[q][i].list_valid then
        e := memory[q][i].head;
        while e != memory[q][i].tail do
          if e = entry then return true; end;
          value := read_entry(e);
          e := value.next;
        end;
        if e = entry then return true; end;
      end;
    end;
  end;
  return false;
end;

function agrees(word: word_t; expected: serial_word_t): boolean;
var seen: serial_word_t;
begin
  seen := view(word);
  return seen = expected;
end;

-- serial reference, applied when an operation is issued

procedure expect_wake(var operation: operation_t; core: core_t; tag: tag_t; mask: mask_t);
begin
  operation.expected_wakes[operation.wake_count].core := core;
  operation.expected_wakes[operation.wake_count].tag := tag;
  operation.expected_wakes[operation.wake_count].mask := mask;
  operation.wake_count := operation.wake_count + 1;
end;

procedure serial_perform(var operation: operation_t);
var request: request_t;
var pixel: serial_pixel_t;
var taken: mask_t;
var one: mask_t;
begin
  request := operation.request;
  operation.wake_count := 0;
  for i: pixel_t do
    taken[i] := false;
    pixel := serial[request.quad][i];
    if request.mask[i] then
      if request.acquire then
        if !pixel.held then
          pixel.held := true;
          pixel.owner.core := request.core;
          pixel.owner.tag := request.tag;
          taken[i] := true;
        elsif pixel.owner.core = request.core & pixel.owner.tag = request.tag then
          taken[i] := true;
        else
          pixel.waiters[pixel.count].core := request.core;
          pixel.waiters[pixel.count].tag := request.tag;
          pixel.count := pixel.count + 1;
        end;
      elsif pixel.held & pixel.owner.core = request.core & pixel.owner.tag = request.tag then
        if pixel.count = 0 then
          pixel.held := false;
          undefine pixel.owner;
        else
          pixel.owner := pixel.waiters[0];
          for k: 0..WAITERS-2 do
            if k + 1 < pixel.count then pixel.waiters[k] := pixel.waiters[k + 1]; end;
          end;
          pixel.count := pixel.count - 1;
          undefine pixel.waiters[pixel.count];
          for j: pixel_t do one[j] := (j = i); end;
          expect_wake(operation, pixel.owner.core, pixel.owner.tag, one);
        end;
      end;
    end;
    serial[request.quad][i] := pixel;
  end;
  if request.acquire & exists i: pixel_t do taken[i] end then
    expect_wake(operation, request.core, request.tag, taken);
  end;
  operation.expected := serial[request.quad];
end;

-- wakes leave the bank and reach the core at once

procedure wake(var operation: operation_t; core: core_t; tag: tag_t; mask: mask_t);
var fragment: fragment_t;
begin
  assert operation.wakes_seen < operation.wake_count "wake that the serial order does not make";
  assert operation.expected_wakes[operation.wakes_seen].core = core
       & operation.expected_wakes[operation.wakes_seen].tag = tag
       & operation.expected_wakes[operation.wakes_seen].mask = mask
       "wake differs from the serial order";
  operation.wakes_seen := operation.wakes_seen + 1;

  fragment := fragments[core][tag];
  if !fragment.busy then error "wake for a fragment that waits for nothing"; end;
  for i: pixel_t do
    if mask[i] then
      if !fragment.wanted[i] | fragment.granted[i] then
        error "wake for a pixel that was not waited for";
      end;
      fragment.granted[i] := true;
    end;
  end;
  fragments[core][tag] := fragment;
end;

-- pipeline steps

procedure update_acquire(var operation: operation_t);
var request: request_t;
var pixel: pixel_word_t;
var taken: mask_t;
var entry: entry_t;
var spare: entry_t;
var value: waiter_entry_t;
begin
  request := operation.request;
  for i: pixel_t do
    taken[i] := false;
    if request.mask[i] then
      pixel := operation.word[i];
      if !pixel.held then
        pixel.held := true;
        pixel.owner.core := request.core;
        pixel.owner.tag := request.tag;
        taken[i] := true;
      elsif is_owner(pixel, request.core, request.tag) then
        taken[i] := true;
      else
        if pixel.list_valid then
          entry := pixel.tail;
        else
          allocate(entry);
          pixel.head := entry;
        end;
        allocate(spare);
        value.next := spare;
        value.waiter.core := request.core;
        value.waiter.tag := request.tag;
        post(entry, value);
        pixel.tail := spare;
        pixel.list_valid := true;
      end;
      operation.word[i] := pixel;
    end;
  end;
  if exists i: pixel_t do taken[i] end then
    wake(operation, request.core, request.tag, taken);
  end;
end;

procedure start_read(var operation: operation_t; pixel: pixel_t);
begin
  operation.reading := pixel;
  operation.pops[pixel] := false;
  operation.read_data := read_entry(operation.word[pixel].head);
end;

procedure pop_registered(var operation: operation_t);
var i: pixel_t;
var pixel: pixel_word_t;
var one: mask_t;
begin
  i := operation.reading;
  pixel := operation.word[i];
  operation.freeing[pixel.head] := true;
  pixel.owner := operation.read_data.waiter;
  if operation.read_data.next = pixel.tail then
    operation.freeing[pixel.tail] := true;
    pixel.list_valid := false;
    undefine pixel.head;
    undefine pixel.tail;
  else
    pixel.head := operation.read_data.next;
  end;
  operation.word[i] := pixel;
  operation.reading := PIXELS;
  undefine operation.read_data;
  for j: pixel_t do one[j] := (j = i); end;
  wake(operation, pixel.owner.core, pixel.owner.tag, one);
end;

procedure write_word(s: slot_t);
var other: slot_t;
begin
  memory[slots[s].request.quad] := slots[s].word;
  for e: entry_t do
    if slots[s].freeing[e] then
      free_map[e] := true;
      undefine entries[e];
    end;
  end;
  assert agrees(slots[s].word, slots[s].expected) "state word differs from the serial order";
  assert slots[s].wakes_seen = slots[s].wake_count "wake missing";

  -- the in-flight register feeds a follower on the same quad
  other := 1 - s;
  if busy[other] & slots[other].follower then
    slots[other].word := slots[s].word;
    slots[other].follower := false;
  end;
  busy[s] := false;
  undefine slots[s];
  oldest := busy[other] ? other : 0;
end;

procedure pop_step(s: slot_t; var state_port: boolean; var waiter_port: boolean);
var registered: boolean;
var first: 0..PIXELS;
begin
  registered := slots[s].reading < PIXELS;
  if registered then pop_registered(slots[s]); end;
  first := PIXELS;
  for i: pixel_t do
    if slots[s].pops[i] & first = PIXELS then first := i; end;
  end;

  if first < PIXELS then
    if !waiter_port then
      waiter_port := true;
      start_read(slots[s], first);
    end;
  elsif registered | state_port then
    slots[s].phase := WRITE;
  else
    state_port := true;
    write_word(s);
  end;
end;

procedure step(s: slot_t; var state_port: boolean; var waiter_port: boolean);
var request: request_t;
begin
  request := slots[s].request;
  switch slots[s].phase
  case REGISTER, HOLD:
    if slots[s].follower then slots[s].phase := HOLD; else slots[s].phase := UPDATE; end;

  case UPDATE:
    if request.acquire then
      if !state_port then
        state_port := true;
        update_acquire(slots[s]);
        write_word(s);
      end;
    else
      for i: pixel_t do
        slots[s].pops[i] := false;
        if request.mask[i] & is_owner(slots[s].word[i], request.core, request.tag) then
          if slots[s].word[i].list_valid then
            slots[s].pops[i] := true;
          else
            slots[s].word[i].held := false;
            undefine slots[s].word[i].owner;
          end;
        end;
      end;
      slots[s].phase := POP;
      pop_step(s, state_port, waiter_port);
    end;

  case POP:
    pop_step(s, state_port, waiter_port);

  case WRITE:
    if !state_port then
      state_port := true;
      write_word(s);
    end;
  end;
end;

procedure issue(s: slot_t);
var other: slot_t;
begin
  other := 1 - s;
  busy[s] := true;
  slots[s].request := input[0];
  for k: 0..INPUT_DEPTH-1 do
    if k + 1 < input_count then input[k] := input[k + 1]; end;
  end;
  input_count := input_count - 1;
  undefine input[input_count];

  slots[s].phase := REGISTER;
  slots[s].follower := busy[other] & slots[other].request.quad = slots[s].request.quad;
  if !slots[s].follower then slots[s].word := memory[slots[s].request.quad]; end;
  slots[s].reading := PIXELS;
  for e: entry_t do slots[s].freeing[e] := false; end;
  slots[s].wakes_seen := 0;
  serial_perform(slots[s]);
  if !busy[other] then oldest := s; end;
end;

procedure edge();
var state_port: boolean;
var waiter_port: boolean;
var younger: slot_t;
begin
  state_port := false;
  waiter_port := false;
  younger := 1 - oldest;
  if busy[oldest] then step(oldest, state_port, waiter_port); end;
  if busy[younger] then step(younger, state_port, waiter_port); end;

  if !state_port & input_count > 0 then
    if !busy[0] then issue(0); elsif !busy[1] then issue(1); end;
  end;

  -- a write that drains into a freed entry leaves it undefined, as it is never read
  if !waiter_port & posted_count > 0 then
    if free_map[posted[0].entry] then
      undefine entries[posted[0].entry];
    else
      entries[posted[0].entry] := posted[0].value;
    end;
    for k: 0..POSTED_DEPTH-2 do
      if k + 1 < posted_count then posted[k] := posted[k + 1]; end;
    end;
    posted_count := posted_count - 1;
    undefine posted[posted_count];
  end;
end;

startstate
begin
  for q: quad_t do
    for i: pixel_t do
      memory[q][i].held := false;
      memory[q][i].list_valid := false;
      undefine memory[q][i].owner;
      undefine memory[q][i].head;
      undefine memory[q][i].tail;
      serial[q][i].held := false;
      serial[q][i].count := 0;
      undefine serial[q][i].owner;
      undefine serial[q][i].waiters;
    end;
  end;
  for e: entry_t do
    free_map[e] := true;
    undefine entries[e];
  end;
  undefine posted;
  posted_count := 0;
  for s: slot_t do busy[s] := false; end;
  undefine slots;
  oldest := 0;
  undefine input;
  input_count := 0;
  for c: core_t do
    for t: tag_t do
      fragments[c][t].busy := false;
      undefine fragments[c][t].quad;
      undefine fragments[c][t].wanted;
      undefine fragments[c][t].granted;
    end;
  end;
end;

-- cores, through the slice queue

procedure enqueue(acquire: boolean; c: core_t; t: tag_t; q: quad_t; mask: mask_t);
begin
  input[input_count].acquire := acquire;
  input[input_count].core := c;
  input[input_count].tag := t;
  input[input_count].quad := q;
  input[input_count].mask := mask;
  input_count := input_count + 1;
end;

ruleset c: core_t; t: tag_t; q: quad_t; value: 1..(1 << PIXELS) - 1 do
  rule "core sends acquire"
    input_count < INPUT_DEPTH & !fragments[c][t].busy & outstanding(c) < ACQUIRE_LIMIT
  ==>
  begin
    enqueue(true, c, t, q, mask_of(value));
    fragments[c][t].busy := true;
    fragments[c][t].quad := q;
    fragments[c][t].wanted := mask_of(value);
    fragments[c][t].granted := mask_of(0);
  end;

  rule "core sends release without owning"
    NONOWNER_RELEASES & input_count < INPUT_DEPTH & !fragments[c][t].busy
  ==>
  begin
    enqueue(false, c, t, q, mask_of(value));
  end;
end;

ruleset c: core_t; t: tag_t do
  rule "core sends release"
    input_count < INPUT_DEPTH & fully_granted(c, t)
  ==>
  begin
    enqueue(false, c, t, fragments[c][t].quad, fragments[c][t].wanted);
    fragments[c][t].busy := false;
    undefine fragments[c][t].quad;
    undefine fragments[c][t].wanted;
    undefine fragments[c][t].granted;
  end;
end;

rule "clock edge"
  busy[0] | busy[1] | input_count > 0 | posted_count > 0
==>
begin
  edge();
end;

-- properties

invariant "owners agree with the serial order"
  forall c: core_t do forall t: tag_t do forall i: pixel_t do
    (fragments[c][t].busy & fragments[c][t].granted[i])
    -> (serial[fragments[c][t].quad][i].held
        & serial[fragments[c][t].quad][i].owner.core = c
        & serial[fragments[c][t].quad][i].owner.tag = t)
  end end end;

invariant "idle bank matches the serial order"
  (busy[0] | busy[1]) | forall q: quad_t do agrees(memory[q], serial[q]) end;

invariant "free map holds exactly the unlinked entries"
  (busy[0] | busy[1]) | forall e: entry_t do free_map[e] = !linked(e) end;

liveness "every waiter is woken"
  !busy[0] & !busy[1] & input_count = 0
  & forall q: quad_t do forall i: pixel_t do serial[q][i].count = 0 end end;
