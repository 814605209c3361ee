-- Tag lifecycle message model

const
  HOSTS: 2;
  PER_HOST: 2;
  ENTRIES: 4;
  MEM_SLOTS: 1;
  FIFO_DEPTH: 2;
  PQ_SIZE: 2;
  CORE_RESETS: 1;
  MEM_RESETS: 2;

  -- rules under check
  SQUASH_IN_C2: true;
  HOLD_FIFO_FOR_WALK: true;
  WALK_NEEDS_EMPTY_PQ: true;
  BLOCK_ALLOC_IN_RECOVERY: true;
  POISON_FROM_CPL_ERROR: true;
  KEEP_CPL_THROUGH_MEM_RESET: true;
  RELEASE_WAITS_FOR_PQ: true;

type
  Host: 0..HOSTS-1;
  Pos: 0..PER_HOST-1;
  Index: 0..ENTRIES-1;
  Kind: enum { READ, WRITE };
  State: enum { FREE, OPEN, POISONED, RESPONDING };

  Entry: record
    state: State;
    kind: Kind;
    nodata: boolean;
    in_pq: boolean;
    answered: boolean;
  end;

  MemSlot: record
    valid: boolean;
    index: Index;
    stale: boolean;
  end;

  Notice: record
    index: Index;
    discard: boolean;
    failed: boolean;
  end;

  PoisonHeader: record
    index: Index;
    final: boolean;
  end;

  Request: record
    valid: boolean;
    host: Host;
    kind: Kind;
    accept: boolean;
  end;

var
  -- core side
  tracker: array [Index] of Entry;
  c2: Request;
  iso: array [Host] of boolean;
  walk_wait: array [Host] of boolean;
  walk_on: boolean;
  walk_host: Host;
  walk_pos: Pos;
  pq: array [0..PQ_SIZE-1] of PoisonHeader;
  pq_count: 0..PQ_SIZE;
  recovering: boolean;
  flush_on: boolean;
  flush_pos: Index;

  -- crossings
  hq: array [Host] of Index;
  fifo: array [0..FIFO_DEPTH-1] of Notice;
  fifo_count: 0..FIFO_DEPTH;
  err_flag: array [Host] of boolean;

  -- memory side
  mem: array [0..MEM_SLOTS-1] of MemSlot;
  mem_err: array [Host] of boolean;
  mem_sync: array [Host] of boolean;
  mem_in_reset: boolean;

  -- Resets are budgeted so that liveness is judged on paths without them.
  -- A reset from the start state changes nothing, so the states with an
  -- empty budget still cover every state reachable with fewer resets.
  core_resets_left: 0..CORE_RESETS;
  mem_resets_left: 0..MEM_RESETS;

  -- data beats delivered to the port controller, per index
  beats: array [Index] of 0..2;

function host_of(i: Index): Host;
begin
  return i / PER_HOST;
end;

function index_of(h: Host; p: Pos): Index;
begin
  return h * PER_HOST + p;
end;

function walk_pending(): boolean;
begin
  return walk_on | exists h: Host do walk_wait[h] end;
end;

function resets_spent(): boolean;
begin
  return core_resets_left = 0 & mem_resets_left = 0;
end;

function stale_at_memory(): boolean;
begin
  return exists s: 0..MEM_SLOTS-1 do mem[s].valid & mem[s].stale end;
end;

function named_in_flight(i: Index): boolean;
begin
  return (exists h: Host do !isundefined(hq[h]) & hq[h] = i end)
       | (exists s: 0..MEM_SLOTS-1 do mem[s].valid & mem[s].index = i end)
       | (exists f: 0..FIFO_DEPTH-1 do f < fifo_count & fifo[f].index = i end)
       | (exists q: 0..PQ_SIZE-1 do q < pq_count & pq[q].index = i end);
end;

function pq_holds_host(h: Host): boolean;
begin
  return exists q: 0..PQ_SIZE-1 do q < pq_count & host_of(pq[q].index) = h end;
end;

procedure free_entry(i: Index);
begin
  assert tracker[i].answered "entry freed without a header";
  tracker[i].state := FREE;
  undefine tracker[i].kind;
  undefine tracker[i].nodata;
  undefine tracker[i].in_pq;
  undefine tracker[i].answered;
end;

procedure mark_answered(i: Index);
begin
  assert !tracker[i].answered "second header for one request";
  tracker[i].answered := true;
end;

procedure pq_push(i: Index; final: boolean);
begin
  assert pq_count < PQ_SIZE "poison queue overflow";
  pq[pq_count].index := i;
  pq[pq_count].final := final;
  pq_count := pq_count + 1;
end;

procedure pq_pop();
begin
  for q: 0..PQ_SIZE-1 do
    if q < PQ_SIZE-1 then
      pq[q] := pq[q+1];
    end;
  end;
  undefine pq[PQ_SIZE-1];
  pq_count := pq_count - 1;
end;

procedure fifo_push(i: Index; discard: boolean; failed: boolean);
begin
  assert fifo_count < FIFO_DEPTH "completion FIFO overflow";
  fifo[fifo_count].index := i;
  fifo[fifo_count].discard := discard;
  fifo[fifo_count].failed := failed;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for f: 0..FIFO_DEPTH-1 do
    if f < FIFO_DEPTH-1 then
      fifo[f] := fifo[f+1];
    end;
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure clear_fifo();
begin
  undefine fifo;
  fifo_count := 0;
end;

procedure isolate(h: Host);
begin
  iso[h] := true;
  walk_wait[h] := true;
  if SQUASH_IN_C2 & c2.valid & c2.host = h then
    c2.accept := false;
  end;
end;

-- Final header toward the merger, or through the poison queue for the flush
procedure respond(i: Index; nodata: boolean; via_pq: boolean);
begin
  mark_answered(i);
  tracker[i].state := RESPONDING;
  tracker[i].nodata := nodata;
  tracker[i].in_pq := via_pq;
  if via_pq then
    pq_push(i, true);
  end;
end;

procedure check_data(i: Index);
begin
  if tracker[i].kind = READ then
    if tracker[i].nodata then
      assert beats[i] = 0 "DRS with nodata but a data beat was sent";
    else
      assert beats[i] = 1 "DRS with data but no data beat of its own";
      beats[i] := 0;
    end;
  end;
end;

procedure reset_core();
begin
  for i: Index do
    tracker[i].state := FREE;
    undefine tracker[i].kind;
    undefine tracker[i].nodata;
    undefine tracker[i].in_pq;
    undefine tracker[i].answered;
    beats[i] := 0;
  end;
  c2.valid := false;
  undefine c2.host;
  undefine c2.kind;
  undefine c2.accept;
  for h: Host do
    iso[h] := false;
    walk_wait[h] := false;
    err_flag[h] := false;
    undefine hq[h];
  end;
  walk_on := false;
  undefine walk_host;
  undefine walk_pos;
  undefine pq;
  pq_count := 0;
  recovering := false;
  flush_on := false;
  undefine flush_pos;
  clear_fifo();
end;

startstate
begin
  reset_core();
  for s: 0..MEM_SLOTS-1 do
    mem[s].valid := false;
    undefine mem[s].index;
    undefine mem[s].stale;
  end;
  for h: Host do
    mem_err[h] := false;
    mem_sync[h] := false;
  end;
  mem_in_reset := false;
  core_resets_left := CORE_RESETS;
  mem_resets_left := MEM_RESETS;
end;

-- Ingress
ruleset h: Host; k: Kind; poisoned: boolean do
  rule "request arrives"
    !c2.valid & !mem_in_reset & !stale_at_memory()
    & (!BLOCK_ALLOC_IN_RECOVERY | !recovering) & !(mem_sync[h] & !iso[h])
    & (exists p: Pos do tracker[index_of(h, p)].state = FREE end)
    & isundefined(hq[h])
    & (!poisoned | k = WRITE)
  ==>
  begin
    c2.valid := true;
    c2.host := h;
    c2.kind := k;
    c2.accept := !iso[h];
    if poisoned then
      c2.accept := false;
      if !iso[h] then
        isolate(h);
      end;
    end;
  end;
end;

ruleset p: Pos do
  rule "commit in C2"
    c2.valid & (!c2.accept | tracker[index_of(c2.host, p)].state = FREE)
  ==>
  var i: Index;
  begin
    if c2.accept then
      i := index_of(c2.host, p);
      assert !iso[c2.host] "allocation for an isolated host";
      assert !named_in_flight(i) "index reused while a message names it";
      assert beats[i] = 0 "index reused with a data beat outstanding";
      assert isundefined(hq[c2.host]) "header queue overflow";
      tracker[i].state := OPEN;
      tracker[i].kind := c2.kind;
      tracker[i].answered := false;
      hq[c2.host] := i;
    end;
    c2.valid := false;
    undefine c2.host;
    undefine c2.kind;
    undefine c2.accept;
  end;
end;

-- Isolation
ruleset h: Host do
  rule "viral"
    !iso[h]
  ==>
  begin
    isolate(h);
  end;

  rule "error flag reaches core"
    err_flag[h]
  ==>
  begin
    err_flag[h] := false;
    if !iso[h] then
      isolate(h);
    end;
  end;

  rule "isolation bit reaches memory side"
    !mem_in_reset & mem_sync[h] != iso[h]
  ==>
  begin
    mem_sync[h] := iso[h];
    if iso[h] then
      mem_err[h] := false;
    end;
  end;

  rule "release"
    iso[h] & !walk_wait[h] & !(walk_on & walk_host = h) & !err_flag[h]
    & (forall p: Pos do tracker[index_of(h, p)].state = FREE end)
    & (!RELEASE_WAITS_FOR_PQ | !pq_holds_host(h))
  ==>
  begin
    iso[h] := false;
  end;
end;

-- Memory side
ruleset h: Host; s: 0..MEM_SLOTS-1 do
  rule "issue"
    !mem_in_reset & !isundefined(hq[h])
    & (mem_sync[h] | mem_err[h] -> fifo_count < FIFO_DEPTH)
    & (!(mem_sync[h] | mem_err[h]) -> !mem[s].valid)
  ==>
  begin
    if mem_sync[h] | mem_err[h] then
      fifo_push(hq[h], true, false);
    else
      mem[s].valid := true;
      mem[s].index := hq[h];
      mem[s].stale := false;
    end;
    undefine hq[h];
  end;
end;

ruleset s: 0..MEM_SLOTS-1; failed: boolean do
  rule "memory completes"
    !mem_in_reset & mem[s].valid & (mem[s].stale | fifo_count < FIFO_DEPTH)
  ==>
  var i: Index;
  begin
    i := mem[s].index;
    if !mem[s].stale then
      assert tracker[i].state = OPEN | tracker[i].state = POISONED "memory returned an index that is not open";
      fifo_push(i, false, failed);
      if tracker[i].kind = READ then
        beats[i] := beats[i] + 1;
      end;
      if failed then
        mem_err[host_of(i)] := true;
        err_flag[host_of(i)] := true;
      end;
    end;
    mem[s].valid := false;
    undefine mem[s].index;
    undefine mem[s].stale;
  end;
end;

-- Completion FIFO toward the tracker
rule "pop completion FIFO"
  fifo_count > 0 & !(HOLD_FIFO_FOR_WALK & walk_pending())
==>
var i: Index;
    poison: boolean;
begin
  i := fifo[0].index;
  if fifo[0].discard then
    switch tracker[i].state
      case OPEN:
        respond(i, tracker[i].kind = READ, false);
      case POISONED:
        if tracker[i].kind = WRITE then
          free_entry(i);
        else
          respond(i, true, false);
        end;
      else
        error "discard notice for an entry that is neither open nor poisoned";
    end;
  else
    if POISON_FROM_CPL_ERROR then
      poison := fifo[0].failed;
    else
      poison := iso[host_of(i)];
    end;
    assert !fifo[0].failed | poison "completion with an error answered unpoisoned";
    switch tracker[i].state
      case OPEN:
        respond(i, false, false);
      case POISONED:
        if tracker[i].kind = WRITE then
          free_entry(i);
        else
          respond(i, false, false);
        end;
      else
        error "completion for an entry that is neither open nor poisoned";
    end;
  end;
  fifo_pop();
end;

-- Walk
ruleset h: Host do
  rule "walk starts"
    walk_wait[h] & !walk_on & !flush_on & (!WALK_NEEDS_EMPTY_PQ | pq_count = 0)
  ==>
  begin
    walk_wait[h] := false;
    walk_on := true;
    walk_host := h;
    walk_pos := 0;
  end;
end;

rule "walk step"
  walk_on
==>
var i: Index;
begin
  i := index_of(walk_host, walk_pos);
  if tracker[i].state = OPEN then
    tracker[i].state := POISONED;
    if tracker[i].kind = WRITE then
      mark_answered(i);
      pq_push(i, false);
    end;
  end;
  if walk_pos = PER_HOST - 1 then
    walk_on := false;
    undefine walk_host;
    undefine walk_pos;
  else
    walk_pos := walk_pos + 1;
  end;
end;

-- Memory reset and flush
rule "memory reset"
  !mem_in_reset & mem_resets_left > 0
==>
begin
  mem_resets_left := mem_resets_left - 1;
  mem_in_reset := true;
  recovering := true;
  flush_on := false;
  undefine flush_pos;
  for s: 0..MEM_SLOTS-1 do
    mem[s].valid := false;
    undefine mem[s].index;
    undefine mem[s].stale;
  end;
  for h: Host do
    undefine hq[h];
    mem_err[h] := false;
    mem_sync[h] := false;
    if !KEEP_CPL_THROUGH_MEM_RESET then
      err_flag[h] := false;
    end;
  end;
  if !KEEP_CPL_THROUGH_MEM_RESET then
    clear_fifo();
  end;
  if c2.valid then
    c2.accept := false;
  end;
end;

rule "memory leaves reset"
  mem_in_reset
==>
begin
  mem_in_reset := false;
end;

rule "flush starts"
  recovering & !flush_on & !mem_in_reset & !walk_pending() & fifo_count = 0
==>
begin
  flush_on := true;
  flush_pos := 0;
end;

rule "flush step"
  flush_on & pq_count < PQ_SIZE
==>
var i: Index;
begin
  i := flush_pos;
  switch tracker[i].state
    case OPEN:
      respond(i, tracker[i].kind = READ, true);
    case POISONED:
      if tracker[i].kind = WRITE then
        free_entry(i);
      else
        respond(i, true, true);
      end;
    else
  end;
  if flush_pos = ENTRIES - 1 then
    flush_on := false;
    undefine flush_pos;
    recovering := false;
  else
    flush_pos := flush_pos + 1;
  end;
end;

-- Core reset
rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  reset_core();
  for s: 0..MEM_SLOTS-1 do
    if mem[s].valid then
      mem[s].stale := true;
    end;
  end;
  for h: Host do
    mem_err[h] := false;
    mem_sync[h] := false;
  end;
end;

-- West port
ruleset i: Index do
  rule "merger sends header"
    tracker[i].state = RESPONDING & !tracker[i].in_pq
  ==>
  begin
    check_data(i);
    free_entry(i);
  end;
end;

rule "poison queue sends header"
  pq_count > 0
==>
var i: Index;
begin
  i := pq[0].index;
  if pq[0].final then
    assert tracker[i].state = RESPONDING & tracker[i].in_pq "flush header for an entry not waiting on it";
    check_data(i);
    free_entry(i);
  else
    assert tracker[i].state = POISONED | tracker[i].state = FREE "walk header for a reallocated entry";
  end;
  pq_pop();
end;

-- Properties
ruleset h: Host do
  invariant "walk leaves no open entry of an isolated host"
    (iso[h] & !walk_wait[h] & !(walk_on & walk_host = h))
    -> forall p: Pos do tracker[index_of(h, p)].state != OPEN end;
end;

ruleset i: Index do
  liveness "entry can leave OPEN"
    !resets_spent() | tracker[i].state != OPEN;
end;

liveness "walks end"
  !resets_spent() | !walk_pending();

liveness "flush ends"
  !resets_spent() | !recovering;
