-- Walk and flush pipeline model

const
  HOSTS: 2;
  ROWS_PER_HOST: 1;
  ROWS: 2;
  BANKS: 4;
  ENTRIES: 8;
  PQ_SIZE: 4;
  FIFO_DEPTH: 1;
  MEM_RESETS: 1;

  -- rules under check
  HOLD_FIFO_FOR_WALK: true;
  WALK_NEEDS_EMPTY_PQ: true;
  FLUSH_COUNTS_ROWS_IN_FLIGHT: true;
  MATCH_SAMPLES_STATE: true;

type
  Host: 0..HOSTS-1;
  Row: 0..ROWS-1;
  Bank: 0..BANKS-1;
  Index: 0..ENTRIES-1;
  Kind: enum { READ, WRITE };
  State: enum { FREE, OPEN, POISONED, RESPONDING };
  NoticeType: enum { DONE, DONE_ERROR, DISCARD };

  Entry: record
    state: State;
    kind: Kind;
    in_pq: boolean;
    returned: boolean;
    answered: boolean;
  end;

  Notice: record
    index: Index;
    cause: NoticeType;
  end;

  PoisonHeader: record
    index: Index;
    final: boolean;
  end;

  RowOp: record
    valid: boolean;
    row: Row;
    flush: boolean;
    snapshot: array [Bank] of State;
  end;

var
  tracker: array [Index] of Entry;
  iso: array [Host] of boolean;
  walk_wait: array [Host] of boolean;
  err_flag: array [Host] of boolean;

  -- walk and flush sequencers
  walk_on: boolean;
  walk_host: Host;
  walk_rows_left: 0..ROWS_PER_HOST;
  flush_on: boolean;
  flush_next: 0..ROWS;
  recovering: boolean;
  mem_in_reset: boolean;
  mem_resets_left: 0..MEM_RESETS;

  -- row read and match stages
  read_stage: RowOp;
  match_stage: RowOp;

  -- completion FIFO and lookup stage
  fifo: array [0..FIFO_DEPTH-1] of Notice;
  fifo_count: 0..FIFO_DEPTH;
  lookup: Notice;

  -- poison queue
  pq: array [0..PQ_SIZE-1] of PoisonHeader;
  pq_count: 0..PQ_SIZE;

function index_of(r: Row; b: Bank): Index;
begin
  return r * BANKS + b;
end;

function host_of(i: Index): Host;
begin
  return i / (BANKS * ROWS_PER_HOST);
end;

function row_of(i: Index): Row;
begin
  return i / BANKS;
end;

function walk_pending(): boolean;
begin
  return walk_on | exists h: Host do walk_wait[h] end;
end;

function rows_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if read_stage.valid then n := n + 1; end;
  if match_stage.valid then n := n + 1; end;
  return n;
end;

function pq_holds_host(h: Host): boolean;
begin
  return exists q: 0..PQ_SIZE-1 do q < pq_count & host_of(pq[q].index) = h end;
end;

procedure clear_entry(i: Index);
begin
  tracker[i].state := FREE;
  undefine tracker[i].kind;
  undefine tracker[i].in_pq;
  undefine tracker[i].returned;
  undefine tracker[i].answered;
end;

procedure free_entry(i: Index);
begin
  assert tracker[i].answered "entry freed without a header";
  clear_entry(i);
end;

procedure mark_answered(i: Index);
begin
  assert !tracker[i].answered "entry answered twice";
  tracker[i].answered := true;
end;

procedure pq_push(i: Index; final: boolean);
begin
  assert pq_count < PQ_SIZE "poison queue overflow";
  pq[pq_count].index := i;
  pq[pq_count].final := final;
  pq_count := pq_count + 1;
end;

procedure respond(i: Index; via_pq: boolean);
begin
  mark_answered(i);
  tracker[i].state := RESPONDING;
  tracker[i].in_pq := via_pq;
  if via_pq then
    pq_push(i, true);
  end;
end;

procedure clear_row_op(var op: RowOp);
begin
  op.valid := false;
  undefine op.row;
  undefine op.flush;
  undefine op.snapshot;
end;

procedure isolate(h: Host);
begin
  if !iso[h] then
    iso[h] := true;
    walk_wait[h] := true;
  end;
end;

startstate
begin
  for i: Index do
    clear_entry(i);
  end;
  for h: Host do
    iso[h] := false;
    walk_wait[h] := false;
    err_flag[h] := false;
  end;
  walk_on := false;
  undefine walk_host;
  undefine walk_rows_left;
  flush_on := false;
  undefine flush_next;
  recovering := false;
  mem_in_reset := false;
  mem_resets_left := MEM_RESETS;
  clear_row_op(read_stage);
  clear_row_op(match_stage);
  undefine fifo;
  fifo_count := 0;
  undefine lookup;
  undefine pq;
  pq_count := 0;
end;

-- Events between clock edges
ruleset i: Index; k: Kind do
  rule "allocate"
    tracker[i].state = FREE & !iso[host_of(i)] & !recovering & !mem_in_reset
  ==>
  begin
    tracker[i].state := OPEN;
    tracker[i].kind := k;
    tracker[i].returned := false;
    tracker[i].answered := false;
  end;
end;

ruleset i: Index; cause: NoticeType do
  rule "memory returns"
    !mem_in_reset & fifo_count < FIFO_DEPTH
    & (tracker[i].state = OPEN | tracker[i].state = POISONED) & !tracker[i].returned
    & (cause = DISCARD -> iso[host_of(i)] | err_flag[host_of(i)])
  ==>
  begin
    tracker[i].returned := true;
    fifo[fifo_count].index := i;
    fifo[fifo_count].cause := cause;
    fifo_count := fifo_count + 1;
    if cause = DONE_ERROR then
      err_flag[host_of(i)] := true;
    end;
  end;
end;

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
    isolate(h);
  end;

  rule "release"
    iso[h] & !walk_wait[h] & !(walk_on & walk_host = h) & !err_flag[h]
    & (forall i: Index do host_of(i) = h -> tracker[i].state = FREE end)
    & !pq_holds_host(h)
  ==>
  begin
    iso[h] := false;
  end;
end;

-- Requests at memory are lost, so their entries will never see a notice
rule "memory reset"
  !mem_in_reset & mem_resets_left > 0
==>
begin
  mem_resets_left := mem_resets_left - 1;
  mem_in_reset := true;
  recovering := true;
  for i: Index do
    if tracker[i].state = OPEN | tracker[i].state = POISONED then
      tracker[i].returned := true;
    end;
  end;
end;

rule "memory leaves reset"
  mem_in_reset
==>
begin
  mem_in_reset := false;
end;

-- Core clock edge
ruleset out: 0..ENTRIES+1 do
  rule "clock"
    out = ENTRIES + 1
    | (out = ENTRIES & pq_count > 0)
    | (out < ENTRIES & tracker[out].state = RESPONDING & !tracker[out].in_pq)
  ==>
  var i: Index;
      before: array [Index] of State;
      current: State;
      next_read: RowOp;
      start_walk: boolean;
      pop: boolean;
      room: boolean;
  begin
    -- Decide the issue of a new row from start-of-cycle values
    for e: Index do
      before[e] := tracker[e].state;
    end;
    clear_row_op(next_read);
    start_walk := !walk_on & !flush_on & (exists h: Host do walk_wait[h] end)
                  & (!WALK_NEEDS_EMPTY_PQ | pq_count = 0);
    if FLUSH_COUNTS_ROWS_IN_FLIGHT then
      room := pq_count + BANKS * (rows_in_flight() + 1) <= PQ_SIZE;
    else
      room := pq_count + BANKS <= PQ_SIZE;
    end;
    pop := fifo_count > 0 & !(HOLD_FIFO_FOR_WALK & walk_pending());

    -- Send one header at the west port
    if out = ENTRIES then
      i := pq[0].index;
      if pq[0].final then
        assert tracker[i].state = RESPONDING & tracker[i].in_pq "flush header for an entry not waiting on it";
        free_entry(i);
      else
        assert tracker[i].state = POISONED | tracker[i].state = FREE "walk header for a reallocated entry";
      end;
      for q: 0..PQ_SIZE-1 do
        if q < PQ_SIZE-1 then
          pq[q] := pq[q+1];
        end;
      end;
      undefine pq[PQ_SIZE-1];
      pq_count := pq_count - 1;
    elsif out < ENTRIES then
      free_entry(out);
    end;

    -- Apply the completion or discard in the lookup stage
    if !isundefined(lookup.index) then
      i := lookup.index;
      assert !(match_stage.valid & row_of(i) = match_stage.row) "completion and walk update one row in the same cycle";
      switch tracker[i].state
        case OPEN:
          respond(i, false);
        case POISONED:
          if tracker[i].kind = WRITE then
            free_entry(i);
          else
            respond(i, false);
          end;
        else
          error "notice for an entry that is neither open nor poisoned";
      end;
      undefine lookup;
    end;

    -- Match stage of the walk or flush
    if match_stage.valid then
      for b: Bank do
        i := index_of(match_stage.row, b);
        if MATCH_SAMPLES_STATE then
          current := tracker[i].state;
        else
          current := match_stage.snapshot[b];
        end;
        if match_stage.flush then
          switch current
            case OPEN:
              respond(i, true);
            case POISONED:
              if tracker[i].kind = WRITE then
                free_entry(i);
              else
                respond(i, true);
              end;
            else
          end;
        elsif current = OPEN then
          tracker[i].state := POISONED;
          if tracker[i].kind = WRITE then
            mark_answered(i);
            pq_push(i, false);
          end;
        end;
      end;
      if !match_stage.flush & walk_rows_left = 0 & !read_stage.valid then
        walk_on := false;
        undefine walk_host;
        undefine walk_rows_left;
      end;
      if match_stage.flush & flush_next = ROWS & !read_stage.valid then
        flush_on := false;
        undefine flush_next;
        recovering := false;
      end;
    end;

    -- Advance the row read into the match stage
    match_stage := read_stage;

    -- Issue the next row read
    if walk_on & walk_rows_left > 0 then
      next_read.valid := true;
      next_read.row := walk_host * ROWS_PER_HOST + (ROWS_PER_HOST - walk_rows_left);
      next_read.flush := false;
      walk_rows_left := walk_rows_left - 1;
    elsif start_walk then
      for h: Host do
        if walk_wait[h] & !walk_on then
          walk_wait[h] := false;
          walk_on := true;
          walk_host := h;
          next_read.valid := true;
          next_read.row := h * ROWS_PER_HOST;
          next_read.flush := false;
          walk_rows_left := ROWS_PER_HOST - 1;
        end;
      end;
    elsif flush_on & flush_next < ROWS & room then
      next_read.valid := true;
      next_read.row := flush_next;
      next_read.flush := true;
      flush_next := flush_next + 1;
    end;
    if next_read.valid & !MATCH_SAMPLES_STATE then
      for b: Bank do
        next_read.snapshot[b] := before[index_of(next_read.row, b)];
      end;
    end;
    read_stage := next_read;

    -- Start the flush once walks and completions have drained
    if recovering & !flush_on & !mem_in_reset & !walk_pending() & fifo_count = 0
       & isundefined(lookup.index) & !match_stage.valid & !read_stage.valid then
      flush_on := true;
      flush_next := 0;
    end;

    -- Pop the completion FIFO into the lookup stage
    if pop & !flush_on then
      lookup := fifo[0];
      for f: 0..FIFO_DEPTH-1 do
        if f < FIFO_DEPTH-1 then
          fifo[f] := fifo[f+1];
        end;
      end;
      undefine fifo[FIFO_DEPTH-1];
      fifo_count := fifo_count - 1;
    end;
  end;
end;

-- Properties
ruleset h: Host do
  invariant "walk leaves no open entry of an isolated host"
    (iso[h] & !walk_wait[h] & !(walk_on & walk_host = h))
    -> forall i: Index do host_of(i) = h -> tracker[i].state != OPEN end;
end;

liveness "walks end"
  mem_resets_left > 0 | !walk_pending();

liveness "flush ends"
  mem_resets_left > 0 | !recovering;
