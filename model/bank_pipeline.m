const
  PORTS : 2;
  SLOTS : 1;
  BUDGET : 3;
  LINES : 3;
  WAYS : 2;
  SHARED : 0;
  BEATS : 2;
  FREE_DELAY : 3;
  WALKS : 1;

  ENTRIES : PORTS + SHARED;
  TARGETS : PORTS * SLOTS;
  BEAT_QUEUE : ENTRIES * BEATS;

  -- design rules, each cleared in turn by model-faults
  MSHR_SEES_AHEAD : true;
  VICTIM_BEFORE_MISS : true;
  WAKE_WITH_FREE : true;
  READY_AFTER_TAG_WRITE : true;
  CLAIM_HOLDS_WAY : true;
  DISPLACED_VICTIM : true;

type
  port_t : 0..PORTS-1;
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  entry_t : 0..ENTRIES-1;
  target_t : 0..TARGETS-1;
  beat_t : 0..BEATS-1;
  beat_count_t : 0..BEATS;
  age_t : 0..FREE_DELAY;
  beat_index_t : 0..BEAT_QUEUE-1;
  beat_fill_t : 0..BEAT_QUEUE;

  op_kind_t : enum { OP_NONE, OP_NEW, OP_REPLAY, OP_OWN, OP_VICTIM, OP_BEAT, OP_TAG };

  op_t : record
    kind : op_kind_t;
    target : target_t;
    line : line_t;
    entry : entry_t;
    beat : beat_t;
    hit : boolean;
    way : way_t;
  end;

  tag_t : record
    valid : boolean;
    line : line_t;
  end;

  entry_state_t : enum { E_FREE, E_VICTIM, E_FILL, E_WALK, E_MISS, E_TAG, E_DONE };

  entry_rec_t : record
    state : entry_state_t;
    line : line_t;
    way : way_t;
    locked : boolean;
    displaced : boolean;
    victim_pending : boolean;
    visible : boolean;
    arrived : beat_count_t;
    written : beat_count_t;
    age : age_t;

    -- not in the RTL: another entry's beats reached the way while this entry
    -- was unlocked, for the victim write check
    way_filled : boolean;
  end;

  target_state_t : enum { T_FREE, T_PIPE, T_ATTACHED, T_WAITING, T_READY, T_REPLAY };

  target_rec_t : record
    state : target_state_t;
    line : line_t;
    hit : boolean;
    entry : entry_t;
    way : way_t;
  end;

var
  grant : op_t;
  s0 : op_t;
  s1 : op_t;
  s2 : op_t;
  tag : array [way_t] of tag_t;
  store : array [way_t] of array [beat_t] of line_t;
  lru : way_t;
  entries : array [entry_t] of entry_rec_t;
  older : array [entry_t] of array [entry_t] of boolean;
  marks : array [entry_t] of boolean;
  walks_left : 0..WALKS;
  targets : array [target_t] of target_rec_t;
  beats : array [beat_index_t] of entry_t;
  beat_count : beat_fill_t;
  issued : array [port_t] of 0..BUDGET;

function port_of(t : target_t) : port_t;
begin
  return t / SLOTS;
end;

function holds_entry(t : target_t; e : entry_t) : boolean;
begin
  return (targets[t].state = T_ATTACHED
          | ((targets[t].state = T_READY | targets[t].state = T_REPLAY) & targets[t].hit))
         & targets[t].entry = e;
end;

-- an unlocked entry whose walk has ended
function claims(e : entry_t) : boolean;
begin
  return entries[e].state = E_MISS & !entries[e].locked;
end;

function way_taken(w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state != E_FREE & entries[e].way = w & (entries[e].locked | claims(e))
  end;
end;

function way_held(w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state != E_FREE & entries[e].way = w
    & (entries[e].locked | (CLAIM_HOLDS_WAY & claims(e)))
  end;
end;

function relock_wait(e : entry_t) : boolean;
begin
  return claims(e)
       & !(exists f : entry_t do
             f != e & entries[f].state != E_FREE & entries[f].locked
             & entries[f].way = entries[e].way
           end);
end;

function own_pending() : 0..BEAT_QUEUE + 2 * ENTRIES;
var n : 0..BEAT_QUEUE + 2 * ENTRIES;
begin
  n := beat_count;
  for e : entry_t do
    if entries[e].state = E_TAG | (entries[e].state != E_FREE & entries[e].victim_pending) then n := n + 1; end;
  end;
  return n;
end;

function slot_busy() : boolean;
begin
  return own_pending() > (grant.kind = OP_OWN ? 1 : 0) + (s0.kind = OP_OWN ? 1 : 0);
end;

function queued(e : entry_t) : beat_fill_t;
var n : beat_fill_t;
begin
  n := 0;
  for i : beat_index_t do
    if i < beat_count & beats[i] = e then n := n + 1; end;
  end;
  return n;
end;

function replay_held() : boolean;
begin
  return exists t : target_t do targets[t].state = T_READY end;
end;

function pipe_empty() : boolean;
begin
  return grant.kind = OP_NONE & s0.kind = OP_NONE & s1.kind = OP_NONE & s2.kind = OP_NONE;
end;

function all_done() : boolean;
begin
  return (forall p : port_t do issued[p] = BUDGET end)
       & (forall t : target_t do targets[t].state = T_FREE end)
       & (forall e : entry_t do entries[e].state = E_FREE end)
       & pipe_empty() & beat_count = 0;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure answer(t : target_t; w : way_t);
begin
  assert targets[t].state = T_PIPE | targets[t].state = T_REPLAY "response to a fetch that is not in the pipeline";
  for b : beat_t do
    assert !isundefined(store[w][b]) "response from a block that holds no line";
    assert store[w][b] = targets[t].line "response with another line's data";
  end;
  undefine targets[t];
  targets[t].state := T_FREE;
end;

function older_relock(e : entry_t) : boolean;
begin
  return exists f : entry_t do older[e][f] & relock_wait(f) end;
end;

-- the tag write of e marks the other entries of its way in the next cycle
procedure mark_way(e : entry_t);
begin
  for f : entry_t do
    if f != e & entries[f].state != E_FREE & entries[f].way = entries[e].way then
      marks[f] := true;
    end;
  end;
end;

procedure touch(w : way_t);
begin
  lru := (w = 0 ? 1 : 0);
end;

-- S2 of a lookup that missed, with woke set when an entry frees or unlocks at this edge
procedure match(t : target_t; line : line_t; woke : boolean);
var found : boolean;
    e : entry_t;
    w : way_t;
begin
  -- join
  for i : entry_t do
    if entries[i].state != E_FREE & entries[i].line = line
       & (entries[i].visible | MSHR_SEES_AHEAD) then
      targets[t].entry := i;
      if entries[i].state = E_DONE then
        targets[t].state := T_READY;
        targets[t].hit := true;
        targets[t].way := entries[i].way;
      else
        targets[t].state := T_ATTACHED;
      end;
      return;
    end;
  end;

  -- shared entry first, then the port's own
  found := false;
  for i : entry_t do
    if !found & i >= PORTS & entries[i].state = E_FREE then
      e := i;
      found := true;
    end;
  end;
  if !found & entries[port_of(t)].state = E_FREE then
    e := port_of(t);
    found := true;
  end;

  -- pseudo-LRU way among the ones not held
  if found then
    if !way_held(lru) then
      w := lru;
    elsif !way_held(lru = 0 ? 1 : 0) then
      w := (lru = 0 ? 1 : 0);
    else
      found := false;
    end;
  end;

  if found then
    undefine entries[e];
    entries[e].line := line;
    entries[e].way := w;
    entries[e].locked := true;
    entries[e].displaced := false;
    entries[e].way_filled := false;
    entries[e].visible := false;
    entries[e].arrived := 0;
    entries[e].written := 0;
    if VICTIM_BEFORE_MISS then
      entries[e].state := E_VICTIM;
    else
      entries[e].state := E_FILL;
    end;
    entries[e].victim_pending := true;
    for f : entry_t do
      older[e][f] := f != e & entries[f].state != E_FREE;
      older[f][e] := false;
    end;
    touch(w);
    targets[t].state := T_ATTACHED;
    targets[t].entry := e;
  elsif woke & WAKE_WITH_FREE then
    targets[t].state := T_READY;
    targets[t].hit := false;
  else
    targets[t].state := T_WAITING;
  end;
end;

-- fill is the entry that receives a beat and xlat the one that receives a
-- translation result, ENTRIES for none
procedure cycle(next : op_t; fill : 0..ENTRIES; xlat : 0..ENTRIES);
var freeing : array [entry_t] of boolean;
    live : array [entry_t] of boolean;
    relocking : array [entry_t] of boolean;
    relock_victim : array [entry_t] of boolean;
    marked : array [entry_t] of boolean;
    attached : array [target_t] of boolean;
    waiting : array [target_t] of boolean;
    unlocking : boolean;
    woke : boolean;
    own : op_t;
begin
  -- what the registers of this cycle decide
  woke := false;
  for e : entry_t do
    live[e] := entries[e].state != E_FREE;
    freeing[e] := entries[e].state = E_DONE & entries[e].age = FREE_DELAY
                  & !entries[e].victim_pending
                  & !(exists t : target_t do holds_entry(t, e) end);
    if freeing[e] then woke := true; end;

    -- one entry locks again in a cycle, the oldest
    relocking[e] := relock_wait(e) & !older_relock(e);
    relock_victim[e] := entries[e].state != E_FREE & entries[e].displaced;
    marked[e] := marks[e] & entries[e].state != E_FREE & !entries[e].locked;
    marks[e] := false;
  end;
  unlocking := xlat < ENTRIES & entries[xlat].state = E_FILL;
  if unlocking then woke := true; end;
  for t : target_t do
    attached[t] := targets[t].state = T_ATTACHED;
    waiting[t] := targets[t].state = T_WAITING;
  end;

  -- S2: data access, MSHR match and allocation
  if s2.kind = OP_BEAT then
    store[entries[s2.entry].way][s2.beat] := entries[s2.entry].line;
    for e : entry_t do
      if e != s2.entry & entries[e].state != E_FREE & !entries[e].locked
         & entries[e].way = entries[s2.entry].way then
        entries[e].way_filled := true;
      end;
    end;
    entries[s2.entry].written := entries[s2.entry].written + 1;
    if entries[s2.entry].written = BEATS then
      entries[s2.entry].state := E_TAG;
    end;
  elsif s2.kind = OP_REPLAY & targets[s2.target].hit then
    answer(s2.target, targets[s2.target].way);
  elsif s2.kind = OP_NEW | s2.kind = OP_REPLAY then
    if s2.hit then
      answer(s2.target, s2.way);
      touch(s2.way);
    else
      match(s2.target, s2.line, woke);
    end;
  end;

  -- free and wake
  for e : entry_t do
    if freeing[e] then
      undefine entries[e];
      entries[e].state := E_FREE;
      for f : entry_t do
        older[e][f] := false;
        older[f][e] := false;
      end;
    elsif entries[e].state = E_DONE & entries[e].age < FREE_DELAY then
      entries[e].age := entries[e].age + 1;
    end;
  end;
  if woke then
    for t : target_t do
      if waiting[t] & targets[t].state = T_WAITING then
        targets[t].state := T_READY;
        targets[t].hit := false;
        undefine targets[t].entry;
      end;
    end;
  end;

  -- translation result: a walk starts, or it ends and the entry claims its way
  if unlocking then
    entries[xlat].locked := false;
    entries[xlat].state := E_WALK;
    walks_left := walks_left - 1;
  elsif xlat < ENTRIES then
    entries[xlat].state := E_MISS;
  end;

  -- displace, then lock again through the victim write if displaced
  for e : entry_t do
    if marked[e] then
      entries[e].displaced := true;
    end;
  end;
  for e : entry_t do
    if relocking[e] then
      entries[e].locked := true;
      if relock_victim[e] & DISPLACED_VICTIM then
        entries[e].state := E_VICTIM;
        entries[e].victim_pending := true;
      else
        entries[e].state := E_FILL;
      end;
      assert entries[e].state = E_FILL | entries[e].way_filled
             "a lock again with no fill in between makes no victim write";
      entries[e].displaced := false;
      entries[e].way_filled := false;
    end;
  end;

  -- targets of a filled entry become replay tokens
  if READY_AFTER_TAG_WRITE then
    for t : target_t do
      if targets[t].state = T_ATTACHED & entries[targets[t].entry].state = E_DONE then
        targets[t].state := T_READY;
        targets[t].hit := true;
        targets[t].way := entries[targets[t].entry].way;
      end;
    end;
  end;

  -- S0: tag read, or the own operation of a reserved slot
  if s0.kind = OP_OWN then
    undefine own;
    if beat_count > 0 then
      own.kind := OP_BEAT;
      own.entry := beats[0];
      own.beat := entries[beats[0]].arrived - queued(beats[0]);
      for i : beat_index_t do
        if i < beat_count - 1 then beats[i] := beats[i + 1]; end;
      end;
      undefine beats[beat_count - 1];
      beat_count := beat_count - 1;
    else
      own.kind := OP_NONE;
      for e : entry_t do
        if own.kind = OP_NONE & entries[e].state = E_TAG then
          own.kind := OP_TAG;
          own.entry := e;
        end;
      end;
      for e : entry_t do
        if own.kind = OP_NONE & entries[e].state != E_FREE & entries[e].victim_pending then
          own.kind := OP_VICTIM;
          own.entry := e;
        end;
      end;
      assert own.kind != OP_NONE "reserved slot with no own operation";
    end;
    s0 := own;
  end;

  if s0.kind = OP_VICTIM then
    undefine tag[entries[s0.entry].way];
    tag[entries[s0.entry].way].valid := false;
    entries[s0.entry].victim_pending := false;
    if entries[s0.entry].state = E_VICTIM then
      entries[s0.entry].state := E_FILL;
    end;
  elsif s0.kind = OP_TAG then
    tag[entries[s0.entry].way].valid := true;
    tag[entries[s0.entry].way].line := entries[s0.entry].line;
    mark_way(s0.entry);
    entries[s0.entry].state := E_DONE;

    -- the write edge counts as the first of the FREE_DELAY cycles
    entries[s0.entry].age := 1;
    if !READY_AFTER_TAG_WRITE then
      for t : target_t do
        if attached[t] & targets[t].state = T_ATTACHED & targets[t].entry = s0.entry then
          targets[t].state := T_READY;
          targets[t].hit := true;
          targets[t].way := entries[s0.entry].way;
        end;
      end;
    end;
  elsif (s0.kind = OP_NEW | s0.kind = OP_REPLAY) & !(s0.kind = OP_REPLAY & targets[s0.target].hit) then
    s0.hit := false;
    for w : way_t do
      if !s0.hit & tag[w].valid & tag[w].line = s0.line then
        s0.hit := true;
        s0.way := w;
      end;
    end;
  end;

  -- registers of the next cycle
  for e : entry_t do
    if live[e] & entries[e].state != E_FREE then entries[e].visible := true; end;
  end;
  s2 := s1;
  s1 := s0;
  s0 := grant;
  grant := next;

  -- fill beat into the bank queue
  if fill < ENTRIES then
    beats[beat_count] := fill;
    beat_count := beat_count + 1;
    entries[fill].arrived := entries[fill].arrived + 1;
  end;
end;

function can_fill(fill : 0..ENTRIES) : boolean;
begin
  return fill = ENTRIES
       | (entries[fill].state = E_FILL & entries[fill].arrived < BEATS
          & (!entries[fill].victim_pending | !VICTIM_BEFORE_MISS));
end;

-- a miss sent with its way locked and no beat yet may start a walk
function can_xlat(fill : 0..ENTRIES; xlat : 0..ENTRIES) : boolean;
begin
  return xlat = ENTRIES
       | entries[xlat].state = E_WALK
       | (entries[xlat].state = E_FILL & entries[xlat].arrived = 0
          & !entries[xlat].victim_pending & walks_left > 0 & fill != xlat);
end;

startstate "reset"
begin
  clear_op(grant);
  clear_op(s0);
  clear_op(s1);
  clear_op(s2);
  for w : way_t do
    undefine tag[w];
    tag[w].valid := false;
    undefine store[w];
  end;
  lru := 0;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
    for f : entry_t do
      older[e][f] := false;
    end;
    marks[e] := false;
  end;
  walks_left := WALKS;
  for t : target_t do
    undefine targets[t];
    targets[t].state := T_FREE;
  end;
  undefine beats;
  beat_count := 0;
  for p : port_t do
    issued[p] := 0;
  end;
end;

-- one rule per cycle, by what the allocator puts in the grant register

ruleset fill : 0..ENTRIES; xlat : 0..ENTRIES do
rule "cycle, no grant"
  can_fill(fill) & can_xlat(fill, xlat) & !all_done()
==>
var next : op_t;
begin
  clear_op(next);
  if slot_busy() then next.kind := OP_OWN; end;
  cycle(next, fill, xlat);
end;
end;

ruleset t : target_t; l : line_t; fill : 0..ENTRIES; xlat : 0..ENTRIES do
rule "cycle, new request granted"
  can_fill(fill) & can_xlat(fill, xlat) & !slot_busy() & !replay_held()
  & issued[port_of(t)] < BUDGET & targets[t].state = T_FREE
==>
var next : op_t;
begin
  issued[port_of(t)] := issued[port_of(t)] + 1;
  targets[t].state := T_PIPE;
  targets[t].line := l;
  undefine next;
  next.kind := OP_NEW;
  next.target := t;
  next.line := l;
  cycle(next, fill, xlat);
end;
end;

ruleset t : target_t; fill : 0..ENTRIES; xlat : 0..ENTRIES do
rule "cycle, replay granted"
  can_fill(fill) & can_xlat(fill, xlat) & !slot_busy() & targets[t].state = T_READY
==>
var next : op_t;
begin
  targets[t].state := T_REPLAY;
  undefine next;
  next.kind := OP_REPLAY;
  next.target := t;
  next.line := targets[t].line;
  cycle(next, fill, xlat);
end;
end;

-- end state, the only one that stuck detection accepts
rule "quiescent"
  all_done()
==>
begin
end;

-- properties

invariant "one entry per line"
  forall i : entry_t do forall j : entry_t do
    i = j | entries[i].state = E_FREE | entries[j].state = E_FREE
    | entries[i].line != entries[j].line
  end end;

invariant "one valid way per line"
  forall i : way_t do forall j : way_t do
    i = j | !tag[i].valid | !tag[j].valid | tag[i].line != tag[j].line
  end end;

invariant "a way being filled is not valid"
  forall e : entry_t do
    entries[e].state != E_FILL | entries[e].victim_pending | !tag[entries[e].way].valid
  end;

invariant "one locked entry per way"
  forall i : entry_t do forall j : entry_t do
    i = j | entries[i].state = E_FREE | entries[j].state = E_FREE
    | !entries[i].locked | !entries[j].locked | entries[i].way != entries[j].way
  end end;

invariant "an entry waiting for translation holds no way"
  forall e : entry_t do entries[e].state != E_WALK | !entries[e].locked end;

invariant "a waiting target has no entry or way to take"
  forall t : target_t do
    targets[t].state != T_WAITING
    | !((exists e : entry_t do e >= PORTS & entries[e].state = E_FREE end
         | entries[port_of(t)].state = E_FREE)
        & (exists w : way_t do !way_taken(w) end))
  end;

invariant "an attached target waits on a live entry"
  forall t : target_t do
    targets[t].state != T_ATTACHED | entries[targets[t].entry].state != E_FREE
  end;

cover "misses in consecutive cycles merge"
  s1.kind = OP_NEW & s2.kind = OP_NEW & !s1.hit & !s2.hit & s1.line = s2.line
  & (forall e : entry_t do entries[e].state = E_FREE | entries[e].line != s2.line end);

cover "a miss meets its line's tag write"
  s2.kind = OP_NEW & !s2.hit & s1.kind = OP_TAG
  & entries[s1.entry].line = s2.line;

cover "a walk waits while its way is filled for another line"
  exists e : entry_t do exists f : entry_t do
    entries[e].state = E_WALK
    & entries[f].state = E_FILL & entries[f].way = entries[e].way
  end end;

liveness "every run can finish" all_done();
