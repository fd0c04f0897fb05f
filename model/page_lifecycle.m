-- ----------------------------------------------------------------------
-- page_lifecycle.m
-- Page lifecycle messages from allocation to free
-- ----------------------------------------------------------------------

-- ---- Sizes -----------------------------------------------------------
-- Pages hold two cells striped over two banks, and the free list keeps
-- two queues by P[0] with two-ID words. Three pages and two packets are
-- the smallest sizes at which the free list runs dry under stored
-- packets, a walk follows a link, copies merge and a queue is served
-- from its combining register.

const
  PAGES       : 3;
  QUEUES      : 2;
  QUEUE_DEPTH : 2;
  BANKS       : 2;
  CELLS       : 2;
  WORD        : 2;
  GROUPS      : 2;
  PACKETS     : 2;
  MAX_COPIES  : 2;
  MAX_CELLS   : 3;
  MAX_PAGES   : 2;
  SPANS       : 2;

type
  page_t         : 0..PAGES-1;
  queue_t        : 0..QUEUES-1;
  bank_t         : 0..BANKS-1;
  cell_t         : 0..CELLS-1;
  group_t        : 0..GROUPS-1;
  packet_t       : scalarset(PACKETS);
  copies_t       : 0..MAX_COPIES;
  length_t       : 0..MAX_CELLS;
  pages_t        : 0..MAX_PAGES;
  slot_t         : 0..SPANS-1;
  depth_t        : 0..QUEUE_DEPTH;
  position_t     : 0..QUEUE_DEPTH-1;
  combined_t     : 0..WORD-1;
  page_state_t   : enum { FREE, HELD, LIVE };
  copy_state_t   : enum { ABSENT, READING, SENT, STALE };
  packet_state_t : enum { IDLE, WRITING, STORED, ORPHAN };
  mbist_t        : enum { OFF, CLOSING, RUN };

  entry_t : record
    link  : page_t;
    count : copies_t;
    sum   : copies_t;
    last  : boolean;
  end;

  queue_state_t : record
    depth     : depth_t;
    ids       : array[position_t] of page_t;
    combining : combined_t;
  end;

  cell_word_t : record
    valid  : boolean;
    page   : page_t;
    cell   : cell_t;
    packet : packet_t;
  end;

  copy_t : record
    state     : copy_state_t;
    read      : pages_t;
    requested : boolean;
  end;

  packet_info_t : record
    state     : packet_state_t;
    copies    : copies_t;
    head      : page_t;
    second    : page_t;
    pages     : pages_t;
    published : pages_t;
    cells     : length_t;
    complete  : boolean;
    copy      : array[group_t] of copy_t;
  end;

  skid_t : record
    valid  : boolean;
    sop    : boolean;
    eop    : boolean;
    packet : packet_t;
    copies : copies_t;
  end;

  writer_t : record
    discard   : boolean;
    active    : boolean;
    packet    : packet_t;
    page      : page_t;
    cells     : 0..CELLS;
    last_bank : bank_t;
  end;

  qm_record_t : record
    valid  : boolean;
    page   : page_t;
    packet : packet_t;
    last   : boolean;
  end;

  log_t : record
    valid  : boolean;
    head   : page_t;
    pages  : pages_t;
    packet : packet_t;
    stale  : boolean;
  end;

  span_t : record
    valid     : boolean;
    head      : page_t;
    pages     : pages_t;
    increment : copies_t;
    next      : page_t;
    left      : pages_t;
    packet    : packet_t;
  end;

-- ---- State -----------------------------------------------------------
-- page_state, owner, the packet table and the stale and packet fields of
-- records are checker state. Table and bank contents of a free page are
-- undefined, so that a use of a stale entry or cell is caught.

var
  page_state  : array[page_t] of page_state_t;
  owner       : array[page_t] of packet_t;
  table       : array[page_t] of entry_t;
  content     : array[page_t] of array[cell_t] of packet_t;
  free_list   : array[queue_t] of queue_state_t;
  filling     : boolean;
  packets     : array[packet_t] of packet_info_t;
  in_packet   : boolean;
  in_cells    : length_t;
  skid        : skid_t;
  writer      : writer_t;
  bank_input  : array[bank_t] of cell_word_t;
  qm_record   : qm_record_t;
  logs        : array[group_t] of log_t;
  batch       : array[slot_t] of span_t;
  closed      : boolean;
  mbist       : mbist_t;
  resets_left : 0..1;

-- ---- Helpers ---------------------------------------------------------

function QueueOf(page : page_t) : queue_t;
begin
  return page % QUEUES;
end;

function BankOf(page : page_t; cell : cell_t) : bank_t;
begin
  return (page + cell) % BANKS;
end;

-- A queue whose region is empty is served from its combining register,
-- so every free page counts.
function Available(q : queue_t) : boolean;
begin
  return free_list[q].depth > 0;
end;

function ChooseQueue(q : queue_t) : queue_t;
begin
  if Available(q) then
    return q;
  end;
  return (q + 1) % QUEUES;
end;

function CanPop() : boolean;
begin
  return exists q : queue_t do Available(q) end;
end;

function Pop(q : queue_t) : page_t;
var
  page : page_t;
begin
  alias queue : free_list[q] do
    assert queue.depth > 0 "pop from an empty queue";
    page := queue.ids[0];
    for i : position_t do
      if i + 1 < queue.depth then
        queue.ids[i] := queue.ids[i + 1];
      end;
    end;
    if queue.depth - queue.combining = 0 then
      queue.combining := queue.combining - 1;
    end;
    queue.depth := queue.depth - 1;
    undefine queue.ids[queue.depth];
  end;
  assert page_state[page] = FREE "free list returned a page in use";
  page_state[page] := HELD;
  return page;
end;

procedure Push(page : page_t);
begin
  alias queue : free_list[QueueOf(page)] do
    assert queue.depth < QUEUE_DEPTH "free list overflow";
    queue.ids[queue.depth] := page;
    queue.depth := queue.depth + 1;
    queue.combining := (queue.combining + 1) % WORD;
  end;
end;

procedure Fill();
var
  depth : depth_t;
begin
  undefine free_list;
  for q : queue_t do
    free_list[q].depth := 0;
    free_list[q].combining := 0;
  end;
  for p : page_t do
    depth := free_list[QueueOf(p)].depth;
    free_list[QueueOf(p)].ids[depth] := p;
    free_list[QueueOf(p)].depth := depth + 1;
  end;
end;

function NeedsLink() : boolean;
begin
  return !skid.sop & !skid.eop & writer.active & writer.cells + 1 = CELLS & mbist = OFF;
end;

-- Cell 0 of a new page lies in the bank numbered like its queue.
function NextBank() : bank_t;
begin
  if skid.sop then
    return ChooseQueue((writer.last_bank + 1) % BANKS);
  end;
  return BankOf(writer.page, writer.cells);
end;

function PageOf(k : packet_t; index : pages_t) : page_t;
begin
  if index = 0 then
    return packets[k].head;
  end;
  return packets[k].second;
end;

procedure ClearPacket(k : packet_t);
begin
  undefine packets[k];
  packets[k].state := IDLE;
end;

procedure ReleaseIfDone(k : packet_t);
begin
  if packets[k].state = STORED
   & packets[k].complete
   & forall p : page_t do page_state[p] = FREE | owner[p] != k end then
    ClearPacket(k);
  end;
end;

function Quiet() : boolean;
begin
  return !skid.valid
       & (forall k : packet_t do
            packets[k].state = IDLE
            | forall g : group_t do packets[k].copy[g].state = ABSENT | !packets[k].copy[g].requested end
          end)
       & !qm_record.valid
       & (forall b : bank_t do !bank_input[b].valid end)
       & (forall g : group_t do !logs[g].valid end)
       & (forall s : slot_t do !batch[s].valid end);
end;

-- ---- Reclaim ---------------------------------------------------------

procedure FreePage(page : page_t);
var
  k : packet_t;
begin
  k := owner[page];
  for g : group_t do
    assert packets[k].copy[g].state != READING & !packets[k].copy[g].requested
      "page freed while a copy can still read it";
  end;
  page_state[page] := FREE;
  undefine table[page];
  undefine content[page];
  undefine owner[page];
  Push(page);
  ReleaseIfDone(k);
end;

procedure Insert(g : group_t);
var
  placed : boolean;
begin
  alias word : logs[g] do
    if word.pages = 0 | page_state[word.head] != LIVE then
      assert word.stale "record of a stored packet dropped";
    else
      placed := false;
      for s : slot_t do
        if !placed & batch[s].valid & batch[s].head = word.head & batch[s].pages = word.pages then
          batch[s].increment := batch[s].increment + 1;
          placed := true;
        end;
      end;
      for s : slot_t do
        if !placed & !batch[s].valid then
          batch[s].valid := true;
          batch[s].head := word.head;
          batch[s].pages := word.pages;
          batch[s].increment := 1;
          batch[s].next := word.head;
          batch[s].left := word.pages;
          batch[s].packet := word.packet;
          placed := true;
        end;
      end;
      assert placed "record found no room in an open batch";
      if forall s : slot_t do batch[s].valid end then
        closed := true;
      end;
    end;
    undefine word;
    word.valid := false;
  end;
end;

-- ---- Reset -----------------------------------------------------------

procedure CoreReset();
begin
  for k : packet_t do
    if packets[k].state = STORED then
      for g : group_t do
        alias copy : packets[k].copy[g] do
          if copy.state = READING & copy.read = packets[k].pages & !copy.requested then
            copy.state := STALE;
          elsif copy.state != ABSENT then
            copy.state := SENT;
          end;
          if copy.state != ABSENT then
            copy.requested := false;
          end;
        end;
      end;
    end;
    if packets[k].state = STORED
     & exists g : group_t do packets[k].copy[g].state = STALE end then
      packets[k].state := ORPHAN;
    else
      ClearPacket(k);
    end;
  end;
  for p : page_t do
    page_state[p] := FREE;
  end;
  undefine owner;
  undefine table;
  undefine content;
  undefine free_list;
  for q : queue_t do
    free_list[q].depth := 0;
    free_list[q].combining := 0;
  end;
  filling := true;
  in_packet := false;
  in_cells := 0;
  undefine skid;
  skid.valid := false;
  undefine writer;
  writer.active := false;
  writer.discard := false;
  writer.last_bank := BANKS - 1;
  undefine bank_input;
  for b : bank_t do
    bank_input[b].valid := false;
  end;
  undefine qm_record;
  qm_record.valid := false;
  undefine logs;
  for g : group_t do
    logs[g].valid := false;
  end;
  undefine batch;
  for s : slot_t do
    batch[s].valid := false;
  end;
  closed := false;
  mbist := OFF;
end;

-- ---- Start -----------------------------------------------------------

startstate
begin
  for p : page_t do
    page_state[p] := FREE;
  end;
  undefine owner;
  undefine table;
  undefine content;
  Fill();
  filling := false;
  for k : packet_t do
    ClearPacket(k);
  end;
  in_packet := false;
  in_cells := 0;
  undefine skid;
  skid.valid := false;
  undefine writer;
  writer.active := false;
  writer.discard := false;
  writer.last_bank := BANKS - 1;
  undefine bank_input;
  for b : bank_t do
    bank_input[b].valid := false;
  end;
  undefine qm_record;
  qm_record.valid := false;
  undefine logs;
  for g : group_t do
    logs[g].valid := false;
  end;
  undefine batch;
  for s : slot_t do
    batch[s].valid := false;
  end;
  closed := false;
  mbist := OFF;
  resets_left := 1;
end;

-- ---- Ingress ---------------------------------------------------------

ruleset eop : boolean do
  rule "ingress sends a first cell of a count-0 packet"
    mbist = OFF & !filling & !skid.valid & !in_packet
  ==>
  begin
    skid.valid := true;
    skid.sop := true;
    skid.eop := eop;
    skid.copies := 0;
    in_packet := !eop;
    in_cells := 1;
  end;
end;

ruleset k : packet_t; copies : 1..MAX_COPIES; eop : boolean do
  rule "ingress sends a first cell"
    mbist = OFF & !filling & !skid.valid & !in_packet
    & packets[k].state = IDLE
  ==>
  begin
    skid.valid := true;
    skid.sop := true;
    skid.eop := eop;
    skid.copies := copies;
    skid.packet := k;
    packets[k].state := WRITING;
    packets[k].copies := copies;
    packets[k].pages := 0;
    packets[k].published := 0;
    packets[k].cells := 0;
    packets[k].complete := false;
    for g : group_t do
      if g < copies then
        packets[k].copy[g].state := READING;
        packets[k].copy[g].read := 0;
        packets[k].copy[g].requested := false;
      else
        packets[k].copy[g].state := ABSENT;
        packets[k].copy[g].requested := false;
      end;
    end;
    in_packet := !eop;
    in_cells := 1;
  end;
end;

ruleset eop : boolean do
  rule "ingress sends a further cell"
    mbist = OFF & !filling & !skid.valid & in_packet
    & (eop | in_cells + 1 < MAX_CELLS)
  ==>
  begin
    skid.valid := true;
    skid.sop := false;
    skid.eop := eop;
    in_packet := !eop;
    in_cells := in_cells + 1;
  end;
end;

-- ---- Writer ----------------------------------------------------------

rule "writer discards a cell of a count-0 packet"
  skid.valid & ((skid.sop & skid.copies = 0) | (!skid.sop & writer.discard))
==>
begin
  writer.discard := !skid.eop;
  undefine skid;
  skid.valid := false;
end;

rule "writer drops a cell that needs a page while MBIST closes the slice"
  skid.valid & skid.sop & skid.copies > 0 & mbist = CLOSING
==>
begin
  undefine skid;
  skid.valid := false;
end;

-- A cell that fills a page of a longer packet waits in the skid buffer
-- until a link page can be popped, because the entry is written with it.
rule "writer stores a cell"
  skid.valid
  & !qm_record.valid
  & ((skid.sop & skid.copies > 0 & mbist = OFF & CanPop())
     | (!skid.sop & !writer.discard & (!NeedsLink() | CanPop())))
  & !bank_input[NextBank()].valid
==>
var
  k        : packet_t;
  page     : page_t;
  bank     : bank_t;
  complete : boolean;
  link     : page_t;
  linked   : boolean;
begin
  -- page for a first cell
  if skid.sop then
    k := skid.packet;
    page := Pop(ChooseQueue((writer.last_bank + 1) % BANKS));
    owner[page] := k;
    packets[k].head := page;
    packets[k].pages := 1;
    writer.active := true;
    writer.packet := k;
    writer.page := page;
    writer.cells := 0;
  end;
  k := writer.packet;
  page := writer.page;

  -- cell to its bank
  bank := BankOf(page, writer.cells);
  bank_input[bank].valid := true;
  bank_input[bank].page := page;
  bank_input[bank].cell := writer.cells;
  bank_input[bank].packet := k;
  writer.cells := writer.cells + 1;
  writer.last_bank := bank;
  packets[k].cells := packets[k].cells + 1;

  -- entry write and record when the page is complete
  complete := skid.eop | writer.cells = CELLS;
  linked := false;
  if complete & !skid.eop & mbist = OFF then
    link := Pop(ChooseQueue((writer.last_bank + 1) % BANKS));
    owner[link] := k;
    packets[k].second := link;
    packets[k].pages := 2;
    linked := true;
  end;
  if complete & (skid.eop | linked) then
    table[page].count := packets[k].copies;
    table[page].sum := 0;
    table[page].last := skid.eop;
    if linked then
      table[page].link := link;
    else
      undefine table[page].link;
    end;
    page_state[page] := LIVE;
    qm_record.valid := true;
    qm_record.page := page;
    qm_record.packet := k;
    qm_record.last := skid.eop;
  end;
  if linked then
    writer.page := link;
    writer.cells := 0;
  end;
  if skid.eop then
    undefine writer;
    writer.active := false;
    writer.discard := false;
    writer.last_bank := bank;
  end;

  undefine skid;
  skid.valid := false;
end;

ruleset b : bank_t do
  rule "bank accepts a cell"
    bank_input[b].valid
  ==>
  begin
    alias word : bank_input[b] do
      assert page_state[word.page] != FREE "cell written to a free page";
      content[word.page][word.cell] := word.packet;
      undefine word;
      word.valid := false;
    end;
  end;
end;

rule "writer sends the queue-manager record"
  qm_record.valid
  & forall b : bank_t do !bank_input[b].valid | bank_input[b].page != qm_record.page end
==>
begin
  assert page_state[qm_record.page] = LIVE "record sent before the entry write";
  alias info : packets[qm_record.packet] do
    info.published := info.published + 1;
    if qm_record.last then
      info.complete := true;
      info.state := STORED;
    end;
  end;
  undefine qm_record;
  qm_record.valid := false;
end;

-- ---- Egress ----------------------------------------------------------

ruleset k : packet_t; g : group_t do
  rule "egress requests a page"
    mbist = OFF & !filling
    & (packets[k].state = WRITING | packets[k].state = STORED)
    & packets[k].copy[g].state = READING
    & !packets[k].copy[g].requested
    & packets[k].copy[g].read < packets[k].published
  ==>
  begin
    packets[k].copy[g].requested := true;
  end;

  -- One return carries every cell of the page, since the record of a page
  -- is sent only after all of its cells are in their banks.
  rule "bank returns a page"
    (packets[k].state = WRITING | packets[k].state = STORED)
    & packets[k].copy[g].state != ABSENT
    & packets[k].copy[g].requested
  ==>
  var
    page  : page_t;
    cells : length_t;
  begin
    alias copy : packets[k].copy[g] do
      page := PageOf(k, copy.read);
      if packets[k].complete & copy.read + 1 = packets[k].pages then
        cells := packets[k].cells - copy.read * CELLS;
      else
        cells := CELLS;
      end;
      assert page_state[page] = LIVE "read of a page that is not live";
      for c : cell_t do
        if c < cells then
          assert !isundefined(content[page][c]) "read returned a cell never written";
          assert content[page][c] = k "read returned another packet's cell";
        end;
      end;
      copy.read := copy.read + 1;
      copy.requested := false;
    end;
  end;

  rule "egress sends a span record"
    mbist = OFF & !filling
    & packets[k].state = STORED
    & packets[k].copy[g].state = READING
    & packets[k].copy[g].read = packets[k].pages
    & !packets[k].copy[g].requested
    & !logs[g].valid
  ==>
  begin
    logs[g].valid := true;
    logs[g].head := packets[k].head;
    logs[g].pages := packets[k].pages;
    logs[g].packet := k;
    logs[g].stale := false;
    packets[k].copy[g].state := SENT;
  end;

  rule "egress sends a stale span record"
    filling
    & packets[k].state = ORPHAN
    & packets[k].copy[g].state = STALE
    & !logs[g].valid
  ==>
  begin
    logs[g].valid := true;
    logs[g].head := packets[k].head;
    logs[g].pages := packets[k].pages;
    logs[g].packet := k;
    logs[g].stale := true;
    packets[k].copy[g].state := SENT;
  end;
end;

-- ---- Reclaim rules ---------------------------------------------------

ruleset g : group_t do
  rule "reclaim takes a span record"
    logs[g].valid & !closed
  ==>
  begin
    Insert(g);
  end;
end;

rule "batch window ends"
  !closed & exists s : slot_t do batch[s].valid end
==>
begin
  closed := true;
end;

ruleset s : slot_t do
  rule "reclaim updates one page"
    closed & batch[s].valid
  ==>
  var
    page  : page_t;
    entry : entry_t;
    total : copies_t;
  begin
    alias span : batch[s] do
      page := span.next;
      assert page_state[page] = LIVE "walk reached a page that is not live";
      assert owner[page] = span.packet "walk reached a page of another packet";
      entry := table[page];
      assert entry.sum + span.increment <= entry.count "page credited past its count";
      total := entry.sum + span.increment;

      -- the freeing access writes nothing
      if total = entry.count then
        FreePage(page);
      else
        table[page].sum := total;
      end;

      if entry.last | span.left = 1 then
        assert entry.last & span.left = 1 "walk and last-page flag disagree";
        undefine span;
        span.valid := false;
      else
        span.next := entry.link;
        span.left := span.left - 1;
      end;
    end;
    if forall t : slot_t do !batch[t].valid end then
      closed := false;
    end;
  end;
end;

-- ---- MBIST and reset -------------------------------------------------
-- One core reset is allowed per run, and MBIST only while it remains,
-- so that a stuck state is not hidden behind an always-enabled reset.

rule "MBIST start closes the ports"
  mbist = OFF & !filling & resets_left > 0
==>
begin
  mbist := CLOSING;
end;

rule "slice drained, collars switch"
  mbist = CLOSING & Quiet()
==>
begin
  mbist := RUN;
end;

rule "core reset"
  resets_left > 0 & mbist != CLOSING
==>
begin
  CoreReset();
  resets_left := resets_left - 1;
end;

rule "free-list fill ends"
  filling & forall g : group_t do !logs[g].valid end
==>
begin
  Fill();
  filling := false;
  for k : packet_t do
    if packets[k].state = ORPHAN then
      ClearPacket(k);
    end;
  end;
end;

-- ---- Properties ------------------------------------------------------

invariant "a page belongs to one packet"
  forall p : page_t do
    page_state[p] != FREE -> packets[owner[p]].state != IDLE
  end;

invariant "free list and page states agree"
  filling | forall p : page_t do
    (page_state[p] = FREE)
    = (exists i : position_t do
         i < free_list[QueueOf(p)].depth & free_list[QueueOf(p)].ids[i] = p
       end)
  end;

cover "link followed by a walk"
  exists s : slot_t do batch[s].valid & batch[s].next != batch[s].head end;

cover "copies merged"
  exists s : slot_t do batch[s].valid & batch[s].increment = MAX_COPIES end;

cover "every free page waits in a combining register"
  CanPop()
  & (forall q : queue_t do free_list[q].depth = free_list[q].combining end)
  & skid.valid & skid.sop & skid.copies > 0;

cover "stale record waits in a log"
  filling & exists g : group_t do logs[g].valid & logs[g].stale end;

cover "MBIST drain with a packet in flight"
  mbist = CLOSING & exists k : packet_t do packets[k].state = WRITING end;

cover "slice closed for the march"
  mbist = RUN;

cover "writer waits for a page"
  skid.valid & !CanPop() & ((skid.sop & skid.copies > 0 & mbist = OFF) | NeedsLink());
