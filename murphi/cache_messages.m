-- ----------------------------------------------------------------------------
-- cache_messages.m : lookup, fill engine and queue head messages
-- ----------------------------------------------------------------------------

-- ---------------------------------------------------------------- sizes
const
  WAYS          : 2;
  LANES         : 2;
  BLOCKS        : 3;
  BEATS         : 2;
  FILL_SLOTS    : 2;
  QUEUE_DEPTH   : 2;
  ENQUEUE_SLOTS : 1;
  STATUS_SLOTS  : 2;
  RELEASE_SLOTS : 2;
  MAX_REFS      : (QUEUE_DEPTH + ENQUEUE_SLOTS) * LANES;

-- ---------------------------------------------------------------- types
type
  way_t          : 0..WAYS - 1;
  lane_t         : 0..LANES - 1;
  block_t        : scalarset (BLOCKS);
  beat_t         : 0..BEATS - 1;
  refs_t         : 0..MAX_REFS;
  ahead_t        : 0..QUEUE_DEPTH + ENQUEUE_SLOTS - 1;

  way_state_t    : enum { WAY_INVALID, WAY_FILLING, WAY_RESIDENT };
  lookup_state_t : enum { LOOKUP_RUNNING, LOOKUP_DRAINING, LOOKUP_WAITING };
  status_kind_t  : enum { FILL_ERROR, FILL_DONE };
  response_t     : enum { OKAY, SLVERR };

  tag_t : record
    state      : way_state_t;
    error_flag : boolean;
    block      : block_t;
    refs       : refs_t;
  end;

  queue_vertex_t : record
    active : boolean;
    read   : boolean;
    way    : way_t;
    block  : block_t;
  end;

  entry_t : record
    ahead        : ahead_t;
    vertex_error : boolean;
    vertex       : array [lane_t] of queue_vertex_t;
  end;

  fill_request_t : record
    way   : way_t;
    block : block_t;
  end;

  beat_message_t : record
    block    : block_t;
    response : response_t;
    last     : boolean;
  end;

  status_message_t : record
    kind : status_kind_t;
    way  : way_t;
  end;

-- ---------------------------------------------------------------- state
var
  -- tags and banks
  tags              : array [way_t] of tag_t;
  data              : array [way_t] of block_t;
  fill_failed       : array [way_t] of boolean;

  -- lookup and register file
  lookup_state      : lookup_state_t;
  invalidate_busy   : boolean;
  request_sent      : boolean;
  done_sent         : boolean;

  -- lookup to fill engine
  requests          : array [0..FILL_SLOTS - 1] of fill_request_t;
  request_count     : 0..FILL_SLOTS;

  -- fill engine
  outstanding       : array [0..FILL_SLOTS - 1] of fill_request_t;
  outstanding_count : 0..FILL_SLOTS;

  -- AXI read, ARID 1
  reads             : array [0..FILL_SLOTS - 1] of block_t;
  read_count        : 0..FILL_SLOTS;
  read_beat         : beat_t;
  beat_valid        : boolean;
  beat              : beat_message_t;

  -- fill engine to tags
  status            : array [0..STATUS_SLOTS - 1] of status_message_t;
  status_count      : 0..STATUS_SLOTS;

  -- lookup to pending queue
  enqueues          : array [0..ENQUEUE_SLOTS - 1] of entry_t;
  enqueue_count     : 0..ENQUEUE_SLOTS;

  -- pending queue
  queue             : array [0..QUEUE_DEPTH - 1] of entry_t;
  queue_count       : 0..QUEUE_DEPTH;

  -- queue head to tags
  releases          : array [0..RELEASE_SLOTS - 1] of way_t;
  release_count     : 0..RELEASE_SLOTS;

-- ---------------------------------------------------------------- helpers
procedure clear_way (w : way_t);
begin
  tags[w].state      := WAY_INVALID;
  tags[w].error_flag := false;
  undefine tags[w].block;
  undefine data[w];
  fill_failed[w] := false;
end;

function free_way_count () : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : way_t do
    if tags[w].state != WAY_FILLING & tags[w].refs = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function entry_references (e : entry_t; w : way_t) : refs_t;
var n : refs_t;
begin
  n := 0;
  for l : lane_t do
    if e.vertex[l].active & !e.vertex[l].read & e.vertex[l].way = w then
      n := n + 1;
    end;
  end;
  return n;
end;

function references_held (w : way_t) : refs_t;
var n : refs_t;
begin
  n := 0;
  for i : 0..ENQUEUE_SLOTS - 1 do
    if i < enqueue_count then n := n + entry_references(enqueues[i], w); end;
  end;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < queue_count then n := n + entry_references(queue[i], w); end;
  end;
  for i : 0..RELEASE_SLOTS - 1 do
    if i < release_count & releases[i] = w then n := n + 1; end;
  end;
  return n;
end;

function entry_owns_ways (e : entry_t) : boolean;
begin
  for l : lane_t do
    if e.vertex[l].active & !e.vertex[l].read then
      if tags[e.vertex[l].way].state = WAY_INVALID | tags[e.vertex[l].way].block != e.vertex[l].block then
        return false;
      end;
    end;
  end;
  return true;
end;

function hit_way (b : block_t) : 0..WAYS;
begin
  for w : way_t do
    if tags[w].state != WAY_INVALID then
      if tags[w].block = b then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

procedure send_status (k : status_kind_t; w : way_t);
begin
  assert status_count < STATUS_SLOTS "fill status channel overflow";
  status[status_count].kind := k;
  status[status_count].way  := w;
  status_count := status_count + 1;
end;

-- ---------------------------------------------------------------- lookup
-- A triangle is resolved in one step: compare, hits, allocation of a way
-- that is neither referenced nor filling, fill requests and the enqueue. It
-- waits when the pending queue or the fill slots are full or no way is free.
function new_ways (block0 : block_t; block1 : block_t; second : boolean) : 0..LANES;
var n : 0..LANES;
begin
  n := 0;
  if hit_way(block0) = WAYS then n := n + 1; end;
  if second & block1 != block0 & hit_way(block1) = WAYS then n := n + 1; end;
  return n;
end;

-- A way that another vertex of the triangle hits is not free, even at refs 0.
function free_ways_left (block0 : block_t; block1 : block_t; second : boolean) : 0..WAYS;
var n : 0..WAYS;
begin
  n := 0;
  for w : way_t do
    if tags[w].state = WAY_INVALID then
      n := n + 1;
    elsif tags[w].state = WAY_RESIDENT & tags[w].refs = 0 then
      if tags[w].block != block0 & !(second & tags[w].block = block1) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

ruleset block0 : block_t; block1 : block_t; second : boolean; victim : way_t do
rule "lookup triangle"
  lookup_state != LOOKUP_WAITING &
  enqueue_count < ENQUEUE_SLOTS &
  queue_count + enqueue_count < QUEUE_DEPTH &
  (second | block0 = block1) &
  new_ways(block0, block1, second) <= free_ways_left(block0, block1, second) &
  outstanding_count + request_count + new_ways(block0, block1, second) <= FILL_SLOTS &
  (victim = 0 | (new_ways(block0, block1, second) > 0 & free_way_count() = WAYS))
==>
var
  entry  : entry_t;
  way    : 0..WAYS;
  chosen : way_t;
  found  : boolean;
begin
  undefine entry;
  entry.ahead        := queue_count + enqueue_count;
  entry.vertex_error := false;
  entry.vertex[0].active := true;
  entry.vertex[0].block  := block0;
  entry.vertex[1].active := second;
  if second then
    entry.vertex[1].block := block1;
  end;

  for l : lane_t do
    alias v : entry.vertex[l] do
      if v.active then
        way := hit_way(v.block);
        if way = WAYS then
          found := false;
          for w : way_t do
            if tags[w].state != WAY_FILLING & tags[w].refs = 0 then
              if !found | w = victim then
                found  := true;
                chosen := w;
              end;
            end;
          end;
          assert found "no free way after the free count";
          clear_way(chosen);
          tags[chosen].state := WAY_FILLING;
          tags[chosen].block := v.block;
          requests[request_count].way   := chosen;
          requests[request_count].block := v.block;
          request_count := request_count + 1;
          way := chosen;
        end;
        tags[way].refs := tags[way].refs + 1;
        v.way  := way;
        v.read := false;
      end;
    end;
  end;
  enqueues[enqueue_count] := entry;
  enqueue_count := enqueue_count + 1;
end;
end;

-- ---------------------------------------------------------------- fill engine
rule "fill engine takes request"
  request_count > 0
==>
begin
  if outstanding_count = FILL_SLOTS then
    error "fill request beyond the fill slots";
  end;
  outstanding[outstanding_count] := requests[0];
  outstanding_count := outstanding_count + 1;
  reads[read_count] := requests[0].block;
  read_count := read_count + 1;

  for i : 0..FILL_SLOTS - 2 do
    if i + 1 < request_count then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

-- Fill data returns in request order, one beat at a time, each with its
-- own response.
ruleset response : response_t do
rule "memory returns beat"
  read_count > 0 & !beat_valid
==>
begin
  beat.block    := reads[0];
  beat.response := response;
  beat.last     := read_beat = BEATS - 1;
  beat_valid    := true;
  if read_beat = BEATS - 1 then
    for i : 0..FILL_SLOTS - 2 do
      if i + 1 < read_count then
        reads[i] := reads[i + 1];
      end;
    end;
    undefine reads[read_count - 1];
    read_count := read_count - 1;
    read_beat  := 0;
  else
    read_beat := read_beat + 1;
  end;
end;
end;

rule "fill engine takes beat"
  beat_valid & status_count + 2 <= STATUS_SLOTS
==>
var w : way_t;
begin
  if outstanding_count = 0 then
    error "fill beat with no fill outstanding";
  end;
  if outstanding[0].block != beat.block then
    error "fill beat out of request order";
  end;
  w := outstanding[0].way;

  if beat.response = SLVERR then
    fill_failed[w] := true;
    send_status(FILL_ERROR, w);
  end;

  if beat.last then
    data[w] := beat.block;
    send_status(FILL_DONE, w);
    for i : 0..FILL_SLOTS - 2 do
      if i + 1 < outstanding_count then
        outstanding[i] := outstanding[i + 1];
      end;
    end;
    undefine outstanding[outstanding_count - 1];
    outstanding_count := outstanding_count - 1;
  end;

  undefine beat;
  beat_valid := false;
end;

-- ---------------------------------------------------------------- tags
rule "tags take fill status"
  status_count > 0
==>
var w : way_t;
begin
  w := status[0].way;
  switch status[0].kind
  case FILL_ERROR:
    if tags[w].state != WAY_FILLING then
      error "fill error for a way that is not filling";
    end;
    tags[w].error_flag := true;
  case FILL_DONE:
    if tags[w].state != WAY_FILLING then
      error "fill done for a way that is not filling";
    end;
    tags[w].state := WAY_RESIDENT;
  end;

  for i : 0..STATUS_SLOTS - 2 do
    if i + 1 < status_count then
      status[i] := status[i + 1];
    end;
  end;
  undefine status[status_count - 1];
  status_count := status_count - 1;
end;

rule "tags take release"
  release_count > 0
==>
var w : way_t;
begin
  w := releases[0];
  if tags[w].state = WAY_INVALID | tags[w].refs = 0 then
    error "release of a way that holds no reference";
  end;
  tags[w].refs := tags[w].refs - 1;

  for i : 0..RELEASE_SLOTS - 2 do
    if i + 1 < release_count then
      releases[i] := releases[i + 1];
    end;
  end;
  undefine releases[release_count - 1];
  release_count := release_count - 1;
end;

ruleset w : way_t do
rule "tags invalidate error block"
  tags[w].state = WAY_RESIDENT & tags[w].error_flag & tags[w].refs = 0
==>
begin
  clear_way(w);
end;
end;

-- ---------------------------------------------------------------- pending queue
rule "queue takes enqueue"
  enqueue_count > 0
==>
begin
  if queue_count = QUEUE_DEPTH then
    error "enqueue into a full pending queue";
  end;
  queue[queue_count] := enqueues[0];
  queue_count := queue_count + 1;
  undefine enqueues[0];
  enqueue_count := 0;
end;

-- Each vertex of the head is read once its way is resident. The read
-- releases that vertex's reference.
ruleset l : lane_t do
rule "head reads vertex"
  queue_count > 0 & release_count < RELEASE_SLOTS &
  queue[0].vertex[l].active & !queue[0].vertex[l].read &
  tags[queue[0].vertex[l].way].state = WAY_RESIDENT
==>
var w : way_t;
begin
  w := queue[0].vertex[l].way;
  if isundefined(data[w]) then
    error "head read of a block still filling";
  end;
  if data[w] != queue[0].vertex[l].block then
    error "head read of another block";
  end;
  if tags[w].error_flag != fill_failed[w] then
    error "error bit differs from the fill responses";
  end;

  queue[0].vertex_error    := queue[0].vertex_error | tags[w].error_flag;
  queue[0].vertex[l].read  := true;
  releases[release_count]  := w;
  release_count            := release_count + 1;
end;
end;

rule "head sends packet"
  queue_count > 0 &
  forall l : lane_t do !queue[0].vertex[l].active | queue[0].vertex[l].read end
==>
begin
  if queue[0].ahead != 0 then
    error "packet out of order";
  end;
  for i : 0..QUEUE_DEPTH - 1 do
    if i > 0 & i < queue_count then queue[i].ahead := queue[i].ahead - 1; end;
  end;
  for i : 0..ENQUEUE_SLOTS - 1 do
    if i < enqueue_count then enqueues[i].ahead := enqueues[i].ahead - 1; end;
  end;
  for i : 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- ---------------------------------------------------------------- CTRL.invalidate
rule "register file writes CTRL.invalidate"
  !invalidate_busy
==>
begin
  invalidate_busy := true;
  request_sent    := true;
end;

rule "lookup takes invalidate request"
  request_sent
==>
begin
  if lookup_state != LOOKUP_RUNNING then
    error "invalidate request during an invalidation";
  end;
  lookup_state := LOOKUP_DRAINING;
  request_sent := false;
end;

rule "front goes idle"
  lookup_state = LOOKUP_DRAINING
==>
begin
  lookup_state := LOOKUP_WAITING;
end;

rule "lookup clears valid bits"
  lookup_state = LOOKUP_WAITING & forall w : way_t do tags[w].refs = 0 end
==>
begin
  for w : way_t do
    clear_way(w);
  end;
  lookup_state := LOOKUP_RUNNING;
  done_sent    := true;
end;

rule "register file takes invalidate done"
  done_sent
==>
begin
  if !invalidate_busy then
    error "invalidate done with no invalidation running";
  end;
  invalidate_busy := false;
  done_sent       := false;
end;

-- ---------------------------------------------------------------- reset
startstate
begin
  for w : way_t do
    tags[w].refs := 0;
    clear_way(w);
  end;
  lookup_state      := LOOKUP_RUNNING;
  invalidate_busy   := false;
  request_sent      := false;
  done_sent         := false;
  undefine requests;
  request_count     := 0;
  undefine outstanding;
  outstanding_count := 0;
  undefine reads;
  read_count        := 0;
  read_beat         := 0;
  undefine beat;
  beat_valid        := false;
  undefine status;
  status_count      := 0;
  undefine enqueues;
  enqueue_count     := 0;
  undefine queue;
  queue_count       := 0;
  undefine releases;
  release_count     := 0;
end;

-- ---------------------------------------------------------------- ownership
invariant "reference count equals references held"
  forall w : way_t do tags[w].refs = references_held(w) end;

invariant "referenced way holds its block"
  (forall i : 0..ENQUEUE_SLOTS - 1 do i >= enqueue_count | entry_owns_ways(enqueues[i]) end) &
  (forall i : 0..QUEUE_DEPTH - 1 do i >= queue_count | entry_owns_ways(queue[i]) end);

invariant "filling way is referenced"
  forall w : way_t do tags[w].state != WAY_FILLING | tags[w].refs > 0 end;

invariant "invalid way holds no reference"
  forall w : way_t do tags[w].state != WAY_INVALID | tags[w].refs = 0 end;

invariant "one way per block"
  forall v : way_t do forall w : way_t do
    v = w | tags[v].state = WAY_INVALID | tags[w].state = WAY_INVALID | tags[v].block != tags[w].block
  end end;

invariant "filling way has one fill"
  forall w : way_t do
    tags[w].state != WAY_FILLING |
    ((exists i : 0..FILL_SLOTS - 1 do
        (i < request_count & requests[i].way = w) | (i < outstanding_count & outstanding[i].way = w) end) |
     (exists i : 0..STATUS_SLOTS - 1 do
        i < status_count & status[i].kind = FILL_DONE & status[i].way = w end)) &
    (forall i : 0..FILL_SLOTS - 1 do forall j : 0..FILL_SLOTS - 1 do
       i >= outstanding_count | j >= request_count | outstanding[i].way != requests[j].way end end)
  end;

invariant "messages name live ways"
  (forall i : 0..STATUS_SLOTS - 1 do i >= status_count | tags[status[i].way].state = WAY_FILLING end) &
  (forall i : 0..RELEASE_SLOTS - 1 do i >= release_count | tags[releases[i]].refs > 0 end);

-- ---------------------------------------------------------------- progress
liveness "every triangle leaves"
  enqueue_count = 0 & queue_count = 0 & request_count = 0 & outstanding_count = 0;

liveness "error blocks are invalidated"
  forall w : way_t do !(tags[w].state = WAY_RESIDENT & tags[w].error_flag) end;

liveness "invalidation completes"
  !invalidate_busy;
