-- Store buffer message model

const
  ENTRIES: 2;
  TAGS: 4;
  QUEUE_SLOTS: 1;
  UNKNOWN: 2;

  -- Stores in one run; three reuse the first entry
  STORES: 3;

  -- Broken rule to check against: 0 is the design, make model-faults sets the others.
  -- 1 keeps queued writes at a flush, 2 frees an entry that a live load missed,
  -- 3 lets a check pass while an older store is not allocated, 4 drains without data,
  -- 5 moves the tail to a flush tag beyond it.
  FAULT: 0;

type
  Index: 0..ENTRIES-1;
  Tag: 0..TAGS-1;
  Slot: 0..QUEUE_SLOTS-1;
  Vpage: enum { V0, V1, V2 };
  Ppage: enum { P0, P1 };
  Value: 0..1;
  Expectation: 0..2;

  EntryState: enum { Free, Held, Sending, Drained, Shown };
  Entry: record
    state: EntryState;
    vpage: Vpage;
    data: boolean;
    value: Value;
    page: boolean;
  end;

  ControlKind: enum { Allocate, Commit, Flush, Fence };
  Control: record
    kind: ControlKind;
    tag: Tag;
    vpage: Vpage;
  end;

  WriteKind: enum { DataWrite, PageWrite };
  Write: record
    kind: WriteKind;
    tag: Tag;
    value: Value;
    ppn: Ppage;
  end;

  Status: enum { None, Hit, Retry };
  LoadPhase: enum { Idle, Looking, Answered, Checking };
  Load: record
    phase: LoadPhase;
    killed: boolean;
    vpage: Vpage;
    store_tag: Tag;
    status: Status;
    entry: Tag;
    value: Value;
    pending_vpage: Vpage;
    missed: array [Index] of boolean;
  end;

  LookupResponse: record
    status: Status;
    entry: Tag;
    value: Value;
  end;

  Sent: record
    vpage: Vpage;
    data: boolean;
    page: boolean;
  end;

var
  -- store buffer
  entry: array [Index] of Entry;
  free_tag: Tag;
  drain_tag: Tag;
  commit_tag: Tag;
  tail_tag: Tag;
  fence_pending: boolean;
  fence_target: Tag;

  -- core
  core_tail: Tag;
  core_commit: Tag;
  sent: array [Index] of Sent;
  fence_waiting: boolean;
  fence_owed: 0..TAGS-1;
  load: Load;
  stores_left: 0..STORES;

  -- channels, undefined when empty
  control: Control;
  delayed_allocation: Control;
  queue: array [Slot] of Write;
  lookup_request: boolean;
  lookup_response: LookupResponse;
  check_request: boolean;
  check_response: boolean;
  fence_done: boolean;
  link: Tag;

  -- L1
  memory: array [Ppage] of Value;
  link_expected: Tag;
  show_count: 0..ENTRIES;
  show_queue: array [Index] of Tag;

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

function younger(a: Tag; b: Tag): boolean;
begin
  return distance(free_tag, a) > distance(free_tag, b);
end;

function occupancy(): 0..TAGS-1;
begin
  return distance(free_tag, tail_tag);
end;

-- Value that memory order gives the load, or undefined when it cannot be known

function expected(): Expectation;
var
  result: Expectation;
  found: boolean;
  t: Tag;
begin
  found := false;
  undefine result;
  t := free_tag;
  while t != load.store_tag & t != tail_tag do
    if entry[index(t)].state != Shown & ppn(entry[index(t)].vpage) = ppn(load.vpage) then
      found := true;
      if entry[index(t)].data then
        result := entry[index(t)].value;
      else
        result := UNKNOWN;
      endif;
    endif;
    t := next(t);
  endwhile;
  if !isundefined(load.pending_vpage) then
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

procedure fence_progress();
begin
  if fence_pending & drain_tag = fence_target then
    fence_pending := false;
    undefine fence_target;
    fence_done := true;
  endif;
end;

procedure clear_load();
begin
  undefine load;
  load.phase := Idle;
end;

-- Store buffer: control port, taken in the cycle it is sent

procedure take_control();
var t: Tag;
begin
  switch control.kind
  case Allocate:
    if control.tag != tail_tag then
      error "allocation out of order";
    endif;
    if entry[index(tail_tag)].state != Free then
      error "allocation into an entry that another store owns";
    endif;
    entry[index(tail_tag)].state := Held;
    entry[index(tail_tag)].vpage := control.vpage;
    entry[index(tail_tag)].data := false;
    entry[index(tail_tag)].page := false;
    tail_tag := next(tail_tag);

  case Commit:
    if commit_tag = tail_tag | control.tag != commit_tag then
      error "commit of a store that is not the oldest uncommitted one";
    endif;
    commit_tag := next(commit_tag);

  case Flush:
    -- A tag at or up to ENTRIES - 1 beyond the tail names stores still in the core, and nothing is removed
    if within(control.tag, commit_tag, tail_tag) then
      t := control.tag;
      while t != tail_tag do
        undefine entry[index(t)];
        entry[index(t)].state := Free;
        t := next(t);
      endwhile;
      if FAULT != 1 then
        for s: Slot do
          if !isundefined(queue[s].kind) then
            if within(queue[s].tag, control.tag, tail_tag) then
              undefine queue[s];
            endif;
          endif;
        endfor;
      endif;
      tail_tag := control.tag;
    elsif distance(tail_tag, control.tag) >= ENTRIES then
      error "flush of a committed store or too far beyond the tail";
    elsif FAULT = 5 then
      tail_tag := control.tag;
    endif;

  case Fence:
    fence_pending := true;
    fence_target := commit_tag;
    fence_progress();
  endswitch;
  undefine control;
end;

-- Core: allocation, data, page, commit, flush, fence

-- A delayed allocation has its tag in the core but reaches the buffer later
ruleset v: Vpage; later: boolean do
  rule "core allocates"
    distance(free_tag, core_tail) < ENTRIES & stores_left > 0 & isundefined(delayed_allocation.kind)
    & (isundefined(load.pending_vpage) | next(core_tail) != load.store_tag | load.pending_vpage = v)
  ==>
  begin
    control.kind := Allocate;
    control.tag := core_tail;
    control.vpage := v;
    stores_left := stores_left - 1;
    sent[index(core_tail)].vpage := v;
    sent[index(core_tail)].data := false;
    sent[index(core_tail)].page := false;
    if !isundefined(load.pending_vpage) then
      if next(core_tail) = load.store_tag then
        undefine load.pending_vpage;
      endif;
    endif;
    core_tail := next(core_tail);
    if later then
      delayed_allocation := control;
      undefine control;
    else
      take_control();
    endif;
  end;
endruleset;

rule "core sends delayed allocation"
  !isundefined(delayed_allocation.kind)
==>
begin
  control := delayed_allocation;
  undefine delayed_allocation;
  take_control();
end;

function held_in_core(i: Index): boolean;
begin
  if isundefined(delayed_allocation.kind) then
    return false;
  endif;
  return index(delayed_allocation.tag) = i;
end;

ruleset i: Index; s: Slot; x: Value do
  rule "core sends data"
    isundefined(queue[s].kind) & !isundefined(sent[i].data) & !sent[i].data & !held_in_core(i)
  ==>
  var t: Tag;
  begin
    t := core_commit;
    while index(t) != i do t := next(t); endwhile;
    queue[s].kind := DataWrite;
    queue[s].tag := t;
    queue[s].value := x;
    sent[i].data := true;
  end;
endruleset;

ruleset i: Index; s: Slot do
  rule "core sends page"
    isundefined(queue[s].kind) & !isundefined(sent[i].page) & !sent[i].page & !held_in_core(i)
  ==>
  var t: Tag;
  begin
    t := core_commit;
    while index(t) != i do t := next(t); endwhile;
    queue[s].kind := PageWrite;
    queue[s].tag := t;
    queue[s].ppn := ppn(sent[i].vpage);
    sent[i].page := true;
  end;
endruleset;

rule "core commits"
  core_commit != core_tail & !held_in_core(index(core_commit))
  & sent[index(core_commit)].data & sent[index(core_commit)].page
  & (load.phase = Idle | load.killed | load.store_tag != core_commit)
==>
begin
  control.kind := Commit;
  control.tag := core_commit;
  undefine sent[index(core_commit)];
  core_commit := next(core_commit);
  take_control();
end;

ruleset f: Tag do
  rule "core flushes"
    within(f, core_commit, core_tail) & isundefined(delayed_allocation.kind)
  ==>
  var t: Tag;
  begin
    control.kind := Flush;
    control.tag := f;
    t := f;
    while t != core_tail do
      undefine sent[index(t)];
      t := next(t);
    endwhile;
    core_tail := f;
    if load.phase != Idle & distance(core_commit, load.store_tag) > distance(core_commit, f) then
      load.killed := true;
    endif;
    take_control();
  end;
endruleset;

-- Flush the stores after a delayed allocation before the buffer has taken it
rule "core flushes beyond the tail"
  !isundefined(delayed_allocation.kind)
==>
begin
  control.kind := Flush;
  control.tag := core_tail;
  take_control();
end;

-- Send one fence at a time; its owed count is the number of committed stores not yet across the link
rule "core fences"
  !fence_waiting
==>
begin
  control.kind := Fence;
  fence_waiting := true;
  fence_owed := distance(link_expected, core_commit);
  take_control();
end;

-- Core: loads

-- A pending load is younger than a store that the core has not yet allocated (pv is that store's page)
ruleset v: Vpage; pending: boolean; pv: Vpage do
  rule "core sends lookup"
    load.phase = Idle & isundefined(lookup_request) & isundefined(lookup_response.status)
    & isundefined(delayed_allocation.kind)
    & isundefined(check_request) & isundefined(check_response)
    & (pending | pv = V0)
  ==>
  begin
    load.phase := Looking;
    load.killed := false;
    load.vpage := v;
    load.store_tag := core_tail;
    undefine load.pending_vpage;
    if pending then
      load.store_tag := next(core_tail);
      load.pending_vpage := pv;
    endif;

    -- Read the L1
    load.value := memory[ppn(v)];
    for i: Index do
      load.missed[i] := false;
    endfor;
    lookup_request := true;
  end;
endruleset;

rule "core receives lookup response"
  !isundefined(lookup_response.status)
==>
begin
  if load.phase != Looking then
    error "lookup response without a lookup";
  endif;
  if load.killed | lookup_response.status = Retry then
    clear_load();
  else
    load.phase := Answered;
    load.status := lookup_response.status;
    if lookup_response.status = Hit then
      load.entry := lookup_response.entry;
      load.value := lookup_response.value;
    endif;
  endif;
  undefine lookup_response;
end;

rule "core sends check"
  load.phase = Answered & isundefined(check_request)
==>
begin
  load.phase := Checking;
  check_request := true;
end;

rule "core drops killed load"
  load.phase = Answered & load.killed
==>
begin
  clear_load();
end;

rule "core receives check response"
  !isundefined(check_response)
==>
var want: Expectation;
begin
  if load.phase != Checking then
    error "check response without a check";
  endif;
  if !load.killed & !check_response then
    -- a passed check makes the load's value final
    want := expected();
    assert want != UNKNOWN "load passed its check while an older store had no data";
    assert load.value = want "load passed its check with a value that memory order does not give";
  endif;
  undefine check_response;
  clear_load();
end;

rule "core receives fence done"
  !isundefined(fence_done)
==>
begin
  if !fence_waiting then
    error "fence done without a fence";
  endif;
  assert fence_owed = 0 "fence done before its stores crossed the link";
  fence_waiting := false;
  undefine fence_owed;
  undefine fence_done;
end;

-- Store buffer: write queues

ruleset s: Slot do
  rule "buffer takes write"
    !isundefined(queue[s].kind)
  ==>
  var i: Index;
  begin
    i := index(queue[s].tag);
    if !within(queue[s].tag, free_tag, tail_tag) | entry[i].state != Held then
      error "write for a store that is not allocated";
    endif;
    if queue[s].kind = DataWrite then
      if entry[i].data then
        error "second data write to one store";
      endif;
      entry[i].data := true;
      entry[i].value := queue[s].value;
    else
      if entry[i].page then
        error "second page write to one store";
      endif;
      entry[i].page := true;
    endif;
    undefine queue[s];
  end;
endruleset;

-- Store buffer: lookup and check

rule "buffer answers lookup"
  !isundefined(lookup_request) & isundefined(lookup_response.status)
==>
var
  t: Tag;
  found: boolean;
  youngest: Tag;
begin
  found := false;
  undefine youngest;
  t := free_tag;
  while t != tail_tag & t != load.store_tag do
    if entry[index(t)].state != Shown & ptag(entry[index(t)].vpage) = ptag(load.vpage) then
      found := true;
      youngest := t;
    endif;
    t := next(t);
  endwhile;
  if !found then
    lookup_response.status := None;
  elsif entry[index(youngest)].data then
    lookup_response.status := Hit;
    lookup_response.entry := youngest;
    lookup_response.value := entry[index(youngest)].value;
  else
    lookup_response.status := Retry;
  endif;
  undefine lookup_request;
end;

rule "buffer answers check"
  !isundefined(check_request) & isundefined(check_response)
==>
var
  t: Tag;
  squash: boolean;
  forward: Index;
begin
  squash := false;

  -- Squash while an older store is not allocated
  if FAULT != 3 & distance(free_tag, load.store_tag) > occupancy() then
    squash := true;
  endif;

  -- Squash a hit whose store is gone or on another page
  if load.status = Hit then
    forward := index(load.entry);
    if !within(load.entry, free_tag, tail_tag) | !within(load.entry, free_tag, load.store_tag) then
      squash := true;
    elsif !entry[forward].page | ppn(entry[forward].vpage) != ppn(load.vpage) then
      squash := true;
    endif;
  endif;

  -- Squash on any matching store younger than the forwarding one
  t := free_tag;
  while t != tail_tag & t != load.store_tag do
    if load.status != Hit | younger(t, load.entry) then
      if !entry[index(t)].page | ppn(entry[index(t)].vpage) = ppn(load.vpage) then
        squash := true;
      endif;
    endif;
    t := next(t);
  endwhile;

  for i: Index do
    load.missed[i] := false;
  endfor;
  check_response := squash;
  undefine check_request;
end;

-- Store buffer: drain, hold and free

rule "buffer drains"
  isundefined(link) & drain_tag != commit_tag
  & (FAULT = 4 | entry[index(drain_tag)].data) & entry[index(drain_tag)].page
==>
begin
  entry[index(drain_tag)].state := Sending;
  link := drain_tag;
end;

rule "buffer frees"
  free_tag != drain_tag & entry[index(free_tag)].state = Shown
  & (FAULT = 2 | load.phase = Idle | !load.missed[index(free_tag)])
==>
begin
  undefine entry[index(free_tag)];
  entry[index(free_tag)].state := Free;
  free_tag := next(free_tag);
end;


-- L1: link handshake and visibility

rule "L1 takes store"
  !isundefined(link)
==>
var i: Index;
begin
  i := index(link);
  if entry[i].state != Sending then
    error "link transfer from an entry that is not sending";
  endif;
  if link != link_expected then
    error "store reached the L1 out of order or twice";
  endif;
  if !entry[i].data then
    error "store reached the L1 without its data";
  endif;
  entry[i].state := Drained;
  show_queue[show_count] := link;
  show_count := show_count + 1;
  link_expected := next(link_expected);
  if fence_waiting & fence_owed > 0 then
    fence_owed := fence_owed - 1;
  endif;
  drain_tag := next(drain_tag);
  undefine link;
  fence_progress();
end;

rule "L1 shows oldest store"
  show_count > 0
==>
var i: Index;
begin
  i := index(show_queue[0]);
  memory[ppn(entry[i].vpage)] := entry[i].value;
  entry[i].state := Shown;

  -- Keep the entry for a load that read the L1 before this store was shown
  if load.phase != Idle then
    load.missed[i] := true;
  endif;
  for k: Index do
    if k + 1 < show_count then
      show_queue[k] := show_queue[k + 1];
    endif;
  endfor;
  undefine show_queue[show_count - 1];
  show_count := show_count - 1;
end;

-- Reset state

startstate
begin
  undefine entry;
  for i: Index do
    entry[i].state := Free;
  endfor;
  free_tag := 0;
  drain_tag := 0;
  commit_tag := 0;
  tail_tag := 0;
  fence_pending := false;
  undefine fence_target;

  core_tail := 0;
  core_commit := 0;
  undefine sent;
  fence_waiting := false;
  undefine fence_owed;
  clear_load();
  stores_left := STORES;

  undefine control;
  undefine delayed_allocation;
  undefine queue;
  undefine lookup_request;
  undefine lookup_response;
  undefine check_request;
  undefine check_response;
  undefine fence_done;
  undefine link;

  for p: Ppage do
    memory[p] := 0;
  endfor;
  link_expected := 0;
  show_count := 0;
  undefine show_queue;
end;

-- Properties

invariant "more stores held than entries"
  occupancy() <= ENTRIES;

invariant "pointers out of order"
  distance(free_tag, drain_tag) <= distance(free_tag, commit_tag)
  & distance(free_tag, commit_tag) <= occupancy();

liveness "committed stores always drain"
  drain_tag = commit_tag & isundefined(link);
