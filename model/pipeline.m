const
  DESIGN : 0;
  NO_LAST_VALID : 1;
  LOAD_WAITS_IN_ENTRY : 2;
  BLOCKING_STORE_EXEMPT : 3;
  NO_BUFFER_VALID : 4;
  NO_DATA_VALID : 5;
  DRAIN_PASSES_PARKED_LOAD : 6;
  NO_PENDING_BIT : 7;
  NO_WINDOW : 8;
  NO_PARKED_LOAD_HOLD : 9;
  RESTART_WHEN_DRAINED : 10;
  RESTART_PASSES_LOADS : 11;
  GRANT_CHECKS_VALID_ONLY : 12;
  UNCACHED_START_IGNORES_KILL : 13;
  VARIANT : DESIGN;

  -- three-bit sequence numbers and a window of four
  SEQUENCE_SPACE : 8;
  WINDOW : 4;

  REGISTERS : 2;
  LINES : 2;
  LENGTH : 9;
  CASE_LENGTH : 6;
  BUFFER_ENTRIES : 1;
  STORE_ENTRIES : 2;
  MISS_ENTRIES : 2;
  WAIT_SLOTS : 2;
  SCENARIOS : 13;
  FIRST_SCENARIO : 0;
  LAST_SCENARIO : SCENARIOS;

  -- scenario 0 issues every program of this length
  FREE_LENGTH : 3;
  CHOICES : 16;

  -- the first fill of X fails in the restart scenarios
  ERROR_LINE : 0;
  RESTART_SCENARIO : 10;
  LATE_LOAD_SCENARIO : 11;

  -- scenarios 12 and 13 run the wait slots, the port register and the uncached load of both
  -- threads with the pipeline idle, and leave out addresses, misses on a repeat, A2 and A3 as
  -- stages of their own, the store buffer, the register file and a kill of thread 1
  PORT_SCENARIO : 12;
  UNCACHED_SCENARIO : 13;
  CACHE_LOADS : 5;
  MAX_GRANT_DELAY : 3;

  -- value 0 is the reset value, and instruction k produces value k + 1
  GARBAGE : LENGTH + 1;

type
  Register : 1..REGISTERS;
  Source : 0..REGISTERS;
  Line : 0..LINES-1;
  Index : 0..LENGTH-1;
  Count : 0..LENGTH;
  Sequence : 0..SEQUENCE_SPACE-1;
  Value : 0..GARBAGE;
  Stage : 0..4;
  Scenario : 0..SCENARIOS;
  Choice : 0..CHOICES-1;
  BufferIndex : 0..BUFFER_ENTRIES-1;
  StoreIndex : 0..STORE_ENTRIES-1;
  Entry : 0..MISS_ENTRIES-1;
  EntryOrNone : 0..MISS_ENTRIES;
  Slot : 0..WAIT_SLOTS-1;
  SlotOrNone : 0..WAIT_SLOTS;
  WriteIndex : 0..3;
  ReaderCount : 0..LENGTH;
  Thread : 0..1;
  ThreadOrNone : 0..2;
  CacheLoad : 0..CACHE_LOADS-1;
  GrantAge : 0..MAX_GRANT_DELAY;

  Operation : enum { Alu, Divide, Load, Store, NoOperation };

  Instruction : record
    operation : Operation;
    destination : Source;
    source : Source;
    line : Line;
    partial : boolean;
  end;

  Path : enum { Early, Slipped, Direct, ThroughBuffer };

  LoadState : enum { InPipe, Parked, Finished };

  Flight : record
    issued : boolean;
    stage : Stage;
    path : Path;
    captured : boolean;
    executed : boolean;
    expected_source : Value;
    expected_data : Value;
    load : LoadState;
    result_ready : boolean;
    result : Value;
    buffer : BufferIndex;
    store : StoreIndex;
  end;

  WriterKind : enum { EarlyAlu, DirectLoad, BufferLoad, SlippedAlu, MultiplyDivide };

  ScoreboardEntry : record
    written : boolean;
    kind : WriterKind;
    writer : Index;
    done : boolean;
    load_pending : boolean;
    divide_pending : boolean;
    slipped_readers : ReaderCount;
    last : Sequence;
    last_valid : boolean;
  end;

  DataBufferEntry : record
    reserved : boolean;
    valid : boolean;
    data : Value;
  end;

  StoreEntry : record
    used : boolean;
    owner : Index;
    data_valid : boolean;
    data : Value;
  end;

  MissState : enum { Free, WaitWriteBack, WaitWay, Requested, Done };

  MissEntry : record
    state : MissState;
    line : Line;
  end;

  WaitKind : enum { OnStore, OnMiss, OnWriteBack, OnFull };

  WaitSlot : record
    used : boolean;
    load : Index;
    kind : WaitKind;
    store : StoreIndex;
    store_owner : Index;
    entry : Entry;
  end;

  RegisterFlags : array [Register] of boolean;
  RegisterWriters : array [Register] of Count;

  Write : record
    valid : boolean;
    destination : Register;
    writer : Index;
    data : Value;
  end;

  -- run 1 issues after the restart of thread 0
  CacheLoadKind : record
    present : boolean;
    thread : Thread;
    uncached : boolean;
    run : 0..1;
    fails : boolean;
  end;

  LoadPhase : enum { NotIssued, Waiting, Completed, Killed };

  CacheSlot : record
    used : boolean;
    generation : boolean;
    load : CacheLoad;
    ready : boolean;
    picked : boolean;
    started : boolean;
  end;

  PortRegister : record
    valid : boolean;
    slot : Slot;
    generation : boolean;
    thread : Thread;
    load : CacheLoad;
    age : GrantAge;
  end;

  UncachedState : enum { Idle, Outstanding, Held };

  UncachedLoad : record
    state : UncachedState;
    slot : Slot;
    generation : boolean;
    thread : Thread;
    load : CacheLoad;
    dropped : boolean;
  end;

var
  scenario : Scenario;
  code : array [Index] of Instruction;
  next : Count;
  flight : array [Index] of Flight;
  scoreboard : array [Register] of ScoreboardEntry;
  registers : array [Register] of Value;
  data_buffer : array [BufferIndex] of DataBufferEntry;
  store_buffer : array [StoreIndex] of StoreEntry;
  miss : array [Entry] of MissEntry;
  slots : array [Slot] of WaitSlot;
  outstanding : array [0..WINDOW-1] of boolean;
  way_valid : boolean;
  way_line : Line;
  way_dirty : boolean;
  way_data : Value;
  write_back_valid : boolean;
  write_back_line : Line;
  write_back_data : Value;
  memory : array [Line] of Value;
  divider_busy : boolean;
  divider_writer : Index;
  last_writer : array [Register] of Index;
  expected_registers : array [Register] of Value;
  expected_memory : array [Line] of Value;
  writes : array [WriteIndex] of Write;
  finished_toggle : boolean;
  halted : boolean;
  error_left : boolean;
  phase : array [CacheLoad] of LoadPhase;
  cache_slots : array [Slot] of CacheSlot;
  port : PortRegister;
  uncached : UncachedLoad;
  killed_acted : boolean;

-- programs

function alu(d : Register; s : Source) : Instruction;
var i : Instruction;
begin
  i.operation := Alu;
  i.destination := d;
  i.source := s;
  undefine i.line;
  i.partial := false;
  return i;
end;

function divide(d : Register; s : Register) : Instruction;
var i : Instruction;
begin
  i := alu(d, s);
  i.operation := Divide;
  return i;
end;

function load(d : Register; l : Line) : Instruction;
var i : Instruction;
begin
  i.operation := Load;
  i.destination := d;
  i.source := 0;
  i.line := l;
  i.partial := false;
  return i;
end;

function store(s : Register; l : Line; partial : boolean) : Instruction;
var i : Instruction;
begin
  i.operation := Store;
  i.destination := 0;
  i.source := s;
  i.line := l;
  i.partial := partial;
  return i;
end;

function nothing() : Instruction;
var i : Instruction;
begin
  i := alu(1, 0);
  i.operation := NoOperation;
  return i;
end;

-- line 0 is X and line 1 is Z, both in one way
function program(p : Scenario; k : Index) : Instruction;
begin
  switch p
  case 1:
    -- x1 written at 0, untouched for four, then a missing load writes it
    if k = 0 then return alu(1, 0); end;
    if k = 5 then return load(1, 0); end;
    return alu(2, 2);
  case 2:
    -- a byte store that does not cover the load of its word
    if k = 0 then return alu(1, 0); end;
    if k = 1 then return store(1, 0, true); end;
    if k = 2 then return load(2, 0); end;
  case 3:
    -- store to Z waits for a divide, then a byte store and a load of X
    if k = 0 then return divide(1, 2); end;
    if k = 1 then return store(1, 1, false); end;
    if k = 2 then return store(2, 0, true); end;
    if k = 3 then return load(2, 0); end;
  case 4:
    -- the second load of x1 writes through the load data buffer
    if k = 0 then return load(1, 0); end;
    if k = 1 then return load(1, 1); end;
    if k = 2 then return alu(2, 1); end;
  case 5:
    -- slipped store data, then a load of the same word
    if k = 0 then return divide(1, 2); end;
    if k = 1 then return store(1, 0, false); end;
    if k = 2 then return load(2, 0); end;
  case 6:
    -- a missing load, then a younger store to its line
    if k = 0 then return load(1, 0); end;
    if k = 1 then return alu(2, 0); end;
    if k = 2 then return store(2, 0, false); end;
  case 7:
    -- a divide and a slipped use of its result
    if k = 0 then return divide(1, 2); end;
    if k = 1 then return alu(2, 1); end;
  case 8:
    -- a fill held while five younger instructions issue
    if k = 0 then return load(1, 0); end;
    if k = 5 then return alu(1, 0); end;
    return alu(2, 2);
  case 9:
    -- a load parked on the write-back of its line, then a younger store to that line
    if k = 0 then return alu(1, 0); end;
    if k = 1 then return store(1, 0, false); end;
    if k = 2 then return load(2, 1); end;
    if k = 3 then return load(1, 0); end;
    if k = 4 then return alu(2, 0); end;
    if k = 5 then return store(2, 0, false); end;
  case 10:
    -- a store held across a halt on the failing fill of X, then slot 0 used twice
    if k = 0 then return store(2, 1, false); end;
    if k = 1 then return load(2, 0); end;
    if k = 4 then return load(1, 0); end;
    if k = 8 then return alu(1, 0); end;
  case 11:
    -- the fill of Z outlives a halt on the failing fill of X
    if k = 0 then return load(2, 0); end;
    if k = 1 then return load(1, 1); end;
    if k = 2 then return alu(1, 0); end;
  end;
  return nothing();
end;

function cache_load(t : Thread; uncached : boolean; run : 0..1; fails : boolean) : CacheLoadKind;
var c : CacheLoadKind;
begin
  c.present := true;
  c.thread := t;
  c.uncached := uncached;
  c.run := run;
  c.fails := fails;
  return c;
end;

-- load j returns value j + 1
function cache_program(p : Scenario; j : CacheLoad) : CacheLoadKind;
var c : CacheLoadKind;
begin
  switch p
  case PORT_SCENARIO:
    -- thread 0 parked on a fill in slot 0, killed by an uncached store error
    if j = 0 then return cache_load(0, false, 0, false); end;
    if j = 1 then return cache_load(1, true, 0, false); end;
    if j = 2 then return cache_load(1, false, 0, false); end;
  case UNCACHED_SCENARIO:
    -- thread 0 uncached in slot 0, killed by the failing fill of its load in slot 1
    if j = 0 then return cache_load(0, true, 0, false); end;
    if j = 1 then return cache_load(0, false, 0, true); end;
    if j = 2 then return cache_load(1, false, 0, false); end;
    if j = 3 then return cache_load(1, true, 0, false); end;
    if j = 4 then return cache_load(0, true, 1, false); end;
  end;
  undefine c;
  c.present := false;
  return c;
end;

function load_present(j : CacheLoad) : boolean;
var c : CacheLoadKind;
begin
  c := cache_program(scenario, j);
  return c.present;
end;

function load_thread(j : CacheLoad) : Thread;
var c : CacheLoadKind;
begin
  c := cache_program(scenario, j);
  return c.thread;
end;

function load_uncached(j : CacheLoad) : boolean;
var c : CacheLoadKind;
begin
  c := cache_program(scenario, j);
  return c.uncached;
end;

function load_run(j : CacheLoad) : 0..1;
var c : CacheLoadKind;
begin
  c := cache_program(scenario, j);
  return c.run;
end;

function load_fails(j : CacheLoad) : boolean;
var c : CacheLoadKind;
begin
  c := cache_program(scenario, j);
  return c.fails;
end;

-- thread 0 issues the loads of its second run after the restart
function next_cache_load(t : Thread) : 0..CACHE_LOADS;
var c : CacheLoadKind;
begin
  if t = 0 & (halted | error_left) then return CACHE_LOADS; end;
  for j : CacheLoad do
    c := cache_program(scenario, j);
    if c.present & c.thread = t & phase[j] = NotIssued then return j; end;
  end;
  return CACHE_LOADS;
end;

function program_length() : Count;
begin
  if scenario = RESTART_SCENARIO then return LENGTH; end;
  return CASE_LENGTH;
end;

function instruction(k : Index) : Instruction;
begin
  return code[k];
end;

-- the instruction set of the free programs
function choice(c : Choice) : Instruction;
begin
  if c < 6 then return alu(c % 2 + 1, c / 2); end;
  if c = 6 then return divide(1, 2); end;
  if c = 7 then return divide(2, 1); end;
  if c < 12 then return load((c - 8) % 2 + 1, (c - 8) / 2); end;
  return store((c - 12) % 2 + 1, 0, (c - 12) / 2 = 1);
end;

function operation_of(k : Index) : Operation;
var i : Instruction;
begin
  i := instruction(k);
  return i.operation;
end;

function destination_of(k : Index) : Source;
var i : Instruction;
begin
  i := instruction(k);
  return i.destination;
end;

function source_of(k : Index) : Source;
var i : Instruction;
begin
  i := instruction(k);
  return i.source;
end;

function line_of(k : Index) : Line;
var i : Instruction;
begin
  i := instruction(k);
  return i.line;
end;

function partial_of(k : Index) : boolean;
var i : Instruction;
begin
  i := instruction(k);
  return i.partial;
end;

function sequence(k : Index) : Sequence;
begin
  return k % SEQUENCE_SPACE;
end;

function younger(a : Index; b : Sequence) : boolean;
var difference : Sequence;
begin
  difference := (sequence(a) + SEQUENCE_SPACE - b) % SEQUENCE_SPACE;
  return difference != 0 & difference < WINDOW;
end;

function writes_register(k : Index) : boolean;
begin
  return operation_of(k) = Alu | operation_of(k) = Divide |
         operation_of(k) = Load;
end;

function ready(r : Source) : boolean;
begin
  return r = 0 | !scoreboard[r].written | scoreboard[r].done;
end;

function blocked(r : Register) : boolean;
begin
  return scoreboard[r].slipped_readers > 0 |
         (scoreboard[r].written & !scoreboard[r].done & scoreboard[r].kind != EarlyAlu);
end;

function live(r : Register) : boolean;
begin
  return scoreboard[r].load_pending |
         (scoreboard[r].written & !scoreboard[r].done &
          (scoreboard[r].kind = SlippedAlu | scoreboard[r].kind = BufferLoad |
           scoreboard[r].kind = MultiplyDivide));
end;

function free_buffer() : BufferIndex;
begin
  for b : BufferIndex do
    if !data_buffer[b].reserved then return b; end;
  end;
  return 0;
end;

function buffer_available() : boolean;
begin
  return exists b : BufferIndex do !data_buffer[b].reserved end;
end;

function store_available() : boolean;
begin
  return exists s : StoreIndex do !store_buffer[s].used end;
end;

function free_store() : StoreIndex;
begin
  for s : StoreIndex do
    if !store_buffer[s].used then return s; end;
  end;
  return 0;
end;

-- capacity for parking, counted with every load that has not made its first access
function memory_ok() : boolean;
var used : 0..WAIT_SLOTS + LENGTH;
begin
  used := 0;
  for s : Slot do
    if slots[s].used then used := used + 1; end;
  end;
  for k : Index do
    if flight[k].issued & operation_of(k) = Load then
      if flight[k].load = InPipe & !flight[k].result_ready then
        used := used + 1;
      end;
    end;
  end;
  return used + 1 <= WAIT_SLOTS;
end;

function free_slot() : SlotOrNone;
begin
  for s : Slot do
    if !slots[s].used then return s; end;
  end;
  return WAIT_SLOTS;
end;

function entry_of(l : Line) : EntryOrNone;
begin
  for e : Entry do
    if miss[e].state != Free & miss[e].line = l then return e; end;
  end;
  return MISS_ENTRIES;
end;

function free_entry() : EntryOrNone;
begin
  for e : Entry do
    if miss[e].state = Free then return e; end;
  end;
  return MISS_ENTRIES;
end;

function way_claimed() : boolean;
begin
  return exists e : Entry do miss[e].state = Requested | miss[e].state = Done end;
end;

function parked_on_entry(e : Entry) : boolean;
begin
  return exists s : Slot do
    slots[s].used & !isundefined(slots[s].entry) & slots[s].entry = e
  end;
end;

-- youngest store older than load k to its line
function matching_store(k : Index) : StoreIndex;
var found : StoreIndex;
var owner : Count;
begin
  owner := LENGTH;
  found := 0;
  for s : StoreIndex do
    if store_buffer[s].used & store_buffer[s].owner < k &
       line_of(store_buffer[s].owner) = line_of(k) then
      if owner = LENGTH | store_buffer[s].owner > owner then
        owner := store_buffer[s].owner;
        found := s;
      end;
    end;
  end;
  return found;
end;

function store_matches(k : Index) : boolean;
begin
  return exists s : StoreIndex do
    store_buffer[s].used & store_buffer[s].owner < k &
    line_of(store_buffer[s].owner) = line_of(k)
  end;
end;

function oldest_store() : StoreIndex;
var found : StoreIndex;
var owner : Count;
begin
  owner := LENGTH;
  found := 0;
  for s : StoreIndex do
    if store_buffer[s].used & (owner = LENGTH | store_buffer[s].owner < owner) then
      owner := store_buffer[s].owner;
      found := s;
    end;
  end;
  return found;
end;

function stores_pending() : boolean;
begin
  return exists s : StoreIndex do store_buffer[s].used end;
end;

function queue_head() : Count;
begin
  for k : Index do
    if flight[k].issued & (flight[k].path = Slipped | flight[k].path = ThroughBuffer) &
       !flight[k].executed then
      return k;
    end;
  end;
  return LENGTH;
end;

function cache_finished() : boolean;
begin
  return !error_left & !halted & !port.valid & uncached.state = Idle &
         (forall j : CacheLoad do phase[j] != Waiting end) &
         (forall j : CacheLoad do
            load_present(j) -> phase[j] != NotIssued end);
end;

function finished() : boolean;
begin
  if scenario >= PORT_SCENARIO then return cache_finished(); end;
  return next = program_length() & !halted &
         (forall k : Index do !flight[k].issued end) &
         !stores_pending() & !divider_busy & !write_back_valid &
         (forall e : Entry do miss[e].state = Free end);
end;

procedure add_write(r : Register; k : Index; v : Value);
var placed : boolean;
begin
  placed := false;
  for w : WriteIndex do
    if !placed & !writes[w].valid then
      writes[w].valid := true;
      writes[w].destination := r;
      writes[w].writer := k;
      writes[w].data := v;
      placed := true;
    end;
  end;
  assert placed "more register writes in one cycle than ports";
end;

procedure clear_outstanding(k : Index);
begin
  outstanding[k % WINDOW] := false;
end;

procedure retire(k : Index);
begin
  clear_outstanding(k);
  undefine flight[k];
  flight[k].issued := false;
end;

procedure check_source(k : Index; v : Value);
begin
  assert v = flight[k].expected_source "operand differs from its producer in program order";
end;

-- load data returns, to the register or to the load data buffer
procedure load_result(k : Index; v : Value);
begin
  assert v = flight[k].expected_data "load returns the wrong value";
  if flight[k].path = Direct then
    add_write(destination_of(k), k, v);
    scoreboard[destination_of(k)].load_pending := false;
    if scoreboard[destination_of(k)].written & scoreboard[destination_of(k)].kind = DirectLoad then
      scoreboard[destination_of(k)].done := true;
    end;
    retire(k);
  else
    data_buffer[flight[k].buffer].valid := true;
    data_buffer[flight[k].buffer].data := v;
    flight[k].load := Finished;
    undefine flight[k].result_ready;
    undefine flight[k].result;
  end;
end;

procedure park(k : Index; kind : WaitKind; s : StoreIndex; e : EntryOrNone);
var free : SlotOrNone;
begin
  free := free_slot();
  assert free < WAIT_SLOTS "no wait slot for a parked load";
  slots[free].used := true;
  slots[free].load := k;
  slots[free].kind := kind;
  undefine slots[free].store;
  undefine slots[free].store_owner;
  undefine slots[free].entry;
  if kind = OnStore then
    slots[free].store := s;
    slots[free].store_owner := store_buffer[s].owner;
  end;
  if kind = OnMiss | (kind = OnStore & e < MISS_ENTRIES) then
    slots[free].entry := e;
  end;
  flight[k].load := Parked;
end;

procedure allocate(e : Entry; l : Line);
begin
  miss[e].line := l;
  if write_back_valid & write_back_line = l then
    miss[e].state := WaitWriteBack;
  else
    miss[e].state := WaitWay;
  end;
end;

-- A3 access of a load or of its repeat
procedure access(k : Index);
var l : Line;
var s : StoreIndex;
var e : EntryOrNone;
begin
  l := line_of(k);
  if store_matches(k) then
    s := matching_store(k);
    if !partial_of(store_buffer[s].owner) &
       (store_buffer[s].data_valid | VARIANT = NO_DATA_VALID) then
      flight[k].result_ready := true;
      if store_buffer[s].data_valid then
        flight[k].result := store_buffer[s].data;
      else
        flight[k].result := GARBAGE;
      end;
      flight[k].load := InPipe;
      return;
    end;
    if VARIANT = LOAD_WAITS_IN_ENTRY | VARIANT = BLOCKING_STORE_EXEMPT then
      e := entry_of(l);
      if e = MISS_ENTRIES then
        e := free_entry();
        assert e < MISS_ENTRIES "no miss buffer entry for a store-blocked load";
        allocate(e, l);
        if way_valid & way_line = l then
          miss[e].state := Done;
        end;
      end;
      park(k, OnStore, s, e);
      return;
    end;
    park(k, OnStore, s, MISS_ENTRIES);
    return;
  end;
  if way_valid & way_line = l then
    flight[k].result_ready := true;
    flight[k].result := way_data;
    flight[k].load := InPipe;
    return;
  end;
  e := entry_of(l);
  if e < MISS_ENTRIES then
    park(k, OnMiss, 0, e);
  elsif write_back_valid & write_back_line = l then
    park(k, OnWriteBack, 0, 0);
  elsif free_entry() < MISS_ENTRIES then
    e := free_entry();
    allocate(e, l);
    park(k, OnMiss, 0, e);
  else
    park(k, OnFull, 0, 0);
  end;
end;

function slot_wakes(s : Slot) : boolean;
var store : StoreIndex;
begin
  if !slots[s].used then return false; end;
  switch slots[s].kind
  case OnStore:
    store := slots[s].store;
    if VARIANT = LOAD_WAITS_IN_ENTRY | VARIANT = BLOCKING_STORE_EXEMPT then
      if entry_of(line_of(slots[s].load)) < MISS_ENTRIES then
        if miss[entry_of(line_of(slots[s].load))].state != Done then
          return false;
        end;
      end;
    end;
    return !store_buffer[store].used | store_buffer[store].owner != slots[s].store_owner |
           (store_buffer[store].data_valid & !partial_of(store_buffer[store].owner));
  case OnMiss:
    return miss[slots[s].entry].state = Done;
  case OnWriteBack:
    return !(write_back_valid & write_back_line = line_of(slots[s].load));
  case OnFull:
    return free_entry() < MISS_ENTRIES;
  end;
  return false;
end;

function value_of(k : Index) : Value;
begin
  return k + 1;
end;

function drain_waits(s : StoreIndex) : boolean;
var owner : Index;
begin
  owner := store_buffer[s].owner;
  if VARIANT != DRAIN_PASSES_PARKED_LOAD then
    if VARIANT != NO_PARKED_LOAD_HOLD &
       exists p : Slot do slots[p].used & slots[p].load < owner end then
      return true;
    end;
    if entry_of(line_of(owner)) < MISS_ENTRIES then
      if !(VARIANT = BLOCKING_STORE_EXEMPT &
           exists p : Slot do slots[p].used & slots[p].kind = OnStore &
                              slots[p].store_owner = owner end) then
        return true;
      end;
    end;
  end;
  return false;
end;

function can_drain() : boolean;
var s : StoreIndex;
begin
  if !stores_pending() then return false; end;
  s := oldest_store();
  return store_buffer[s].data_valid & flight[store_buffer[s].owner].stage >= 2 & !drain_waits(s) &
         ((way_valid & way_line = line_of(store_buffer[s].owner)) |
          (entry_of(line_of(store_buffer[s].owner)) = MISS_ENTRIES & free_entry() < MISS_ENTRIES));
end;

-- the line as software sees it after every store has drained
function line_value(l : Line) : Value;
begin
  if way_valid & way_line = l then return way_data; end;
  if write_back_valid & write_back_line = l then return write_back_data; end;
  return memory[l];
end;

procedure issue(k : Index);
var i : Instruction;
var s : StoreIndex;
var b : BufferIndex;
begin
  i := instruction(k);
  flight[k].issued := true;
  flight[k].stage := 0;
  flight[k].executed := false;
  flight[k].captured := false;
  if i.source != 0 then
    flight[k].expected_source := expected_registers[i.source];
  end;

  switch i.operation
  case Alu:
    if ready(i.source) & !blocked(i.destination) then
      flight[k].path := Early;
      scoreboard[i.destination].kind := EarlyAlu;
      scoreboard[i.destination].done := true;
    else
      flight[k].path := Slipped;
      flight[k].captured := ready(i.source);
      if !flight[k].captured then
        scoreboard[i.source].slipped_readers := scoreboard[i.source].slipped_readers + 1;
      end;
      scoreboard[i.destination].kind := SlippedAlu;
      scoreboard[i.destination].done := false;
      outstanding[k % WINDOW] := true;
    end;
    scoreboard[i.destination].written := true;
    scoreboard[i.destination].writer := k;
    expected_registers[i.destination] := value_of(k);

  case Divide:
    flight[k].path := Slipped;
    flight[k].captured := ready(i.source);
    if !flight[k].captured then
      scoreboard[i.source].slipped_readers := scoreboard[i.source].slipped_readers + 1;
    end;
    scoreboard[i.destination].kind := MultiplyDivide;
    scoreboard[i.destination].done := false;
    scoreboard[i.destination].written := true;
    scoreboard[i.destination].writer := k;
    outstanding[k % WINDOW] := true;
    expected_registers[i.destination] := value_of(k);

  case Load:
    flight[k].expected_data := expected_memory[i.line];
    flight[k].load := InPipe;
    flight[k].result_ready := false;
    if blocked(i.destination) | scoreboard[i.destination].load_pending then
      flight[k].path := ThroughBuffer;
      b := free_buffer();
      flight[k].buffer := b;
      data_buffer[b].reserved := true;
      data_buffer[b].valid := false;
      scoreboard[i.destination].kind := BufferLoad;
    else
      flight[k].path := Direct;
      scoreboard[i.destination].kind := DirectLoad;
      scoreboard[i.destination].load_pending := true;
    end;
    scoreboard[i.destination].done := false;
    scoreboard[i.destination].written := true;
    scoreboard[i.destination].writer := k;
    outstanding[k % WINDOW] := true;
    expected_registers[i.destination] := flight[k].expected_data;

  case Store:
    s := free_store();
    flight[k].store := s;
    store_buffer[s].used := true;
    store_buffer[s].owner := k;
    store_buffer[s].data_valid := false;
    if ready(i.source) then
      flight[k].path := Early;
    else
      flight[k].path := Slipped;
      scoreboard[i.source].slipped_readers := scoreboard[i.source].slipped_readers + 1;
    end;
    outstanding[k % WINDOW] := true;
    expected_memory[i.line] := expected_registers[i.source];
  end;
end;

function may_issue(k : Index) : boolean;
var i : Instruction;
begin
  i := instruction(k);
  if i.operation = NoOperation then return true; end;
  if outstanding[k % WINDOW] & VARIANT != NO_WINDOW then return false; end;
  if i.operation = Load then
    if !memory_ok() then return false; end;
    if (blocked(i.destination) | scoreboard[i.destination].load_pending) & !buffer_available() then
      return false;
    end;
  end;
  if i.operation = Store & !store_available() then return false; end;
  return true;
end;

-- E1 register read, with the multiply and divide result of this cycle bypassed
function read_late(r : Register) : Value;
begin
  for w : WriteIndex do
    if writes[w].valid & writes[w].destination = r then
      return writes[w].data;
    end;
  end;
  return registers[r];
end;

-- E1 of the queue head, a whole row
procedure execute_head(var deferred : RegisterWriters);
var h : Count;
var i : Instruction;
var go : boolean;
var v : Value;
var b : BufferIndex;
begin
  h := queue_head();
  if h = LENGTH then return; end;
  if flight[h].stage < 4 then return; end;
  i := instruction(h);

  go := true;
  if i.source != 0 & !flight[h].captured then
    if scoreboard[i.source].load_pending then go := false; end;
    if scoreboard[i.source].divide_pending & VARIANT != NO_PENDING_BIT then go := false; end;
  end;
  if flight[h].path = ThroughBuffer then
    if !data_buffer[flight[h].buffer].valid & VARIANT != NO_BUFFER_VALID then go := false; end;
  end;
  if i.destination != 0 then
    if scoreboard[i.destination].divide_pending & VARIANT != NO_PENDING_BIT then go := false; end;
  end;
  if i.operation = Divide & divider_busy then go := false; end;
  if !go then return; end;

  if i.source != 0 & !flight[h].captured then
    check_source(h, read_late(i.source));
    scoreboard[i.source].slipped_readers := scoreboard[i.source].slipped_readers - 1;
  end;
  flight[h].executed := true;

  switch i.operation
  case Alu:
    add_write(i.destination, h, value_of(h));
    deferred[i.destination] := h;
    retire(h);
  case Divide:
    divider_busy := true;
    divider_writer := h;
    if VARIANT != NO_PENDING_BIT then
      scoreboard[i.destination].divide_pending := true;
    end;
  case Load:
    b := flight[h].buffer;
    v := GARBAGE;
    if data_buffer[b].valid then v := data_buffer[b].data; end;
    assert v = flight[h].expected_data "load data buffer entry read before its data arrived";
    add_write(i.destination, h, v);
    deferred[i.destination] := h;
    data_buffer[b].reserved := false;
    data_buffer[b].valid := false;
    undefine data_buffer[b].data;
    retire(h);
  case Store:
    store_buffer[flight[h].store].data := read_late(i.source);
    store_buffer[flight[h].store].data_valid := true;
  end;
end;

-- register write ports, older writes first, each gated by sequence number
procedure apply_writes(live_now : RegisterFlags);
var applied : RegisterFlags;
var r : Register;
var k : Index;
var compare : boolean;
begin
  for q : Register do applied[q] := false; end;
  for writer : Index do
    for w : WriteIndex do
      if writes[w].valid & writes[w].writer = writer then
        r := writes[w].destination;
        k := writer;
        compare := live_now[r] & (scoreboard[r].last_valid | VARIANT = NO_LAST_VALID);
        if compare then
          assert (k > last_writer[r] & k - last_writer[r] < WINDOW) |
                 (k <= last_writer[r] & last_writer[r] - k < WINDOW)
                 "compared writes lie more than half the number space apart";
        end;
        if !compare | younger(k, scoreboard[r].last) then
          registers[r] := writes[w].data;
          scoreboard[r].last := sequence(k);
          last_writer[r] := k;
          scoreboard[r].last_valid := true;
          applied[r] := true;
        end;
      end;
    end;
  end;
  for q : Register do
    if !live_now[q] & !applied[q] then
      scoreboard[q].last_valid := false;
    end;
  end;
  for w : WriteIndex do
    writes[w].valid := false;
    undefine writes[w].destination;
    undefine writes[w].writer;
    undefine writes[w].data;
  end;
end;

-- the way starts empty, clean or dirty with either line
ruleset initial : 0..2*LINES; chosen : FIRST_SCENARIO..LAST_SCENARIO do
  startstate
  begin
    scenario := chosen;
    for k : Index do
      if chosen = 0 then
        if k < FREE_LENGTH then
          undefine code[k];
        else
          code[k] := nothing();
        end;
      else
        code[k] := program(chosen, k);
      end;
    end;
    next := 0;
    for k : Index do
      undefine flight[k];
      flight[k].issued := false;
    end;
    for r : Register do
      registers[r] := 0;
      expected_registers[r] := 0;
      undefine scoreboard[r];
      scoreboard[r].written := false;
      scoreboard[r].load_pending := false;
      scoreboard[r].divide_pending := false;
      scoreboard[r].slipped_readers := 0;
      scoreboard[r].last := 0;
      scoreboard[r].last_valid := false;
      last_writer[r] := 0;
    end;
    for b : BufferIndex do
      data_buffer[b].reserved := false;
      data_buffer[b].valid := false;
      undefine data_buffer[b].data;
    end;
    for s : StoreIndex do
      undefine store_buffer[s];
      store_buffer[s].used := false;
    end;
    for e : Entry do
      miss[e].state := Free;
      undefine miss[e].line;
    end;
    for s : Slot do
      undefine slots[s];
      slots[s].used := false;
    end;
    for q : 0..WINDOW-1 do
      outstanding[q] := false;
    end;
    way_valid := initial < 2 * LINES;
    undefine way_line;
    undefine way_dirty;
    undefine way_data;
    if initial < 2 * LINES then
      way_line := initial % LINES;
      way_dirty := initial >= LINES;
      way_data := 0;
    end;
    write_back_valid := false;
    undefine write_back_line;
    undefine write_back_data;
    for l : Line do
      memory[l] := 0;
      expected_memory[l] := 0;
    end;
    divider_busy := false;
    undefine divider_writer;
    for w : WriteIndex do
      writes[w].valid := false;
    end;
    finished_toggle := false;
    halted := false;
    error_left := chosen >= RESTART_SCENARIO;

    -- the loads of thread 0's first run start parked, in slots allocated once
    killed_acted := false;
    for s : Slot do
      undefine cache_slots[s];
      cache_slots[s].used := false;
      cache_slots[s].generation := false;
    end;
    for j : CacheLoad do
      phase[j] := NotIssued;
      if chosen >= PORT_SCENARIO & j < WAIT_SLOTS then
        if load_present(j) & load_thread(j) = 0 & load_run(j) = 0 then
          phase[j] := Waiting;
          cache_slots[j].used := true;
          cache_slots[j].generation := true;
          cache_slots[j].load := j;
          cache_slots[j].ready := false;
          cache_slots[j].picked := false;
          cache_slots[j].started := false;
        end;
      end;
    end;
    undefine port;
    port.valid := false;
    undefine uncached;
    uncached.state := Idle;
    if chosen >= PORT_SCENARIO then
      way_valid := false;
      undefine way_line;
      undefine way_dirty;
      undefine way_data;
    end;
  end;
end;

-- bus responses arrive between clock edges
ruleset fill : Entry do
  rule "fill"
    scenario < PORT_SCENARIO & miss[fill].state = Requested &
    !(error_left & miss[fill].line = ERROR_LINE)
  ==>
  begin
    miss[fill].state := Done;
    way_valid := true;
    way_line := miss[fill].line;
    way_dirty := false;
    way_data := memory[miss[fill].line];
  end;
end;

-- The cache drops every load of the thread on a fill error. The late load scenario drops only
-- the loads waiting on the failed fill, as after an uncached access error.
function dropped(k : Index; failed : Entry) : boolean;
begin
  if !flight[k].issued | operation_of(k) != Load | flight[k].load = Finished then
    return false;
  end;
  if scenario != LATE_LOAD_SCENARIO then return true; end;
  return exists s : Slot do
    slots[s].used & slots[s].load = k & slots[s].kind = OnMiss & slots[s].entry = failed
  end;
end;

-- a failed fill halts the thread, and the window bits of its dropped loads stay set
ruleset failed : Entry do
  rule "fill error"
    miss[failed].state = Requested & error_left & miss[failed].line = ERROR_LINE
  ==>
  begin
    assert !(exists s : StoreIndex do
               store_buffer[s].used & line_of(store_buffer[s].owner) = ERROR_LINE end)
           "store to a line whose fill fails";
    for k : Index do
      if dropped(k, failed) then
        assert flight[k].path = Direct "dropped load has a queue row";
        for s : Slot do
          if slots[s].used & slots[s].load = k then
            undefine slots[s];
            slots[s].used := false;
          end;
        end;
        undefine flight[k];
        flight[k].issued := false;
      end;
    end;
    miss[failed].state := Free;
    undefine miss[failed].line;
    error_left := false;
    halted := true;
  end;
end;

function restart_ready() : boolean;
begin
  if queue_head() < LENGTH | divider_busy then return false; end;
  if exists k : Index do flight[k].issued & flight[k].stage < 2 end then return false; end;
  if VARIANT = RESTART_WHEN_DRAINED then return true; end;
  if stores_pending() then return false; end;
  if VARIANT = RESTART_PASSES_LOADS then return true; end;
  return !(exists s : Slot do slots[s].used end) &
         !(exists k : Index do flight[k].issued & operation_of(k) = Load end);
end;

-- The ring takes longer than A1, so the restart also waits for A1 to empty. The thread's
-- registers as the ring leaves them become the values that the new run starts from.
rule "restart"
  scenario < PORT_SCENARIO & halted & restart_ready()
==>
begin
  for q : 0..WINDOW-1 do
    outstanding[q] := false;
  end;
  for r : Register do
    scoreboard[r].written := false;
    undefine scoreboard[r].kind;
    undefine scoreboard[r].writer;
    undefine scoreboard[r].done;
    scoreboard[r].load_pending := false;
    scoreboard[r].divide_pending := false;
    scoreboard[r].slipped_readers := 0;
    expected_registers[r] := registers[r];
  end;
  for b : BufferIndex do
    data_buffer[b].reserved := false;
    data_buffer[b].valid := false;
    undefine data_buffer[b].data;
  end;
  halted := false;
end;

rule "write-back response"
  write_back_valid
==>
begin
  memory[write_back_line] := write_back_data;
  write_back_valid := false;
  undefine write_back_line;
  undefine write_back_data;
end;

function first_waking_slot() : SlotOrNone;
begin
  for s : Slot do
    if slot_wakes(s) then return s; end;
  end;
  return WAIT_SLOTS;
end;

-- pick CHOICES stands for no issue in this cycle
ruleset divide_done : boolean; drain : boolean; repeat : boolean; pick : 0..CHOICES do
  rule "cycle"
    scenario < PORT_SCENARIO & !finished() &
    ((scenario != 0 | next >= FREE_LENGTH) -> (pick = 0 | pick = CHOICES)) &
    (divide_done -> divider_busy) &
    (drain -> can_drain()) &
    (repeat -> first_waking_slot() < WAIT_SLOTS)
  ==>
  var live_now : RegisterFlags;
  var deferred : RegisterWriters;
  var k : Index;
  var d : Register;
  var s : StoreIndex;
  var l : Line;
  var e : EntryOrNone;
  var wake : SlotOrNone;
  begin
    for r : Register do
      live_now[r] := live(r);
      deferred[r] := LENGTH;
    end;

    -- victim choice and claim release
    for entry : Entry do
      switch miss[entry].state
      case WaitWriteBack:
        if !(write_back_valid & write_back_line = miss[entry].line) then
          miss[entry].state := WaitWay;
        end;
      case WaitWay:
        if !way_claimed() then
          if way_valid & way_dirty then
            if !write_back_valid then
              write_back_valid := true;
              write_back_line := way_line;
              write_back_data := way_data;
              way_valid := false;
              undefine way_line;
              undefine way_dirty;
              undefine way_data;
              miss[entry].state := Requested;
            end;
          else
            way_valid := false;
            undefine way_line;
            undefine way_dirty;
            undefine way_data;
            miss[entry].state := Requested;
          end;
        end;
      case Done:
        if !parked_on_entry(entry) then
          miss[entry].state := Free;
          undefine miss[entry].line;
        end;
      end;
    end;

    -- multiply and divide port, bypassed into this E1
    if divide_done then
      k := divider_writer;
      d := destination_of(k);
      add_write(d, k, value_of(k));
      scoreboard[d].divide_pending := false;
      deferred[d] := k;
      divider_busy := false;
      undefine divider_writer;
      retire(k);
    end;

    execute_head(deferred);

    -- A1 operands, A3 access, load results
    for q : Index do
      if flight[q].issued then
        if flight[q].stage = 1 then
          if source_of(q) != 0 & flight[q].path != Slipped then
            check_source(q, registers[source_of(q)]);
          end;
          if source_of(q) != 0 & flight[q].path = Slipped & flight[q].captured then
            check_source(q, registers[source_of(q)]);
          end;
          if operation_of(q) = Alu & flight[q].path = Early then
            add_write(destination_of(q), q, value_of(q));
            retire(q);
          elsif operation_of(q) = Store & flight[q].path = Early then
            store_buffer[flight[q].store].data := registers[source_of(q)];
            store_buffer[flight[q].store].data_valid := true;
          end;
        end;
      end;
      if flight[q].issued then
        if operation_of(q) = Load & flight[q].stage = 3 & flight[q].load = InPipe &
           !flight[q].result_ready then
          access(q);
        end;
      end;
      if flight[q].issued then
        if operation_of(q) = Load & flight[q].stage = 4 & flight[q].load = InPipe then
          if flight[q].result_ready then
            load_result(q, flight[q].result);
          end;
        end;
      end;
    end;

    -- a parked load repeats its access
    wake := first_waking_slot();
    if repeat & wake < WAIT_SLOTS then
      k := slots[wake].load;
      slots[wake].used := false;
      undefine slots[wake].load;
      undefine slots[wake].kind;
      undefine slots[wake].store;
      undefine slots[wake].store_owner;
      undefine slots[wake].entry;
      flight[k].load := InPipe;
      access(k);
    end;

    -- Check the drain again here, because a load that parked earlier in this cycle holds it back.
    if drain & can_drain() then
      s := oldest_store();
      k := store_buffer[s].owner;
      l := line_of(k);
      if way_valid & way_line = l then
        way_data := store_buffer[s].data;
        way_dirty := true;
        undefine store_buffer[s];
        store_buffer[s].used := false;
        retire(k);
      else
        e := free_entry();
        allocate(e, l);
      end;
    end;

    -- issue and stage advance
    for q : Index do
      if flight[q].issued & flight[q].stage < 4 then
        flight[q].stage := flight[q].stage + 1;
      end;
    end;
    if next < program_length() & pick < CHOICES & !halted then
      if scenario = 0 & next < FREE_LENGTH then
        code[next] := choice(pick);
      end;
      if may_issue(next) then
        if operation_of(next) != NoOperation then
          issue(next);
        end;
        next := next + 1;
      elsif scenario = 0 & next < FREE_LENGTH then
        undefine code[next];
      end;
    end;

    apply_writes(live_now);
    for r : Register do
      if deferred[r] < LENGTH then
        if scoreboard[r].writer = deferred[r] then
          scoreboard[r].done := true;
        end;
      end;
    end;
  end;
end;

-- cache side of both threads

function free_cache_slot() : SlotOrNone;
begin
  for s : Slot do
    if !cache_slots[s].used then return s; end;
  end;
  return WAIT_SLOTS;
end;

function waking_cache_slot() : SlotOrNone;
begin
  for s : Slot do
    if cache_slots[s].used & cache_slots[s].ready & !cache_slots[s].picked then return s; end;
  end;
  return WAIT_SLOTS;
end;

function uncached_slot() : SlotOrNone;
begin
  for s : Slot do
    if cache_slots[s].used & load_uncached(cache_slots[s].load) & !cache_slots[s].started then
      return s;
    end;
  end;
  return WAIT_SLOTS;
end;

procedure free_cache_slot_at(s : Slot);
var generation : boolean;
begin
  generation := cache_slots[s].generation;
  undefine cache_slots[s];
  cache_slots[s].used := false;
  cache_slots[s].generation := generation;
end;

-- the slot takes the load, so any data written into the slot goes to this load
procedure write_slot(s : Slot; v : Value);
var k : CacheLoad;
begin
  k := cache_slots[s].load;
  assert v = k + 1 "load gets the data of another load";
  phase[k] := Completed;
  free_cache_slot_at(s);
end;

procedure clear_uncached();
begin
  undefine uncached;
  uncached.state := Idle;
end;

-- settled status of thread 0, which gates its restart
function cache_settled() : boolean;
begin
  if exists s : Slot do cache_slots[s].used & load_thread(cache_slots[s].load) = 0 end then
    return false;
  end;
  if VARIANT != GRANT_CHECKS_VALID_ONLY & port.valid & port.thread = 0 then return false; end;
  if VARIANT != UNCACHED_START_IGNORES_KILL & uncached.state != Idle & uncached.thread = 0 then
    return false;
  end;
  return true;
end;

ruleset s : Slot do
  rule "cache fill"
    scenario >= PORT_SCENARIO & cache_slots[s].used & !cache_slots[s].ready &
    !load_uncached(cache_slots[s].load) & !load_fails(cache_slots[s].load)
  ==>
  begin
    cache_slots[s].ready := true;
  end;
end;

rule "uncached response"
  scenario >= PORT_SCENARIO & uncached.state = Outstanding
==>
begin
  if uncached.dropped then
    clear_uncached();
  else
    uncached.state := Held;
  end;
end;

rule "cache restart"
  scenario >= PORT_SCENARIO & halted & cache_settled()
==>
begin
  halted := false;
end;

-- kill is the bus error of thread 0, and issue 2 stands for no issue
-- events of a cycle see the state at its start, so a freed slot is taken a cycle later
ruleset kill : boolean; grant : boolean; pick : boolean; start : boolean; issue : 0..2 do
  rule "cache cycle"
    scenario >= PORT_SCENARIO & !finished() &
    (kill -> error_left) &
    (grant -> port.valid) &
    ((port.valid & port.age = MAX_GRANT_DELAY) -> grant) &
    (pick -> (waking_cache_slot() < WAIT_SLOTS & (!port.valid | grant))) &
    (start -> (uncached.state = Idle & uncached_slot() < WAIT_SLOTS)) &
    (issue < 2 -> (next_cache_load(issue) < CACHE_LOADS & free_cache_slot() < WAIT_SLOTS))
  ==>
  var free : SlotOrNone;
  var busy : boolean;
  var acts : boolean;
  var picked : boolean;
  var s : SlotOrNone;
  var j : CacheLoad;
  begin
    free := free_cache_slot();
    busy := uncached.state != Idle;
    picked := false;

    -- Grant into A1, with A2 and A3 in the same cycle. A repeat that acts in the kill cycle
    -- would reach A3 after the kill, so it counts as acting after it.
    if grant then
      s := port.slot;
      acts := cache_slots[s].used & !(kill & port.thread = 0);
      if VARIANT != GRANT_CHECKS_VALID_ONLY then
        acts := acts & cache_slots[s].generation = port.generation;
      end;
      if acts then
        if phase[port.load] = Killed | (kill & port.thread = 0) then
          killed_acted := true;
        else
          phase[port.load] := Completed;
        end;
        free_cache_slot_at(s);
      end;
      undefine port;
      port.valid := false;
    end;

    -- uncached data into its slot
    if uncached.state = Held then
      s := uncached.slot;
      if kill & uncached.thread = 0 then
        clear_uncached();
      elsif VARIANT = UNCACHED_START_IGNORES_KILL then
        if uncached.dropped then
          clear_uncached();
        elsif cache_slots[s].used then
          if phase[uncached.load] = Killed then killed_acted := true; end;
          write_slot(s, uncached.load + 1);
          clear_uncached();
        end;
      else
        if !uncached.dropped & cache_slots[s].used &
           cache_slots[s].generation = uncached.generation then
          write_slot(s, uncached.load + 1);
        end;
        clear_uncached();
      end;
    end;

    -- pick into the port register
    s := waking_cache_slot();
    if pick & s < WAIT_SLOTS then
      j := cache_slots[s].load;
      port.valid := true;
      port.slot := s;
      port.generation := cache_slots[s].generation;
      port.thread := load_thread(j);
      port.load := j;
      port.age := 1;
      cache_slots[s].picked := true;
      picked := true;
    end;

    -- uncached start
    s := uncached_slot();
    if start & s < WAIT_SLOTS then
      j := cache_slots[s].load;
      if VARIANT = UNCACHED_START_IGNORES_KILL | !(kill & load_thread(j) = 0) then
        uncached.state := Outstanding;
        uncached.slot := s;
        uncached.generation := cache_slots[s].generation;
        uncached.thread := load_thread(j);
        uncached.load := j;
        uncached.dropped := false;
        cache_slots[s].started := true;
      end;
    end;

    -- a load parks in the lowest slot free at the start of the cycle
    if issue < 2 then
      j := next_cache_load(issue);
      cache_slots[free].used := true;
      cache_slots[free].generation := !cache_slots[free].generation;
      cache_slots[free].load := j;
      cache_slots[free].ready := false;
      cache_slots[free].picked := false;
      cache_slots[free].started := false;
      phase[j] := Waiting;
    end;

    -- the kill frees the slots of thread 0 and marks its uncached load if one was outstanding
    if kill then
      for q : Slot do
        if cache_slots[q].used then
          if load_thread(cache_slots[q].load) = 0 then
            free_cache_slot_at(q);
          end;
        end;
      end;
      for q : CacheLoad do
        if phase[q] = Waiting & load_thread(q) = 0 then phase[q] := Killed; end;
      end;
      if busy & uncached.state != Idle & uncached.thread = 0 then
        uncached.dropped := true;
      end;
      halted := true;
      error_left := false;
    end;

    if port.valid & !picked then
      port.age := port.age + 1;
    end;
  end;
end;

-- Toggle a bit once everything is finished, because the deadlock check flags any state
-- that only repeats itself.
rule "finished"
  finished()
==>
begin
  finished_toggle := !finished_toggle;
end;

invariant "registers end with their youngest writer"
  finished() -> forall r : Register do registers[r] = expected_registers[r] end;

invariant "memory ends with the youngest store"
  finished() -> forall l : Line do line_value(l) = expected_memory[l] end;

invariant "waiting load lost its wait slot"
  forall j : CacheLoad do
    phase[j] = Waiting -> exists s : Slot do cache_slots[s].used & cache_slots[s].load = j end
  end;

invariant "killed run acts after the kill"
  !killed_acted;

invariant "one entry per line"
  forall e : Entry do forall f : Entry do
    (e != f & miss[e].state != Free & miss[f].state != Free) -> miss[e].line != miss[f].line
  end end;

invariant "one claim on the way"
  forall e : Entry do forall f : Entry do
    (e != f) -> !((miss[e].state = Requested | miss[e].state = Done) &
                  (miss[f].state = Requested | miss[f].state = Done))
  end end;
