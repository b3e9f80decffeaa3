-- Core memory ordering pipeline

const
  LINE_COUNT: 3;
  STORE_BUFFER_DEPTH: 2;
  PREFETCH_LINES: 1;
  LINE_WORDS: 4;
  BURST_BEATS: 2;
  DRAIN_CYCLES: 68;

type
  Line: scalarset(LINE_COUNT);

  -- a copy of a line, named by the line it was read from
  Datum: record
    line: Line;
    current: boolean;
  end;

  Frame: record
    valid: boolean;
    tag: Line;
    data: Datum;
  end;

  -- Instruction words carry only the line they came from and no freshness,
  -- because a program must not execute a line that it has written.
  CodeFrame: record
    valid: boolean;
    tag: Line;
    origin: Line;
  end;

  OperationKind: enum { NONE, LOAD, STORE };

  Operation: record
    kind: OperationKind;
    line: Line;
  end;

  DataState: enum { DATA_LOOKUP, DATA_REREAD, DATA_STORE, DATA_MISS, DATA_FILL };
  FetchState: enum { FETCH_LOOKUP, FETCH_MISS, FETCH_FILL, FETCH_COPY };
  PrefetchState: enum { PREFETCH_IDLE, PREFETCH_CHOICE, PREFETCH_REQUEST,
                        PREFETCH_LOADED, PREFETCH_WRITE };
  Owner: enum { OWNER_NONE, OWNER_STORE, OWNER_DCACHE, OWNER_ICACHE };

  WordIndex: 0 .. LINE_WORDS - 1;
  Entry: 0 .. PREFETCH_LINES - 1;
  EntrySearch: 0 .. PREFETCH_LINES;
  BufferIndex: 0 .. STORE_BUFFER_DEPTH - 1;
  BufferCount: 0 .. STORE_BUFFER_DEPTH;
  BeatCount: 0 .. BURST_BEATS;

  BufferEntry: record
    line: Line;
    data: Datum;
  end;

  Command: record
    write: boolean;
    line: Line;
    data: Datum;
  end;

var
  -- memory stage and data cache
  memory_op: Operation;
  data_state: DataState;
  data_count: WordIndex;
  lookup_valid: boolean;
  data_out: Frame;
  data_frame: Frame;
  store_hit: boolean;

  -- store buffer, oldest at index 0
  buffer: array [BufferIndex] of BufferEntry;
  buffer_count: BufferCount;

  -- instruction cache
  fetch_state: FetchState;
  fetch_count: WordIndex;
  read_valid: boolean;
  fetch_out: CodeFrame;
  fetch_frame: CodeFrame;
  miss_line: Line;

  -- prefetch buffer, its SRAM words as one datum per entry
  entry_valid: array [Entry] of boolean;
  entry_tag: array [Entry] of Line;
  entry_data: array [Entry] of Line;
  pointer: Entry;
  prefetch_state: PrefetchState;
  prefetch_line: Line;
  prefetch_count: WordIndex;
  write_entry: Entry;
  copy_entry: Entry;
  copy_out: Line;

  -- bus arbiter in the core domain
  bus_phase: boolean;
  owner: Owner;
  command_toggle: boolean;
  command: Command;
  refill_locked: boolean;

  -- bus domain
  done_toggle: boolean;
  bus_in_reset: boolean;
  request_valid: boolean;
  request: Command;
  response_active: boolean;
  beats: BeatCount;
  refill_data: Datum;

  -- memory, and the line image of the read it is answering
  memory: array [Line] of Datum;
  burst: Datum;

-- Lookups

function EntryFor(line: Line): EntrySearch;
begin
  for e: Entry do
    if entry_valid[e] & entry_tag[e] = line then
      return e;
    end;
  end;
  return PREFETCH_LINES;
end;

function PrefetchInFlight(): boolean;
begin
  return prefetch_state = PREFETCH_REQUEST | prefetch_state = PREFETCH_LOADED
         | prefetch_state = PREFETCH_WRITE;
end;

function Holds(d: Datum; line: Line): boolean;
begin
  return !isundefined(d.line) & d.line = line;
end;

function LookupDone(): boolean;
begin
  return data_state = DATA_LOOKUP & lookup_valid;
end;

function DataHit(): boolean;
begin
  return memory_op.kind != NONE & LookupDone() & data_out.valid
         & data_out.tag = memory_op.line;
end;

function StoreDone(): boolean;
begin
  return data_state = DATA_STORE & buffer_count < STORE_BUFFER_DEPTH;
end;

function MemoryStall(): boolean;
begin
  return memory_op.kind != NONE
         & !(memory_op.kind = LOAD & DataHit()) & !StoreDone();
end;

function PortBusy(): boolean;
begin
  return fetch_state = FETCH_COPY | prefetch_state = PREFETCH_WRITE;
end;

function CopyStart(): boolean;
begin
  return fetch_state = FETCH_MISS & EntryFor(miss_line) != PREFETCH_LINES & !PortBusy();
end;

-- The prefetch shares the instruction cache's request port, so a fetch miss
-- waits while that port offers a prefetch.
function FetchHold(): boolean;
begin
  return fetch_state = FETCH_MISS & !CopyStart()
         & (EntryFor(miss_line) != PREFETCH_LINES | prefetch_state = PREFETCH_REQUEST);
end;

function DemandRequest(): boolean;
begin
  return fetch_state = FETCH_MISS & !CopyStart() & !FetchHold();
end;

function IcacheRequest(): boolean;
begin
  return DemandRequest() | prefetch_state = PREFETCH_REQUEST;
end;

function DcacheRequest(): boolean;
begin
  return data_state = DATA_MISS & buffer_count = 0;
end;

-- The value a load of the line would find in program order.
function LatestCopy(line: Line): Datum;
begin
  for i: BufferIndex do
    if STORE_BUFFER_DEPTH - 1 - i < buffer_count
       & buffer[STORE_BUFFER_DEPTH - 1 - i].line = line then
      return buffer[STORE_BUFFER_DEPTH - 1 - i].data;
    end;
  end;
  return memory[line];
end;

function LatestCurrent(line: Line): boolean;
var
  d: Datum;
begin
  d := LatestCopy(line);
  return d.current;
end;

function Quiescent(): boolean;
begin
  return memory_op.kind = NONE & data_state = DATA_LOOKUP & buffer_count = 0
         & fetch_state = FETCH_LOOKUP & prefetch_state = PREFETCH_IDLE
         & owner = OWNER_NONE & !refill_locked & command_toggle = done_toggle
         & !request_valid & !response_active & !bus_in_reset;
end;

-- Stores

-- Mark stale every copy of a line that a store replaces.
procedure Stale(var d: Datum; line: Line);
begin
  if Holds(d, line) then
    d.current := false;
  end;
end;

procedure MarkStale(line: Line);
begin
  Stale(data_frame.data, line);
  Stale(data_out.data, line);
  for i: BufferIndex do
    if i < buffer_count then
      Stale(buffer[i].data, line);
    end;
  end;
  if command.write then
    Stale(command.data, line);
  end;
  if request_valid & request.write then
    Stale(request.data, line);
  end;
  Stale(memory[line], line);
  Stale(burst, line);
  Stale(refill_data, line);
end;

-- Start

procedure Start();
begin
  undefine memory_op;
  memory_op.kind := NONE;
  data_state := DATA_LOOKUP;
  data_count := 0;
  lookup_valid := false;
  undefine data_out;
  undefine data_frame;
  data_frame.valid := false;
  store_hit := false;
  undefine buffer;
  buffer_count := 0;

  fetch_state := FETCH_LOOKUP;
  fetch_count := 0;
  read_valid := false;
  undefine fetch_out;
  undefine fetch_frame;
  fetch_frame.valid := false;
  undefine miss_line;

  undefine entry_tag;
  undefine entry_data;
  for e: Entry do
    entry_valid[e] := false;
  end;
  pointer := 0;
  prefetch_state := PREFETCH_IDLE;
  undefine prefetch_line;
  prefetch_count := 0;
  write_entry := 0;
  copy_entry := 0;
  undefine copy_out;

  bus_phase := false;
  owner := OWNER_NONE;
  command_toggle := false;
  undefine command;
  command.write := false;
  refill_locked := false;

  done_toggle := false;
  bus_in_reset := false;
  request_valid := false;
  undefine request;
  response_active := false;
  beats := 0;
  undefine refill_data;

  for l: Line do
    memory[l].line := l;
    memory[l].current := true;
  end;
  undefine burst;
end;

-- One root clock cycle. Every decision reads the state at the start of the
-- cycle and every update lands at its end. The bus domain acts at the end of
-- the cycles in which bus_phase is 0, which end on a rising bus_clk edge.
procedure Clock(incoming: Operation; fetch: boolean; fetch_line: Line;
                accept: boolean; beat: boolean);
var
  refill: Datum;
  old_data_frame: Frame;
  old_fetch_frame: CodeFrame;

  lookup_done: boolean;
  hit: boolean;
  miss_start: boolean;
  store_start: boolean;
  store_done: boolean;
  stall: boolean;
  dcache_request: boolean;
  store_request: boolean;
  store_line: Line;
  next_data_state: DataState;

  fetch_hit: boolean;
  fetch_miss: boolean;
  match: EntrySearch;
  copy_start: boolean;
  icache_request: boolean;
  demand_request: boolean;
  next_fetch_state: FetchState;

  write_start: boolean;
  served: boolean;
  served_line: Line;
  victim: EntrySearch;
  port_uses: 0 .. 3;
  readers: 0 .. 3;

  grant_store: boolean;
  grant_dcache: boolean;
  grant_icache: boolean;
  complete: boolean;
  store_ack: boolean;
  dcache_ack: boolean;
  icache_ack: boolean;
  prefetch_ack: boolean;
  release: boolean;

  bus_edge: boolean;
  offer: boolean;
begin
  refill := refill_data;
  old_data_frame := data_frame;
  old_fetch_frame := fetch_frame;

  -- Decide the memory stage
  lookup_done := LookupDone();
  hit := DataHit();
  miss_start := memory_op.kind = LOAD & lookup_done & !hit;
  store_start := memory_op.kind = STORE & lookup_done;
  store_done := StoreDone();
  stall := MemoryStall();
  dcache_request := DcacheRequest();
  store_request := buffer_count > 0;

  -- Decide the fetch stage
  fetch_hit := fetch & fetch_state = FETCH_LOOKUP & read_valid
               & fetch_out.valid & fetch_out.tag = fetch_line;
  fetch_miss := fetch & fetch_state = FETCH_LOOKUP & read_valid & !fetch_hit;
  match := PREFETCH_LINES;
  if fetch_state = FETCH_MISS then
    match := EntryFor(miss_line);
  end;
  copy_start := CopyStart();
  demand_request := DemandRequest();
  icache_request := IcacheRequest();

  -- Decide the prefetch buffer port
  write_start := prefetch_state = PREFETCH_LOADED & !PortBusy() & !copy_start;

  -- Arbitrate the request channel
  grant_store := bus_phase & owner = OWNER_NONE & store_request;
  grant_dcache := bus_phase & owner = OWNER_NONE & !store_request & dcache_request
                  & !refill_locked;
  grant_icache := bus_phase & owner = OWNER_NONE & !store_request & !dcache_request
                  & icache_request & !refill_locked;
  complete := owner != OWNER_NONE & command_toggle = done_toggle;
  store_ack := complete & owner = OWNER_STORE;
  dcache_ack := complete & owner = OWNER_DCACHE;
  icache_ack := complete & owner = OWNER_ICACHE & prefetch_state != PREFETCH_REQUEST;
  prefetch_ack := complete & owner = OWNER_ICACHE & prefetch_state = PREFETCH_REQUEST;
  if icache_ack then
    assert fetch_state = FETCH_MISS & command.line = miss_line
      "instruction read answers a line that no fetch miss waits for";
  end;
  if prefetch_ack then
    assert command.line = prefetch_line "prefetch read answers another line";
  end;
  release := (data_state = DATA_FILL & data_count = LINE_WORDS - 1)
             | (fetch_state = FETCH_FILL & fetch_count = LINE_WORDS - 1)
             | (prefetch_state = PREFETCH_WRITE & prefetch_count = LINE_WORDS - 1);
  served := copy_start | icache_ack;
  if served then
    served_line := miss_line;
  end;

  bus_edge := !bus_phase & !bus_in_reset;
  offer := bus_edge & !request_valid & !response_active
           & command_toggle != done_toggle;

  -- Check loads and fetches
  if memory_op.kind = LOAD & hit then
    assert !isundefined(data_out.data.line) "load reads an unwritten data word";
    assert data_out.data.line = memory_op.line "load returns another line";
    assert data_out.data.current "load misses the latest store";
    if buffer_count > 0 then
      cover "load hit with a store buffered" true;
    end;
  end;
  if fetch_hit then
    assert !isundefined(fetch_out.origin) "fetch reads an unwritten instruction word";
    assert fetch_out.origin = fetch_line "fetch returns another line";
  end;

  -- Check the prefetch SRAM port and the refill buffer
  port_uses := 0;
  if copy_start then
    port_uses := port_uses + 1;
  end;
  if fetch_state = FETCH_COPY & fetch_count < LINE_WORDS - 1 then
    port_uses := port_uses + 1;
  end;
  if prefetch_state = PREFETCH_WRITE then
    port_uses := port_uses + 1;
  end;
  assert port_uses <= 1 "prefetch SRAM accessed twice in one cycle";

  readers := 0;
  if data_state = DATA_FILL then
    readers := readers + 1;
  end;
  if fetch_state = FETCH_FILL then
    readers := readers + 1;
  end;
  if prefetch_state = PREFETCH_WRITE then
    readers := readers + 1;
  end;
  assert readers <= 1 "two readers of the refill buffer";
  assert readers = 0 | refill_locked "refill buffer read while unlocked";

  if grant_icache & demand_request & PrefetchInFlight() & prefetch_line = miss_line then
    error "fetch miss reads a line whose prefetch is in flight";
  end;

  -- Cover the collisions
  if fetch_state = FETCH_MISS & FetchHold() then
    if match != PREFETCH_LINES then
      cover "fetch miss waits for the prefetch port" true;
    elsif prefetch_line = miss_line then
      cover "fetch miss waits for the prefetch of its line" true;
    else
      cover "fetch miss waits for the prefetch of another line" true;
    end;
  end;
  if fetch_state = FETCH_MISS & !FetchHold() & !copy_start
     & (prefetch_state = PREFETCH_LOADED | prefetch_state = PREFETCH_WRITE) then
    if prefetch_line = miss_line then
      cover "fetch miss meets the loaded prefetch of its line" true;
    end;
  end;
  if prefetch_state = PREFETCH_LOADED & copy_start then
    cover "copy goes ahead of a loaded prefetch" true;
  end;
  if fetch_state = FETCH_MISS & prefetch_state = PREFETCH_REQUEST & dcache_request then
    cover "fetch miss, prefetch and data miss at once" true;
  end;
  if served & PrefetchInFlight() then
    cover "prefetch dropped while another is in flight" true;
  end;
  if miss_start & buffer_count > 0 then
    cover "load miss waits for the store buffer" true;
  end;
  if data_state = DATA_STORE & !store_done then
    cover "store waits for a full store buffer" true;
  end;
  if store_done then
    if buffer_count > 0 then
      if buffer[buffer_count - 1].line = memory_op.line then
        cover "store to a buffered line" true;
      end;
    end;
    if EntryFor(memory_op.line) != PREFETCH_LINES then
      cover "store to a line in the prefetch buffer" true;
    end;
  end;

  -- Step the bus domain
  if bus_edge then
    if accept then
      request_valid := false;
      if request.write then
        memory[request.line] := request.data;
        done_toggle := !done_toggle;
      else
        assert owner != OWNER_DCACHE | buffer_count = 0
          "data line read accepted ahead of a buffered store";
        response_active := true;
        beats := 0;
        burst := memory[request.line];
      end;
      undefine request;
    elsif beat then
      beats := beats + 1;
      if beats = BURST_BEATS then
        refill_data := burst;
        undefine burst;
        beats := 0;
        response_active := false;
        done_toggle := !done_toggle;
      else
        undefine refill_data;
      end;
    elsif offer then
      request_valid := true;
      request := command;
    end;
  end;

  -- Step the arbiter
  if grant_store then
    owner := OWNER_STORE;
    command.write := true;
    command.line := buffer[0].line;
    command.data := buffer[0].data;
  elsif grant_dcache | grant_icache then
    command.write := false;
    undefine command.data;
    if grant_dcache then
      owner := OWNER_DCACHE;
      command.line := memory_op.line;
    elsif prefetch_state = PREFETCH_REQUEST then
      owner := OWNER_ICACHE;
      command.line := prefetch_line;
    else
      owner := OWNER_ICACHE;
      command.line := miss_line;
    end;
  elsif complete then
    owner := OWNER_NONE;
    undefine command;
    command.write := false;
  end;
  if grant_store | grant_dcache | grant_icache then
    command_toggle := !command_toggle;
  end;
  if release then
    refill_locked := false;
    undefine refill_data;
  elsif complete & !store_ack then
    refill_locked := true;
  end;

  -- Drain the oldest store
  if store_ack then
    for i: BufferIndex do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      end;
    end;
    buffer_count := buffer_count - 1;
    undefine buffer[buffer_count];
  end;

  -- Step the instruction cache
  next_fetch_state := fetch_state;
  switch fetch_state
  case FETCH_LOOKUP:
    if fetch_miss then
      next_fetch_state := FETCH_MISS;
      miss_line := fetch_line;
    end;
  case FETCH_MISS:
    if copy_start then
      next_fetch_state := FETCH_COPY;
      fetch_count := 0;
      copy_entry := match;
      copy_out := entry_data[match];
      entry_valid[match] := false;
      cover "fetch miss copies a prefetched line" true;
    elsif icache_ack then
      next_fetch_state := FETCH_FILL;
      fetch_count := 0;
    end;
  case FETCH_FILL:
    assert Holds(refill, miss_line) "instruction fill reads a line other than its own";
    fetch_frame.valid := true;
    fetch_frame.tag := miss_line;
    fetch_frame.origin := refill.line;
    if fetch_count = LINE_WORDS - 1 then
      next_fetch_state := FETCH_LOOKUP;
      fetch_count := 0;
      undefine miss_line;
    else
      fetch_count := fetch_count + 1;
    end;
  case FETCH_COPY:
    assert !isundefined(copy_out) "copy reads an unwritten prefetch word";
    assert copy_out = miss_line "copy reads a line other than its own";
    fetch_frame.valid := true;
    fetch_frame.tag := miss_line;
    fetch_frame.origin := copy_out;
    if fetch_count = LINE_WORDS - 1 then
      next_fetch_state := FETCH_LOOKUP;
      fetch_count := 0;
      undefine entry_tag[copy_entry];
      undefine entry_data[copy_entry];
      copy_entry := 0;
      undefine copy_out;
      undefine miss_line;
    else
      copy_out := entry_data[copy_entry];
      fetch_count := fetch_count + 1;
    end;
  end;
  read_valid := fetch_state = FETCH_LOOKUP & next_fetch_state = FETCH_LOOKUP;
  if read_valid then
    fetch_out := old_fetch_frame;
  else
    undefine fetch_out;
  end;
  fetch_state := next_fetch_state;

  -- Step the prefetch buffer
  switch prefetch_state
  case PREFETCH_IDLE:
    if served then
      prefetch_state := PREFETCH_CHOICE;
      prefetch_line := served_line;
    end;
  case PREFETCH_REQUEST:
    if prefetch_ack then
      prefetch_state := PREFETCH_LOADED;
    end;
  case PREFETCH_LOADED:
    if write_start then
      victim := PREFETCH_LINES;
      for e: Entry do
        if victim = PREFETCH_LINES & !entry_valid[e] then
          victim := e;
        end;
      end;
      if victim = PREFETCH_LINES then
        victim := pointer;
        pointer := (pointer + 1) % PREFETCH_LINES;
        cover "prefetch write replaces a valid line" true;
      end;
      write_entry := victim;
      entry_valid[victim] := false;
      undefine entry_tag[victim];
      undefine entry_data[victim];
      prefetch_state := PREFETCH_WRITE;
      prefetch_count := 0;
    end;
  case PREFETCH_WRITE:
    assert Holds(refill, prefetch_line) "prefetch write reads a line other than its own";
    entry_data[write_entry] := refill.line;
    if prefetch_count = LINE_WORDS - 1 then
      entry_valid[write_entry] := true;
      entry_tag[write_entry] := prefetch_line;
      write_entry := 0;
      prefetch_state := PREFETCH_IDLE;
      prefetch_count := 0;
      undefine prefetch_line;
    else
      prefetch_count := prefetch_count + 1;
    end;
  end;

  -- Step the data cache
  next_data_state := data_state;
  switch data_state
  case DATA_LOOKUP:
    if miss_start then
      next_data_state := DATA_MISS;
    elsif store_start then
      next_data_state := DATA_STORE;
      store_hit := hit;
    elsif memory_op.kind != NONE & !lookup_valid then
      next_data_state := DATA_REREAD;
    end;
  case DATA_REREAD:
    next_data_state := DATA_LOOKUP;
  case DATA_STORE:
    if store_done then
      next_data_state := DATA_LOOKUP;
    end;
  case DATA_MISS:
    if dcache_ack then
      next_data_state := DATA_FILL;
      data_count := 0;
    end;
  case DATA_FILL:
    assert Holds(refill, memory_op.line) "data fill reads a line other than its own";
    data_frame.valid := true;
    data_frame.tag := memory_op.line;
    data_frame.data := refill;
    if data_count = LINE_WORDS - 1 then
      next_data_state := DATA_REREAD;
      data_count := 0;
    else
      data_count := data_count + 1;
    end;
  end;
  lookup_valid := (data_state = DATA_LOOKUP & !stall) | data_state = DATA_REREAD;
  if lookup_valid then
    data_out := old_data_frame;
  else
    undefine data_out;
  end;
  data_state := next_data_state;

  -- Commit a store, after every copy of its line has been taken
  if store_done then
    store_line := memory_op.line;
    MarkStale(store_line);
    buffer[buffer_count].line := store_line;
    buffer[buffer_count].data.line := store_line;
    buffer[buffer_count].data.current := true;
    buffer_count := buffer_count + 1;
    if store_hit then
      assert data_frame.valid & data_frame.tag = store_line
        "store writes a way that no longer holds its line";
      data_frame.data.line := store_line;
      data_frame.data.current := true;
    end;
    store_hit := false;
  end;

  -- Advance the memory stage
  if !stall then
    memory_op := incoming;
  end;

  bus_phase := !bus_phase;
end;

function MemoryFrees(): boolean;
begin
  return !MemoryStall();
end;

function ClockAllowed(): boolean;
begin
  return prefetch_state != PREFETCH_CHOICE;
end;

function FetchAllowed(): boolean;
begin
  return fetch_state = FETCH_LOOKUP & read_valid;
end;

function BusAllowed(accept: boolean; beat: boolean): boolean;
begin
  return ClockAllowed()
         & (!accept | (!bus_phase & !bus_in_reset & request_valid))
         & (!beat | (!bus_phase & !bus_in_reset & response_active))
         & !(accept & beat);
end;

-- Start

startstate "reset released"
begin
  Start();
end;

-- Clock cycles

ruleset accept: boolean; beat: boolean do
  rule "cycle"
    BusAllowed(accept, beat)
  ==>
  var
    incoming: Operation;
    fetch_line: Line;
  begin
    undefine incoming;
    incoming.kind := NONE;
    undefine fetch_line;
    Clock(incoming, false, fetch_line, accept, beat);
  end;

  ruleset line: Line do
    rule "cycle with a fetch"
      BusAllowed(accept, beat) & FetchAllowed()
    ==>
    var
      incoming: Operation;
    begin
      undefine incoming;
      incoming.kind := NONE;
      Clock(incoming, true, line, accept, beat);
    end;

    ruleset kind: OperationKind do
      rule "cycle with a memory operation"
        kind != NONE & BusAllowed(accept, beat) & MemoryFrees()
      ==>
      var
        incoming: Operation;
        fetch_line: Line;
      begin
        incoming.kind := kind;
        incoming.line := line;
        undefine fetch_line;
        Clock(incoming, false, fetch_line, accept, beat);
      end;

      ruleset other: Line do
        rule "cycle with a memory operation and a fetch"
          kind != NONE & BusAllowed(accept, beat) & MemoryFrees() & FetchAllowed()
        ==>
        var
          incoming: Operation;
        begin
          incoming.kind := kind;
          incoming.line := line;
          Clock(incoming, true, other, accept, beat);
        end;
      end;
    end;
  end;
end;

-- Prefetch address

-- A served fetch miss asks for a prefetch at the end of its cycle. The line
-- is chosen here, before the next cycle, from every line but the miss, so
-- the model covers next-line prefetch and any other choice of address. The
-- request is dropped if an entry already holds the line.
ruleset line: Line do
  rule "prefetch line chosen"
    prefetch_state = PREFETCH_CHOICE & line != prefetch_line
  ==>
  begin
    if EntryFor(line) = PREFETCH_LINES then
      prefetch_state := PREFETCH_REQUEST;
      prefetch_line := line;
    else
      cover "prefetch dropped for a line in the buffer" true;
      prefetch_state := PREFETCH_IDLE;
      undefine prefetch_line;
    end;
  end;
end;

-- Resets

-- A bus reset alone cuts the bus transfer in flight and keeps the core
-- domain. The memory drops the rest of a cut burst.
rule "bus reset asserted"
  !bus_in_reset
==>
begin
  if response_active then
    if owner = OWNER_ICACHE & prefetch_state = PREFETCH_REQUEST then
      cover "bus reset cuts a prefetch read" true;
    end;
  end;
  if PrefetchInFlight() | fetch_state = FETCH_COPY then
    cover "bus reset with the prefetch buffer busy" true;
  end;
  bus_in_reset := true;
  request_valid := false;
  undefine request;
  response_active := false;
  beats := 0;
  undefine burst;
end;

rule "bus reset released"
  bus_in_reset
==>
begin
  bus_in_reset := false;
end;

-- A core reset resets both domains. It returns every register of the model
-- to its start value, and the memory becomes the reference again because the
-- buffered stores are lost.
rule "core reset"
  true
==>
begin
  Start();
end;

-- Drain

-- From every state, release a bus reset, stop new operations and fetches,
-- let the memory answer at every bus_clk edge, and run the core until it is
-- quiescent. It must get there within DRAIN_CYCLES root cycles. A prefetch
-- asked for on the way takes the first line that the model may choose.
rule "drain"
  ClockAllowed()
==>
var
  incoming: Operation;
  fetch_line: Line;
  cycles: 0 .. DRAIN_CYCLES;
  accept: boolean;
  beat: boolean;
  chosen: boolean;
begin
  bus_in_reset := false;
  undefine incoming;
  incoming.kind := NONE;
  undefine fetch_line;
  cycles := 0;
  while !Quiescent() & cycles < DRAIN_CYCLES do
    accept := !bus_phase & request_valid;
    beat := !bus_phase & response_active;
    Clock(incoming, false, fetch_line, accept, beat);
    if prefetch_state = PREFETCH_CHOICE then
      chosen := false;
      for l: Line do
        if !chosen & l != prefetch_line & EntryFor(l) = PREFETCH_LINES then
          prefetch_line := l;
          chosen := true;
        end;
      end;
      if chosen then
        prefetch_state := PREFETCH_REQUEST;
      else
        prefetch_state := PREFETCH_IDLE;
        undefine prefetch_line;
      end;
    end;
    cycles := cycles + 1;
  end;
  assert Quiescent() "core drains";
end;

-- Data

ruleset line: Line do
  invariant "latest store is held"
    LatestCurrent(line);
end;

invariant "data cache holds the latest store"
  (data_frame.valid & data_state != DATA_FILL)
  -> (Holds(data_frame.data, data_frame.tag) & data_frame.data.current);

invariant "instruction cache holds its own line"
  (fetch_frame.valid & fetch_state = FETCH_LOOKUP)
  -> (!isundefined(fetch_frame.origin) & fetch_frame.origin = fetch_frame.tag);

ruleset e: Entry do
  invariant "prefetch entry holds its own line"
    entry_valid[e] -> (!isundefined(entry_data[e]) & entry_data[e] = entry_tag[e]);
end;

-- Ownership

invariant "one prefetch entry per line"
  forall i: Entry do forall j: Entry do
    (i < j & entry_valid[i] & entry_valid[j]) -> entry_tag[i] != entry_tag[j]
  end end;

invariant "refill buffer locked while a line waits in it"
  (prefetch_state = PREFETCH_LOADED) -> refill_locked;

