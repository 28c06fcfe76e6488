-- Store buffer pipeline model

const
  ENTRIES: 2;
  TAGS: 4;
  HOLD: 16;
  VISIBLE_DELAY: 4;
  SHOW_DELAY: 4;
  CORE_DELAY: 4;
  LOOKUP_LATENCY: 6;
  CHECK_LATENCY: 5;
  DRAIN_BOUND: 3;
  UNKNOWN: 2;

  -- Stores in one run; three reuse the first entry
  STORES: 3;

  -- The model runs twice: with the followed load and no polling, then with polling and no followed load
  POLLING: 0;

  -- Broken rule to check against: 0 is the design, make model-faults sets the others.
  -- 1 starts the lookup window at free and drops the squash of a hit whose store left the window,
  -- 2 lets a check pass while an older store is not allocated, 3 serves the drain's page read last.
  FAULT: 0;

type
  Index: 0..ENTRIES-1;
  Tag: 0..TAGS-1;
  Pipe: 0..1;
  Vpage: enum { V0, V1, V2 };
  Ppage: enum { P0, P1 };
  Value: 0..1;
  Expectation: 0..2;
  Age: 0..HOLD;

  EntryState: enum { Free, Held, Reading, Sending, Drained };
  Entry: record
    state: EntryState;
    vpage: Vpage;
    data: boolean;
    value: Value;
    page: boolean;
    committed: boolean;
    page_read: boolean;
    age: Age;
    shown: boolean;
  end;

  Status: enum { None, Hit, Retry };
  LoadPhase: enum { Idle, Lookup, Waiting, Check };
  Load: record
    phase: LoadPhase;
    pipe: Pipe;
    cycle: 0..LOOKUP_LATENCY;
    vpage: Vpage;
    store_tag: Tag;
    pending_vpage: Vpage;
    status: Status;
    entry: Tag;
    value: Value;
    squash: boolean;
    served: boolean;
    page_match: boolean;
  end;

  Request: enum { Nobody, DrainUrgent, Waiting0, Waiting1, Check0, Check1, DrainAhead };

var
  entry: array [Index] of Entry;
  free_tag: Tag;
  visible_tag: Tag;
  drain_tag: Tag;
  commit_tag: Tag;
  tail_tag: Tag;
  drain_wait: 0..DRAIN_BOUND;
  stores_left: 0..STORES;

  load: Load;

  -- polling checks from loads that are not followed, kept only while they compete for a page port
  ghost_first: array [Pipe] of Index;
  ghost_second: array [Pipe] of Index;
  ghost_entering: array [Pipe] of Index;

  memory: array [Ppage] of Value;

-- Address map

function ppn(v: Vpage): Ppage;
begin
  if v = V2 then return P1; endif;
  return P0;
end;

function ptag(v: Vpage): 0..1;
begin
  if v = V1 then return 1; endif;
  return 0;
end;

-- Tag arithmetic

function index(t: Tag): Index;
begin
  return t % ENTRIES;
end;

function next(t: Tag): Tag;
begin
  return (t + 1) % TAGS;
end;

function distance(first: Tag; last: Tag): 0..TAGS-1;
begin
  return (last + TAGS - first) % TAGS;
end;

function within(t: Tag; low: Tag; high: Tag): boolean;
begin
  return distance(low, t) < distance(low, high);
end;

function pending(): boolean;
begin
  return distance(free_tag, load.store_tag) > distance(free_tag, tail_tag);
end;

-- Value that memory order gives the load

function expected(): Expectation;
var
  result: Expectation;
  t: Tag;
  found: boolean;
begin
  found := false;
  result := UNKNOWN;
  t := free_tag;
  while t != tail_tag & t != load.store_tag do
    if !entry[index(t)].shown & ppn(entry[index(t)].vpage) = ppn(load.vpage) then
      found := true;
      if entry[index(t)].data then
        result := entry[index(t)].value;
      else
        result := UNKNOWN;
      endif;
    endif;
    t := next(t);
  endwhile;
  if pending() then
    if ppn(load.pending_vpage) = ppn(load.vpage) then
      found := true;
      result := UNKNOWN;
    endif;
  endif;
  if !found then
    result := memory[ppn(load.vpage)];
  endif;
  return result;
end;

-- Lookup compare in cycle 1

procedure lookup_compare();
var
  t: Tag;
  low: Tag;
  found: boolean;
  youngest: Tag;
begin
  low := visible_tag;
  if FAULT = 1 then
    low := free_tag;
  endif;
  found := false;
  undefine youngest;
  t := low;
  while t != tail_tag & t != load.store_tag do
    if ptag(entry[index(t)].vpage) = ptag(load.vpage) then
      found := true;
      youngest := t;
    endif;
    t := next(t);
  endwhile;
  if !found then
    load.status := None;
  elsif entry[index(youngest)].data then
    load.status := Hit;
    load.entry := youngest;
    load.value := entry[index(youngest)].value;
  else
    load.status := Retry;
  endif;
end;

-- Check compare in cycle 1, all but the page read of the forwarding store

procedure check_compare();
var
  t: Tag;
  forward: Index;
begin
  load.squash := false;

  if FAULT != 2 & pending() then
    load.squash := true;
  endif;

  if load.status = Hit then
    forward := index(load.entry);
    if !within(load.entry, free_tag, tail_tag) | !within(load.entry, free_tag, load.store_tag) then
      if FAULT != 1 then
        load.squash := true;
      else
        -- the freed row still holds the page it had, taken here as a match
        load.page_match := true;
      endif;
    elsif !entry[forward].page then
      load.squash := true;
    else
      load.page_match := ppn(entry[forward].vpage) = ppn(load.vpage);
    endif;
  endif;

  t := free_tag;
  while t != tail_tag & t != load.store_tag do
    if load.status != Hit | distance(free_tag, t) > distance(free_tag, load.entry) then
      if !entry[index(t)].page | ppn(entry[index(t)].vpage) = ppn(load.vpage) then
        load.squash := true;
      endif;
    endif;
    t := next(t);
  endwhile;
end;

-- Next entry whose page the drain reads ahead

function ahead_tag(): Tag;
var t: Tag;
begin
  t := drain_tag;
  while t != tail_tag do
    if entry[index(t)].state = Held & entry[index(t)].page & !entry[index(t)].page_read then
      return t;
    endif;
    t := next(t);
  endwhile;
  return tail_tag;
end;

function pages_ahead(): 0..ENTRIES;
var
  t: Tag;
  count: 0..ENTRIES;
begin
  count := 0;
  t := drain_tag;
  while t != tail_tag do
    if entry[index(t)].state = Held & entry[index(t)].page_read then
      count := count + 1;
    endif;
    t := next(t);
  endwhile;
  return count;
end;

-- Entry that the drain sends next, if it may start

function drain_ready(): boolean;
var t: Tag;
begin
  t := drain_tag;
  while t != tail_tag & entry[index(t)].state != Held do
    t := next(t);
  endwhile;
  if t = tail_tag then return false; endif;
  return entry[index(t)].committed & entry[index(t)].data & entry[index(t)].page_read;
end;

function drain_next(): Tag;
var t: Tag;
begin
  t := drain_tag;
  while entry[index(t)].state != Held do
    t := next(t);
  endwhile;
  return t;
end;

-- Store side inputs

ruleset v: Vpage do
  rule "store allocates"
    distance(free_tag, tail_tag) < ENTRIES & stores_left > 0
    & (load.phase = Idle | !pending() | next(tail_tag) != load.store_tag | load.pending_vpage = v)
  ==>
  var i: Index;
  begin
    stores_left := stores_left - 1;
    i := index(tail_tag);
    assert entry[i].state = Free "allocation into an entry that another store owns";
    undefine entry[i];
    entry[i].state := Held;
    entry[i].vpage := v;
    entry[i].data := false;
    entry[i].page := false;
    entry[i].committed := false;
    entry[i].page_read := false;
    entry[i].shown := false;
    tail_tag := next(tail_tag);
  end;
endruleset;

ruleset i: Index; x: Value do
  rule "store data written"
    entry[i].state = Held & !entry[i].data & (POLLING = 0 | x = 0)
  ==>
  begin
    entry[i].data := true;
    entry[i].value := x;
  end;
endruleset;

ruleset i: Index do
  rule "store page written"
    entry[i].state = Held & !entry[i].page
  ==>
  begin
    entry[i].page := true;
  end;
endruleset;

rule "store commits"
  commit_tag != tail_tag & !entry[index(commit_tag)].committed
  & (load.phase = Idle | load.store_tag != commit_tag)
==>
begin
  entry[index(commit_tag)].committed := true;
  commit_tag := next(commit_tag);
end;

-- Load inputs

ruleset p: Pipe; v: Vpage; late: boolean; pv: Vpage do
  rule "load enters lookup"
    POLLING = 0 & load.phase = Idle & (late | pv = V0)
  ==>
  begin
    undefine load;
    load.phase := Lookup;
    load.pipe := p;
    load.cycle := 0;
    load.vpage := v;
    load.store_tag := tail_tag;
    if late then
      load.store_tag := next(tail_tag);
      load.pending_vpage := pv;
    endif;

    -- Read the L1 in the same cycle
    load.value := memory[ppn(v)];
  end;
endruleset;

ruleset p: Pipe do
  rule "load sends check"
    load.phase = Waiting & isundefined(ghost_entering[p])
  ==>
  begin
    load.phase := Check;
    load.pipe := p;
    load.cycle := 0;
    load.squash := false;
    load.served := false;
  end;
endruleset;

ruleset p: Pipe; i: Index do
  rule "polling check enters"
    POLLING = 1 & isundefined(ghost_entering[p]) & entry[i].state != Free & entry[i].page
    & !(load.phase = Check & load.pipe = p & load.cycle = 0)
    & !(load.phase = Waiting & load.cycle = CORE_DELAY)
  ==>
  begin
    ghost_entering[p] := i;
  end;
endruleset;

-- L1 shows a drained store early, oldest first

ruleset i: Index do
  rule "L1 shows store"
    entry[i].state = Drained & !entry[i].shown
    & (entry[index(i + ENTRIES - 1)].state != Drained | entry[index(i + ENTRIES - 1)].shown
       | entry[index(i + ENTRIES - 1)].age < entry[i].age)
  ==>
  begin
    entry[i].shown := true;
    memory[ppn(entry[i].vpage)] := entry[i].value;
  end;
endruleset;

-- Clock edge

rule "clock"
  !(load.phase = Waiting & load.cycle = CORE_DELAY)
==>
var
  port: array [Index] of Request;
  bank: Index;
  urgent: boolean;
  ahead: Tag;
  start: boolean;
  want: Expectation;
  t: Tag;
begin
  for b: Index do
    port[b] := Nobody;
  endfor;

  -- Arbitrate each bank's page port
  ahead := ahead_tag();
  urgent := pages_ahead() < 2 & drain_tag != commit_tag;
  if FAULT = 3 then
    urgent := false;
  endif;
  if ahead != tail_tag & urgent then
    port[index(ahead)] := DrainUrgent;
  endif;

  for p: Pipe do
    if !isundefined(ghost_second[p]) then
      if port[ghost_second[p]] = Nobody then
        port[ghost_second[p]] := (p = 0 ? Waiting0 : Waiting1);
      endif;
    endif;
    if load.phase = Check & load.pipe = p & load.cycle = 2 & load.status = Hit & !load.squash & !load.served then
      bank := index(load.entry);
      if port[bank] = Nobody then
        port[bank] := (p = 0 ? Waiting0 : Waiting1);
        load.served := true;
      endif;
    endif;
  endfor;

  if load.phase = Check & load.cycle = 1 then
    check_compare();
  endif;
  for p: Pipe do
    if !isundefined(ghost_first[p]) then
      if port[ghost_first[p]] = Nobody then
        port[ghost_first[p]] := (p = 0 ? Check0 : Check1);
        undefine ghost_first[p];
      endif;
    endif;
    if load.phase = Check & load.pipe = p & load.cycle = 1 & load.status = Hit & !load.squash then
      bank := index(load.entry);
      if port[bank] = Nobody then
        port[bank] := (p = 0 ? Check0 : Check1);
        load.served := true;
      endif;
    endif;
  endfor;

  if ahead != tail_tag then
    if port[index(ahead)] = Nobody then
      port[index(ahead)] := DrainAhead;
    endif;
  endif;

  -- Compare the page read for the load's check
  if load.phase = Check & load.status = Hit & !load.squash & (load.cycle = 1 | load.cycle = 2) then
    if load.served then
      load.squash := !load.page_match;
    elsif load.cycle = 2 then
      load.squash := true;
    endif;
  endif;

  -- Advance the polling checks
  for p: Pipe do
    undefine ghost_second[p];
    if !isundefined(ghost_first[p]) then
      ghost_second[p] := ghost_first[p];
    endif;
    undefine ghost_first[p];
    if !isundefined(ghost_entering[p]) then
      ghost_first[p] := ghost_entering[p];
    endif;
    undefine ghost_entering[p];
  endfor;

  -- Advance the followed load
  switch load.phase
  case Lookup:
    if load.cycle = 1 then
      lookup_compare();
    endif;
    if load.cycle = LOOKUP_LATENCY - 1 then
      if load.status = Retry then
        undefine load;
        load.phase := Idle;
      else
        load.phase := Waiting;
        load.cycle := 0;
      endif;
    else
      load.cycle := load.cycle + 1;
    endif;
  case Waiting:
    load.cycle := load.cycle + 1;
  case Check:
    if load.cycle = CHECK_LATENCY then
      if !load.squash then
        want := expected();
        assert want != UNKNOWN "load passed its check while an older store was unknown";
        assert load.value = want "load passed its check with a value that memory order does not give";
      endif;
      undefine load;
      load.phase := Idle;
    else
      load.cycle := load.cycle + 1;
    endif;
  endswitch;

  -- Complete the link handshake, dr_ready high
  for i: Index do
    if entry[i].state = Sending then
      assert index(drain_tag) = i "store sent out of order";
      assert entry[i].committed & entry[i].data & entry[i].page "store sent before it was complete";
      entry[i].state := Drained;
      entry[i].age := 0;
      drain_tag := next(drain_tag);
    endif;
  endfor;
  for i: Index do
    if entry[i].state = Reading then
      entry[i].state := Sending;
    endif;
  endfor;

  -- Start the drain read and count a committed store that waits
  start := drain_ready();
  if start then
    entry[index(drain_next())].state := Reading;
  endif;
  if drain_tag != commit_tag & !start & entry[index(drain_tag)].state = Held
     & entry[index(drain_tag)].data & entry[index(drain_tag)].page then
    assert drain_wait < DRAIN_BOUND "committed store starved of its page read";
    drain_wait := drain_wait + 1;
  else
    drain_wait := 0;
  endif;

  -- Return the page read ahead
  for b: Index do
    if port[b] = DrainUrgent | port[b] = DrainAhead then
      entry[index(ahead)].page_read := true;
    endif;
  endfor;

  -- Free entries held for HOLD cycles
  while free_tag != drain_tag & entry[index(free_tag)].age = HOLD do
    assert entry[index(free_tag)].shown "entry freed before the L1 showed it";
    undefine entry[index(free_tag)];
    entry[index(free_tag)].state := Free;
    free_tag := next(free_tag);
  endwhile;

  -- Age drained entries, show them and move visible
  for i: Index do
    if entry[i].state = Drained then
      if entry[i].age < HOLD then
        entry[i].age := entry[i].age + 1;
      endif;
      if entry[i].age = SHOW_DELAY & !entry[i].shown then
        entry[i].shown := true;
        memory[ppn(entry[i].vpage)] := entry[i].value;
      endif;
    endif;
  endfor;
  t := visible_tag;
  while t != drain_tag & entry[index(t)].age > VISIBLE_DELAY do
    t := next(t);
  endwhile;
  visible_tag := t;
end;

-- Reset state

startstate
begin
  undefine entry;
  for i: Index do
    entry[i].state := Free;
  endfor;
  free_tag := 0;
  visible_tag := 0;
  drain_tag := 0;
  commit_tag := 0;
  tail_tag := 0;
  drain_wait := 0;
  stores_left := STORES;
  undefine load;
  load.phase := Idle;
  undefine ghost_first;
  undefine ghost_second;
  undefine ghost_entering;
  for p: Ppage do
    memory[p] := 0;
  endfor;
end;

-- Properties

invariant "more stores held than entries"
  distance(free_tag, tail_tag) <= ENTRIES;

invariant "pointers out of order"
  distance(free_tag, visible_tag) <= distance(free_tag, drain_tag)
  & distance(free_tag, drain_tag) <= distance(free_tag, commit_tag)
  & distance(free_tag, commit_tag) <= distance(free_tag, tail_tag);
