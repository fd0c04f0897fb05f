# ----------------------------------------------------------------------
# pbuf_model.py
# Transaction-level reference model of one slice
# ----------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass
from typing import Optional

# ---- Sizes -----------------------------------------------------------

PAGES = 512
CELLS_PER_PAGE = 4
BANKS = 4
QUEUES = 8
GROUPS = 4
IDS_PER_WORD = 4
QUEUE_WORDS = 16
SPAN_LOG_DEPTH = 32
BATCH_SPANS = 32
COUNTER_MAX = 0xFFFF


# ---- Address map -----------------------------------------------------

def bank_of(page, cell):
    return (cell + page) % BANKS


def queue_of(page):
    return page % QUEUES


def row_of(page):
    return (page >> 2) & 1


def macro_of(page):
    return (page >> 2) & 1


def word_of(page):
    return ((page >> 3) << 2) | (page & 3)


class UndefinedBehaviour(Exception):
    pass


# ---- Records ---------------------------------------------------------

@dataclass
class Entry:
    link: Optional[int]
    count: int
    sum: int
    last: bool


@dataclass
class QmRecord:
    page: int
    cells: int
    sop: bool
    eop: bool
    copies: int


@dataclass
class Span:
    head: int
    pages: int
    increment: int = 1


# ---- Free list -------------------------------------------------------

class FreeList:
    def __init__(self):
        self.queues = [deque() for _ in range(QUEUES)]
        self.combining = [0] * QUEUES

    def fill(self):
        self.queues = [deque(range(q, PAGES, QUEUES)) for q in range(QUEUES)]
        self.combining = [0] * QUEUES

    def __len__(self):
        return sum(len(queue) for queue in self.queues)

    def __contains__(self, page):
        return page in self.queues[queue_of(page)]

    def region(self, q):
        return len(self.queues[q]) - self.combining[q]

    def choose(self, previous_bank, previous_row):
        bank = (previous_bank + 1) % BANKS
        preferred = ((1 - previous_row) << 2) | bank
        same_row = (previous_row << 2) | bank
        if self.queues[preferred]:
            return preferred
        if self.queues[same_row]:
            return same_row
        lengths = [len(queue) for queue in self.queues]
        if max(lengths) == 0:
            return None
        return lengths.index(max(lengths))

    def pop(self, q):
        # An empty region is served from the combining register.
        if self.region(q) == 0:
            self.combining[q] -= 1
        return self.queues[q].popleft()

    def push(self, page):
        q = queue_of(page)
        if page in self.queues[q]:
            raise AssertionError(f"page {page} pushed twice")
        if len(self.queues[q]) >= QUEUE_WORDS * IDS_PER_WORD:
            raise AssertionError(f"queue {q} overflow")
        self.queues[q].append(page)
        self.combining[q] = (self.combining[q] + 1) % IDS_PER_WORD


# ---- Slice -----------------------------------------------------------

class Slice:
    def __init__(self):
        self.table = {}
        self.cells = {}
        self.core_reset()
        self.finish_fill()

    # ---- Resets ------------------------------------------------------

    def core_reset(self):
        # Page-table and bank macros keep their contents through a reset.
        self.free_list = FreeList()
        self.filling = True
        self.allocated = set()
        self.held = set()
        self.previous_bank = BANKS - 1
        self.previous_row = 1
        self.packet_copies = 0
        self.discarding = False
        self.in_packet = False
        self.page = None
        self.page_cells = 0
        self.packet_pages = 0
        self.logs = [deque() for _ in range(GROUPS)]
        self.next_group = 0
        self.fill_half = []
        self.dropped = 0
        self.discarded = 0
        self.mbist_closed = False
        self.qm_records = []
        self.freed = []
        self.table_writes = 0
        self.table_reads = 0

    def finish_fill(self):
        # The fill ends only after every span log is empty, so a record
        # sent before the reset meets an empty allocated map.
        while any(self.logs):
            self._drain_one()
        self.free_list.fill()
        self.filling = False

    def mbist_start(self):
        if self.filling or self.mbist_closed:
            return False
        self.mbist_closed = True
        return True

    # ---- Status ------------------------------------------------------

    @property
    def occupancy(self):
        return len(self.allocated)

    def _count(self, value):
        return min(value + 1, COUNTER_MAX)

    # ---- Ingress -----------------------------------------------------

    def _allocate(self):
        q = self.free_list.choose(self.previous_bank, self.previous_row)
        if q is None:
            return None
        page = self.free_list.pop(q)
        self.previous_row = row_of(page)
        self.held.add(page)
        return page

    def in_ready(self, sop=False, copies=0, eop=False):
        if self.filling or self.mbist_closed:
            return False
        if sop:
            return copies == 0 or len(self.free_list) > 0
        if self.discarding or not self.in_packet:
            return True
        if self.page_cells == CELLS_PER_PAGE - 1 and not eop:
            return len(self.free_list) > 0
        return True

    def accept_cell(self, data, sop, eop, copies=0):
        if not self.in_ready(sop, copies, eop):
            return False

        # count-0 packets
        if sop and copies == 0:
            self.discarded = self._count(self.discarded)
            self.discarding = not eop
            self.in_packet = False
            return True
        if self.discarding:
            self.discarding = not eop
            return True
        if not sop and not self.in_packet:
            raise UndefinedBehaviour("cell outside a packet")

        # first page
        if sop:
            self.page = self._allocate()
            self.packet_copies = copies
            self.page_cells = 0
            self.packet_pages = 1
            self.in_packet = True

        # cell to its bank
        page = self.page
        cell = self.page_cells
        self.cells[(page, cell)] = data
        self.previous_bank = bank_of(page, cell)
        self.page_cells += 1

        # entry and record when the page is complete
        if eop or self.page_cells == CELLS_PER_PAGE:
            link = None if eop else self._allocate()
            self.table[page] = Entry(link, self.packet_copies, 0, eop)
            self.table_writes += 1
            self.held.discard(page)
            self.allocated.add(page)
            self.qm_records.append(QmRecord(page, self.page_cells - 1,
                                            self.packet_pages == 1, eop,
                                            self.packet_copies))
            if eop:
                self.in_packet = False
                self.page = None
            else:
                self.page = link
                self.page_cells = 0
                self.packet_pages += 1
        return True

    def send_packet(self, cells, copies):
        records = len(self.qm_records)
        for index, data in enumerate(cells):
            if not self.accept_cell(data, index == 0, index == len(cells) - 1, copies):
                raise AssertionError(f"cell {index} refused")
        return self.qm_records[records:]

    # ---- Egress ------------------------------------------------------

    def read(self, page, cell):
        if page not in self.allocated:
            return None
        return self.cells.get((page, cell))

    def span_ready(self, group):
        return not self.mbist_closed and len(self.logs[group]) < SPAN_LOG_DEPTH

    def span_record(self, group, head, pages):
        if not self.span_ready(group):
            return False
        self.logs[group].append((head, pages))
        return True

    # ---- Reclaim -----------------------------------------------------

    def _drain_one(self):
        for offset in range(GROUPS):
            group = (self.next_group + offset) % GROUPS
            if self.logs[group]:
                head, pages = self.logs[group].popleft()
                self.next_group = (group + 1) % GROUPS
                self._insert(head, pages)
                return

    def _insert(self, head, pages):
        if pages == 0 or head not in self.allocated:
            self.dropped = self._count(self.dropped)
            return
        for span in self.fill_half:
            if span.head == head and span.pages == pages:
                span.increment += 1
                return
        self.fill_half.append(Span(head, pages))
        if len(self.fill_half) == BATCH_SPANS:
            self.close_batch()

    def close_batch(self):
        batch = self.fill_half
        self.fill_half = []
        self._walk(batch)

    def _walk(self, batch):
        for span in batch:
            page = span.head
            left = span.pages
            while True:
                if page not in self.table:
                    raise UndefinedBehaviour(f"walk reached page {page} with no entry")
                entry = self.table[page]
                self.table_reads += 1
                total = entry.sum + span.increment
                if total >= entry.count:
                    # the freeing access writes nothing
                    self.allocated.discard(page)
                    self.free_list.push(page)
                    self.freed.append(page)
                else:
                    entry.sum = total
                    self.table_writes += 1
                left -= 1
                if entry.last:
                    if left > 0:
                        self.dropped = self._count(self.dropped)
                    break
                if left == 0:
                    break
                page = entry.link

    def reclaim(self):
        while any(self.logs):
            self._drain_one()
        if self.fill_half:
            self.close_batch()
