-- ----------------------------------------------------------------------------
-- lookup_pipeline.m : vertex lookup pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ---------------------------------------------------------------- sizes
const
  WAYS        : 2;
  LANES       : 2;
  BLOCKS      : 3;
  BEATS       : 2;
  FILL_SLOTS  : 2;
  QUEUE_DEPTH : 2;
  MAX_REFS    : (QUEUE_DEPTH + 1) * LANES;

-- ---------------------------------------------------------------- types
type
  way_t         : 0..WAYS - 1;
  lane_t        : 0..LANES - 1;
  block_t       : scalarset (BLOCKS);
  beat_t        : 0..BEATS - 1;
  fill_index_t  : 0..FILL_SLOTS - 1;
  fill_count_t  : 0..FILL_SLOTS;
  store_index_t : 0..QUEUE_DEPTH - 1;
  store_count_t : 0..QUEUE_DEPTH;
  refs_t        : 0..MAX_REFS;
  ahead_t       : 0..QUEUE_DEPTH;
  response_t    : enum { NO_BEAT, BEAT_OKAY, BEAT_ERROR };

  tag_t : record
    valid      : boolean;
    pending    : boolean;
    error_flag : boolean;
    block      : block_t;
    refs       : refs_t;
  end;

  lookup_vertex_t : record
    active : boolean;
    block  : block_t;
    hit    : boolean;
    way    : way_t;
    done   : boolean;
  end;

  stage_t : record
    full     : boolean;
    ahead    : ahead_t;
    vertex   : array [lane_t] of lookup_vertex_t;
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

  fill_t : record
    way   : way_t;
    block : block_t;
    beat  : beat_t;
  end;

-- ---------------------------------------------------------------- state
var
  tags           : array [way_t] of tag_t;
  data           : array [way_t] of block_t;
  t1             : stage_t;
  head_valid     : boolean;
  head           : entry_t;
  fetch_valid    : boolean;
  fetch          : entry_t;
  store          : array [store_index_t] of entry_t;
  store_count    : store_count_t;
  fills          : array [fill_index_t] of fill_t;
  fill_count     : fill_count_t;
  invalidate_req : boolean;
  front_idle     : boolean;

-- ---------------------------------------------------------------- helpers
function queue_occupancy () : store_count_t;
var n : 0..QUEUE_DEPTH + 2;
begin
  n := store_count;
  if head_valid then n := n + 1; end;
  if fetch_valid then n := n + 1; end;
  return n;
end;

procedure clear_way (w : way_t);
begin
  tags[w].valid      := false;
  tags[w].pending    := false;
  tags[w].error_flag := false;
  undefine tags[w].block;
  undefine data[w];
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
  if head_valid then n := n + entry_references(head, w); end;
  if fetch_valid then n := n + entry_references(fetch, w); end;
  for i : store_index_t do
    if i < store_count then n := n + entry_references(store[i], w); end;
  end;
  if t1.full then
    for l : lane_t do
      if t1.vertex[l].active & t1.vertex[l].done & t1.vertex[l].way = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function entry_owns_ways (e : entry_t) : boolean;
begin
  for l : lane_t do
    if e.vertex[l].active & !e.vertex[l].read then
      if !tags[e.vertex[l].way].valid | tags[e.vertex[l].way].block != e.vertex[l].block then
        return false;
      end;
    end;
  end;
  return true;
end;

function inputs_allowed (response : response_t; credit : boolean; victim : way_t;
                         control : boolean) : boolean;
begin
  return (fill_count > 0 | response = NO_BEAT) &
         (head_valid | !credit) &
         (victim = 0 | (t1.full & forall w : way_t do !tags[w].pending & tags[w].refs = 0 end)) &
         (!control | !invalidate_req | !front_idle);
end;

-- ---------------------------------------------------------------- clock cycle
-- The item on the rebuilder port is in T0: its compare runs in the cycle it
-- moves into T1. The body reads the registered values (old_*) and writes the
-- next ones.
procedure clock (item : stage_t; response : response_t; credit : boolean;
                 victim : way_t; control : boolean);
var
  old_tags      : array [way_t] of tag_t;
  old_t1        : stage_t;
  old_occupancy : store_count_t;
  old_fills     : fill_count_t;
  old_head      : boolean;
  old_fetch     : boolean;
  old_store     : store_count_t;
  releases      : array [way_t] of refs_t;
  references    : array [way_t] of refs_t;
  invalidated   : array [way_t] of boolean;
  beat_busy     : boolean;
  fill_done     : boolean;
  bank_taken    : boolean;
  bank_way      : way_t;
  head_pops     : boolean;
  all_read      : boolean;
  t1_leaves     : boolean;
  allocated     : boolean;
  allocated_way : way_t;
  found         : boolean;
  chosen        : way_t;
  entry         : entry_t;
  seen_valid    : boolean;
  seen_block    : block_t;
  clear_all     : boolean;
begin
  -- registered values
  old_tags      := tags;
  old_t1        := t1;
  old_occupancy := queue_occupancy();
  old_fills     := fill_count;
  old_head      := head_valid;
  old_fetch     := fetch_valid;
  old_store     := store_count;
  for w : way_t do
    releases[w]    := 0;
    references[w]  := 0;
    invalidated[w] := false;
  end;

  beat_busy := response != NO_BEAT;

  -- ---------------------------------------------------------- head issue
  head_pops := false;
  if credit then
    -- The last fill beat writes the vertex bank and takes it ahead of the head.
    bank_taken := beat_busy & fills[0].beat = BEATS - 1;
    undefine bank_way;

    for l : lane_t do
      alias v : head.vertex[l] do
        if v.active & !v.read & old_tags[v.way].valid & !old_tags[v.way].pending then
          -- Two lanes on one row of one bank share the read.
          if !bank_taken | (!isundefined(bank_way) & bank_way = v.way) then
            assert !isundefined(data[v.way]) "head read of a block still filling";
            assert data[v.way] = v.block "head read of another block";
            bank_taken := true;
            bank_way   := v.way;
            releases[v.way]      := releases[v.way] + 1;
            head.vertex_error    := head.vertex_error | old_tags[v.way].error_flag;
            v.read               := true;
          end;
        end;
      end;
    end;

    all_read := true;
    for l : lane_t do
      if head.vertex[l].active & !head.vertex[l].read then
        all_read := false;
      end;
    end;

    if all_read then
      assert head.ahead = 0 "packet out of order";
      head_pops  := true;
      head_valid := false;
      undefine head;
    end;
  end;

  -- ---------------------------------------------------------- fill return
  if beat_busy then
    alias f : fills[0] do
      assert old_tags[f.way].valid & old_tags[f.way].pending & old_tags[f.way].block = f.block
        "fill beat for a way that is no longer filling";
      if response = BEAT_ERROR then
        tags[f.way].error_flag := true;
      end;
      fill_done := f.beat = BEATS - 1;
      if fill_done then
        tags[f.way].pending := false;
        data[f.way]         := f.block;
      else
        f.beat := f.beat + 1;
      end;
    end;

    if fill_done then
      for i : fill_index_t do
        if i + 1 < fill_count then
          fills[i] := fills[i + 1];
        end;
      end;
      undefine fills[fill_count - 1];
      fill_count := fill_count - 1;
    end;
  end;

  -- ---------------------------------------------------------- T1
  t1_leaves := !old_t1.full;
  allocated := false;
  if old_t1.full then

    -- hits
    -- Hits take their references even while the pending queue is full. A hit
    -- held without its reference would lose its way to an error invalidation.
    for l : lane_t do
      alias v : t1.vertex[l] do
        if v.active & !v.done & v.hit then
          references[v.way] := references[v.way] + 1;
          v.done := true;
        end;
      end;
    end;

    -- misses, one new block per cycle
    for l : lane_t do
      alias v : t1.vertex[l] do
        if v.active & !v.done then
          found := false;
          for k : lane_t do
            if !found & k != l & t1.vertex[k].active & t1.vertex[k].done then
              if t1.vertex[k].block = v.block then
                found  := true;
                chosen := t1.vertex[k].way;
              end;
            end;
          end;

          if found then
            references[chosen] := references[chosen] + 1;
            v.way  := chosen;
            v.done := true;
          elsif !allocated & old_fills < FILL_SLOTS then
            -- A way hit by another lane this cycle still reads refs 0 in the
            -- flops, so that lane's new reference is added before the check.
            found := false;
            for w : way_t do
              if !old_tags[w].pending & old_tags[w].refs + references[w] = 0 then
                if !found | w = victim then
                  found  := true;
                  chosen := w;
                end;
              end;
            end;

            if found then
              allocated     := true;
              allocated_way := chosen;
              clear_way(chosen);
              tags[chosen].valid      := true;
              tags[chosen].pending    := true;
              tags[chosen].block      := v.block;
              fills[fill_count].way   := chosen;
              fills[fill_count].block := v.block;
              fills[fill_count].beat  := 0;
              fill_count              := fill_count + 1;
              references[chosen]      := references[chosen] + 1;
              v.way  := chosen;
              v.done := true;
            end;
          end;
        end;
      end;
    end;

    -- enqueue
    t1_leaves := old_occupancy < QUEUE_DEPTH;
    for l : lane_t do
      if t1.vertex[l].active & !t1.vertex[l].done then
        t1_leaves := false;
      end;
    end;

    if t1_leaves then
      undefine entry;
      entry.ahead        := t1.ahead;
      entry.vertex_error := false;
      for l : lane_t do
        entry.vertex[l].active := t1.vertex[l].active;
        if t1.vertex[l].active then
          entry.vertex[l].read   := false;
          entry.vertex[l].way    := t1.vertex[l].way;
          entry.vertex[l].block  := t1.vertex[l].block;
        end;
      end;

      -- An empty queue is bypassed only when no store read is in flight,
      -- because that read lands in the head flops at the same edge.
      if !old_head & old_store = 0 & !old_fetch then
        head       := entry;
        head_valid := true;
      else
        store[store_count] := entry;
        store_count        := store_count + 1;
      end;
      undefine t1;
      t1.full := false;
    end;
  end;

  -- ---------------------------------------------------------- reference counts
  for w : way_t do
    tags[w].refs := old_tags[w].refs - releases[w] + references[w];
  end;

  -- ---------------------------------------------------------- error blocks
  for w : way_t do
    if old_tags[w].valid & old_tags[w].error_flag & !old_tags[w].pending & tags[w].refs = 0 then
      if !(allocated & allocated_way = w) then
        invalidated[w] := true;
        clear_way(w);
      end;
    end;
  end;

  -- ---------------------------------------------------------- T0
  if item.full & t1_leaves then
    t1 := item;
    for l : lane_t do
      alias v : t1.vertex[l] do
        if v.active then
          v.done := false;
          v.hit  := false;
          for w : way_t do
            -- T1's allocation and an error invalidation of this cycle are
            -- seen by the compare, as the tag flops only load at the edge.
            if allocated & w = allocated_way then
              seen_valid := true;
              seen_block := tags[w].block;
            elsif invalidated[w] then
              seen_valid := false;
            else
              seen_valid := old_tags[w].valid;
              if seen_valid then
                seen_block := old_tags[w].block;
              end;
            end;
            if seen_valid then
              if seen_block = v.block then
                v.hit := true;
                v.way := w;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- ---------------------------------------------------------- queue store read
  if old_fetch then
    assert !head_valid "store read lands on a full head";
    head        := fetch;
    head_valid  := true;
    fetch_valid := false;
    undefine fetch;
  elsif old_store > 0 & (!old_head | head_pops) then
    fetch       := store[0];
    fetch_valid := true;
    for i : store_index_t do
      if i + 1 < store_count then
        store[i] := store[i + 1];
      end;
    end;
    undefine store[store_count - 1];
    store_count := store_count - 1;
  end;

  -- ---------------------------------------------------------- order
  -- Each triangle counts the older ones still in flight and must leave at 0.
  if head_pops then
    if head_valid then head.ahead := head.ahead - 1; end;
    if fetch_valid then fetch.ahead := fetch.ahead - 1; end;
    for i : store_index_t do
      if i < store_count then store[i].ahead := store[i].ahead - 1; end;
    end;
    if t1.full & !(item.full & t1_leaves) then t1.ahead := t1.ahead - 1; end;
  end;
  if item.full & t1_leaves then
    t1.ahead := queue_occupancy();
  end;

  -- ---------------------------------------------------------- CTRL.invalidate
  clear_all := invalidate_req & front_idle & !old_t1.full;
  for w : way_t do
    if old_tags[w].refs != 0 then
      clear_all := false;
    end;
  end;

  if clear_all then
    for w : way_t do
      clear_way(w);
    end;
    invalidate_req := false;
    front_idle     := false;
  elsif control then
    if !invalidate_req then
      invalidate_req := true;
    else
      front_idle := true;
    end;
  end;
end;

-- ---------------------------------------------------------------- inputs
ruleset response : response_t; credit : boolean; victim : way_t; control : boolean do

  rule "cycle without item"
    inputs_allowed(response, credit, victim, control)
  ==>
  var item : stage_t;
  begin
    undefine item;
    item.full := false;
    clock(item, response, credit, victim, control);
  end;

  ruleset block0 : block_t do
    rule "cycle with one vertex"
      !front_idle & inputs_allowed(response, credit, victim, control)
    ==>
    var item : stage_t;
    begin
      undefine item;
      item.full             := true;
      item.vertex[0].active := true;
      item.vertex[0].block  := block0;
      item.vertex[1].active := false;
      clock(item, response, credit, victim, control);
    end;

    ruleset block1 : block_t do
      rule "cycle with two vertices"
        !front_idle & inputs_allowed(response, credit, victim, control)
      ==>
      var item : stage_t;
      begin
        undefine item;
        item.full             := true;
        item.vertex[0].active := true;
        item.vertex[0].block  := block0;
        item.vertex[1].active := true;
        item.vertex[1].block  := block1;
        clock(item, response, credit, victim, control);
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------- reset
startstate
begin
  for w : way_t do
    tags[w].refs := 0;
    clear_way(w);
  end;
  undefine t1;
  t1.full := false;
  undefine head;
  head_valid := false;
  undefine fetch;
  fetch_valid := false;
  undefine store;
  store_count := 0;
  undefine fills;
  fill_count     := 0;
  invalidate_req := false;
  front_idle     := false;
end;

-- ---------------------------------------------------------------- ownership
invariant "reference count equals references held"
  forall w : way_t do tags[w].refs = references_held(w) end;

invariant "referenced way holds its block"
  (!head_valid | entry_owns_ways(head)) &
  (!fetch_valid | entry_owns_ways(fetch)) &
  (forall i : store_index_t do i >= store_count | entry_owns_ways(store[i]) end) &
  (!t1.full | forall l : lane_t do
     !(t1.vertex[l].active & t1.vertex[l].done) |
     (tags[t1.vertex[l].way].valid & tags[t1.vertex[l].way].block = t1.vertex[l].block) end);

invariant "filling way is referenced"
  forall w : way_t do !tags[w].pending | (tags[w].valid & tags[w].refs > 0) end;

invariant "invalid way is idle"
  forall w : way_t do tags[w].valid | (tags[w].refs = 0 & !tags[w].pending) end;

invariant "fill owns its way"
  forall i : fill_index_t do
    i >= fill_count |
    (tags[fills[i].way].valid & tags[fills[i].way].pending & tags[fills[i].way].block = fills[i].block)
  end;

invariant "one fill per filling way"
  forall w : way_t do
    !tags[w].pending |
    ((exists i : fill_index_t do i < fill_count & fills[i].way = w end) &
     (forall i : fill_index_t do forall j : fill_index_t do
        i = j | i >= fill_count | j >= fill_count | fills[i].way != fills[j].way end end))
  end;

invariant "one way per block"
  forall v : way_t do forall w : way_t do
    v = w | !tags[v].valid | !tags[w].valid | tags[v].block != tags[w].block
  end end;
