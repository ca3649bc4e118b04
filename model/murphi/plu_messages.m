const
  CORES: 2;
  TAGS: 2;
  QUADS: 2;
  PIXELS: 2;
  ACQUIRE_RULE: true;
  ACQUIRE_LIMIT: 1;
  POOL: 8;
  SKID_DEPTH: 2;
  LINK_DEPTH: 2;
  QUEUE_DEPTH: 3;
  CREDIT_RESERVE: 2;
  WAKE_DEPTH: 2;
  WAITERS: CORES * TAGS - 1;

type
  core_t: scalarset(CORES);
  tag_t: scalarset(TAGS);
  quad_t: scalarset(QUADS);
  pixel_t: 0..PIXELS-1;
  mask_t: array[pixel_t] of boolean;

  request_t: record
    acquire: boolean;
    core: core_t;
    tag: tag_t;
    quad: quad_t;
    mask: mask_t;
  end;

  wake_t: record
    core: core_t;
    tag: tag_t;
    mask: mask_t;
  end;

  fragment_t: record
    busy: boolean;
    quad: quad_t;
    wanted: mask_t;
    granted: mask_t;
  end;

  waiter_t: record
    core: core_t;
    tag: tag_t;
  end;

  pixel_state_t: record
    held: boolean;
    owner: waiter_t;
    count: 0..WAITERS;
    waiters: array[0..WAITERS-1] of waiter_t;
  end;

  skid_t: record
    count: 0..SKID_DEPTH;
    entries: array[0..SKID_DEPTH-1] of request_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    entries: array[0..LINK_DEPTH-1] of request_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    entries: array[0..QUEUE_DEPTH-1] of request_t;
  end;

  wakes_t: record
    count: 0..WAKE_DEPTH;
    entries: array[0..WAKE_DEPTH-1] of wake_t;
  end;

var
  fragments: array[core_t] of array[tag_t] of fragment_t;
  skid: array[core_t] of skid_t;
  link: link_t;
  queue: queue_t;
  pixels: array[quad_t] of array[pixel_t] of pixel_state_t;
  wakes: wakes_t;
  pool_short: boolean;

-- common procedures

function mask_of(value: 0..(1 << PIXELS) - 1): mask_t;
var mask: mask_t;
begin
  for i: pixel_t do
    mask[i] := ((value >> i) & 1) = 1;
  end;
  return mask;
end;

function mask_empty(mask: mask_t): boolean;
begin
  return forall i: pixel_t do !mask[i] end;
end;

function mask_count(mask: mask_t): 0..PIXELS;
var total: 0..PIXELS;
begin
  total := 0;
  for i: pixel_t do
    if mask[i] then total := total + 1; end;
  end;
  return total;
end;

function same_waiter(core: core_t; tag: tag_t; waiter: waiter_t): boolean;
begin
  return waiter.core = core & waiter.tag = tag;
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

function entries_used(): 0..QUADS * PIXELS * (WAITERS + 1);
var total: 0..QUADS * PIXELS * (WAITERS + 1);
begin
  total := 0;
  for q: quad_t do
    for i: pixel_t do
      if pixels[q][i].count > 0 then total := total + pixels[q][i].count + 1; end;
    end;
  end;
  return total;
end;

function need(request: request_t): 0..2 * PIXELS;
var total: 0..2 * PIXELS;
begin
  total := 0;
  for i: pixel_t do
    if request.mask[i] & pixels[request.quad][i].held
       & !same_waiter(request.core, request.tag, pixels[request.quad][i].owner) then
      total := total + (pixels[request.quad][i].count > 0 ? 1 : 2);
    end;
  end;
  return total;
end;

function wakes_made(request: request_t): 0..PIXELS;
begin
  return request.acquire ? 1 : mask_count(request.mask);
end;

-- bank

procedure send_wake(core: core_t; tag: tag_t; mask: mask_t);
begin
  assert wakes.count < WAKE_DEPTH "wake buffer overflow";
  wakes.entries[wakes.count].core := core;
  wakes.entries[wakes.count].tag := tag;
  wakes.entries[wakes.count].mask := mask;
  wakes.count := wakes.count + 1;
end;

procedure perform_acquire(request: request_t);
var taken: mask_t;
var pixel: pixel_state_t;
begin
  for i: pixel_t do
    taken[i] := false;
    if request.mask[i] then
      pixel := pixels[request.quad][i];
      if !pixel.held then
        pixel.held := true;
        pixel.owner.core := request.core;
        pixel.owner.tag := request.tag;
        taken[i] := true;
      elsif same_waiter(request.core, request.tag, pixel.owner) then
        taken[i] := true;
      else
        assert pixel.count < WAITERS "waiter list overflow";
        pixel.waiters[pixel.count].core := request.core;
        pixel.waiters[pixel.count].tag := request.tag;
        pixel.count := pixel.count + 1;
      end;
      pixels[request.quad][i] := pixel;
    end;
  end;
  if !mask_empty(taken) then
    send_wake(request.core, request.tag, taken);
  end;
end;

procedure perform_release(request: request_t);
var pixel: pixel_state_t;
var woken: mask_t;
begin
  for i: pixel_t do
    if request.mask[i] then
      pixel := pixels[request.quad][i];
      assert pixel.held & same_waiter(request.core, request.tag, pixel.owner)
        "release of a pixel that the releaser does not own";
      if pixel.count = 0 then
        undefine pixel.owner;
        pixel.held := false;
      else
        pixel.owner := pixel.waiters[0];
        assert !same_waiter(request.core, request.tag, pixel.owner) "wake to the releaser";
        for k: 0..WAITERS-2 do
          if k + 1 < pixel.count then
            pixel.waiters[k] := pixel.waiters[k + 1];
          end;
        end;
        pixel.count := pixel.count - 1;
        undefine pixel.waiters[pixel.count];
        for j: pixel_t do woken[j] := (j = i); end;
        send_wake(pixel.owner.core, pixel.owner.tag, woken);
      end;
      pixels[request.quad][i] := pixel;
    end;
  end;
end;

procedure perform(position: 0..QUEUE_DEPTH-1);
var request: request_t;
begin
  request := queue.entries[position];
  for k: 0..QUEUE_DEPTH-2 do
    if k >= position & k + 1 < queue.count then
      queue.entries[k] := queue.entries[k + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entries[queue.count];

  if request.acquire then
    perform_acquire(request);
  else
    perform_release(request);
  end;
end;

-- the oldest release that no older request of its own port to its quad precedes
function release_to_pass(): 0..QUEUE_DEPTH;
begin
  for position: 1..QUEUE_DEPTH-1 do
    if position < queue.count then
      if !queue.entries[position].acquire
         & forall older: 0..QUEUE_DEPTH-1 do
             older >= position | queue.entries[older].core != queue.entries[position].core
             | queue.entries[older].quad != queue.entries[position].quad
           end then
        return position;
      end;
    end;
  end;
  return QUEUE_DEPTH;
end;

-- a release may stay behind an older acquire of its own port, of any quad,
-- because the skid buffer is first-in first-out
function release_blocked(core: core_t): boolean;
var acquire_seen: boolean;
begin
  acquire_seen := false;
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue.count & queue.entries[k].core = core then
      if queue.entries[k].acquire then
        acquire_seen := true;
      elsif !acquire_seen then
        return false;
      end;
    end;
  end;
  for k: 0..LINK_DEPTH-1 do
    if k < link.count & link.entries[k].core = core then
      if link.entries[k].acquire then
        acquire_seen := true;
      elsif !acquire_seen then
        return false;
      end;
    end;
  end;
  for k: 0..SKID_DEPTH-1 do
    if k < skid[core].count then
      if skid[core].entries[k].acquire then
        acquire_seen := true;
      elsif !acquire_seen then
        return false;
      end;
    end;
  end;
  return acquire_seen | !exists t: tag_t do fully_granted(core, t) end;
end;

function quiet(): boolean;
begin
  return queue.count = 0 & link.count = 0 & wakes.count = 0
       & forall c: core_t do skid[c].count = 0 end
       & forall q: quad_t do forall i: pixel_t do pixels[q][i].count = 0 end end;
end;

startstate
begin
  for c: core_t do
    for t: tag_t do
      fragments[c][t].busy := false;
      undefine fragments[c][t].quad;
      undefine fragments[c][t].wanted;
      undefine fragments[c][t].granted;
    end;
    skid[c].count := 0;
    undefine skid[c].entries;
  end;
  link.count := 0;
  undefine link.entries;
  queue.count := 0;
  undefine queue.entries;
  wakes.count := 0;
  undefine wakes.entries;
  for q: quad_t do
    for i: pixel_t do
      pixels[q][i].held := false;
      undefine pixels[q][i].owner;
      pixels[q][i].count := 0;
      undefine pixels[q][i].waiters;
    end;
  end;
  pool_short := false;
end;

-- cores

ruleset c: core_t; t: tag_t; q: quad_t; value: 1..(1 << PIXELS) - 1 do
  rule "core sends acquire"
    !fragments[c][t].busy & skid[c].count < SKID_DEPTH
    & (!ACQUIRE_RULE | outstanding(c) < ACQUIRE_LIMIT)
  ==>
  var request: request_t;
  begin
    request.acquire := true;
    request.core := c;
    request.tag := t;
    request.quad := q;
    request.mask := mask_of(value);
    skid[c].entries[skid[c].count] := request;
    skid[c].count := skid[c].count + 1;
    fragments[c][t].busy := true;
    fragments[c][t].quad := q;
    fragments[c][t].wanted := request.mask;
    fragments[c][t].granted := mask_of(0);
  end;
end;

ruleset c: core_t; t: tag_t do
  rule "core sends release"
    fully_granted(c, t) & skid[c].count < SKID_DEPTH
  ==>
  var request: request_t;
  begin
    request.acquire := false;
    request.core := c;
    request.tag := t;
    request.quad := fragments[c][t].quad;
    request.mask := fragments[c][t].wanted;
    skid[c].entries[skid[c].count] := request;
    skid[c].count := skid[c].count + 1;
    fragments[c][t].busy := false;
    undefine fragments[c][t].quad;
    undefine fragments[c][t].wanted;
    undefine fragments[c][t].granted;
  end;
end;

rule "core takes wake"
  wakes.count > 0
==>
var wake: wake_t;
var fragment: fragment_t;
begin
  wake := wakes.entries[0];
  for k: 0..WAKE_DEPTH-2 do
    if k + 1 < wakes.count then wakes.entries[k] := wakes.entries[k + 1]; end;
  end;
  wakes.count := wakes.count - 1;
  undefine wakes.entries[wakes.count];

  fragment := fragments[wake.core][wake.tag];
  if !fragment.busy | mask_empty(wake.mask) then
    error "wake for a fragment that waits for nothing";
  end;
  for i: pixel_t do
    if wake.mask[i] then
      if !fragment.wanted[i] | fragment.granted[i] then
        error "wake for a pixel that was not waited for";
      end;
      fragment.granted[i] := true;
    end;
  end;
  fragments[wake.core][wake.tag] := fragment;
end;

-- top: skid buffer to link buffer, in any order between ports

-- credits equal the queue places that neither the queue nor the link buffer
-- holds, so a credit is taken on admission and returns as an entry leaves
function credits(): 0..QUEUE_DEPTH;
begin
  return QUEUE_DEPTH - queue.count - link.count;
end;

ruleset c: core_t do
  rule "skid buffer to link buffer"
    skid[c].count > 0 & link.count < LINK_DEPTH
    & credits() > (skid[c].entries[0].acquire ? CREDIT_RESERVE : 0)
  ==>
  begin
    link.entries[link.count] := skid[c].entries[0];
    link.count := link.count + 1;
    for k: 0..SKID_DEPTH-2 do
      if k + 1 < skid[c].count then skid[c].entries[k] := skid[c].entries[k + 1]; end;
    end;
    skid[c].count := skid[c].count - 1;
    undefine skid[c].entries[skid[c].count];
  end;
end;

-- every entry of the link buffer holds a credit
rule "link to slice queue"
  link.count > 0
==>
begin
  assert queue.count < QUEUE_DEPTH "slice queue overflow";
  queue.entries[queue.count] := link.entries[0];
  queue.count := queue.count + 1;
  for k: 0..LINK_DEPTH-2 do
    if k + 1 < link.count then link.entries[k] := link.entries[k + 1]; end;
  end;
  link.count := link.count - 1;
  undefine link.entries[link.count];
end;

-- bank

rule "bank performs oldest"
  queue.count > 0
  & (!queue.entries[0].acquire | need(queue.entries[0]) <= POOL - entries_used())
  & WAKE_DEPTH - wakes.count >= wakes_made(queue.entries[0])
==>
begin
  perform(0);
end;

rule "bank passes a short acquire"
  queue.count > 0 & queue.entries[0].acquire
  & need(queue.entries[0]) > POOL - entries_used()
  & release_to_pass() < QUEUE_DEPTH
  & WAKE_DEPTH - wakes.count >= wakes_made(queue.entries[release_to_pass()])
==>
begin
  pool_short := true;
  perform(release_to_pass());
end;

-- properties

invariant "one owner per pixel"
  forall c: core_t do forall t: tag_t do forall i: pixel_t do
    (fragments[c][t].busy & fragments[c][t].granted[i])
    -> (pixels[fragments[c][t].quad][i].held
        & same_waiter(c, t, pixels[fragments[c][t].quad][i].owner))
  end end end;

invariant "no pool short under the acquire rule"
  ACQUIRE_RULE
  -> !(queue.count > 0 & queue.entries[0].acquire
       & need(queue.entries[0]) > POOL - entries_used());

invariant "pool within its entries"
  entries_used() <= POOL;

invariant "waiters are waiting fragments"
  forall q: quad_t do forall i: pixel_t do forall k: 0..WAITERS-1 do
    k < pixels[q][i].count
    -> (fragments[pixels[q][i].waiters[k].core][pixels[q][i].waiters[k].tag].busy
        & fragments[pixels[q][i].waiters[k].core][pixels[q][i].waiters[k].tag].quad = q
        & !fragments[pixels[q][i].waiters[k].core][pixels[q][i].waiters[k].tag].granted[i])
  end end end;

liveness "every waiter is woken"
  !ACQUIRE_RULE | quiet();

liveness "every release not held by its own port is performed"
  ACQUIRE_RULE | forall c: core_t do release_blocked(c) end;

cover "pool short without the acquire rule"
  ACQUIRE_RULE | pool_short;
