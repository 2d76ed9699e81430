-- Load, store and snoop pipelines of the LSU, cycle by cycle, on one cache set

const
  PROG : 3;
  LINES : 3;
  WAYS : 2;
  LQ_DEPTH : 2;
  SQ_DEPTH : 2;
  LOCKS : 2;
  SNOOPS : 1;

  -- With two snoops the program has two accesses, and the set may start with the last line in
  -- the last way, so that the program can evict it.
  PRELOAD : false;
  WATCHDOG : 12;

  -- 0 is the design. A nonzero value removes one rule, for the self-test of the checker.
  MUTANT : 0;

type
  slot_t : 0..PROG-1;
  slot_or_none_t : 0..PROG;
  line_t : 0..LINES-1;
  way_t : 0..WAYS-1;
  way_or_none_t : 0..WAYS;
  kind_t : enum { LOAD, STORE, PARTIAL, ATOMIC };
  status_t : enum { WAITING, ISSUED, DONE, RETIRED };
  value_t : enum { V_CURRENT, V_STALE, V_STORE0, V_STORE1, V_STORE2 };
  mesi_t : enum { I, S, E, M };
  compare_phase_t : enum { LOOKUP, OPERATION, LANDING };
  miss_phase_t : enum { MISS_IDLE, MISS_ALLOCATE, MISS_REQUESTED, MISS_FILLING };
  drain_phase_t : enum { DRAIN_IDLE, DRAIN_PINNED };
  user_t : enum { USE_NONE, USE_FILL, USE_TAG_WRITE, USE_DRAIN_WRITE, USE_SNOOP, USE_VICTIM,
                  USE_ATOMIC, USE_LOAD, USE_DRAIN_READ };
  queue_t : enum { LOAD_QUEUE, STORE_QUEUE, LOCK_TABLE };
  budget_t : 0..SNOOPS;
  snoop_id_t : 0..SNOOPS-1;
  watchdog_t : 0..WATCHDOG;

  tag_t : record
    state : mesi_t;
    line : line_t;
  end;
  row_t : array [way_t] of tag_t;

  access_t : record
    kind : kind_t;
    line : line_t;
    status : status_t;
    performed : boolean;
    flagged : boolean;
    value : value_t;
    in_sq : boolean;
    executed : boolean;
  end;

  stage_t : record
    valid : boolean;
    slot : slot_t;
    replay : boolean;
  end;

  snoop_t : record
    valid : boolean;
    id : snoop_id_t;
    line : line_t;
    invalidate : boolean;
  end;

var
  -- core program and the queues, one record per access in age order
  prog : array [slot_t] of access_t;
  greedy : boolean;

  -- load pipeline after A
  stage_t_reg : stage_t;
  stage_m_reg : stage_t;

  -- tags, data and pending writes
  main_tag : row_t;
  dup_tag : row_t;
  main_pending : boolean;
  main_pending_row : row_t;
  dup_pending : boolean;
  dup_pending_row : row_t;
  data : array [way_t] of value_t;
  lru : way_t;

  -- miss table and fill
  miss_phase : miss_phase_t;
  miss_line : line_t;
  miss_exclusive : boolean;
  miss_way : way_t;
  hold_valid : boolean;
  hold_line : line_t;
  hold_slot : slot_or_none_t;

  -- snoop unit: input register, read stage P, compare stage C
  snoop_in : snoop_t;
  read_stage : snoop_t;
  compare : snoop_t;
  compare_phase : compare_phase_t;
  compare_kept : boolean;
  compare_state : mesi_t;
  compare_stale : boolean;
  snoops_left : budget_t;
  answered : budget_t;
  fill_in : mesi_t;

  -- duplicate-tag read: access register, then the row after the macro edge
  dup_access : boolean;
  dup_access_for_compare : boolean;
  dup_row_valid : boolean;
  dup_row_state : mesi_t;

  -- store drain
  drain_phase : drain_phase_t;
  drain_slot : slot_t;
  drain_way : way_t;
  drain_raised : boolean;

  -- cycles without progress while neither the core nor the L2 holds anything back
  watchdog : watchdog_t;
  progress : boolean;


procedure release_hold();
begin
  hold_valid := false;
  undefine hold_line;
  undefine hold_slot;
end;

procedure clear_snoop(var stage : snoop_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_result();
begin
  compare_kept := false;
  undefine compare_state;
  compare_stale := false;
end;

-- The response leaves with the compare stage.
procedure finish_snoop();
begin
  assert compare.id = answered "snoop responses out of order";
  answered := answered + 1;
  clear_snoop(compare);
  undefine compare_phase;
  clear_result();
  progress := true;
end;

procedure free_miss();
begin
  miss_phase := MISS_IDLE;
  undefine miss_line;
  undefine miss_exclusive;
  undefine miss_way;
end;


-- ages and queues

function store_value(k : slot_t) : value_t;
begin
  switch k
  case 0: return V_STORE0;
  case 1: return V_STORE1;
  else return V_STORE2;
  end;
end;

function is_store(k : slot_t) : boolean;
begin
  return prog[k].kind != LOAD;
end;

function head() : slot_or_none_t;
begin
  for k : slot_t do
    if prog[k].status != RETIRED then
      return k;
    end;
  end;
  return PROG;
end;

function count(what : queue_t) : 0..PROG;
var n : 0..PROG;
var hit : boolean;
begin
  n := 0;
  for k : slot_t do
    switch what
    case LOAD_QUEUE:
      hit := prog[k].kind = LOAD & (prog[k].status = ISSUED | prog[k].status = DONE);
    case STORE_QUEUE:
      hit := prog[k].in_sq;
    case LOCK_TABLE:
      hit := prog[k].in_sq & prog[k].executed;
    end;
    if hit then
      n := n + 1;
    end;
  end;
  return n;
end;

function locked(l : line_t) : boolean;
begin
  return exists k : slot_t do
    prog[k].in_sq & prog[k].executed & prog[k].line = l
  end;
end;

function older_store_in_sq(k : slot_t) : boolean;
begin
  return exists j : slot_t do j < k & prog[j].in_sq end;
end;

function any_flag() : boolean;
begin
  return exists k : slot_t do prog[k].flagged end;
end;

function retired_store_in_sq() : boolean;
begin
  return exists k : slot_t do prog[k].in_sq & prog[k].status = RETIRED end;
end;

function performed_unretired(k : slot_t; l : line_t) : boolean;
begin
  return prog[k].kind = LOAD & prog[k].performed & prog[k].line = l
         & (prog[k].status = ISSUED | prog[k].status = DONE);
end;

procedure flag_loads_of_line(l : line_t);
begin
  for k : slot_t do
    if performed_unretired(k, l) then
      prog[k].flagged := true;
    end;
  end;
end;

-- A store or an atomic result flags younger performed loads and younger executed atomics
-- whose result is not returned yet.
procedure late_store_check(s : slot_t);
begin
  for k : slot_t do
    if k > s & prog[k].line = prog[s].line then
      if performed_unretired(k, prog[s].line) then
        prog[k].flagged := true;
      end;
      if prog[k].kind = ATOMIC & prog[k].executed & prog[k].status = ISSUED & MUTANT != 3 then
        prog[k].flagged := true;
      end;
    end;
  end;
end;

-- The youngest older store-queue entry that overlaps the access, or PROG.
function forwarder(k : slot_t) : slot_or_none_t;
var f : slot_or_none_t;
begin
  f := PROG;
  for j : slot_t do
    if j < k & prog[j].in_sq & prog[j].line = prog[k].line then
      f := j;
    end;
  end;
  return f;
end;


-- tags

function way_of(row : row_t; l : line_t) : way_or_none_t;
begin
  for w : way_t do
    if row[w].state != I & row[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function main_view() : row_t;
begin
  if main_pending then
    return main_pending_row;
  end;
  return main_tag;
end;

function dup_view() : row_t;
begin
  if dup_pending & MUTANT != 4 then
    return dup_pending_row;
  end;
  return dup_tag;
end;

function state_of(row : row_t; l : line_t) : mesi_t;
var w : way_or_none_t;
begin
  w := way_of(row, l);
  if w = WAYS then
    return I;
  end;
  return row[w].state;
end;

function newest_state(l : line_t) : mesi_t;
var row : row_t;
begin
  row := main_view();
  return state_of(row, l);
end;

function owned(l : line_t) : boolean;
var w : way_or_none_t;
begin
  w := way_of(main_tag, l);
  return w != WAYS & (main_tag[w].state = E | main_tag[w].state = M);
end;

procedure open_tag_write(row : row_t);
begin
  assert !main_pending & !dup_pending "second open tag read-modify-write";
  main_pending := true;
  main_pending_row := row;
  dup_pending := true;
  dup_pending_row := row;
end;

function pinned(l : line_t) : boolean;
begin
  return drain_phase = DRAIN_PINNED & prog[drain_slot].line = l;
end;

function held(l : line_t) : boolean;
begin
  return hold_valid & hold_line = l;
end;

function way_blocked(w : way_t) : boolean;
begin
  if main_tag[w].state = I then
    return false;
  end;
  return locked(main_tag[w].line) | pinned(main_tag[w].line) | held(main_tag[w].line);
end;

function victim() : way_or_none_t;
var w : way_or_none_t;
begin
  w := way_of(main_tag, miss_line);
  if w != WAYS then
    return w;
  end;
  for v : way_t do
    if main_tag[v].state = I then
      return v;
    end;
  end;
  for step : way_t do
    if !way_blocked((lru + step) % WAYS) then
      return (lru + step) % WAYS;
    end;
  end;
  return WAYS;
end;


-- reference values

-- Another core writes the line after its invalidating snoop was answered.
procedure other_core_writes(l : line_t);
begin
  assert way_of(main_tag, l) = WAYS & way_of(dup_tag, l) = WAYS
         & (!main_pending | way_of(main_pending_row, l) = WAYS)
         & (!dup_pending | way_of(dup_pending_row, l) = WAYS)
    "another core writes a line that the LSU still holds";
  for k : slot_t do
    if prog[k].line = l & !isundefined(prog[k].value) & prog[k].value = V_CURRENT
       & prog[k].status != RETIRED then
      prog[k].value := V_STALE;
    end;
  end;
end;

-- A drained store becomes the current value of its line.
procedure store_becomes_current(s : slot_t);
begin
  for k : slot_t do
    if prog[k].line = prog[s].line & !isundefined(prog[k].value) & prog[k].status != RETIRED then
      if prog[k].value = V_CURRENT then
        prog[k].value := V_STALE;
      elsif prog[k].value = store_value(s) then
        prog[k].value := V_CURRENT;
      end;
    end;
  end;
end;

function expected_value(k : slot_t) : value_t;
var f : slot_or_none_t;
begin
  f := forwarder(k);
  if f = PROG then
    return V_CURRENT;
  end;
  return store_value(f);
end;


-- flush from the oldest flagged access

procedure flush_from(a : slot_t);
begin
  for k : slot_t do
    if k >= a then
      prog[k].status := WAITING;
      prog[k].performed := false;
      prog[k].flagged := false;
      undefine prog[k].value;
      prog[k].in_sq := false;
      prog[k].executed := false;
    end;
  end;
  if stage_t_reg.valid & stage_t_reg.slot >= a then
    undefine stage_t_reg;
    stage_t_reg.valid := false;
  end;
  if stage_m_reg.valid & stage_m_reg.slot >= a then
    undefine stage_m_reg;
    stage_m_reg.valid := false;
  end;
  if hold_valid & hold_slot != PROG & hold_slot >= a then
    hold_slot := PROG;
  end;
end;


-- what each unit wants this cycle

function snoop_hazard() : boolean;
begin
  return locked(compare.line) | held(compare.line) | pinned(compare.line)
         | main_pending | dup_pending;
end;

function snoop_waits() : boolean;
begin
  return compare.valid & compare_phase != LANDING;
end;

function snoop_wants_slot() : boolean;
var w : way_or_none_t;
var row : row_t;
begin
  if !compare.valid | compare_phase != OPERATION then
    return false;
  end;
  row := main_view();
  w := way_of(row, compare.line);
  if w = WAYS then
    return false;
  end;
  if !compare.invalidate & row[w].state = S then
    return false;
  end;
  return !snoop_hazard();
end;

function victim_wants_slot() : boolean;
var w : way_or_none_t;
begin
  if miss_phase != MISS_ALLOCATE | main_pending | dup_pending then
    return false;
  end;
  w := victim();
  return w != WAYS & main_tag[w].state != I & main_tag[w].line != miss_line;
end;

-- The atomic at the retirement pointer and an atomic that a fill is held for go ahead of
-- loads, so that a load stream cannot starve them.
function atomic_ready(k : slot_t) : boolean;
var f : slot_or_none_t;
begin
  if prog[k].kind != ATOMIC | !prog[k].in_sq | prog[k].executed | prog[k].status != ISSUED then
    return false;
  end;
  if !owned(prog[k].line) | pinned(prog[k].line) | main_pending then
    return false;
  end;
  if held(prog[k].line) & hold_slot != k then
    return false;
  end;
  if compare.valid & compare.line = prog[k].line & !(held(prog[k].line) & hold_slot = k) then
    return false;
  end;
  if count(LOCK_TABLE) = LOCKS then
    return false;
  end;
  if count(LOCK_TABLE) = LOCKS - 1 & head() != k then
    return false;
  end;
  f := forwarder(k);
  if f != PROG then
    if prog[f].kind = PARTIAL | (prog[f].kind = ATOMIC & !prog[f].executed) then
      return false;
    end;
  end;
  return true;
end;

function atomic_urgent(k : slot_t) : boolean;
begin
  return head() = k | (held(prog[k].line) & hold_slot = k);
end;

function atomic_candidate() : slot_or_none_t;
begin
  for k : slot_t do
    if atomic_ready(k) & atomic_urgent(k) then
      return k;
    end;
  end;
  for k : slot_t do
    if atomic_ready(k) then
      return k;
    end;
  end;
  return PROG;
end;

function drain_candidate() : slot_or_none_t;
begin
  for k : slot_t do
    if prog[k].in_sq then
      if prog[k].status = RETIRED & owned(prog[k].line) & !main_pending then
        return k;
      end;
      return PROG;
    end;
  end;
  return PROG;
end;

-- Retired stores drain ahead of loads after a partial-overlap replay, while a snoop waits on
-- a lock, while the atomic at the retirement pointer waits for older stores, while the store
-- queue is full, and when a fill is held for the store.
function drain_urgent(k : slot_t) : boolean;
var h : slot_or_none_t;
begin
  if drain_raised & MUTANT != 2 then
    return true;
  end;
  if snoop_waits() & locked(compare.line) then
    return true;
  end;
  if count(STORE_QUEUE) = SQ_DEPTH then
    return true;
  end;
  h := head();
  if h != PROG then
    if prog[h].kind = ATOMIC & prog[h].in_sq then
      return true;
    end;
  end;
  return held(prog[k].line) & hold_slot = k;
end;


-- units

procedure retire_head();
var h : slot_or_none_t;
begin
  h := head();
  if h = PROG then
    return;
  end;
  switch prog[h].kind
  case LOAD:
    if prog[h].status = DONE then
      assert prog[h].value = expected_value(h) "load retires with stale data";
      prog[h].status := RETIRED;
      undefine prog[h].value;
      prog[h].performed := false;
    end;
  case STORE, PARTIAL:
    if prog[h].status = ISSUED then
      prog[h].status := RETIRED;
    end;
  case ATOMIC:
    if prog[h].status = DONE then
      prog[h].status := RETIRED;
    end;
  end;
end;

procedure return_atomic_result();
var h : slot_or_none_t;
begin
  h := head();
  if h != PROG then
    if prog[h].kind = ATOMIC & prog[h].status = ISSUED & prog[h].executed
       & (!older_store_in_sq(h) | MUTANT = 5) then
      assert prog[h].value = V_CURRENT "atomic returns stale data";
      prog[h].status := DONE;
    end;
  end;
end;

procedure load_result();
var k : slot_t;
begin
  if stage_m_reg.valid then
    k := stage_m_reg.slot;
    if stage_m_reg.replay then
      prog[k].status := WAITING;
      prog[k].performed := false;
      undefine prog[k].value;
    else
      prog[k].status := DONE;
    end;
  end;
  stage_m_reg := stage_t_reg;
  undefine stage_t_reg;
  stage_t_reg.valid := false;
end;

procedure request_line(l : line_t; exclusive : boolean);
begin
  if miss_phase = MISS_IDLE then
    miss_phase := MISS_ALLOCATE;
    miss_line := l;
    miss_exclusive := exclusive;
  end;
end;

-- A load in stage A: samples the store queue and the tags, or replays.
procedure stage_a(k : slot_t; granted : boolean);
var f : slot_or_none_t;
var w : way_or_none_t;
var replay : boolean;
var l : line_t;
begin
  l := prog[k].line;
  replay := false;
  prog[k].status := ISSUED;
  f := forwarder(k);
  if !granted then
    replay := true;
  elsif f != PROG then
    if prog[f].kind = PARTIAL then
      replay := true;
      drain_raised := true;
    elsif prog[f].kind = ATOMIC & !prog[f].executed then
      replay := true;
    else
      prog[k].value := store_value(f);
    end;
  elsif main_pending | dup_pending | pinned(l)
        | (miss_phase = MISS_FILLING & miss_line = l)
        | (compare.valid & compare_phase != LOOKUP & compare.invalidate & compare.line = l) then
    replay := true;
  else
    w := way_of(main_tag, l);
    if w = WAYS then
      replay := true;
      request_line(l, exists j : slot_t do prog[j].in_sq & prog[j].line = l end);
    else
      prog[k].value := data[w];
      lru := (w + 1) % WAYS;
      if hold_valid & hold_line = l & hold_slot = PROG then
        release_hold();
      end;
    end;
  end;
  if !replay then
    prog[k].performed := true;
  end;
  stage_t_reg.valid := true;
  stage_t_reg.slot := k;
  stage_t_reg.replay := replay;
end;

procedure land_main_write();
begin
  main_tag := main_pending_row;
  main_pending := false;
  undefine main_pending_row;
  dup_tag := dup_pending_row;
  dup_pending := false;
  undefine dup_pending_row;
  if compare.valid & compare_phase = LANDING then
    if compare.invalidate then
      if MUTANT != 1 then
        flag_loads_of_line(compare.line);
      end;
      other_core_writes(compare.line);
    end;
    finish_snoop();
  end;
  if miss_phase = MISS_FILLING & MUTANT = 8 then
    free_miss();
  end;
  if miss_phase = MISS_FILLING then
    hold_valid := true;
    hold_line := miss_line;
    hold_slot := PROG;
    for k : slot_t do
      if hold_slot = PROG & prog[k].in_sq & prog[k].line = miss_line
         & (prog[k].kind = ATOMIC | prog[k].status = RETIRED) then
        hold_slot := k;
      end;
    end;
    free_miss();
  end;
end;

procedure snoop_misses();
begin
  if compare.invalidate then
    if MUTANT != 6 then
      flag_loads_of_line(compare.line);
    end;
    other_core_writes(compare.line);
  end;
  finish_snoop();
end;

-- The compare stage decides on a current lookup, with no hazard on the line and no tag write in the
-- same cycle.
procedure decide_snoop();
begin
  assert compare_state = state_of(main_tag, compare.line) & compare_state = state_of(dup_tag, compare.line)
    "snoop decides from an outdated row";
  if MUTANT = 1 & compare.invalidate then
    flag_loads_of_line(compare.line);
  end;
  if compare_state = I then
    snoop_misses();
  elsif !compare.invalidate & compare_state = S then
    finish_snoop();
  else
    compare_phase := OPERATION;
    clear_result();
  end;
end;

procedure snoop_changes_state();
var row : row_t;
var w : way_or_none_t;
begin
  row := main_view();
  w := way_of(row, compare.line);
  if compare.invalidate then
    row[w].state := I;
    undefine row[w].line;
    undefine data[w];
  else
    row[w].state := S;
  end;
  open_tag_write(row);
  compare_phase := LANDING;
end;

procedure evict_victim();
var row : row_t;
var w : way_t;
begin
  w := victim();
  miss_way := w;
  if main_tag[w].state != I & main_tag[w].line != miss_line then
    if MUTANT != 9 then
      flag_loads_of_line(main_tag[w].line);
    end;
    row := main_tag;
    row[w].state := I;
    undefine row[w].line;
    undefine data[w];
    open_tag_write(row);
  end;
  miss_phase := MISS_REQUESTED;
end;

procedure fill_line(grant : mesi_t);
var row : row_t;
begin
  row := main_tag;
  row[miss_way].state := grant;
  row[miss_way].line := miss_line;
  data[miss_way] := V_CURRENT;
  open_tag_write(row);
  miss_phase := MISS_FILLING;
  progress := true;
end;

procedure execute_atomic(k : slot_t);
var f : slot_or_none_t;
var w : way_or_none_t;
begin
  f := forwarder(k);
  if f != PROG then
    prog[k].value := store_value(f);
  else
    w := way_of(main_tag, prog[k].line);
    prog[k].value := data[w];
  end;
  prog[k].executed := true;
  late_store_check(k);
  if held(prog[k].line) & hold_slot = k then
    release_hold();
  end;
end;

procedure drain_read(k : slot_t);
begin
  drain_phase := DRAIN_PINNED;
  drain_slot := k;
  drain_way := way_of(main_tag, prog[k].line);
end;

procedure drain_write();
var k : slot_t;
var w : way_t;
begin
  k := drain_slot;
  w := drain_way;
  assert main_tag[w].state != I & main_tag[w].line = prog[k].line
         & (main_tag[w].state = E | main_tag[w].state = M) "drain writes a line it does not own";
  if prog[k].kind = ATOMIC then
    assert prog[k].value = V_CURRENT "line written between atomic read and write";
  end;
  main_tag[w].state := M;
  dup_tag[w].state := M;
  store_becomes_current(k);
  data[w] := V_CURRENT;
  prog[k].in_sq := false;
  prog[k].executed := false;
  if held(prog[k].line) & hold_slot = k then
    release_hold();
  end;
  if !retired_store_in_sq() then
    drain_raised := false;
    watchdog := 0;
    progress := false;
  end;
  drain_phase := DRAIN_IDLE;
  undefine drain_slot;
  undefine drain_way;
  progress := true;
end;


function hold_may_end() : boolean;
var k : slot_t;
begin
  if !hold_valid then
    return false;
  end;
  if hold_slot = PROG then
    return true;
  end;
  k := hold_slot;
  if prog[k].kind = ATOMIC then
    return !atomic_ready(k);
  end;
  return drain_candidate() != k;
end;

function holdoff_victim() : slot_or_none_t;
begin
  if snoop_waits() then
    for k : slot_t do
      if prog[k].in_sq & prog[k].executed & prog[k].line = compare.line
         & prog[k].status = ISSUED & head() != k then
        return k;
      end;
    end;
  end;
  return PROG;
end;

-- Youngest entry of a full load queue while an older load waits outside it.
function load_escape() : slot_or_none_t;
var y : slot_or_none_t;
begin
  if count(LOAD_QUEUE) < LQ_DEPTH then
    return PROG;
  end;
  y := PROG;
  for k : slot_t do
    if prog[k].kind = LOAD & (prog[k].status = ISSUED | prog[k].status = DONE) then
      y := k;
    end;
  end;
  for k : slot_t do
    if k < y & prog[k].kind = LOAD & prog[k].status = WAITING then
      return y;
    end;
  end;
  return PROG;
end;

function store_escape() : slot_or_none_t;
var y : slot_or_none_t;
begin
  if count(STORE_QUEUE) < SQ_DEPTH then
    return PROG;
  end;
  y := PROG;
  for k : slot_t do
    if prog[k].in_sq & prog[k].status = ISSUED then
      y := k;
    end;
  end;
  for k : slot_t do
    if y != PROG & k < y & is_store(k) & prog[k].status = WAITING then
      return y;
    end;
  end;
  return PROG;
end;

function timer_due() : boolean;
begin
  return holdoff_victim() != PROG | hold_may_end() | load_escape() != PROG
         | store_escape() != PROG;
end;

function ownership_wanted() : slot_or_none_t;
begin
  for k : slot_t do
    if prog[k].in_sq & !owned(prog[k].line)
       & ((prog[k].kind = ATOMIC & !prog[k].executed) | prog[k].status = RETIRED) then
      return k;
    end;
  end;
  return PROG;
end;

function load_issuable() : boolean;
begin
  return count(LOAD_QUEUE) < LQ_DEPTH
         & exists k : slot_t do prog[k].kind = LOAD & prog[k].status = WAITING end;
end;

function older_load_waits(k : slot_t) : boolean;
begin
  return exists j : slot_t do j < k & prog[j].kind = LOAD & prog[j].status = WAITING end;
end;

function store_issuable() : boolean;
begin
  return count(STORE_QUEUE) < SQ_DEPTH
         & exists k : slot_t do is_store(k) & prog[k].status = WAITING end;
end;

function retirable() : boolean;
var h : slot_or_none_t;
begin
  h := head();
  if h = PROG then
    return false;
  end;
  if prog[h].kind = LOAD | prog[h].kind = ATOMIC then
    return prog[h].status = DONE;
  end;
  return prog[h].status = ISSUED;
end;

function quiet() : boolean;
begin
  return head() = PROG & count(STORE_QUEUE) = 0 & miss_phase = MISS_IDLE
         & !snoop_in.valid & !read_stage.valid & !compare.valid & fill_in = I
         & !main_pending & !dup_pending & drain_phase = DRAIN_IDLE;
end;


-- The program is chosen at reset. Lines are named in order of first use, since they are
-- interchangeable, except for a line present at reset, which is the last one.
ruleset k0 : kind_t; k1 : kind_t; k2 : kind_t; l1 : 0..1; l2 : 0..2; stream : boolean;
        resident : mesi_t do
  startstate "program"
  begin
    undefine prog;
    for k : slot_t do
      prog[k].status := WAITING;
      prog[k].performed := false;
      prog[k].flagged := false;
      prog[k].in_sq := false;
      prog[k].executed := false;
    end;
    greedy := stream;
    undefine stage_t_reg;
    stage_t_reg.valid := false;
    undefine stage_m_reg;
    stage_m_reg.valid := false;
    undefine main_tag;
    undefine dup_tag;
    for w : way_t do
      main_tag[w].state := I;
      dup_tag[w].state := I;
    end;
    main_pending := false;
    undefine main_pending_row;
    dup_pending := false;
    undefine dup_pending_row;
    undefine data;
    lru := 0;
    free_miss();
    release_hold();
    clear_snoop(snoop_in);
    clear_snoop(read_stage);
    clear_snoop(compare);
    undefine compare_phase;
    clear_result();
    snoops_left := SNOOPS;
    answered := 0;
    dup_access := false;
    undefine dup_access_for_compare;
    dup_row_valid := false;
    undefine dup_row_state;
    fill_in := I;
    drain_phase := DRAIN_IDLE;
    undefine drain_slot;
    undefine drain_way;
    drain_raised := false;
    watchdog := 0;
    progress := false;
    prog[0].kind := k0;
    prog[1].kind := k1;
    if PRELOAD & resident != I then
      assert PROG = 2 "a line present at reset needs a program of two accesses";
      main_tag[WAYS - 1].state := resident;
      main_tag[WAYS - 1].line := LINES - 1;
      dup_tag[WAYS - 1] := main_tag[WAYS - 1];
      data[WAYS - 1] := V_CURRENT;
      if l1 = 0 then
        prog[0].line := 0;
        prog[1].line := l2;
      else
        prog[0].line := LINES - 1;
        prog[1].line := l2 = LINES - 1 ? LINES - 1 : 0;
      end;
    else
      prog[0].line := 0;
      prog[1].line := l1;
      if PROG > 2 then
        prog[2].kind := k2;
        if l2 > l1 + 1 then
          prog[2].line := l1 + 1;
        else
          prog[2].line := l2;
        end;
      end;
    end;
  end;
end;


-- the core flushes from the oldest flagged access, one cycle with nothing else

rule "flush"
  any_flag()
==>
var a : slot_t;
begin
  for k : slot_t do
    if prog[k].flagged & isundefined(a) then
      a := k;
    end;
  end;
  flush_from(a);
  watchdog := 0;
end;


-- inputs registered ahead of the next cycle

ruleset l : line_t; invalidate : boolean do
  rule "snoop arrives"
    !snoop_in.valid & snoops_left > 0 & head() != PROG
    & !(miss_phase = MISS_FILLING & miss_line = l)
  ==>
  var taken : snoop_t;
  begin
    taken.valid := true;
    taken.id := SNOOPS - snoops_left;
    taken.line := l;
    taken.invalidate := invalidate;
    if read_stage.valid then
      snoop_in := taken;
    else
      read_stage := taken;
    end;
    snoops_left := snoops_left - 1;
  end;
end;

ruleset grant : mesi_t do
  rule "fill beat arrives"
    fill_in = I & miss_phase = MISS_REQUESTED & !main_pending & !dup_pending
    & (grant = S | grant = E) & (grant = S -> !miss_exclusive)
  ==>
  begin
    fill_in := grant;
  end;
end;

rule "core retires"
  !any_flag() & retirable()
==>
begin
  retire_head();
  watchdog := 0;
end;

rule "timer expires"
  !any_flag() & timer_due()
==>
var k : slot_or_none_t;
begin
  k := holdoff_victim();
  if k != PROG then
    prog[k].flagged := true;
  end;
  if hold_may_end() then
    release_hold();
  end;
  k := load_escape();
  if k != PROG then
    prog[k].flagged := true;
  end;
  k := store_escape();
  if k != PROG then
    prog[k].flagged := true;
  end;
end;


-- one clock cycle with the load and store the core presents in it

ruleset load_in : 0..PROG+1; store_in : 0..PROG do
  rule "cycle"
    (load_in >= PROG | (prog[load_in].kind = LOAD & prog[load_in].status = WAITING))
    & (store_in = PROG | (is_store(store_in) & prog[store_in].status = WAITING))
    & (load_in = PROG + 1 -> greedy)
    & !any_flag() & (head() != PROG | !quiet())
    & (load_in = PROG + 1 -> head() != PROG)
    & (greedy & head() != PROG -> load_in != PROG)
    & (load_in < PROG -> count(LOAD_QUEUE) < LQ_DEPTH)
    & (store_in != PROG -> count(STORE_QUEUE) < SQ_DEPTH)
  ==>
  var user : user_t;
  var atomic_k : slot_or_none_t;
  var drain_k : slot_or_none_t;
  var k : slot_or_none_t;
  var w : way_or_none_t;
  var row : row_t;
  var held_back : boolean;
  var tag_write : boolean;
  var compare_reads : boolean;
  var moved : boolean;
  begin
    held_back := retirable() | miss_phase = MISS_REQUESTED | timer_due()
                 | (load_in >= PROG & load_issuable()) | (store_in = PROG & store_issuable())
                 | (load_in < PROG & older_load_waits(load_in));
    progress := false;

    -- results, then the store accepted and checked against younger loads
    return_atomic_result();
    load_result();
    if store_in != PROG then
      prog[store_in].status := ISSUED;
      prog[store_in].in_sq := true;
      if MUTANT != 7 then
        late_store_check(store_in);
      end;
    end;

    -- array slot
    atomic_k := atomic_candidate();
    drain_k := drain_candidate();
    if fill_in != I then
      user := USE_FILL;
    elsif main_pending then
      user := USE_TAG_WRITE;
    elsif drain_phase = DRAIN_PINNED then
      user := USE_DRAIN_WRITE;
    elsif snoop_wants_slot() then
      user := USE_SNOOP;
    elsif victim_wants_slot() then
      user := USE_VICTIM;
    elsif atomic_k != PROG & atomic_urgent(atomic_k) then
      user := USE_ATOMIC;
    elsif drain_k != PROG & drain_urgent(drain_k) then
      user := USE_DRAIN_READ;
    elsif load_in != PROG then
      user := USE_LOAD;
    elsif atomic_k != PROG then
      user := USE_ATOMIC;
    elsif drain_k != PROG then
      user := USE_DRAIN_READ;
    else
      user := USE_NONE;
    end;

    -- A tag write grant opens a read-modify-write or writes the drained line's state. It blocks a
    -- duplicate-tag read in the same cycle.
    tag_write := user = USE_FILL | user = USE_VICTIM | user = USE_SNOOP | user = USE_DRAIN_WRITE;

    -- tag writes land
    if user = USE_TAG_WRITE then
      land_main_write();
    end;

    -- load in stage A
    if load_in < PROG then
      stage_a(load_in, user = USE_LOAD);
    end;

    -- A stale compare stage reads its set once, and again only if that read was not taken.
    compare_reads := compare.valid & compare_phase = LOOKUP & compare_stale & !dup_row_valid
                     & !(dup_access & dup_access_for_compare);

    -- compare stage: lookup from the arriving row or the kept result
    if compare.valid & compare_phase = LOOKUP then
      if dup_row_valid then
        compare_kept := true;
        compare_state := dup_row_state;
        compare_stale := false;
      end;
      assert compare_kept "compare stage without a lookup";
      if !compare_stale & !tag_write & !snoop_hazard() then
        decide_snoop();
      elsif tag_write & MUTANT != 10 & !(MUTANT = 13 & dup_row_valid) then
        compare_stale := true;
        undefine compare_state;
      end;

    -- compare stage: the tag engine decides from the main tag
    elsif compare.valid & compare_phase = OPERATION then
      row := main_view();
      w := way_of(row, compare.line);
      if w = WAYS then
        snoop_misses();
      elsif !compare.invalidate & row[w].state = S then
        finish_snoop();
      elsif user = USE_SNOOP then
        snoop_changes_state();
      end;
    end;

    -- miss table: victim, then request
    if miss_phase = MISS_ALLOCATE then
      if user = USE_VICTIM then
        evict_victim();
      elsif victim() != WAYS then
        w := victim();
        if main_tag[w].state = I | main_tag[w].line = miss_line then
          evict_victim();
        end;
      end;
    end;

    -- atomic and store drain
    if user = USE_ATOMIC then
      execute_atomic(atomic_k);
    end;
    if user = USE_DRAIN_WRITE then
      drain_write();
    end;
    if user = USE_DRAIN_READ then
      drain_read(drain_k);
    end;

    -- fill beat and its tag write
    if fill_in != I then
      fill_line(fill_in);
      fill_in := I;
    end;

    -- read stage moves on only after its own read was taken
    moved := false;
    if read_stage.valid & !compare.valid & (MUTANT = 12 | (dup_access & !dup_access_for_compare)) then
      compare := read_stage;
      compare_phase := LOOKUP;
      clear_result();
      clear_snoop(read_stage);
      moved := true;
    end;
    if snoop_in.valid & !read_stage.valid then
      read_stage := snoop_in;
      clear_snoop(snoop_in);
    end;

    -- Macro edge of last cycle's read. The row is taken after this cycle's tag writes, since a read
    -- that lands on the parked set takes the pending-write row.
    dup_row_valid := false;
    undefine dup_row_state;
    if dup_access then
      if dup_access_for_compare then
        dup_row_valid := compare.valid & compare_phase = LOOKUP & !moved;
      else
        dup_row_valid := moved;
      end;
    end;
    if dup_row_valid then
      row := dup_view();
      dup_row_state := state_of(row, compare.line);
    end;

    -- next read, a stale compare stage ahead of the read stage
    dup_access := (compare_reads | read_stage.valid) & !tag_write;
    if dup_access then
      dup_access_for_compare := compare_reads & !(MUTANT = 11 & read_stage.valid);
    else
      undefine dup_access_for_compare;
    end;

    -- ownership for the store queue
    k := ownership_wanted();
    if k != PROG then
      request_line(prog[k].line, true);
    end;

    -- watchdog
    if progress then
      watchdog := 0;
    elsif !held_back then
      assert watchdog < WATCHDOG - 1 "no progress for the watchdog limit";
      watchdog := watchdog + 1;
    end;
    progress := false;
  end;
end;


-- properties

invariant "a locked line is owned"
  forall k : slot_t do
    (prog[k].in_sq & prog[k].executed) -> owned(prog[k].line)
  end;

invariant "drain pin only on an owned line"
  drain_phase = DRAIN_PINNED -> owned(prog[drain_slot].line);

-- The row on its way to the compare stage and a kept result that is not stale both match the
-- newest row of the set, written or pending.
invariant "compare stage holds the current lookup"
  (compare.valid & compare_phase = LOOKUP)
  -> ((dup_row_valid -> dup_row_state = newest_state(compare.line))
      & (compare_kept & !compare_stale -> compare_state = newest_state(compare.line)));
