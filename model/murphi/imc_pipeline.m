-- Lira-IMC metadata pipeline E0 to E4, cycle by cycle

-- Two pages of two lines share one set of two ways, whose tags are one
-- tag word. The ways start out holding two pages that are never written, so
-- every fill picks a victim. A record is reduced to its overflow entry (one
-- per page); every slot is small, so a large write grows out of it.

const
  PAGES: 2;
  LINES: 2;
  WAYS: 2;
  ENTRIES: 3;
  MISSES: 2;
  WRITES: 4;

  -- rule added after the first runs; 0 gives the rule as first written
  TAG_COPY_IN_PIPE: 1;

  -- planted bugs, set by run.sh --bugs
  BUG_NO_FORWARD: 0;
  BUG_FILL_TAKES_HELD_WAY: 0;
  BUG_NEW_LINES_FIRST: 0;

type
  PageId: scalarset(PAGES);
  LineId: scalarset(LINES);
  WayId: 0..WAYS-1;
  EntryId: scalarset(ENTRIES);
  MissId: scalarset(MISSES);
  Serial: 0..WRITES;

  -- a way of a page that is never written has own = false
  Tag: record
    own: boolean;
    page: PageId;
  end;
  TagWord: array [WayId] of Tag;

  -- the overflow entry
  Owner: record
    used: boolean;
    line: LineId;
  end;

  Stage: record
    valid: boolean;
    replay: boolean;
    page: PageId;
    line: LineId;
    large: boolean;
    entry: EntryId;
    serial: Serial;
    hit: boolean;
    way: WayId;
    view: Owner;
    tags: TagWord;
    update: boolean;
  end;

  EntryState: enum { FREE, PIPE, WAITING, READY, WRITTEN };
  BufferEntry: record
    state: EntryState;
    page: PageId;
    line: LineId;
    large: boolean;
    serial: Serial;
    update: boolean;
    miss: MissId;
  end;

  MissState: enum { M_FREE, M_OPEN, M_REQUESTED, M_FILLED, M_REPLAYING, M_CLOSING };
  MissEntry: record
    state: MissState;
    page: PageId;
    tags: TagWord;
    rec: Owner;
  end;

var
  -- input register and mesh
  accepted: Serial;
  input: record
    valid: boolean;
    page: PageId;
    line: LineId;
    large: boolean;
    serial: Serial;
  end;

  -- SRAMs
  tags: TagWord;
  records: array [WayId] of Owner;

  -- pipeline registers, E1 to E4
  e1: Stage;
  e2: Stage;
  e3: Stage;
  e4: Stage;

  -- tables
  entry: array [EntryId] of BufferEntry;
  miss: array [MissId] of MissEntry;
  write_through: array [0..ENTRIES-1] of record
    page: PageId;
    rec: Owner;
    entry: EntryId;
  end;
  write_through_count: 0..ENTRIES;

  -- channel controller
  store: array [PageId] of Owner;

  -- reference: the record after every E3 decision so far, in E3 order
  golden: array [PageId] of Owner;
  last_placed: array [PageId] of Serial;

-- Queries

function tag_is(t: Tag; p: PageId): boolean;
begin
  return t.own & t.page = p;
end;

function same_tag(a: Tag; b: Tag): boolean;
begin
  return a.own = b.own & (!a.own | a.page = b.page);
end;

function owns(o: Owner; l: LineId): boolean;
begin
  return o.used & o.line = l;
end;

function same_owner(a: Owner; b: Owner): boolean;
begin
  return a.used = b.used & (!a.used | a.line = b.line);
end;

function page_in_pipe(p: PageId): boolean;
begin
  return (e1.valid & e1.page = p) | (e2.valid & e2.page = p)
    | (e3.valid & e3.page = p) | (e4.valid & e4.page = p);
end;

function open_miss(p: PageId): boolean;
begin
  return exists m: MissId do miss[m].state != M_FREE & miss[m].page = p end;
end;

function page_blocked(p: PageId): boolean;
begin
  return BUG_NEW_LINES_FIRST = 0 & exists m: MissId do
    (miss[m].state = M_FILLED | miss[m].state = M_REPLAYING | miss[m].state = M_CLOSING)
    & miss[m].page = p
  end;
end;

-- one entry replays at a time
function replaying(): boolean;
begin
  return exists m: MissId do miss[m].state = M_REPLAYING end;
end;

function waiting_on(e: EntryId; m: MissId): boolean;
begin
  return entry[e].state = WAITING & entry[e].miss = m;
end;

function oldest_waiting_on(e: EntryId; m: MissId): boolean;
begin
  return waiting_on(e, m) & !exists f: EntryId do
    f != e & waiting_on(f, m) & entry[f].serial < entry[e].serial
  end;
end;

function last_waiting_on(e: EntryId; m: MissId): boolean;
begin
  return waiting_on(e, m) & !exists f: EntryId do f != e & waiting_on(f, m) end;
end;

-- A way is held by an operation in E1 (every way of the set), by a hit in
-- E2 to E4, and by a page whose miss entry is replaying or closing.
function way_held(w: WayId): boolean;
begin
  if e1.valid then
    return true;
  end;
  if BUG_FILL_TAKES_HELD_WAY = 0 then
    if (e2.valid & e2.hit & e2.way = w) | (e3.valid & e3.hit & e3.way = w)
       | (e4.valid & e4.hit & e4.way = w) then
      return true;
    end;
  end;
  return exists m: MissId do
    (miss[m].state = M_REPLAYING | miss[m].state = M_CLOSING) & tag_is(tags[w], miss[m].page)
  end;
end;

function fill_ready(m: MissId): boolean;
begin
  return miss[m].state = M_FILLED & !replaying() & !page_in_pipe(miss[m].page)
    & exists w: WayId do !way_held(w) end;
end;

function forwarded(s: Stage; source: Stage): Owner;
begin
  if BUG_NO_FORWARD = 0 & source.valid & source.update & source.page = s.page then
    return source.view;
  end;
  return s.view;
end;

function quiescent(): boolean;
begin
  return !input.valid & !e1.valid & !e2.valid & !e3.valid & !e4.valid
    & write_through_count = 0
    & (forall e: EntryId do entry[e].state = FREE end)
    & (forall m: MissId do miss[m].state = M_FREE end);
end;

-- State updates

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure release_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

-- E3: placement against the forwarded record
procedure decide(var s: Stage; source: Stage);
var
  view: Owner;
begin
  s.update := false;
  if !s.hit then
    return;
  end;
  assert s.replay | !open_miss(s.page) "new line hit a page with an open miss entry";

  view := forwarded(s, source);
  if !same_owner(view, golden[s.page]) then
    error "E3 decision saw an old record";
  end;
  if s.serial <= last_placed[s.page] then
    error "younger line of the page placed first";
  end;
  last_placed[s.page] := s.serial;

  if owns(view, s.line) then
    if !s.large then
      view.used := false;
      undefine view.line;
      s.update := true;
    end;
  elsif s.large & !view.used then
    view.used := true;
    view.line := s.line;
    s.update := true;
  end;
  s.view := view;
  golden[s.page] := view;
end;

-- E4 leaves: buffer write, write-through, miss entry
procedure retire(var s: Stage);
var
  found: boolean;
begin
  if s.hit then
    entry[s.entry].state := READY;
    entry[s.entry].update := s.update;
    undefine entry[s.entry].miss;
    if s.update then
      write_through[write_through_count].page := s.page;
      write_through[write_through_count].rec := s.view;
      write_through[write_through_count].entry := s.entry;
      write_through_count := write_through_count + 1;
    end;
    return;
  end;

  assert !s.replay "replay missed";
  entry[s.entry].state := WAITING;
  found := false;
  for m: MissId do
    if !found & miss[m].state != M_FREE & miss[m].page = s.page then
      assert miss[m].state != M_CLOSING "miss joined a closing entry";
      entry[s.entry].miss := m;
      found := true;
    end;
  end;
  for m: MissId do
    if !found & miss[m].state = M_FREE then
      miss[m].state := M_OPEN;
      miss[m].page := s.page;
      miss[m].tags := s.tags;
      entry[s.entry].miss := m;
      found := true;
    end;
  end;
  assert found "no miss entry free";
end;

startstate "reset"
begin
  accepted := 0;
  undefine input;
  input.valid := false;

  for w: WayId do
    tags[w].own := false;
    undefine tags[w].page;
    undefine records[w];
  end;

  clear_stage(e1);
  clear_stage(e2);
  clear_stage(e3);
  clear_stage(e4);

  for e: EntryId do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  for m: MissId do
    undefine miss[m];
    miss[m].state := M_FREE;
  end;
  undefine write_through;
  write_through_count := 0;

  for p: PageId do
    store[p].used := false;
    undefine store[p].line;
    golden[p] := store[p];
    last_placed[p] := 0;
  end;
end;

-- Mesh offers a line to the input register

ruleset p: PageId; l: LineId; large: boolean do
  rule "eviction accepted"
    accepted < WRITES & !input.valid
  ==>
  begin
    accepted := accepted + 1;
    input.valid := true;
    input.page := p;
    input.line := l;
    input.large := large;
    input.serial := accepted;
  end;
end;

-- One core clock cycle. The victim way is a free choice among the ways
-- that are not held, standing for the LFSR.

ruleset victim: WayId do
  rule "clock"
    victim = 0
    | (!(e4.valid & e4.update) & (exists m: MissId do fill_ready(m) end)
       & forall w: WayId do !way_held(w) end)
  ==>
  var
    old4: Stage;
    next1: Stage;
    way: WayId;
    chosen: boolean;
    filler: MissId;
    picked: EntryId;
    slot: enum { SLOT_NONE, SLOT_RECORD, SLOT_FILL, SLOT_REPLAY, SLOT_NEW };
  begin
    clear_stage(next1);

    -- A closing entry closes once its last replay has left E4
    for m: MissId do
      if miss[m].state = M_CLOSING & !page_in_pipe(miss[m].page) then
        undefine miss[m];
        miss[m].state := M_FREE;
      end;
    end;

    -- E0 arbitration
    slot := SLOT_NONE;
    if e4.valid & e4.update then
      slot := SLOT_RECORD;
    end;
    if slot = SLOT_NONE then
      for m: MissId do
        if slot = SLOT_NONE & fill_ready(m) then
          slot := SLOT_FILL;
          filler := m;
        end;
      end;
    end;
    if slot = SLOT_NONE & !(BUG_NEW_LINES_FIRST = 1 & input.valid
                            & exists e: EntryId do entry[e].state = FREE end) then
      for e: EntryId do
        if slot = SLOT_NONE & entry[e].state = WAITING
           & miss[entry[e].miss].state = M_REPLAYING
           & !exists f: EntryId do
               entry[f].state = WAITING & miss[entry[f].miss].state = M_REPLAYING
               & entry[f].serial < entry[e].serial
             end then
          slot := SLOT_REPLAY;
          picked := e;
        end;
      end;
    end;
    if slot = SLOT_NONE & input.valid & !page_blocked(input.page) then
      for e: EntryId do
        if slot = SLOT_NONE & entry[e].state = FREE then
          slot := SLOT_NEW;
          picked := e;
        end;
      end;
    end;

    -- Fill write: victim, tag word and record, with the first replay
    if slot = SLOT_FILL then
      chosen := false;
      if !way_held(victim) then
        way := victim;
        chosen := true;
      end;
      for v: WayId do
        if !chosen & !way_held(v) then
          way := v;
          chosen := true;
        end;
      end;
      assert chosen "fill without a free way";
      for v: WayId do
        if !same_tag(tags[v], miss[filler].tags[v]) then
          error "miss entry tag word is stale";
        end;
      end;
      tags := miss[filler].tags;
      tags[way].own := true;
      tags[way].page := miss[filler].page;
      records[way] := miss[filler].rec;
      for m: MissId do
        if m != filler & miss[m].state != M_FREE then
          miss[m].tags := tags;
        end;
      end;
      if TAG_COPY_IN_PIPE = 1 then
        if e2.valid & !e2.hit then e2.tags := tags; end;
        if e3.valid & !e3.hit then e3.tags := tags; end;
        if e4.valid & !e4.hit then e4.tags := tags; end;
      end;

      chosen := false;
      for e: EntryId do
        if !chosen & oldest_waiting_on(e, filler) then
          chosen := true;
          picked := e;
        end;
      end;
      assert chosen "fill with no waiting line";
      next1.valid := true;
      next1.replay := true;
      next1.hit := true;
      next1.way := way;
      next1.view := miss[filler].rec;
      undefine miss[filler].tags;
      undefine miss[filler].rec;
      if last_waiting_on(picked, filler) then
        miss[filler].state := M_CLOSING;
      else
        miss[filler].state := M_REPLAYING;
      end;
    end;

    -- Replay: the entry moves to closing when its last line takes the slot,
    -- and the next filled entry may fill from the following cycle
    if slot = SLOT_REPLAY then
      next1.valid := true;
      next1.replay := true;
      if last_waiting_on(picked, entry[picked].miss) then
        miss[entry[picked].miss].state := M_CLOSING;
      end;
    end;

    if slot = SLOT_NEW then
      next1.valid := true;
      next1.replay := false;
      entry[picked].page := input.page;
      entry[picked].line := input.line;
      entry[picked].large := input.large;
      entry[picked].serial := input.serial;
      undefine input;
      input.valid := false;
    end;

    if next1.valid then
      next1.page := entry[picked].page;
      next1.line := entry[picked].line;
      next1.large := entry[picked].large;
      next1.serial := entry[picked].serial;
      next1.entry := picked;
      entry[picked].state := PIPE;
      undefine entry[picked].miss;
    end;

    -- SRAM read of a lookup (the first replay reads nothing)
    if slot = SLOT_REPLAY | slot = SLOT_NEW then
      next1.hit := false;
      for v: WayId do
        if tag_is(tags[v], next1.page) then
          next1.hit := true;
          next1.way := v;
          next1.view := records[v];
        end;
      end;
      if !next1.hit then
        next1.tags := tags;
      end;
    end;

    -- E4 leaves, its record write taking this cycle's E0 slot
    old4 := e4;
    if e4.valid then
      if e4.update then
        assert tag_is(tags[e4.way], e4.page) "record write into a replaced way";
        records[e4.way] := e4.view;
      end;
      retire(e4);
    end;

    -- E3 decides against E4; E1 and E2 take E4 into their copies
    e4 := e3;
    if e4.valid then
      decide(e4, old4);
    end;
    e3 := e2;
    if e3.valid & e3.hit then
      e3.view := forwarded(e3, old4);
    end;
    e2 := e1;
    if e2.valid & e2.hit then
      e2.view := forwarded(e2, old4);
    end;
    e1 := next1;
  end;
end;

-- Controller

ruleset m: MissId do
  rule "metadata request"
    miss[m].state = M_OPEN
    & !exists i: 0..ENTRIES-1 do i < write_through_count & write_through[i].page = miss[m].page end
  ==>
  begin
    miss[m].state := M_REQUESTED;
    miss[m].rec := store[miss[m].page];
  end;
end;

ruleset m: MissId do
  rule "fill arrives"
    miss[m].state = M_REQUESTED
  ==>
  begin
    if !same_owner(miss[m].rec, golden[miss[m].page]) then
      error "fill returned a record older than the newest";
    end;
    miss[m].state := M_FILLED;
  end;
end;

-- Drain and write-through, outside the pipeline

ruleset e: EntryId do
  rule "data write accepted"
    entry[e].state = READY & !exists f: EntryId do
      f != e & entry[f].state != FREE & entry[f].page = entry[e].page
      & entry[f].line = entry[e].line & entry[f].serial < entry[e].serial
    end
  ==>
  begin
    if entry[e].update then
      entry[e].state := WRITTEN;
    else
      release_entry(e);
    end;
  end;
end;

rule "write-through accepted"
  write_through_count > 0 & entry[write_through[0].entry].state = WRITTEN
==>
begin
  store[write_through[0].page] := write_through[0].rec;
  release_entry(write_through[0].entry);
  for i: 0..ENTRIES-2 do
    if i + 1 < write_through_count then
      write_through[i] := write_through[i + 1];
    end;
  end;
  undefine write_through[write_through_count - 1];
  write_through_count := write_through_count - 1;
end;

-- Ownership of ways and records

invariant "one way per page"
  forall v: WayId do forall w: WayId do
    v = w | !tags[v].own | !tags[w].own | tags[v].page != tags[w].page
  end end;

invariant "held ways keep their page"
  (e2.valid & e2.hit -> tag_is(tags[e2.way], e2.page))
  & (e3.valid & e3.hit -> tag_is(tags[e3.way], e3.page))
  & (e4.valid & e4.hit -> tag_is(tags[e4.way], e4.page));

invariant "cached record is current"
  forall w: WayId do
    !tags[w].own
    | same_owner(records[w], golden[tags[w].page])
    | (e4.valid & e4.update & e4.way = w)
  end;

invariant "memory record is current when idle"
  quiescent() -> forall p: PageId do same_owner(store[p], golden[p]) end;

liveness "pipeline drains" quiescent();

cover "two grows of one page in flight"
  e3.valid & e4.valid & e3.hit & e4.update & e3.page = e4.page & e3.large;
cover "replay beside a hit"
  e1.valid & e1.replay & e1.hit & ((e2.valid & e2.hit) | (e3.valid & e3.hit) | (e4.valid & e4.hit));
cover "two misses open"
  forall m: MissId do miss[m].state != M_FREE end;
cover "fill beside a closing entry"
  e1.valid & e1.replay & exists m: MissId do miss[m].state = M_CLOSING & miss[m].page != e1.page end;
