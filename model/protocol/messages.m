-- Line protocol between the LSU and the L2, one line, one other core

const
  VALUES : 3;
  UP_DEPTH : 3;
  SQ_DEPTH : 2;
  ATOMIC_TRIES_MAX : 3;

  -- 0 is the design. A nonzero value removes one rule, for the self-test of the checker.
  MUTANT : 0;

type
  value_t : 0..VALUES-1;
  mesi_t : enum { I, S, E, M };
  other_t : enum { OTHER_I, OTHER_S, OTHER_M };
  directory_t : enum { DIR_I, DIR_S, DIR_OWNER };
  snoop_t : enum { SNOOP_SHARE, SNOOP_INVALIDATE };
  up_kind_t : enum { UP_REQUEST, UP_VICTIM, UP_SNOOP_DATA, UP_RESPONSE };
  requester_t : enum { FOR_LOAD, FOR_STORE, FOR_ATOMIC };
  l2_job_t : enum { JOB_IDLE, JOB_OTHER_READ, JOB_OTHER_WRITE };
  op_t : enum { OP_STORE, OP_ATOMIC };
  sq_index_t : 0..SQ_DEPTH-1;
  sq_count_t : 0..SQ_DEPTH;
  up_index_t : 0..UP_DEPTH-1;
  up_count_t : 0..UP_DEPTH;
  tries_t : 0..ATOMIC_TRIES_MAX+1;

  up_message_t : record
    kind : up_kind_t;
    exclusive : boolean;
    data : value_t;
    hit : boolean;
    dirty : boolean;
  end;

  sq_entry_t : record
    op : op_t;
    retired : boolean;
    executed : boolean;
    returned : boolean;
    old_value : value_t;
  end;

var
  -- LSU line
  line_state : mesi_t;
  line_data : value_t;
  miss_valid : boolean;
  miss_exclusive : boolean;
  fill_hold : boolean;
  hold_for : requester_t;

  -- store queue and lock
  sq : array [sq_index_t] of sq_entry_t;
  sq_count : sq_count_t;
  locked : boolean;

  -- core around the atomic
  atomic_wanted : boolean;
  older_miss : boolean;
  older_missed : boolean;
  atomic_tries : tries_t;

  -- channels
  up : array [up_index_t] of up_message_t;
  up_count : up_count_t;
  fill_valid : boolean;
  fill_state : mesi_t;
  fill_data : value_t;
  snoop_valid : boolean;
  snoop_type : snoop_t;

  -- L2 and the other core
  directory : directory_t;
  memory : value_t;
  l2_job : l2_job_t;
  snoop_data_seen : boolean;
  request_valid : boolean;
  request_exclusive : boolean;
  other : other_t;
  other_data : value_t;

  -- reference
  latest : value_t;


-- helpers

function next_value(v : value_t) : value_t;
begin
  return (v + 1) % VALUES;
end;

function owned() : boolean;
begin
  return line_state = E | line_state = M;
end;

function up_room(n : up_count_t) : boolean;
begin
  return up_count + n <= UP_DEPTH;
end;

procedure push_up(kind : up_kind_t; exclusive : boolean; data : value_t; hit : boolean; dirty : boolean);
begin
  assert up_count < UP_DEPTH "up channel overflow";
  up[up_count].kind := kind;
  switch kind
  case UP_REQUEST:
    up[up_count].exclusive := exclusive;
  case UP_VICTIM, UP_SNOOP_DATA:
    up[up_count].data := data;
  case UP_RESPONSE:
    up[up_count].hit := hit;
    up[up_count].dirty := dirty;
  end;
  up_count := up_count + 1;
end;

procedure pop_up();
begin
  for i : up_index_t do
    if i < up_count - 1 then
      up[i] := up[i + 1];
    end;
  end;
  undefine up[up_count - 1];
  up_count := up_count - 1;
end;

procedure pop_sq();
begin
  for i : sq_index_t do
    if i < sq_count - 1 then
      sq[i] := sq[i + 1];
    end;
  end;
  undefine sq[sq_count - 1];
  sq_count := sq_count - 1;
end;

procedure count_try();
begin
  if atomic_tries < ATOMIC_TRIES_MAX + 1 then
    atomic_tries := atomic_tries + 1;
  end;
end;

procedure use_line(who : requester_t);
begin
  if fill_hold & hold_for = who then
    fill_hold := false;
    undefine hold_for;
  end;
end;

function atomic_index() : sq_count_t;
begin
  for i : sq_index_t do
    if i < sq_count & sq[i].op = OP_ATOMIC then
      return i;
    end;
  end;
  return SQ_DEPTH;
end;

function head_requester() : requester_t;
begin
  if sq[0].op = OP_ATOMIC then
    return FOR_ATOMIC;
  end;
  return FOR_STORE;
end;

function first_unretired() : sq_count_t;
begin
  for i : sq_index_t do
    if i < sq_count & !sq[i].retired then
      return i;
    end;
  end;
  return sq_count;
end;

-- The hold ends early only when the access that asked for the line cannot take it now.
-- A retired store at the head or an executable atomic gets the array slot within the limit.
function hold_limit_may_end() : boolean;
begin
  if hold_for = FOR_LOAD then
    return true;
  end;
  if sq_count = 0 then
    return true;
  end;
  if sq[0].op = OP_STORE then
    return !(sq[0].retired & owned());
  end;
  return !(!sq[0].executed & owned());
end;

function dirty_data_in_flight() : boolean;
begin
  for i : up_index_t do
    if i < up_count & (up[i].kind = UP_VICTIM | up[i].kind = UP_SNOOP_DATA) then
      return true;
    end;
  end;
  return false;
end;


startstate "reset"
begin
  line_state := I;
  undefine line_data;
  miss_valid := false;
  undefine miss_exclusive;
  fill_hold := false;
  undefine hold_for;
  undefine sq;
  sq_count := 0;
  locked := false;
  atomic_wanted := false;
  older_miss := false;
  older_missed := false;
  atomic_tries := 0;
  undefine up;
  up_count := 0;
  fill_valid := false;
  undefine fill_state;
  undefine fill_data;
  snoop_valid := false;
  undefine snoop_type;
  directory := DIR_I;
  memory := 0;
  l2_job := JOB_IDLE;
  snoop_data_seen := false;
  request_valid := false;
  undefine request_exclusive;
  other := OTHER_I;
  undefine other_data;
  latest := 0;
end;


-- core: loads

-- A load miss asks for ownership when the store queue waits for it, so that its fill also
-- serves the store or atomic.

rule "load hit"
  line_state != I
==>
begin
  assert line_data = latest "load reads stale data";
  use_line(FOR_LOAD);
end;

rule "load miss"
  line_state = I & !miss_valid & up_room(1)
==>
begin
  push_up(UP_REQUEST, sq_count > 0, 0, false, false);
  miss_valid := true;
  miss_exclusive := sq_count > 0;
end;


-- core: stores and the atomic

rule "store accepted"
  sq_count < SQ_DEPTH
==>
begin
  sq[sq_count].op := OP_STORE;
  sq[sq_count].retired := false;
  sq[sq_count].executed := false;
  sq[sq_count].returned := false;
  sq_count := sq_count + 1;
end;

rule "atomic accepted"
  sq_count < SQ_DEPTH & atomic_index() = SQ_DEPTH
==>
begin
  sq[sq_count].op := OP_ATOMIC;
  sq[sq_count].retired := false;
  sq[sq_count].executed := false;
  sq[sq_count].returned := false;
  sq_count := sq_count + 1;
  if !atomic_wanted then
    atomic_wanted := true;
    atomic_tries := 0;
  end;
end;

-- An older load on another line misses at most once before the atomic reaches the
-- retirement pointer, and the L2 serves it only between jobs.
rule "older load misses"
  atomic_wanted & !older_missed
  & !(atomic_index() = 0 & sq[0].returned)
==>
begin
  older_miss := true;
  older_missed := true;
end;

rule "ownership request"
  sq_count > 0 & !owned() & !miss_valid & up_room(1)
==>
begin
  push_up(UP_REQUEST, true, 0, false, false);
  miss_valid := true;
  miss_exclusive := true;
end;

rule "store retires"
  first_unretired() < sq_count & sq[first_unretired()].op = OP_STORE
==>
begin
  sq[first_unretired()].retired := true;
end;

rule "store drains"
  sq_count > 0 & sq[0].op = OP_STORE & sq[0].retired & owned()
==>
begin
  line_data := next_value(latest);
  latest := line_data;
  line_state := M;
  use_line(FOR_STORE);
  pop_sq();
end;

-- A waiting snoop blocks a new lock of its line unless the line is held for this atomic after
-- its fill. Otherwise an atomic flushed by the hold-off limit locks the line again at once.
rule "atomic executes"
  sq_count > 0 & sq[0].op = OP_ATOMIC & !sq[0].executed & owned()
  & (MUTANT = 4 | !snoop_valid | (fill_hold & hold_for = FOR_ATOMIC))
==>
begin
  assert line_data = latest "atomic reads stale data";
  sq[0].executed := true;
  sq[0].old_value := line_data;
  locked := true;
  use_line(FOR_ATOMIC);
end;

rule "atomic returns its result"
  sq_count > 0 & sq[0].op = OP_ATOMIC & sq[0].executed & !sq[0].returned & !older_miss
==>
begin
  sq[0].returned := true;
end;

rule "atomic retires"
  sq_count > 0 & sq[0].op = OP_ATOMIC & sq[0].returned & !sq[0].retired
==>
begin
  sq[0].retired := true;
end;

rule "atomic drains"
  sq_count > 0 & sq[0].op = OP_ATOMIC & sq[0].retired
==>
begin
  assert owned() "locked line lost ownership";
  assert line_data = sq[0].old_value "line written between atomic read and write";
  line_data := next_value(sq[0].old_value);
  latest := line_data;
  line_state := M;
  locked := false;
  atomic_wanted := false;
  older_missed := false;
  pop_sq();
end;

-- Stands for the hold-off limit. Only an atomic whose result has not been returned can be
-- flushed, because a returned atomic may already have retired. The limit is taken to be longer
-- than an atomic at the retirement pointer needs to return its result, so it fires only while
-- an older access waits elsewhere.
rule "hold-off limit flushes the atomic"
  MUTANT != 2 & snoop_valid & locked & sq[0].op = OP_ATOMIC & !sq[0].returned & older_miss
==>
begin
  for i : sq_index_t do
    undefine sq[i];
  end;
  sq_count := 0;
  locked := false;
  count_try();
end;


-- LSU: victim, fill and snoop

rule "victim eviction"
  line_state != I & !locked & !fill_hold & !miss_valid & up_room(1)
==>
begin
  if line_state = M then
    push_up(UP_VICTIM, false, line_data, false, false);
  end;
  line_state := I;
  undefine line_data;
end;

rule "fill accepted"
  fill_valid
==>
begin
  assert miss_valid "fill without a miss";
  assert fill_state != I "fill without a state";
  assert !(miss_exclusive & fill_state = S) "shared fill for an ownership request";
  line_state := fill_state;
  line_data := fill_data;
  fill_valid := false;
  undefine fill_state;
  undefine fill_data;
  if MUTANT != 3 then
    fill_hold := true;
    if sq_count > 0 & line_state != S then
      hold_for := head_requester();
    else
      hold_for := FOR_LOAD;
    end;
  end;
  miss_valid := false;
  undefine miss_exclusive;
end;

rule "fill hold limit"
  fill_hold & hold_limit_may_end()
==>
begin
  fill_hold := false;
  undefine hold_for;
end;

rule "snoop processed"
  snoop_valid & !locked & !fill_hold
  & up_room(2)
==>
begin
  if atomic_index() = 0 & owned() then
    count_try();
  end;
  switch line_state
  case I:
    push_up(UP_RESPONSE, false, 0, false, false);
  case S:
    assert snoop_type = SNOOP_INVALIDATE "share snoop to a shared line";
    push_up(UP_RESPONSE, false, 0, true, false);
    line_state := I;
    undefine line_data;
  case E:
    push_up(UP_RESPONSE, false, 0, true, false);
    if snoop_type = SNOOP_SHARE then
      line_state := S;
    else
      line_state := I;
      undefine line_data;
    end;
  case M:
    push_up(UP_SNOOP_DATA, false, line_data, false, false);
    push_up(UP_RESPONSE, false, 0, true, true);
    if snoop_type = SNOOP_SHARE then
      line_state := S;
    else
      line_state := I;
      undefine line_data;
    end;
  end;
  snoop_valid := false;
  undefine snoop_type;
end;


-- L2: transfers from the LSU in handshake order

rule "L2 takes a transfer"
  up_count > 0
==>
begin
  switch up[0].kind
  case UP_REQUEST:
    assert !request_valid "second request while one is open";
    request_valid := true;
    request_exclusive := up[0].exclusive;
  case UP_VICTIM:
    assert directory = DIR_OWNER "dirty victim from a line the LSU does not own";
    memory := up[0].data;
    directory := DIR_I;
  case UP_SNOOP_DATA:
    assert l2_job != JOB_IDLE & !snoop_data_seen "snoop data without a snoop";
    memory := up[0].data;
    snoop_data_seen := true;
  case UP_RESPONSE:
    assert l2_job != JOB_IDLE "snoop response without a snoop";
    assert !up[0].dirty | snoop_data_seen "dirty response ahead of its data";
    assert memory = latest "L2 completes a snoop with stale memory";
    if l2_job = JOB_OTHER_READ then
      other := OTHER_S;
      other_data := memory;
      if up[0].hit then
        directory := DIR_S;
      else
        directory := DIR_I;
      end;
    else
      other := OTHER_M;
      latest := next_value(latest);
      other_data := latest;
      directory := DIR_I;
    end;
    l2_job := JOB_IDLE;
    snoop_data_seen := false;
  end;
  pop_up();
end;


-- L2: serves the LSU

ruleset grant : mesi_t do
  rule "L2 fills the LSU"
    request_valid & l2_job = JOB_IDLE & !fill_valid
    & grant != I
    & (request_exclusive -> grant != S)
    & (!request_exclusive & grant != S -> other = OTHER_I)
  ==>
  begin
    if other = OTHER_M then
      memory := other_data;
    end;
    if request_exclusive | grant != S then
      other := OTHER_I;
      undefine other_data;
    elsif other = OTHER_M then
      other := OTHER_S;
    end;
    fill_valid := true;
    fill_state := grant;
    fill_data := memory;
    if grant = S then
      directory := DIR_S;
    else
      directory := DIR_OWNER;
    end;
    request_valid := false;
    undefine request_exclusive;
  end;
end;

rule "L2 serves the older load"
  older_miss & l2_job = JOB_IDLE
==>
begin
  older_miss := false;
end;


-- L2: the other core

-- The L2 starts no new job for the other core while the LSU waits on it, and it snoops no
-- line whose fill to the LSU has not been accepted.
function l2_may_start() : boolean;
begin
  return l2_job = JOB_IDLE & !request_valid & !older_miss
         & !snoop_valid & (MUTANT = 1 | !fill_valid);
end;

rule "other core reads"
  l2_may_start() & other = OTHER_I
==>
begin
  if directory = DIR_OWNER then
    snoop_valid := true;
    snoop_type := SNOOP_SHARE;
    l2_job := JOB_OTHER_READ;
  else
    other := OTHER_S;
    other_data := memory;
  end;
end;

rule "other core writes"
  l2_may_start() & other != OTHER_M
==>
begin
  if directory != DIR_I then
    snoop_valid := true;
    snoop_type := SNOOP_INVALIDATE;
    l2_job := JOB_OTHER_WRITE;
  else
    other := OTHER_M;
    latest := next_value(latest);
    other_data := latest;
  end;
end;

rule "other core writes its own line"
  other = OTHER_M
==>
begin
  latest := next_value(latest);
  other_data := latest;
end;

rule "other core evicts"
  other != OTHER_I & l2_job = JOB_IDLE
==>
begin
  if other = OTHER_M then
    memory := other_data;
  end;
  other := OTHER_I;
  undefine other_data;
end;


-- properties

invariant "one owner"
  (line_state = E | line_state = M) -> other = OTHER_I;

invariant "no shared copy beside a modified one"
  other = OTHER_M -> line_state = I;

invariant "LSU copy is the latest"
  line_state != I -> line_data = latest;

invariant "other copy is the latest"
  other != OTHER_I -> other_data = latest;

invariant "memory is the latest when no one holds it dirty"
  (line_state != M & other != OTHER_M & !dirty_data_in_flight()) -> memory = latest;

invariant "a locked line is owned"
  locked -> (line_state = E | line_state = M);

invariant "the L2 knows the owner"
  (line_state = E | line_state = M) -> directory = DIR_OWNER;

invariant "contended atomic finishes within its tries"
  atomic_tries <= ATOMIC_TRIES_MAX;

liveness "everything drains"
  sq_count = 0 & up_count = 0 & !fill_valid & !snoop_valid & l2_job = JOB_IDLE
  & !request_valid & !miss_valid;
