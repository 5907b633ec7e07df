-- Lira-IMC messages between the block, the channel controller and software

-- One page of two lines, one miss entry, a record with one overflow entry, a
-- spill table of one row on a ring of one slot. The lookup, placement and
-- buffer write of a line (E1 to E4) are one step here, taken in E0 order; the
-- pipeline model checks that the stages keep that order.

const
  LINES: 2;
  ENTRIES: 4;
  OVERFLOW: 1;
  WRITES: 4;
  LAYOUTS: 2;
  SPILL_LOC: LAYOUTS * (LINES + OVERFLOW);

  -- rules added after the first runs; 0 gives the rule as first written
  PROBE_SEES_QUEUE: 1;
  PROBE_HOLDS_ENTRY: 1;
  SPILL_WAIT_ORDER: 1;
  OVERFLOW_SLOT_ORDER: 1;
  PAGE_HOLD: 1;

  -- planted bug, set by run.sh --bugs
  BUG_REQUEST_PAST_WRITE_THROUGH: 0;

type
  LineId: 0..LINES-1;
  EntryId: scalarset(ENTRIES);
  OverflowId: 0..OVERFLOW-1;
  Serial: 0..WRITES;
  Layout: 0..LAYOUTS-1;
  LocId: 0..SPILL_LOC;

  -- serial 0 is the data the line held at reset
  Data: record
    line: LineId;
    serial: Serial;
  end;

  -- slot class is reduced to small or large, the base to a layout number
  PageRecord: record
    large: array [LineId] of boolean;
    used: array [OverflowId] of boolean;
    owner: array [OverflowId] of LineId;
    layout: Layout;
  end;

  EntryState: enum { FREE, PIPE, WAITING, READY, WRITTEN };
  WaitCause: enum { FOR_FILL, FOR_RETRY };

  BufferEntry: record
    state: EntryState;
    line: LineId;
    serial: Serial;
    large: boolean;
    replay: boolean;
    cause: WaitCause;
    loc: LocId;
    update: boolean;
  end;

  MissState: enum { IDLE, OPEN, REQUESTED, FILLED, REPLAYING };
  SoftwareState: enum { SW_IDLE, SW_HOLDING, SW_REWRITTEN };

var
  -- mesh and read path
  accepted: Serial;
  newest: array [LineId] of Serial;
  queue: record
    valid: boolean;
    line: LineId;
    serial: Serial;
    large: boolean;
  end;
  probe: record
    valid: boolean;
    entry: EntryId;
    line: LineId;
    serial: Serial;
  end;

  -- block
  entry: array [EntryId] of BufferEntry;
  row_data: array [EntryId] of Data;
  pipe: array [0..ENTRIES-1] of EntryId;
  pipe_count: 0..ENTRIES;
  ready: array [0..ENTRIES-1] of EntryId;
  ready_count: 0..ENTRIES;
  cached: boolean;
  cache: PageRecord;
  miss: MissState;
  miss_record: PageRecord;
  write_through: array [0..ENTRIES-1] of record
    rec: PageRecord;
    entry: EntryId;
  end;
  write_through_count: 0..ENTRIES;
  spill_valid: boolean;
  spill_line: LineId;
  ring_used: boolean;
  other_spill: boolean;
  held: boolean;
  newest_record: PageRecord;

  -- channel controller
  store: PageRecord;
  mem: array [LocId] of Data;
  last_written: array [LineId] of Serial;
  request: record
    valid: boolean;
    rec: PageRecord;
  end;
  fill: record
    valid: boolean;
    rec: PageRecord;
  end;

  -- software
  software: SoftwareState;
  invalidate: boolean;

-- Locations

function packed_loc(layout: Layout; line: LineId): LocId;
begin
  return layout * (LINES + OVERFLOW) + line;
end;

function overflow_loc(layout: Layout; k: OverflowId): LocId;
begin
  return layout * (LINES + OVERFLOW) + LINES + k;
end;

function record_loc(r: PageRecord; line: LineId): LocId;
begin
  for k: OverflowId do
    if r.used[k] & r.owner[k] = line then
      return overflow_loc(r.layout, k);
    end;
  end;
  return packed_loc(r.layout, line);
end;

function mem_holds(loc: LocId; line: LineId; serial: Serial): boolean;
begin
  return !isundefined(mem[loc].line) & mem[loc].line = line & mem[loc].serial = serial;
end;

function same_record(a: PageRecord; b: PageRecord): boolean;
begin
  if a.layout != b.layout then
    return false;
  end;
  for l: LineId do
    if a.large[l] != b.large[l] then
      return false;
    end;
  end;
  for k: OverflowId do
    if a.used[k] != b.used[k] | (a.used[k] & a.owner[k] != b.owner[k]) then
      return false;
    end;
  end;
  return true;
end;

-- Buffer queries

-- An entry kept only for a probe's row read answers nothing
function allocated(e: EntryId): boolean;
begin
  return entry[e].state != FREE & !(entry[e].state = WRITTEN & !entry[e].update);
end;

function older_of_line(e: EntryId): boolean;
begin
  return exists f: EntryId do
    f != e & allocated(f) & entry[f].line = entry[e].line & entry[f].serial < entry[e].serial
  end;
end;

function newest_entry_is(e: EntryId): boolean;
begin
  return allocated(e) & !exists f: EntryId do
    f != e & allocated(f) & entry[f].line = entry[e].line & entry[f].serial > entry[e].serial
  end;
end;

function line_in_pipe(line: LineId): boolean;
begin
  return (exists e: EntryId do entry[e].state = PIPE & entry[e].line = line end)
    | (PROBE_SEES_QUEUE = 1 & queue.valid & queue.line = line);
end;

-- With OVERFLOW_SLOT_ORDER the drain follows E4 order and never skips a
-- blocked entry; as first written it takes the oldest eligible entry.
function drain_eligible(e: EntryId): boolean;
begin
  if entry[e].state != READY | older_of_line(e) then
    return false;
  end;
  if OVERFLOW_SLOT_ORDER = 1 then
    return ready_count > 0 & ready[0] = e;
  end;
  return !exists f: EntryId do
    f != e & entry[f].state = READY & !older_of_line(f) & entry[f].serial < entry[e].serial
  end;
end;

function oldest_waiting(e: EntryId; cause: WaitCause): boolean;
begin
  return entry[e].state = WAITING & entry[e].cause = cause & !exists f: EntryId do
    f != e & entry[f].state = WAITING & entry[f].cause = cause & entry[f].serial < entry[e].serial
  end;
end;

function free_entry_exists(): boolean;
begin
  return exists e: EntryId do entry[e].state = FREE end;
end;

function probe_holds(e: EntryId): boolean;
begin
  return PROBE_HOLDS_ENTRY = 1 & probe.valid & probe.entry = e;
end;

-- the page still has writes placed under the old record
function hold_busy(): boolean;
begin
  return write_through_count > 0
    | exists e: EntryId do entry[e].state = READY | entry[e].state = WRITTEN end;
end;

function quiescent(): boolean;
begin
  return !queue.valid & pipe_count = 0 & write_through_count = 0 & miss = IDLE
    & !request.valid & !fill.valid & !spill_valid & !other_spill & !held & !invalidate
    & software = SW_IDLE & !probe.valid
    & forall e: EntryId do entry[e].state = FREE end;
end;

-- Block actions

procedure release_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := FREE;
  if !(probe.valid & probe.entry = e) then
    undefine row_data[e];
  end;
end;

procedure push_pipe(e: EntryId; replay: boolean);
begin
  entry[e].state := PIPE;
  entry[e].replay := replay;
  undefine entry[e].cause;
  pipe[pipe_count] := e;
  pipe_count := pipe_count + 1;
end;

procedure wait_entry(e: EntryId; cause: WaitCause);
begin
  entry[e].state := WAITING;
  entry[e].cause := cause;
  undefine entry[e].replay;
  undefine entry[e].loc;
  undefine entry[e].update;
end;

procedure remove_ready(e: EntryId);
var
  found: boolean;
begin
  found := false;
  for i: 0..ENTRIES-2 do
    if i < ready_count & ready[i] = e then
      found := true;
    end;
    if found & i + 1 < ready_count then
      ready[i] := ready[i + 1];
    end;
  end;
  undefine ready[ready_count - 1];
  ready_count := ready_count - 1;
end;

-- E1 to E4 of the oldest operation in the pipeline
procedure place();
var
  e: EntryId;
  r: PageRecord;
  line: LineId;
  fits: boolean;
  found: boolean;
  slot: OverflowId;
begin
  e := pipe[0];
  for i: 0..ENTRIES-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;

  line := entry[e].line;
  row_data[e].line := line;
  row_data[e].serial := entry[e].serial;

  -- lines that must stay behind
  if held then
    wait_entry(e, FOR_RETRY);
    return;
  end;
  if SPILL_WAIT_ORDER = 1 & exists f: EntryId do
       f != e & allocated(f) & entry[f].line = line & entry[f].serial < entry[e].serial
       & (entry[f].state = PIPE | (entry[f].state = WAITING & entry[f].cause = FOR_RETRY))
     end then
    wait_entry(e, FOR_RETRY);
    return;
  end;
  if miss != IDLE & !entry[e].replay then
    assert miss != REPLAYING "new lookup placed while replays run";
    wait_entry(e, FOR_FILL);
    return;
  end;
  if !cached then
    assert !entry[e].replay "replay without a record";
    miss := OPEN;
    wait_entry(e, FOR_FILL);
    return;
  end;

  -- placement
  r := cache;
  fits := !entry[e].large | r.large[line];
  found := false;
  for k: OverflowId do
    if r.used[k] & r.owner[k] = line then
      found := true;
      slot := k;
    end;
  end;
  entry[e].update := false;
  if found then
    if fits then
      r.used[slot] := false;
      undefine r.owner[slot];
      entry[e].loc := packed_loc(r.layout, line);
      entry[e].update := true;
    else
      entry[e].loc := overflow_loc(r.layout, slot);
    end;
  elsif spill_valid & spill_line = line then
    entry[e].loc := SPILL_LOC;
  elsif fits then
    entry[e].loc := packed_loc(r.layout, line);
  else
    for k: OverflowId do
      if !found & !r.used[k] then
        found := true;
        slot := k;
      end;
    end;
    if found then
      r.used[slot] := true;
      r.owner[slot] := line;
      entry[e].loc := overflow_loc(r.layout, slot);
      entry[e].update := true;
    elsif !spill_valid & !ring_used then
      spill_valid := true;
      spill_line := line;
      ring_used := true;
      entry[e].loc := SPILL_LOC;
    else
      wait_entry(e, FOR_RETRY);
      return;
    end;
  end;

  entry[e].state := READY;
  ready[ready_count] := e;
  ready_count := ready_count + 1;
  undefine entry[e].replay;
  undefine entry[e].cause;
  if entry[e].update then
    cache := r;
    newest_record := r;
    write_through[write_through_count].rec := r;
    write_through[write_through_count].entry := e;
    write_through_count := write_through_count + 1;
  end;
end;

-- Software rewrites the page with every slot large and no overflow entry
procedure rewrite_page();
var
  r: PageRecord;
  value: array [LineId] of Data;
begin
  assert store.layout < LAYOUTS - 1 "page layouts used up";
  for l: LineId do
    if spill_valid & spill_line = l then
      value[l] := mem[SPILL_LOC];
    else
      value[l] := mem[record_loc(store, l)];
    end;
  end;
  r.layout := store.layout + 1;
  for l: LineId do
    r.large[l] := true;
    mem[packed_loc(r.layout, l)] := value[l];
  end;
  for k: OverflowId do
    r.used[k] := false;
    undefine r.owner[k];
  end;
  store := r;
  newest_record := r;
end;

startstate "reset"
begin
  accepted := 0;
  for l: LineId do
    newest[l] := 0;
    last_written[l] := 0;
  end;
  undefine queue;
  queue.valid := false;
  undefine probe;
  probe.valid := false;

  for e: EntryId do
    undefine entry[e];
    entry[e].state := FREE;
    undefine row_data[e];
  end;
  undefine pipe;
  pipe_count := 0;
  undefine ready;
  ready_count := 0;
  cached := false;
  undefine cache;
  miss := IDLE;
  undefine miss_record;
  undefine write_through;
  write_through_count := 0;
  spill_valid := false;
  undefine spill_line;
  ring_used := false;
  other_spill := false;
  held := false;

  for l: LineId do
    store.large[l] := false;
  end;
  for k: OverflowId do
    store.used[k] := false;
    undefine store.owner[k];
  end;
  store.layout := 0;
  newest_record := store;
  for loc: LocId do
    undefine mem[loc];
  end;
  for l: LineId do
    mem[packed_loc(0, l)].line := l;
    mem[packed_loc(0, l)].serial := 0;
  end;
  undefine request;
  request.valid := false;
  undefine fill;
  fill.valid := false;

  software := SW_IDLE;
  invalidate := false;
end;

-- Mesh: eviction accepted into the input queue

ruleset l: LineId; large: boolean do
  rule "eviction accepted"
    accepted < WRITES & !queue.valid & free_entry_exists()
  ==>
  begin
    accepted := accepted + 1;
    newest[l] := accepted;
    queue.valid := true;
    queue.line := l;
    queue.serial := accepted;
    queue.large := large;
  end;
end;

-- E0: a new line takes its slot and an entry

ruleset e: EntryId do
  rule "new line at E0"
    queue.valid & entry[e].state = FREE & miss != FILLED & miss != REPLAYING
  ==>
  begin
    entry[e].line := queue.line;
    entry[e].serial := queue.serial;
    entry[e].large := queue.large;
    push_pipe(e, false);
    undefine queue;
    queue.valid := false;
  end;
end;

rule "E1 to E4"
  pipe_count > 0
==>
begin
  place();
end;

-- Miss entry, fill and replays

rule "metadata request"
  miss = OPEN & (write_through_count = 0 | BUG_REQUEST_PAST_WRITE_THROUGH = 1)
==>
begin
  if request.valid then
    error "second request for one page";
  end;
  request.valid := true;
  request.rec := store;
  miss := REQUESTED;
end;

rule "controller answers request"
  request.valid & !fill.valid
==>
begin
  fill.valid := true;
  fill.rec := request.rec;
  undefine request;
  request.valid := false;
end;

rule "fill arrives"
  fill.valid
==>
begin
  if miss != REQUESTED then
    error "fill without a request";
  end;
  if !same_record(fill.rec, newest_record) then
    error "fill returned a record older than the newest";
  end;
  miss_record := fill.rec;
  miss := FILLED;
  undefine fill;
  fill.valid := false;
end;

ruleset e: EntryId do
  rule "fill write with first replay"
    miss = FILLED & pipe_count = 0 & oldest_waiting(e, FOR_FILL)
  ==>
  begin
    assert !cached "fill for a cached page";
    cached := true;
    cache := miss_record;
    undefine miss_record;
    push_pipe(e, true);
    if exists f: EntryId do entry[f].state = WAITING & entry[f].cause = FOR_FILL end then
      miss := REPLAYING;
    else
      miss := IDLE;
    end;
  end;
end;

ruleset e: EntryId do
  rule "replay"
    miss = REPLAYING & oldest_waiting(e, FOR_FILL)
  ==>
  begin
    push_pipe(e, true);
    if !exists f: EntryId do entry[f].state = WAITING & entry[f].cause = FOR_FILL end then
      miss := IDLE;
    end;
  end;
end;

rule "miss entry without waiting line"
  (miss = FILLED | miss = REPLAYING)
  & !exists f: EntryId do entry[f].state = WAITING & entry[f].cause = FOR_FILL end
  & !exists f: EntryId do entry[f].state = PIPE end
==>
begin
  error "miss entry has no line to replay";
end;

ruleset e: EntryId do
  rule "retry"
    oldest_waiting(e, FOR_RETRY) & !held & miss != FILLED & miss != REPLAYING
    & ((!spill_valid & !ring_used) | (spill_valid & spill_line = entry[e].line))
  ==>
  begin
    push_pipe(e, false);
  end;
end;

-- Another page's fill takes the way
rule "way replaced"
  cached & miss = IDLE & pipe_count = 0
==>
begin
  cached := false;
  undefine cache;
end;

-- Drain and data-write acceptance

ruleset e: EntryId do
  rule "data write accepted"
    drain_eligible(e)
  ==>
  begin
    if entry[e].serial <= last_written[entry[e].line] then
      error "same-line writes reached memory out of order";
    end;
    last_written[entry[e].line] := entry[e].serial;
    remove_ready(e);
    mem[entry[e].loc].line := entry[e].line;
    mem[entry[e].loc].serial := entry[e].serial;
    if entry[e].update | probe_holds(e) then
      entry[e].state := WRITTEN;
    else
      release_entry(e);
    end;
  end;
end;

ruleset e: EntryId do
  rule "entry released after probe"
    entry[e].state = WRITTEN & !entry[e].update & !probe_holds(e)
  ==>
  begin
    release_entry(e);
  end;
end;

rule "write-through accepted"
  write_through_count > 0 & entry[write_through[0].entry].state = WRITTEN
==>
var
  e: EntryId;
begin
  e := write_through[0].entry;
  if !entry[e].update then
    error "write-through for an entry without an update";
  end;
  store := write_through[0].rec;
  for i: 0..ENTRIES-2 do
    if i + 1 < write_through_count then
      write_through[i] := write_through[i + 1];
    end;
  end;
  undefine write_through[write_through_count - 1];
  write_through_count := write_through_count - 1;
  entry[e].update := false;
  if !probe_holds(e) then
    release_entry(e);
  end;
end;

-- Read path: a forwarding probe reads the buffer row some cycles after its search

ruleset l: LineId; e: EntryId do
  rule "probe finds forward"
    !probe.valid & !line_in_pipe(l) & newest_entry_is(e) & entry[e].line = l
    & (entry[e].state = WAITING | entry[e].state = READY)
  ==>
  begin
    probe.valid := true;
    probe.entry := e;
    probe.line := l;
    probe.serial := newest[l];
  end;
end;

rule "probe reads row"
  probe.valid
==>
var
  e: EntryId;
begin
  e := probe.entry;
  if isundefined(row_data[e].line) then
    error "probe read a free row";
  end;
  if row_data[e].line != probe.line | row_data[e].serial < probe.serial then
    error "probe forwarded stale data";
  end;
  undefine probe;
  probe.valid := false;
  if entry[e].state = FREE then
    undefine row_data[e];
  end;
end;

-- Software: copy the spilled lines out, rewrite the page, invalidate

rule "software rewrites page"
  PAGE_HOLD = 0 & software = SW_IDLE & spill_valid
==>
begin
  rewrite_page();
  software := SW_REWRITTEN;
end;

rule "software issues invalidate"
  !invalidate & ((PAGE_HOLD = 0 & software = SW_REWRITTEN) | (PAGE_HOLD = 1 & software = SW_IDLE & spill_valid))
==>
begin
  invalidate := true;
  if PAGE_HOLD = 1 then
    software := SW_HOLDING;
  end;
end;

rule "invalidate at E0"
  invalidate & pipe_count = 0 & miss = IDLE
==>
begin
  if held then
    error "invalidate while the page is held";
  end;
  cached := false;
  undefine cache;
  invalidate := false;
  if PAGE_HOLD = 1 then
    held := true;
  else
    spill_valid := false;
    undefine spill_line;
    ring_used := false;
    software := SW_IDLE;
  end;
end;

rule "software rewrites held page"
  PAGE_HOLD = 1 & software = SW_HOLDING & held & !hold_busy()
==>
begin
  rewrite_page();
  software := SW_REWRITTEN;
end;

rule "software releases page"
  PAGE_HOLD = 1 & software = SW_REWRITTEN
==>
begin
  if !held then
    error "release of a page that is not held";
  end;
  held := false;
  spill_valid := false;
  undefine spill_line;
  ring_used := false;
  software := SW_IDLE;
end;

-- The table row and ring slot are shared with the other pages
rule "other page spills"
  !spill_valid & !ring_used
==>
begin
  ring_used := true;
  other_spill := true;
end;

rule "software releases other page"
  other_spill
==>
begin
  ring_used := false;
  other_spill := false;
end;

rule "idle"
  quiescent()
==>
begin
end;

-- Data: what the read path gets for a line from the probe answer and memory

invariant "probe answer is the newest data"
  forall l: LineId do
    line_in_pipe(l)
    | (exists e: EntryId do
         newest_entry_is(e) & entry[e].line = l
         & ((entry[e].state != WRITTEN & entry[e].state != PIPE
             & row_data[e].line = l & row_data[e].serial = newest[l])
            | (entry[e].state = WRITTEN & mem_holds(entry[e].loc, l, newest[l])))
       end)
    | (!(exists e: EntryId do allocated(e) & entry[e].line = l end)
       & ((spill_valid & spill_line = l & mem_holds(SPILL_LOC, l, newest[l]))
          | (!(spill_valid & spill_line = l) & mem_holds(record_loc(store, l), l, newest[l]))))
  end;

invariant "memory record gives the newest data when idle"
  quiescent() -> forall l: LineId do mem_holds(record_loc(store, l), l, newest[l]) end;

-- Ownership

invariant "cached record is the newest"
  cached -> same_record(cache, newest_record);

invariant "one line per overflow entry"
  forall k: OverflowId do forall j: OverflowId do
    (j != k & cached & cache.used[j] & cache.used[k]) -> cache.owner[j] != cache.owner[k]
  end end
  & forall k: OverflowId do forall j: OverflowId do
    (j != k & store.used[j] & store.used[k]) -> store.owner[j] != store.owner[k]
  end end;

invariant "spilled line holds no overflow entry"
  (cached & spill_valid) -> forall k: OverflowId do !(cache.used[k] & cache.owner[k] = spill_line) end;

invariant "request only without a queued write-through"
  request.valid -> (write_through_count = 0 | BUG_REQUEST_PAST_WRITE_THROUGH = 1);

-- Deadlock

liveness "buffer drains" quiescent();

cover "line moved to overflow" exists e: EntryId do entry[e].state = WRITTEN & entry[e].update end;
cover "line spilled" spill_valid & ring_used & software = SW_IDLE;
cover "page rewritten" store.layout = LAYOUTS - 1;
cover "probe waits on a row" probe.valid & entry[probe.entry].state = WRITTEN;
cover "fill with two waiting lines"
  miss = FILLED & exists e: EntryId do exists f: EntryId do
    e != f & entry[e].state = WAITING & entry[f].state = WAITING
    & entry[e].cause = FOR_FILL & entry[f].cause = FOR_FILL end end;
