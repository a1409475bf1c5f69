const
  CORES : 2;
  SLOTS : 1;
  BUDGET : 2;
  SHARED : 0;
  LINES : 2;
  WAYS : 1;
  BEATS : 2;
  QUEUE : 1;
  MAX_VER : 1;
  REMAPS : 1;
  MENDS : 0;
  L2_ERRORS : 1;

  ENTRIES : CORES + SHARED;
  TARGETS : CORES * SLOTS;
  XQ_DEPTH : ENTRIES + 2;

  -- design rules, each cleared in turn by model-faults
  WAY_LOCK_TO_LAST_TARGET : true;
  VICTIM_BEFORE_MISS : true;
  STALE_WALK_IN_WINDOW : true;
  FAULT_WAIT_EXEMPT : true;
  RELOCK_ALONE : true;
  DISPLACED_VICTIM : true;
  UNLOCKED_WAY_FREE : true;
  WAKE_WITH_UNLOCK : true;

type
  core_t : 0..CORES-1;
  slot_t : 0..SLOTS-1;
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  entry_t : 0..ENTRIES-1;
  target_t : 0..TARGETS-1;
  beat_t : 0..BEATS-1;
  beat_count_t : 0..BEATS;
  queue_t : 0..QUEUE-1;
  ver_t : 0..MAX_VER;
  xq_index_t : 0..XQ_DEPTH-1;
  xq_count_t : 0..XQ_DEPTH;

  data_t : record
    line : line_t;
    ver : ver_t;
  end;

  tag_t : record
    valid : boolean;
    line : line_t;
  end;

  entry_state_t : enum { E_FREE, E_VICTIM, E_XLAT, E_WALK, E_RETRY_WAIT,
                         E_FAULT_WAIT, E_FILL, E_TAG, E_DONE };

  entry_rec_t : record
    state : entry_state_t;
    line : line_t;
    way : way_t;
    locked : boolean;
    displaced : boolean;
    stale : boolean;
    sent : boolean;
    beats : beat_count_t;
    l2_error : boolean;

    -- not in the RTL: another entry's beats reached the way while this entry
    -- was unlocked, for the victim write check
    way_filled : boolean;
  end;

  target_state_t : enum { T_FREE, T_ATTACHED, T_WAITING, T_PARKED, T_READY };
  ready_kind_t : enum { R_HIT, R_FAULT, R_RETRY };

  target_rec_t : record
    state : target_state_t;
    ready : ready_kind_t;
    line : line_t;
    entry : entry_t;
    way : way_t;
    queue : queue_t;
    minver : ver_t;
  end;

  msg_kind_t : enum { M_RETRY, M_PARKED, M_FAULT_WAIT, M_REPLAY, M_ABORT, M_WALK };

  msg_t : record
    kind : msg_kind_t;
    entry : entry_t;
    queue : queue_t;
    wake : boolean;
  end;

  xlat_entry_t : record
    valid : boolean;
    ver : ver_t;
  end;

  walk_phase_t : enum { W_UPPER, W_LEAF };

  walker_t : record
    busy : boolean;
    page : line_t;
    stale : boolean;
    phase : walk_phase_t;
    ver : ver_t;
    entry : entry_t;
  end;

  line_read_t : record
    active : boolean;
    data : data_t;
    next : beat_count_t;
  end;

  pte_t : record
    ok : boolean;
    ver : ver_t;
  end;

  queue_rec_t : record
    valid : boolean;
    line : line_t;
  end;

  sweep_t : enum { SW_IDLE, SW_READ, SW_WRITE, SW_DONE };

  inv_t : record
    busy : boolean;
    window : boolean;
    sweep : sweep_t;
    mask : array [way_t] of boolean;
    wc_swept : boolean;
  end;

var
  -- bank
  tag : array [way_t] of tag_t;
  store : array [way_t] of array [beat_t] of data_t;
  entries : array [entry_t] of entry_rec_t;
  targets : array [target_t] of target_rec_t;
  older : array [entry_t] of array [entry_t] of boolean;

  -- translation unit, replay queue and fill unit
  tlb : array [line_t] of xlat_entry_t;
  wc : array [line_t] of xlat_entry_t;
  walker : walker_t;
  xq : array [xq_index_t] of msg_t;
  xq_count : xq_count_t;
  rq : array [queue_t] of queue_rec_t;
  lreads : array [entry_t] of line_read_t;
  inv : inv_t;

  -- page table, driver and cores
  pte : array [line_t] of pte_t;
  committed : array [line_t] of ver_t;
  inv_pending : boolean;
  driver_waits : boolean;
  remaps_left : 0..REMAPS;
  mends_left : 0..MENDS;
  errors_left : 0..L2_ERRORS;
  issued : array [core_t] of 0..BUDGET;

function core_of(t : target_t) : core_t;
begin
  return t / SLOTS;
end;

function queue_full() : boolean;
begin
  return forall q : queue_t do rq[q].valid end;
end;

-- an unlocked entry ready to send again
function claims(e : entry_t) : boolean;
begin
  return entries[e].state != E_FREE & !entries[e].locked
       & ((entries[e].state = E_XLAT & !entries[e].sent)
          | (entries[e].state = E_FAULT_WAIT & !queue_full()));
end;

function way_taken(w : way_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state != E_FREE & entries[e].way = w & (entries[e].locked | claims(e))
  end;
end;

function way_held(w : way_t) : boolean;
begin
  return way_taken(w)
       | (!UNLOCKED_WAY_FREE & exists e : entry_t do
            entries[e].state != E_FREE & entries[e].way = w
          end);
end;

function can_relock(e : entry_t) : boolean;
begin
  return claims(e)
       & !(RELOCK_ALONE & exists f : entry_t do
             f != e & entries[f].state != E_FREE & entries[f].locked
             & entries[f].way = entries[e].way
           end);
end;

function can_send(e : entry_t) : boolean;
begin
  return entries[e].state = E_XLAT & !entries[e].sent & entries[e].locked;
end;

function entry_has_targets(e : entry_t) : boolean;
begin
  return exists t : target_t do
    (targets[t].state = T_ATTACHED | targets[t].state = T_READY)
    & !isundefined(targets[t].entry) & targets[t].entry = e
  end;
end;

function stale_entry_holds_completion() : boolean;
begin
  return exists e : entry_t do
    entries[e].state != E_FREE & entries[e].stale
    & !(FAULT_WAIT_EXEMPT & entries[e].state = E_FAULT_WAIT)
  end;
end;

function all_done() : boolean;
begin
  return (forall c : core_t do issued[c] = BUDGET end)
       & (forall t : target_t do targets[t].state = T_FREE end)
       & (forall e : entry_t do entries[e].state = E_FREE & !lreads[e].active end)
       & (forall q : queue_t do !rq[q].valid end)
       & !walker.busy & xq_count = 0 & !inv.busy & !inv_pending;
end;

-- result queue to the bank

procedure push_entry(kind : msg_kind_t; e : entry_t);
begin
  assert xq_count < XQ_DEPTH "translation result queue overflow";
  undefine xq[xq_count];
  xq[xq_count].kind := kind;
  xq[xq_count].entry := e;
  xq[xq_count].wake := false;
  xq_count := xq_count + 1;
end;

procedure push_queue(kind : msg_kind_t; q : queue_t);
begin
  assert xq_count < XQ_DEPTH "translation result queue overflow";
  undefine xq[xq_count];
  xq[xq_count].kind := kind;
  xq[xq_count].queue := q;
  xq[xq_count].wake := false;
  xq_count := xq_count + 1;
end;

procedure push_park(e : entry_t; q : queue_t);
begin
  push_queue(M_PARKED, q);
  xq[xq_count - 1].entry := e;
end;

-- responses

procedure release_target(t : target_t);
begin
  undefine targets[t];
  targets[t].state := T_FREE;
end;

procedure answer_data(t : target_t; w : way_t);
begin
  assert targets[t].state != T_FREE "response to a fetch that is not outstanding";
  for b : beat_t do
    assert !isundefined(store[w][b].line) "response from a block that holds no line";
    assert store[w][b].line = targets[t].line "response with another line's data";
    assert store[w][b].ver >= targets[t].minver "response with a mapping older than the last invalidation";
  end;
  release_target(t);
end;

procedure answer_fault(t : target_t);
begin
  assert targets[t].state != T_FREE "fault response to a fetch that is not outstanding";
  release_target(t);
end;

-- bank

procedure wake_targets();
begin
  for t : target_t do
    if targets[t].state = T_WAITING then
      targets[t].state := T_READY;
      targets[t].ready := R_RETRY;
    end;
  end;
end;

procedure free_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
  for f : entry_t do
    older[e][f] := false;
    older[f][e] := false;
  end;
  wake_targets();
end;

procedure unlock(e : entry_t);
begin
  if entries[e].locked then
    entries[e].locked := false;
    if WAKE_WITH_UNLOCK then wake_targets(); end;
  end;
end;

-- another entry writes a valid line into the way of unlocked entries
procedure displace(e : entry_t);
begin
  for f : entry_t do
    if f != e & entries[f].state != E_FREE & !entries[f].locked
       & entries[f].way = entries[e].way then
      entries[f].displaced := true;
    end;
  end;
end;

procedure attach(t : target_t; e : entry_t);
begin
  targets[t].entry := e;
  if entries[e].state = E_DONE then
    targets[t].state := T_READY;
    if entries[e].l2_error then
      targets[t].ready := R_FAULT;
    else
      targets[t].ready := R_HIT;
      targets[t].way := entries[e].way;
    end;
  else
    targets[t].state := T_ATTACHED;
  end;
end;

procedure allocate(t : target_t; e : entry_t; w : way_t);
begin
  undefine entries[e];
  if VICTIM_BEFORE_MISS & tag[w].valid then
    entries[e].state := E_VICTIM;
  else
    entries[e].state := E_XLAT;
  end;
  entries[e].line := targets[t].line;
  entries[e].way := w;
  entries[e].locked := true;
  entries[e].displaced := false;
  entries[e].way_filled := false;
  entries[e].stale := inv.window;
  entries[e].sent := false;
  entries[e].beats := 0;
  entries[e].l2_error := false;
  for f : entry_t do
    older[e][f] := f != e & entries[f].state != E_FREE;
    older[f][e] := false;
  end;
  attach(t, e);
end;

procedure lookup(t : target_t);
var found : boolean;
    e : entry_t;
    w : way_t;
begin
  -- tag compare
  for i : way_t do
    if tag[i].valid & tag[i].line = targets[t].line then
      answer_data(t, i);
      return;
    end;
  end;

  -- join a live entry of the line
  for i : entry_t do
    if entries[i].state != E_FREE & entries[i].line = targets[t].line
       & !entries[i].stale then
      attach(t, i);
      return;
    end;
  end;

  -- shared entry first, then the port's own
  found := false;
  for i : entry_t do
    if !found & i >= CORES & entries[i].state = E_FREE then
      e := i;
      found := true;
    end;
  end;
  if !found & entries[core_of(t)].state = E_FREE then
    e := core_of(t);
    found := true;
  end;

  if found then
    found := false;
    for i : way_t do
      if !found & !way_held(i) & !tag[i].valid then
        w := i;
        found := true;
      end;
    end;
    for i : way_t do
      if !found & !way_held(i) then
        w := i;
        found := true;
      end;
    end;
  end;

  if found then
    allocate(t, e, w);
  else
    targets[t].state := T_WAITING;
    undefine targets[t].entry;
  end;
end;

-- translation unit

procedure issue_line(e : entry_t; p : line_t; v : ver_t);
begin
  assert !lreads[e].active "second line read with one ID";
  lreads[e].active := true;
  lreads[e].data.line := p;
  lreads[e].data.ver := v;
  lreads[e].next := 0;
end;

procedure start_walk(e : entry_t; p : line_t);
begin
  walker.busy := true;
  walker.page := p;
  walker.stale := STALE_WALK_IN_WINDOW & inv.window;
  walker.entry := e;
  if wc[p].valid then
    walker.phase := W_LEAF;
    walker.ver := wc[p].ver;
  else
    walker.phase := W_UPPER;
    undefine walker.ver;
  end;
end;

procedure accept_miss(e : entry_t);
var p : line_t;
begin
  entries[e].sent := true;
  p := entries[e].line;
  if tlb[p].valid then
    issue_line(e, p, tlb[p].ver);
  elsif !walker.busy then
    start_walk(e, p);
    push_entry(M_WALK, e);
  else
    push_entry(M_RETRY, e);
  end;
end;

procedure end_walk(translated : boolean);
var parked : boolean;
    e : entry_t;
begin
  e := walker.entry;
  if walker.stale then
    push_entry(M_RETRY, e);
  elsif translated then
    tlb[walker.page].valid := true;
    tlb[walker.page].ver := walker.ver;
    wc[walker.page].valid := true;
    wc[walker.page].ver := walker.ver;
    push_entry(M_RETRY, e);
  else
    parked := false;
    for q : queue_t do
      if !parked & !rq[q].valid then
        rq[q].valid := true;
        rq[q].line := walker.page;
        push_park(e, q);
        parked := true;
      end;
    end;
    if !parked then push_entry(M_FAULT_WAIT, e); end;
  end;

  -- xlat_wake is registered with the walk's own result
  xq[xq_count - 1].wake := true;
  undefine walker;
  walker.busy := false;
end;

-- start states

ruleset page1_ok : boolean; waits : boolean do
startstate "reset"
begin
  for w : way_t do
    undefine tag[w];
    tag[w].valid := false;
    undefine store[w];
  end;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
    undefine lreads[e];
    lreads[e].active := false;
  end;
  for t : target_t do
    undefine targets[t];
    targets[t].state := T_FREE;
  end;
  for e : entry_t do
    for f : entry_t do
      older[e][f] := false;
    end;
  end;
  for p : line_t do
    undefine tlb[p];
    tlb[p].valid := false;
    undefine wc[p];
    wc[p].valid := false;
    pte[p].ok := (p != 1 | page1_ok);
    pte[p].ver := 0;
    committed[p] := 0;
  end;
  undefine walker;
  walker.busy := false;
  undefine xq;
  xq_count := 0;
  for q : queue_t do
    undefine rq[q];
    rq[q].valid := false;
  end;
  undefine inv;
  inv.busy := false;
  inv.window := false;
  inv.sweep := SW_IDLE;
  inv.wc_swept := true;
  inv_pending := false;
  driver_waits := waits;
  remaps_left := REMAPS;
  mends_left := MENDS;
  errors_left := L2_ERRORS;
  for c : core_t do
    issued[c] := 0;
  end;
end;
end;

-- cores

ruleset c : core_t; s : slot_t; l : line_t do
rule "core transfers a fetch"
  issued[c] < BUDGET & targets[c * SLOTS + s].state = T_FREE
==>
var t : target_t;
begin
  t := c * SLOTS + s;
  issued[c] := issued[c] + 1;
  undefine targets[t];
  targets[t].line := l;
  targets[t].minver := committed[l];
  targets[t].state := T_READY;
  targets[t].ready := R_RETRY;
  lookup(t);
end;
end;

-- bank operations

ruleset t : target_t do
rule "bank replays a target"
  targets[t].state = T_READY
==>
begin
  if targets[t].ready = R_HIT then
    answer_data(t, targets[t].way);
  elsif targets[t].ready = R_FAULT then
    answer_fault(t);
  else
    lookup(t);
  end;
end;
end;

ruleset e : entry_t do
rule "bank invalidates the victim"
  entries[e].state = E_VICTIM
==>
begin
  undefine tag[entries[e].way];
  tag[entries[e].way].valid := false;

  -- the old data are dropped so that any read of the way before its fill fails
  undefine store[entries[e].way];
  entries[e].state := E_XLAT;
end;

-- oldest first, by allocation
rule "bank locks a way again"
  can_relock(e) & !(exists f : entry_t do older[e][f] & can_relock(f) end)
==>
begin
  entries[e].locked := true;
  if entries[e].displaced & DISPLACED_VICTIM then
    entries[e].state := E_VICTIM;
  else
    entries[e].state := E_XLAT;
  end;
  assert entries[e].state = E_XLAT | entries[e].way_filled
         "a lock again with no fill in between makes no victim write";
  entries[e].displaced := false;
  entries[e].way_filled := false;
end;

rule "bank sends a miss"
  can_send(e) & !(exists f : entry_t do older[e][f] & can_send(f) end)
  & xq_count < XQ_DEPTH
==>
begin
  accept_miss(e);
end;

rule "bank writes the tag"
  entries[e].state = E_TAG
==>
var w : way_t;
begin
  w := entries[e].way;
  if !entries[e].stale & !entries[e].l2_error then
    tag[w].valid := true;
    tag[w].line := entries[e].line;
    displace(e);
  elsif !VICTIM_BEFORE_MISS then
    undefine tag[w];
    tag[w].valid := false;
  end;
  entries[e].state := E_DONE;
  for t : target_t do
    if targets[t].state = T_ATTACHED & targets[t].entry = e then
      attach(t, e);
    end;
  end;
  if !WAY_LOCK_TO_LAST_TARGET then
    for t : target_t do
      if targets[t].state = T_READY & !isundefined(targets[t].entry) & targets[t].entry = e then
        undefine targets[t].entry;
      end;
    end;
    free_entry(e);
  end;
end;

rule "bank frees an answered entry"
  entries[e].state = E_DONE & !entry_has_targets(e)
==>
begin
  free_entry(e);
end;
end;

rule "bank takes a translation result"
  xq_count > 0
==>
var m : msg_t;
begin
  m := xq[0];
  for i : xq_index_t do
    if i < xq_count - 1 then xq[i] := xq[i + 1]; end;
  end;
  undefine xq[xq_count - 1];
  xq_count := xq_count - 1;

  if m.kind = M_REPLAY | m.kind = M_ABORT then
    for t : target_t do
      if targets[t].state = T_PARKED & targets[t].queue = m.queue then
        targets[t].state := T_READY;
        undefine targets[t].queue;
        if m.kind = M_REPLAY then
          targets[t].ready := R_RETRY;
        else
          targets[t].ready := R_FAULT;
        end;
      end;
    end;
  elsif entries[m.entry].state = E_XLAT & entries[m.entry].sent
        & (m.kind = M_RETRY | m.kind = M_WALK) then
    entries[m.entry].sent := false;
    unlock(m.entry);
    if m.kind = M_RETRY then
      entries[m.entry].state := E_RETRY_WAIT;
    else
      entries[m.entry].state := E_WALK;
    end;
  elsif entries[m.entry].state = E_WALK & m.kind != M_WALK then
    if m.kind = M_RETRY then
      entries[m.entry].state := E_XLAT;
    elsif m.kind = M_FAULT_WAIT then
      entries[m.entry].state := E_FAULT_WAIT;
    else
      for t : target_t do
        if targets[t].state = T_ATTACHED & targets[t].entry = m.entry then
          targets[t].state := T_PARKED;
          undefine targets[t].entry;
          targets[t].queue := m.queue;
        end;
      end;
      free_entry(m.entry);
    end;
  else
    error "translation result for an entry that is not waiting for one";
  end;

  if m.wake then
    for e : entry_t do
      if entries[e].state = E_RETRY_WAIT then entries[e].state := E_XLAT; end;
    end;
  end;
end;

-- fill unit and L2

ruleset e : entry_t; err : boolean do
rule "L2 returns a line beat"
  lreads[e].active & (!err | errors_left > 0)
==>
var last : boolean;
begin
  if !(entries[e].state = E_XLAT & entries[e].sent & lreads[e].next = 0)
     & !(entries[e].state = E_FILL) then
    error "fill beat for an entry that is not waiting for one";
  end;
  assert entries[e].beats = lreads[e].next "fill beat out of order";
  if entries[e].state = E_XLAT then
    entries[e].state := E_FILL;
    entries[e].sent := false;
  end;

  if err then
    errors_left := errors_left - 1;
    entries[e].l2_error := true;
    undefine store[entries[e].way][entries[e].beats];
  else
    store[entries[e].way][entries[e].beats] := lreads[e].data;
  end;
  for f : entry_t do
    if f != e & entries[f].state != E_FREE & !entries[f].locked
       & entries[f].way = entries[e].way then
      entries[f].way_filled := true;
    end;
  end;

  last := (lreads[e].next = BEATS - 1);
  entries[e].beats := entries[e].beats + 1;
  if last then
    undefine lreads[e];
    lreads[e].active := false;
    entries[e].state := E_TAG;
  else
    lreads[e].next := lreads[e].next + 1;
  end;
end;
end;

ruleset err : boolean do
rule "L2 returns a walk read"
  walker.busy & (!err | errors_left > 0)
  & (walker.phase = W_UPPER & !err | xq_count < XQ_DEPTH)
==>
begin
  if err then
    errors_left := errors_left - 1;
    end_walk(false);
  elsif walker.phase = W_UPPER then
    walker.ver := pte[walker.page].ver;
    walker.phase := W_LEAF;
  else
    end_walk(pte[walker.page].ok);
  end;
end;
end;

-- invalidation

rule "driver starts an invalidation"
  inv_pending & !inv.busy
==>
begin
  inv_pending := false;
  inv.busy := true;
  inv.window := true;
  inv.sweep := SW_READ;
  inv.wc_swept := false;
  for e : entry_t do
    if entries[e].state != E_FREE & entries[e].state != E_FAULT_WAIT then
      entries[e].stale := true;
    end;
  end;
  if walker.busy then walker.stale := true; end;
  for p : line_t do
    undefine tlb[p];
    tlb[p].valid := false;
  end;
end;

rule "bank reads the sweep set"
  inv.sweep = SW_READ
==>
begin
  for w : way_t do
    inv.mask[w] := tag[w].valid;
  end;
  inv.sweep := SW_WRITE;
end;

rule "bank writes the sweep set"
  inv.sweep = SW_WRITE
==>
begin
  for w : way_t do
    if inv.mask[w] then
      undefine tag[w];
      tag[w].valid := false;
    end;
  end;
  undefine inv.mask;
  inv.sweep := SW_DONE;
end;

rule "translation unit sweeps the walk cache"
  inv.window & !inv.wc_swept
==>
begin
  for p : line_t do
    if wc[p].valid then
      undefine wc[p];
      wc[p].valid := false;
    end;
  end;
  inv.wc_swept := true;
end;

rule "invalidation window closes"
  inv.window & inv.sweep = SW_DONE & inv.wc_swept
==>
begin
  inv.window := false;
  inv.sweep := SW_IDLE;
end;

rule "invalidation completes"
  inv.busy & !inv.window & !stale_entry_holds_completion()
  & !(walker.busy & walker.stale)
==>
begin
  for w : way_t do
    if tag[w].valid then
      for b : beat_t do
        assert store[w][b].ver = pte[tag[w].line].ver "valid line holds an old mapping after invalidation";
      end;
    end;
  end;
  for p : line_t do
    assert !tlb[p].valid | (tlb[p].ver = pte[p].ver & pte[p].ok) "TLB holds an old mapping after invalidation";
    assert !wc[p].valid | wc[p].ver = pte[p].ver "walk cache holds an old mapping after invalidation";
    committed[p] := pte[p].ver;
  end;
  inv.busy := false;
end;

-- driver

ruleset p : line_t; ok : boolean do
rule "driver remaps a page"
  remaps_left > 0 & !inv.busy & !inv_pending & pte[p].ver < MAX_VER
==>
begin
  remaps_left := remaps_left - 1;
  pte[p].ver := pte[p].ver + 1;
  pte[p].ok := ok;
  inv_pending := true;
end;
end;

ruleset q : queue_t do
rule "driver mends a parked fault"
  rq[q].valid & mends_left > 0 & !pte[rq[q].line].ok
==>
begin
  mends_left := mends_left - 1;
  pte[rq[q].line].ok := true;
end;
end;

ruleset q : queue_t; abort : boolean do
rule "driver replays or aborts a parked fault"
  rq[q].valid & !(driver_waits & (inv.busy | inv_pending)) & xq_count < XQ_DEPTH
==>
begin
  undefine rq[q];
  rq[q].valid := false;
  if abort then
    push_queue(M_ABORT, q);
  else
    push_queue(M_REPLAY, q);
  end;
end;
end;

-- end state, the only one that stuck detection accepts
rule "quiescent"
  all_done()
==>
begin
end;

-- properties

invariant "one live entry per line"
  forall i : entry_t do forall j : entry_t do
    i = j | entries[i].state = E_FREE | entries[j].state = E_FREE
    | entries[i].line != entries[j].line | entries[i].stale | entries[j].stale
  end end;

invariant "one valid way per line"
  forall i : way_t do forall j : way_t do
    i = j | !tag[i].valid | !tag[j].valid | tag[i].line != tag[j].line
  end end;

invariant "a locked way belongs to one entry"
  forall i : entry_t do forall j : entry_t do
    i = j | entries[i].state = E_FREE | entries[j].state = E_FREE
    | !entries[i].locked | !entries[j].locked | entries[i].way != entries[j].way
  end end;

invariant "an entry waiting for translation or queue space holds no way"
  forall e : entry_t do
    !(entries[e].state = E_WALK | entries[e].state = E_RETRY_WAIT
      | entries[e].state = E_FAULT_WAIT)
    | !entries[e].locked
  end;

invariant "a waiting target has no entry or way to take"
  forall t : target_t do
    targets[t].state != T_WAITING
    | !((exists e : entry_t do e >= CORES & entries[e].state = E_FREE end
         | entries[core_of(t)].state = E_FREE)
        & (exists w : way_t do !way_taken(w) end))
  end;

invariant "an attached target waits on a live entry"
  forall t : target_t do
    targets[t].state != T_ATTACHED
    | (entries[targets[t].entry].state != E_FREE & entries[targets[t].entry].state != E_DONE)
  end;

cover "a walk waits while its way is filled for another line"
  exists e : entry_t do exists f : entry_t do
    entries[e].state = E_WALK
    & (entries[f].state = E_FILL | entries[f].state = E_TAG)
    & entries[f].way = entries[e].way
  end end;

liveness "every run can finish" all_done();
