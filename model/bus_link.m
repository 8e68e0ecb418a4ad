const
  DESIGN : 0;
  CLAIM_INVALIDATES_VICTIM : 1;
  FILL_INVALIDATES_VICTIM : 2;
  MISS_PASSES_WRITE_BACK : 3;
  NO_CLAIMS : 4;
  UNCACHED_LOAD_PASSES_STORES : 5;
  REGISTERED_READY : 6;
  ERROR_BEAT_FREES_ENTRY : 7;
  FAILED_STORES_KEPT : 8;
  DRAIN_BEFORE_REPLAY : 9;
  DRAIN_WITHOUT_RELOOKUP : 10;
  UNCACHED_STORE_PASSES_LOAD : 11;
  FENCE_AS_NOP : 12;
  VARIANT : DESIGN;

  THREADS : 2;
  LINES : 3;
  WAYS : 2;
  ENTRIES : 2;
  STORE_ENTRIES : 3;
  STORES_PER_THREAD : 2;
  OPERATIONS : 4;
  ERROR_LINE : 2;

  -- ids 6 and 7 of the bus link, renumbered for two miss buffer entries
  WRITE_BACK_ID : ENTRIES;
  UNCACHED_ID : ENTRIES + 1;

type
  Thread : 0..THREADS-1;
  Line : 0..LINES-1;
  Way : 0..WAYS-1;
  WayOrNone : 0..WAYS;
  Entry : 0..ENTRIES-1;
  EntryOrNone : 0..ENTRIES;
  BusId : 0..ENTRIES+1;
  Value : 0..1;
  BeatCount : 0..4;
  Beat : 0..3;
  OperationCount : 0..OPERATIONS;
  StoreCount : 0..STORES_PER_THREAD;
  StoreSlot : 0..STORES_PER_THREAD-1;

  CacheWay : record
    valid : boolean;
    line : Line;
    dirty : boolean;
    data : Value;
  end;

  EntryState : enum { Free, WaitWriteBack, WaitWay, Copy, Send, Wait, Replay };

  MissEntry : record
    state : EntryState;
    line : Line;
    way : Way;
    beats : BeatCount;
    failed : boolean;
    data : Value;
    waiter : array [Thread] of boolean;
  end;

  WriteBackState : enum { Empty, Held, Sending, Written };

  WriteBackBuffer : record
    state : WriteBackState;
    line : Line;
    data : Value;
    beat : Beat;
  end;

  UncachedState : enum { NoAccess, Pending, Issued };

  UncachedUnit : record
    state : UncachedState;
    thread : Thread;
    write : boolean;
    index : OperationCount;
  end;

  StoreState : enum { Queued, Looked, Sent };

  StoreEntry : record
    uncached : boolean;
    line : Line;
    data : Value;
    index : OperationCount;
    state : StoreState;
    way : Way;
  end;

  StoreQueue : record
    count : StoreCount;
    slot : array [StoreSlot] of StoreEntry;
  end;

  LoadState : enum { None, Miss, UncachedWait, Uncached };

  ThreadState : record
    halted : boolean;
    load : LoadState;
    expected : Value;
    index : OperationCount;
    older_stores : StoreCount;
    uncached_issued : OperationCount;
  end;

  TransactionKind : enum { NoTransaction, ReadLine, WriteLine, ReadUncached, WriteUncached };

  Transaction : record
    kind : TransactionKind;
    line : Line;
    beats : BeatCount;
  end;

var
  cache : array [Way] of CacheWay;
  entries : array [Entry] of MissEntry;
  write_back : WriteBackBuffer;
  uncached : UncachedUnit;
  stores : array [Thread] of StoreQueue;
  threads : array [Thread] of ThreadState;
  remaining : OperationCount;
  previous_ready : boolean;
  transactions : array [BusId] of Transaction;
  memory : array [Line] of Value;
  latest : array [Line] of Value;
  uncached_seen : array [Thread] of OperationCount;
  errors_enabled : boolean;
  litmus : boolean;
  step : array [Thread] of 0..3;
  observed : array [Thread] of Value;

-- each line has one storing thread
function owner(l : Line) : Thread;
begin
  return l % THREADS;
end;

function entry_of(l : Line) : EntryOrNone;
begin
  for e : Entry do
    if entries[e].state != Free & entries[e].line = l then
      return e;
    end;
  end;
  return ENTRIES;
end;

function way_of(l : Line) : WayOrNone;
begin
  for w : Way do
    if cache[w].valid & cache[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function free_entry() : EntryOrNone;
begin
  for e : Entry do
    if entries[e].state = Free then
      return e;
    end;
  end;
  return ENTRIES;
end;

function claimed(w : Way) : boolean;
begin
  return exists e : Entry do
    entries[e].state != Free & entries[e].state != WaitWriteBack &
    entries[e].state != WaitWay & entries[e].way = w
  end;
end;

function replay_pending(l : Line) : boolean;
begin
  return exists e : Entry do
    entries[e].state != Free & entries[e].line = l &
    exists t : Thread do entries[e].waiter[t] end
  end;
end;

function in_write_back(l : Line) : boolean;
begin
  return write_back.state != Empty & write_back.line = l;
end;

function own_store(t : Thread; l : Line) : boolean;
begin
  return exists k : StoreSlot do
    k < stores[t].count & !stores[t].slot[k].uncached & stores[t].slot[k].line = l
  end;
end;

-- value of the youngest store in program order
function program_value(l : Line) : Value;
var v : Value;
begin
  v := latest[l];
  for k : StoreSlot do
    if k < stores[owner(l)].count then
      if !stores[owner(l)].slot[k].uncached & stores[owner(l)].slot[k].line = l then
        v := 1 - v;
      end;
    end;
  end;
  return v;
end;

function can_issue(t : Thread) : boolean;
begin
  return !threads[t].halted & remaining > 0;
end;

function store_space(t : Thread) : boolean;
var total : 0..STORES_PER_THREAD*THREADS;
begin
  total := 0;
  for u : Thread do
    total := total + stores[u].count;
  end;
  return stores[t].count < STORES_PER_THREAD & total < STORE_ENTRIES;
end;

function finished() : boolean;
begin
  return (remaining = 0 | forall t : Thread do threads[t].halted end) &
         (!litmus | forall t : Thread do step[t] = 3 end) &
         (forall t : Thread do threads[t].load = None & stores[t].count = 0 end) &
         (forall e : Entry do entries[e].state = Free end) &
         write_back.state = Empty & uncached.state = NoAccess &
         (forall i : BusId do transactions[i].kind = NoTransaction end);
end;

-- the last store to a line sits in its way, a way waiting to be copied,
-- the write-back buffer or memory, searched in that order
function held(l : Line) : boolean;
var w : WayOrNone;
begin
  w := way_of(l);
  if w < WAYS then
    return cache[w].data = latest[l] & (cache[w].dirty | memory[l] = latest[l]);
  end;
  for e : Entry do
    if entries[e].state = Copy & cache[entries[e].way].line = l then
      return cache[entries[e].way].data = latest[l];
    end;
  end;
  if in_write_back(l) then
    return write_back.data = latest[l];
  end;
  return memory[l] = latest[l];
end;

procedure clear_way(w : Way);
begin
  cache[w].valid := false;
  undefine cache[w].line;
  undefine cache[w].dirty;
  undefine cache[w].data;
end;

procedure free(e : Entry);
begin
  entries[e].state := Free;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].beats;
  undefine entries[e].failed;
  undefine entries[e].data;
  for t : Thread do
    entries[e].waiter[t] := false;
  end;
end;

procedure remove_store(t : Thread; k : StoreSlot);
begin
  if threads[t].load = UncachedWait & k < threads[t].older_stores then
    threads[t].older_stores := threads[t].older_stores - 1;
  end;
  for j : StoreSlot do
    if j >= k & j + 1 < stores[t].count then
      stores[t].slot[j] := stores[t].slot[j + 1];
    end;
  end;
  stores[t].count := stores[t].count - 1;
  undefine stores[t].slot[stores[t].count];
end;

procedure finish_load(t : Thread);
begin
  threads[t].load := None;
  undefine threads[t].expected;
  undefine threads[t].index;
  undefine threads[t].older_stores;
end;

procedure check_load(t : Thread; l : Line; v : Value);
begin
  assert v = latest[l] "load returns a value older than the last store";
  if owner(l) = t then
    assert v = threads[t].expected "load returns a value other than its program order value";
  end;
  if litmus & step[t] = 2 then
    observed[t] := v;
    step[t] := 3;
  end;
end;

procedure allocate(e : Entry; l : Line);
begin
  entries[e].line := l;
  entries[e].beats := 0;
  entries[e].failed := false;
  if in_write_back(l) & VARIANT != MISS_PASSES_WRITE_BACK then
    entries[e].state := WaitWriteBack;
  else
    entries[e].state := WaitWay;
  end;
end;

-- a failed fill halts the threads that wait on it or store to its line
procedure fail_line(e : Entry);
var l : Line;
var k : StoreCount;
begin
  l := entries[e].line;
  for t : Thread do
    if entries[e].waiter[t] then
      threads[t].halted := true;
      finish_load(t);
    end;
    if own_store(t, l) then
      threads[t].halted := true;
      if VARIANT != FAILED_STORES_KEPT then
        k := 0;
        while k < stores[t].count do
          if !stores[t].slot[k].uncached & stores[t].slot[k].line = l then
            remove_store(t, k);
          else
            k := k + 1;
          end;
        end;
      end;
    end;
  end;
  free(e);
end;

procedure complete_fill(e : Entry);
var w : Way;
begin
  w := entries[e].way;
  if entries[e].failed then
    fail_line(e);
  else
    cache[w].valid := true;
    cache[w].line := entries[e].line;
    cache[w].dirty := false;
    cache[w].data := entries[e].data;
    entries[e].state := Replay;
    undefine entries[e].beats;
    undefine entries[e].failed;
    undefine entries[e].data;
  end;
end;

-- core side of the response channel
procedure take_response(i : BusId; last : boolean; data : Value; failed : boolean);
begin
  if i < ENTRIES then
    assert entries[i].state = Wait "fill beat for an entry that sent no request";
    entries[i].beats := entries[i].beats + 1;
    assert last = (entries[i].beats = 4) "fill last flag on the wrong beat";
    entries[i].failed := entries[i].failed | failed;
    entries[i].data := data;
    if VARIANT = ERROR_BEAT_FREES_ENTRY & failed then
      fail_line(i);
    elsif last then
      complete_fill(i);
    end;
  elsif i = WRITE_BACK_ID then
    assert write_back.state = Written "write-back response before its burst was sent";
    assert last "write-back response without last";
    write_back.state := Empty;
    undefine write_back.line;
    undefine write_back.data;
  else
    assert uncached.state = Issued "uncached response with none outstanding";
    assert last "uncached response without last";
    if uncached.write then
      assert stores[uncached.thread].count > 0 &
             stores[uncached.thread].slot[0].state = Sent "uncached write response without its store";
      remove_store(uncached.thread, 0);
    else
      finish_load(uncached.thread);
    end;
    uncached.state := NoAccess;
    undefine uncached.thread;
    undefine uncached.write;
    undefine uncached.index;
  end;
end;

-- bus interface unit, request side
procedure receive_read(i : BusId; l : Line);
begin
  assert transactions[i].kind = NoTransaction "line read id in use";
  assert !(transactions[WRITE_BACK_ID].kind = WriteLine &
           transactions[WRITE_BACK_ID].line = l) "line read overtakes the write-back of its line";
  transactions[i].kind := ReadLine;
  transactions[i].line := l;
  transactions[i].beats := 0;
end;

procedure receive_write_beat(l : Line; beat : Beat; last : boolean; data : Value);
var i : BusId;
begin
  i := WRITE_BACK_ID;
  if beat = 0 then
    assert transactions[i].kind = NoTransaction "write-back id in use";
    transactions[i].kind := WriteLine;
    transactions[i].line := l;
    transactions[i].beats := 0;
  end;
  assert transactions[i].kind = WriteLine "write-back beat without a burst";
  assert transactions[i].beats < 4 & beat = transactions[i].beats "write-back beat lost or repeated";
  assert last = (beat = 3) "write-back last flag on the wrong beat";
  transactions[i].beats := transactions[i].beats + 1;
  if last then
    memory[l] := data;
  end;
end;

procedure receive_uncached(t : Thread; write : boolean; index : OperationCount);
begin
  assert transactions[UNCACHED_ID].kind = NoTransaction "uncached id in use";
  assert index = uncached_seen[t] "uncached access out of program order";
  uncached_seen[t] := uncached_seen[t] + 1;
  if write then
    transactions[UNCACHED_ID].kind := WriteUncached;
  else
    transactions[UNCACHED_ID].kind := ReadUncached;
  end;
end;

procedure clear_transaction(i : BusId);
begin
  transactions[i].kind := NoTransaction;
  undefine transactions[i].line;
  undefine transactions[i].beats;
end;

-- litmus runs store, fence, load of the other thread's line in each thread
ruleset failing : boolean; fenced : boolean do
  startstate
  begin
    for w : Way do
      clear_way(w);
    end;
    for e : Entry do
      free(e);
    end;
    write_back.state := Empty;
    undefine write_back.line;
    undefine write_back.data;
    undefine write_back.beat;
    uncached.state := NoAccess;
    undefine uncached.thread;
    undefine uncached.write;
    undefine uncached.index;
    for t : Thread do
      stores[t].count := 0;
      undefine stores[t].slot;
      threads[t].halted := false;
      threads[t].uncached_issued := 0;
      finish_load(t);
      uncached_seen[t] := 0;
    end;
    remaining := OPERATIONS;
    previous_ready := false;
    for i : BusId do
      clear_transaction(i);
    end;
    for l : Line do
      memory[l] := 0;
      latest[l] := 0;
    end;
    errors_enabled := failing & !fenced;
    litmus := fenced;
    for t : Thread do
      step[t] := 0;
      undefine observed[t];
    end;
    if fenced then
      remaining := 0;
    end;
  end;
end;

ruleset t : Thread do
  rule "litmus store"
    litmus & step[t] = 0 & store_space(t)
  ==>
  var k : StoreSlot;
  var v : Value;
  begin
    v := 1 - program_value(t);
    k := stores[t].count;
    stores[t].slot[k].uncached := false;
    stores[t].slot[k].line := t;
    stores[t].slot[k].data := v;
    stores[t].slot[k].state := Queued;
    stores[t].count := stores[t].count + 1;
    step[t] := 1;
  end;

  -- a fence waits for the older loads and stores of its thread
  rule "litmus fence"
    litmus & step[t] = 1 &
    ((stores[t].count = 0 & threads[t].load = None) | VARIANT = FENCE_AS_NOP)
  ==>
  begin
    step[t] := 2;
  end;

  rule "litmus load"
    litmus & step[t] = 2 & threads[t].load = None &
    (own_store(t, 1 - t) | way_of(1 - t) < WAYS | entry_of(1 - t) < ENTRIES | free_entry() < ENTRIES)
  ==>
  var e : EntryOrNone;
  var w : WayOrNone;
  var l : Line;
  begin
    l := 1 - t;
    w := way_of(l);
    e := entry_of(l);
    if w < WAYS then
      check_load(t, l, cache[w].data);
      finish_load(t);
    else
      if e = ENTRIES then
        e := free_entry();
        allocate(e, l);
      end;
      entries[e].waiter[t] := true;
      threads[t].load := Miss;
    end;
  end;
end;

-- threads

ruleset t : Thread; l : Line do
  rule "cached load"
    can_issue(t) & threads[t].load = None &
    (own_store(t, l) | way_of(l) < WAYS | entry_of(l) < ENTRIES | free_entry() < ENTRIES)
  ==>
  var e : EntryOrNone;
  var w : WayOrNone;
  begin
    remaining := remaining - 1;
    if owner(l) = t then
      threads[t].expected := program_value(l);
    end;
    w := way_of(l);
    e := entry_of(l);
    if own_store(t, l) then
      finish_load(t);
    elsif w < WAYS then
      check_load(t, l, cache[w].data);
      finish_load(t);
    else
      if e = ENTRIES then
        e := free_entry();
        allocate(e, l);
      end;
      entries[e].waiter[t] := true;
      threads[t].load := Miss;
    end;
  end;

  rule "cached store"
    can_issue(t) & owner(l) = t & store_space(t)
  ==>
  var k : StoreSlot;
  var v : Value;
  begin
    remaining := remaining - 1;
    v := 1 - program_value(l);
    k := stores[t].count;
    stores[t].slot[k].uncached := false;
    stores[t].slot[k].line := l;
    stores[t].slot[k].data := v;
    stores[t].slot[k].state := Queued;
    stores[t].count := stores[t].count + 1;
  end;
end;

ruleset t : Thread do
  rule "uncached load"
    can_issue(t) & threads[t].load = None
  ==>
  begin
    remaining := remaining - 1;
    threads[t].load := UncachedWait;
    threads[t].older_stores := stores[t].count;
    threads[t].index := threads[t].uncached_issued;
    threads[t].uncached_issued := threads[t].uncached_issued + 1;
  end;

  rule "uncached store"
    can_issue(t) & store_space(t)
  ==>
  var k : StoreSlot;
  begin
    remaining := remaining - 1;
    k := stores[t].count;
    stores[t].slot[k].uncached := true;
    stores[t].slot[k].index := threads[t].uncached_issued;
    stores[t].slot[k].state := Queued;
    stores[t].count := stores[t].count + 1;
    threads[t].uncached_issued := threads[t].uncached_issued + 1;
  end;

  rule "uncached load leaves"
    threads[t].load = UncachedWait & uncached.state = NoAccess &
    (threads[t].older_stores = 0 | VARIANT = UNCACHED_LOAD_PASSES_STORES)
  ==>
  begin
    uncached.state := Pending;
    uncached.thread := t;
    uncached.write := false;
    uncached.index := threads[t].index;
    threads[t].load := Uncached;
    undefine threads[t].older_stores;
  end;

-- store drain, oldest store of each thread first

  rule "store lookup"
    stores[t].count > 0 & !stores[t].slot[0].uncached & stores[t].slot[0].state = Queued &
    !(VARIANT = FAILED_STORES_KEPT & threads[t].halted & stores[t].slot[0].line = ERROR_LINE) &
    ((way_of(stores[t].slot[0].line) < WAYS &
      (VARIANT = DRAIN_BEFORE_REPLAY | !replay_pending(stores[t].slot[0].line))) |
     (way_of(stores[t].slot[0].line) = WAYS & entry_of(stores[t].slot[0].line) = ENTRIES &
      free_entry() < ENTRIES))
  ==>
  var l : Line;
  begin
    l := stores[t].slot[0].line;
    if way_of(l) < WAYS then
      stores[t].slot[0].state := Looked;
      stores[t].slot[0].way := way_of(l);
    else
      allocate(free_entry(), l);
    end;
  end;

  rule "store write"
    stores[t].count > 0 & stores[t].slot[0].state = Looked & !stores[t].slot[0].uncached
  ==>
  var w : Way;
  var l : Line;
  begin
    w := stores[t].slot[0].way;
    l := stores[t].slot[0].line;
    if VARIANT != DRAIN_WITHOUT_RELOOKUP & !(cache[w].valid & cache[w].line = l) then
      stores[t].slot[0].state := Queued;
      undefine stores[t].slot[0].way;
    else
      cache[w].data := stores[t].slot[0].data;
      cache[w].dirty := true;
      latest[l] := stores[t].slot[0].data;
      remove_store(t, 0);
    end;
  end;

  -- an older uncached load that still waits for its own older stores goes first
  rule "uncached store leaves"
    stores[t].count > 0 & stores[t].slot[0].uncached & stores[t].slot[0].state = Queued &
    uncached.state = NoAccess &
    (!(threads[t].load = UncachedWait & threads[t].older_stores = 0) |
     VARIANT = UNCACHED_STORE_PASSES_LOAD)
  ==>
  begin
    uncached.state := Pending;
    uncached.thread := t;
    uncached.write := true;
    uncached.index := stores[t].slot[0].index;
    stores[t].slot[0].state := Sent;
  end;
end;

-- miss buffer

ruleset e : Entry do
  rule "write-back done"
    entries[e].state = WaitWriteBack & !in_write_back(entries[e].line)
  ==>
  begin
    entries[e].state := WaitWay;
  end;

  rule "copy victim"
    entries[e].state = Copy & write_back.state = Empty
  ==>
  var w : Way;
  begin
    w := entries[e].way;
    write_back.state := Held;
    write_back.line := cache[w].line;
    write_back.data := cache[w].data;
    if VARIANT != FILL_INVALIDATES_VICTIM then
      clear_way(w);
    end;
    entries[e].state := Send;
  end;

  rule "send line read"
    entries[e].state = Send & write_back.state != Sending
  ==>
  begin
    receive_read(e, entries[e].line);
    entries[e].state := Wait;
  end;

  rule "retire entry"
    entries[e].state = Replay & !(exists t : Thread do entries[e].waiter[t] end)
  ==>
  begin
    free(e);
  end;
end;

-- the victim is any way that no other entry has claimed
ruleset e : Entry; w : Way do
  rule "claim way"
    entries[e].state = WaitWay & (!claimed(w) | VARIANT = NO_CLAIMS)
  ==>
  begin
    entries[e].way := w;
    if cache[w].valid & cache[w].dirty then
      entries[e].state := Copy;
      if VARIANT = CLAIM_INVALIDATES_VICTIM then
        cache[w].valid := false;
      end;
    else
      clear_way(w);
      entries[e].state := Send;
    end;
  end;
end;

ruleset e : Entry; t : Thread do
  rule "replay load"
    entries[e].state = Replay & entries[e].waiter[t]
  ==>
  var w : Way;
  begin
    w := entries[e].way;
    assert cache[w].valid & cache[w].line = entries[e].line "replayed line is no longer in its way";
    check_load(t, entries[e].line, cache[w].data);
    entries[e].waiter[t] := false;
    finish_load(t);
  end;
end;

-- uncached unit

rule "send uncached"
  uncached.state = Pending & write_back.state != Sending
==>
begin
  receive_uncached(uncached.thread, uncached.write, uncached.index);
  uncached.state := Issued;
end;

-- write-back burst, one clock edge of the request channel per rule
rule "start write-back"
  write_back.state = Held
==>
begin
  write_back.state := Sending;
  write_back.beat := 0;
end;

ruleset ready : boolean do
  rule "write-back cycle"
    write_back.state = Sending
  ==>
  var transfer : boolean;
  var advance : boolean;
  begin
    transfer := ready;
    if VARIANT = REGISTERED_READY then
      advance := previous_ready;
      previous_ready := ready;
    else
      advance := transfer;
    end;
    if transfer then
      receive_write_beat(write_back.line, write_back.beat, write_back.beat = 3, write_back.data);
    end;
    if advance then
      if write_back.beat < 3 then
        write_back.beat := write_back.beat + 1;
      else
        write_back.state := Written;
        undefine write_back.beat;
        previous_ready := false;
      end;
    end;
  end;
end;

-- responses, beats of different ids interleaved
ruleset i : BusId do
  rule "response beat"
    transactions[i].kind != NoTransaction &
    (transactions[i].kind != WriteLine | transactions[i].beats = 4)
  ==>
  var l : Line;
  var last : boolean;
  var failed : boolean;
  begin
    if transactions[i].kind = ReadLine then
      l := transactions[i].line;
      last := transactions[i].beats = 3;
      failed := errors_enabled & l = ERROR_LINE & transactions[i].beats = 0;
      transactions[i].beats := transactions[i].beats + 1;
      if last then
        clear_transaction(i);
      end;
      take_response(i, last, memory[l], failed);
    else
      clear_transaction(i);
      take_response(i, true, 0, false);
    end;
  end;
end;

-- ownership

invariant "one entry per line"
  forall e : Entry do forall f : Entry do
    (e != f & entries[e].state != Free & entries[f].state != Free) -> entries[e].line != entries[f].line
  end end;

invariant "one way per line"
  forall v : Way do forall w : Way do
    (v != w & cache[v].valid & cache[w].valid) -> cache[v].line != cache[w].line
  end end;

invariant "no line read while its write-back is outstanding"
  forall e : Entry do
    (entries[e].state = Send | entries[e].state = Wait) -> !in_write_back(entries[e].line)
  end;

-- data

invariant "last store is held"
  forall l : Line do held(l) end;

-- order

invariant "fenced loads see a store of the other thread"
  litmus -> !(step[0] = 3 & step[1] = 3 & observed[0] = 0 & observed[1] = 0);

invariant "uncached accesses all sent"
  finished() -> forall t : Thread do threads[t].halted | uncached_seen[t] = threads[t].uncached_issued end;

-- Keep one rule enabled when every operation is complete, because the deadlock check
-- flags any state with no rule enabled.
rule "all operations complete"
  finished()
==>
begin
end;
