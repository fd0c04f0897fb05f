-- ----------------------------------------------------------------------
-- reclaim_pipeline.m
-- Reclaim pipeline against the writer, cycle by cycle
-- ----------------------------------------------------------------------

-- ---- Sizes -----------------------------------------------------------
-- Four pages, three of them in page-table macro 0, are the fewest at
-- which two reads in flight and a writer write meet on one macro. Two
-- groups, two spans per batch half and two copies per packet let two
-- spans, both batch halves and the writer meet on one page. Pages are a
-- scalarset, and macro_of carries the page to macro map, so that pages
-- of one macro are interchangeable.

const
  PAGES         : 4;
  MACROS        : 2;
  GROUPS        : 2;
  SPANS         : 2;
  MAX_COPIES    : 2;
  MAX_LENGTH    : 2;
  PENDING_DEPTH : 2;

type
  page_t        : scalarset(PAGES);
  macro_t       : 0..MACROS-1;
  group_t       : 0..GROUPS-1;
  half_t        : 0..1;
  slot_t        : 0..SPANS-1;
  count_t       : 1..MAX_COPIES;
  sum_t         : 0..MAX_COPIES;
  length_t      : 1..MAX_LENGTH;
  span_pages_t  : 0..MAX_LENGTH+1;
  written_t     : 0..MAX_LENGTH;
  pending_t     : 0..PENDING_DEPTH;
  pending_idx_t : 0..PENDING_DEPTH-1;
  page_state_t  : enum { FREE, POPPED, LIVE };

  entry_t : record
    link  : page_t;
    count : count_t;
    sum   : sum_t;
    last  : boolean;
  end;

  packet_t : record
    head        : page_t;
    length      : length_t;
    count       : count_t;
    waiting     : array[group_t] of boolean;
    outstanding : sum_t;
  end;

  log_t : record
    valid : boolean;
    head  : page_t;
    pages : span_pages_t;
  end;

  span_t : record
    valid     : boolean;
    head      : page_t;
    pages     : span_pages_t;
    increment : count_t;
    next      : page_t;
    left      : span_pages_t;
    busy      : boolean;
    tail      : page_t;
  end;

  read_t : record
    valid : boolean;
    page  : page_t;
    slot  : slot_t;
    data  : entry_t;
  end;

  write_t : record
    page : page_t;
    data : entry_t;
  end;

  pending_list_t : record
    count : pending_t;
    entry : array[pending_idx_t] of write_t;
  end;

  writer_t : record
    active  : boolean;
    head    : page_t;
    second  : page_t;
    popped  : written_t;
    written : written_t;
    length  : length_t;
    count   : count_t;
  end;

-- ---- State -----------------------------------------------------------
-- page_state, credited, tail_of, packet and the tail of a span are
-- checker state. The page-table contents of a free page are undefined,
-- so that any reclaim use of a stale entry is caught.

var
  macro_of   : array[page_t] of macro_t;
  page_state : array[page_t] of page_state_t;
  table      : array[page_t] of entry_t;
  credited   : array[page_t] of sum_t;
  tail_of    : array[page_t] of page_t;
  packet     : array[page_t] of packet_t;
  writer     : writer_t;
  logs       : array[group_t] of log_t;
  batch      : array[half_t] of array[slot_t] of span_t;
  fill       : half_t;
  closed     : boolean;
  next_group : group_t;
  read_stage : array[macro_t] of read_t;
  pending    : array[macro_t] of pending_list_t;

-- ---- Helpers ---------------------------------------------------------

function MacroOf(page : page_t) : macro_t;
begin
  return macro_of[page];
end;

function Walk() : half_t;
begin
  return 1 - fill;
end;

function ReclaimHolds(page : page_t) : boolean;
begin
  for m : macro_t do
    if read_stage[m].valid & read_stage[m].page = page then
      return true;
    end;
    for i : pending_idx_t do
      if i < pending[m].count & pending[m].entry[i].page = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function WriterPage() : page_t;
begin
  if writer.written = 0 then
    return writer.head;
  end;
  return writer.second;
end;

function WriterCanWrite() : boolean;
begin
  return writer.active
       & writer.written < writer.popped
       & (writer.written = 1 | writer.length = 1 | writer.popped = 2);
end;

function Eligible(slot : slot_t; m : macro_t) : boolean;
begin
  if !batch[Walk()][slot].valid | batch[Walk()][slot].busy then
    return false;
  end;
  if MacroOf(batch[Walk()][slot].next) != m then
    return false;
  end;
  -- A read of the page whose read-modify-write is in the read stage
  -- must wait, because its write-back is not yet pending.
  if read_stage[m].valid & read_stage[m].page = batch[Walk()][slot].next then
    return false;
  end;
  return true;
end;

-- ---- Writer ----------------------------------------------------------

procedure WriteEntry(page : page_t);
var
  last : boolean;
  tail : page_t;
begin
  assert !ReclaimHolds(page) "writer rewrote an entry with a reclaim access outstanding";
  last := writer.written + 1 = writer.length;
  if writer.length = 1 then
    tail := writer.head;
  else
    tail := writer.second;
  end;

  table[page].count := writer.count;
  table[page].sum := 0;
  table[page].last := last;
  if last then
    undefine table[page].link;
  else
    table[page].link := writer.second;
  end;
  page_state[page] := LIVE;
  credited[page] := 0;
  tail_of[page] := tail;
  writer.written := writer.written + 1;

  -- record to the queue manager
  if last then
    packet[tail].head := writer.head;
    packet[tail].length := writer.length;
    packet[tail].count := writer.count;
    for g : group_t do
      packet[tail].waiting[g] := g < writer.count;
    end;
    packet[tail].outstanding := writer.count;
    undefine writer;
    writer.active := false;
  end;
end;

-- ---- Reclaim ---------------------------------------------------------

procedure FreePage(page : page_t);
var
  tail : page_t;
begin
  tail := tail_of[page];
  for g : group_t do
    assert !packet[tail].waiting[g] "page freed before every copy drained";
  end;
  if tail = page then
    assert packet[tail].outstanding = 0 "packet's last page freed before every span ended";
    undefine packet[tail];
  end;
  page_state[page] := FREE;
  undefine table[page];
  undefine credited[page];
  undefine tail_of[page];
end;

procedure WritePending(m : macro_t);
begin
  alias write : pending[m].entry[0] do
    assert page_state[write.page] = LIVE "reclaim wrote the entry of a free page";
    table[write.page] := write.data;
  end;
  for i : pending_idx_t do
    if i + 1 < pending[m].count then
      pending[m].entry[i] := pending[m].entry[i + 1];
    end;
  end;
  pending[m].count := pending[m].count - 1;
  undefine pending[m].entry[pending[m].count];
end;

procedure Retire(m : macro_t);
var
  total : sum_t;
  left  : span_pages_t;
  page  : page_t;
begin
  alias stage : read_stage[m] do
  alias span : batch[Walk()][stage.slot] do
    page := stage.page;
    assert page_state[page] = LIVE "reclaim read the entry of a free page";
    assert !isundefined(stage.data.sum) "reclaim read a stale entry";
    assert stage.data.sum = credited[page] "increment lost";
    assert stage.data.sum + span.increment <= stage.data.count "page credited past its count";
    total := stage.data.sum + span.increment;
    credited[page] := total;

    -- walk step
    left := span.left - 1;
    if stage.data.last then
      if left > 0 then
        assert span.pages > packet[tail_of[page]].length "walk stopped short on a correct record";
      end;
      packet[span.tail].outstanding := packet[span.tail].outstanding - span.increment;
      undefine span;
      span.valid := false;
    else
      assert left > 0 "walk ended before the packet's last page";
      span.next := stage.data.link;
      span.left := left;
      span.busy := false;
    end;

    -- write-back or free
    if total = stage.data.count then
      FreePage(page);
    else
      assert pending[m].count < PENDING_DEPTH "pending write list overflow";
      pending[m].entry[pending[m].count].page := page;
      pending[m].entry[pending[m].count].data := stage.data;
      pending[m].entry[pending[m].count].data.sum := total;
      pending[m].count := pending[m].count + 1;
    end;
  end;
  end;
end;

procedure Insert(g : group_t);
var
  placed : boolean;
  full   : boolean;
begin
  alias word : logs[g] do
    assert word.pages > 0 & page_state[word.head] = LIVE "record of a stored packet dropped";
    if word.pages = 0 | page_state[word.head] != LIVE then
      -- dropped and counted
    else
      placed := false;
      for s : slot_t do
        alias span : batch[fill][s] do
          if !placed & span.valid & span.head = word.head & span.pages = word.pages then
            span.increment := span.increment + 1;
            placed := true;
          end;
        end;
      end;
      for s : slot_t do
        alias span : batch[fill][s] do
          if !placed & !span.valid then
            span.valid := true;
            span.head := word.head;
            span.pages := word.pages;
            span.increment := 1;
            span.next := word.head;
            span.left := word.pages;
            span.busy := false;
            span.tail := tail_of[word.head];
            placed := true;
          end;
        end;
      end;
      assert placed "record found no room in an open batch";
      full := true;
      for s : slot_t do
        if !batch[fill][s].valid then
          full := false;
        end;
      end;
      if full then
        closed := true;
      end;
    end;
    undefine word;
    word.valid := false;
  end;
end;

-- ---- Clock -----------------------------------------------------------
-- One firing of the clock rule is one cycle. Every decision is taken on
-- the state at the start of the cycle, and the results are registered
-- at its end.

procedure Clock(write_entry : boolean; first0 : slot_t; first1 : slot_t);
var
  writer_macro : array[macro_t] of boolean;
  issue        : array[macro_t] of read_t;
  first        : slot_t;
  other        : slot_t;
  chosen       : slot_t;
  found        : boolean;
  empty        : boolean;
  g            : group_t;
begin
  -- writer entry write
  for m : macro_t do
    writer_macro[m] := false;
  end;
  if write_entry then
    writer_macro[MacroOf(WriterPage())] := true;
    WriteEntry(WriterPage());
  end;

  -- per-macro access: writer, then pending write, then a read
  for m : macro_t do
    undefine issue[m];
    issue[m].valid := false;
    if writer_macro[m] then
      -- writer wins, reclaim retries
    elsif pending[m].count > 0 then
      WritePending(m);
    else
      if m = 0 then
        first := first0;
      else
        first := first1;
      end;
      other := 1 - first;
      found := false;
      if Eligible(first, m) then
        chosen := first;
        found := true;
      elsif Eligible(other, m) then
        chosen := other;
        found := true;
      end;
      if found then
        issue[m].valid := true;
        issue[m].page := batch[Walk()][chosen].next;
        issue[m].slot := chosen;
        issue[m].data := table[issue[m].page];
      end;
    end;
  end;

  -- read stage
  for m : macro_t do
    if read_stage[m].valid then
      Retire(m);
    end;
  end;
  for m : macro_t do
    read_stage[m] := issue[m];
    if issue[m].valid then
      batch[Walk()][issue[m].slot].busy := true;
    end;
  end;

  -- log drain, round robin
  if !closed then
    if logs[next_group].valid then
      g := next_group;
    else
      g := 1 - next_group;
    end;
    if logs[g].valid then
      Insert(g);
      next_group := 1 - g;
    end;
  end;

  -- batch swap
  empty := true;
  for s : slot_t do
    if batch[Walk()][s].valid then
      empty := false;
    end;
  end;
  if closed & empty then
    fill := Walk();
    closed := false;
  end;
end;

-- ---- Start -----------------------------------------------------------

startstate
var
  index : 0..PAGES;
begin
  index := 0;
  for p : page_t do
    if index < PAGES - 1 then
      macro_of[p] := 0;
    else
      macro_of[p] := 1;
    end;
    page_state[p] := FREE;
    index := index + 1;
  end;
  undefine table;
  undefine credited;
  undefine tail_of;
  undefine packet;
  undefine writer;
  writer.active := false;
  undefine logs;
  for g : group_t do
    logs[g].valid := false;
  end;
  undefine batch;
  for h : half_t do
    for s : slot_t do
      batch[h][s].valid := false;
    end;
  end;
  fill := 0;
  closed := false;
  next_group := 0;
  undefine read_stage;
  for m : macro_t do
    read_stage[m].valid := false;
  end;
  undefine pending;
  for m : macro_t do
    pending[m].count := 0;
  end;
end;

-- ---- Rules -----------------------------------------------------------
-- Pops, span records and the end of a batch window are inputs that take
-- no macro cycle. They land between two clock edges.

ruleset write_entry : boolean; first0 : slot_t; first1 : slot_t do
  rule "clock"
    !write_entry | WriterCanWrite()
  ==>
  begin
    Clock(write_entry, first0, first1);
  end;
end;

ruleset page : page_t; length : length_t do
  rule "writer pops a head page"
    !writer.active & page_state[page] = FREE
  ==>
  begin
    assert !ReclaimHolds(page) "page reallocated with a reclaim access outstanding";
    page_state[page] := POPPED;
    writer.active := true;
    writer.head := page;
    writer.popped := 1;
    writer.written := 0;
    writer.length := length;
    writer.count := MAX_COPIES;
  end;
end;

ruleset page : page_t do
  rule "writer prefetches the next page"
    writer.active & writer.length = 2 & writer.popped = 1 & page_state[page] = FREE
  ==>
  begin
    assert !ReclaimHolds(page) "page reallocated with a reclaim access outstanding";
    page_state[page] := POPPED;
    writer.second := page;
    writer.popped := 2;
  end;
end;

ruleset g : group_t; tail : page_t; too_long : boolean do
  rule "egress sends a span record"
    !logs[g].valid
    & page_state[tail] = LIVE
    & tail_of[tail] = tail
    & packet[tail].waiting[g]
  ==>
  begin
    logs[g].valid := true;
    logs[g].head := packet[tail].head;
    if too_long then
      logs[g].pages := packet[tail].length + 1;
    else
      logs[g].pages := packet[tail].length;
    end;
    packet[tail].waiting[g] := false;
  end;
end;

rule "batch window ends"
  !closed & exists s : slot_t do batch[fill][s].valid end
==>
begin
  closed := true;
end;

-- ---- Properties ------------------------------------------------------

invariant "reclaim holds only live pages"
  forall p : page_t do
    page_state[p] != LIVE -> !ReclaimHolds(p)
  end;

invariant "pending writes stay within their macro"
  forall m : macro_t do
    forall i : pending_idx_t do
      i < pending[m].count -> MacroOf(pending[m].entry[i].page) = m
    end
  end;

invariant "a page whose spans have all ended is free"
  forall p : page_t do
    page_state[p] = LIVE & page_state[tail_of[p]] = LIVE
    -> packet[tail_of[p]].outstanding > 0
  end;

cover "two writes pending on one macro"
  exists m : macro_t do pending[m].count = PENDING_DEPTH end;

cover "writer ready with a reclaim write pending on its macro"
  WriterCanWrite() & pending[MacroOf(WriterPage())].count > 0;

cover "copies merged into one span"
  exists h : half_t do exists s : slot_t do
    batch[h][s].valid & batch[h][s].increment = MAX_COPIES
  end end;

cover "read waits for the read stage"
  exists m : macro_t do exists s : slot_t do
    read_stage[m].valid
    & batch[Walk()][s].valid & !batch[Walk()][s].busy
    & batch[Walk()][s].next = read_stage[m].page
  end end;

cover "read waits for a pending write"
  exists m : macro_t do exists s : slot_t do
    pending[m].count > 0
    & batch[Walk()][s].valid & !batch[Walk()][s].busy
    & batch[Walk()][s].next = pending[m].entry[0].page
  end end;

cover "record waits for the walk to end"
  closed
  & (exists g : group_t do logs[g].valid end)
  & (exists s : slot_t do batch[Walk()][s].valid end);
