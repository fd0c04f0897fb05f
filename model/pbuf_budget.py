#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pbuf_budget.py
# Page-table access budget and sustained write rate
# ----------------------------------------------------------------------

import argparse
from collections import deque
from multiprocessing import Pool

# ---- Sizes -----------------------------------------------------------

PAGES = 512
CELLS_PER_PAGE = 4
BANKS = 4
QUEUES = 8
GROUPS = 4
MACROS = 2
SPAN_LOG_DEPTH = 32
BATCH_SPANS = 32
BATCH_WINDOW = 64
PENDING_DEPTH = 2
READ_LATENCY = 6
LOW_WATER = 32


class Span:
    __slots__ = ("head", "pages", "increment", "next", "left", "busy")

    def __init__(self, head, pages):
        self.head = head
        self.pages = pages
        self.increment = 1
        self.next = head
        self.left = pages
        self.busy = False


# ---- Cycle model -----------------------------------------------------

class Budget:
    def __init__(self, length, copies, skew, window=BATCH_WINDOW,
                 batch_spans=BATCH_SPANS, macro_bit=2):
        self.length = length
        self.copies = copies
        self.window = window
        self.batch_spans = batch_spans
        self.macro_bit = macro_bit
        self.delay = [round(g * skew / (GROUPS - 1)) for g in range(GROUPS)]
        self.ingress = True
        self.egress_held = False

        self.queues = [deque(range(q, PAGES, QUEUES)) for q in range(QUEUES)]
        self.table = {}
        self.reads = {}
        self.previous_bank = BANKS - 1
        self.previous_row = 1
        self.page = None
        self.page_cells = 0
        self.packet_cells = 0
        self.packet_head = None
        self.packet_pages = 0
        self.packets = 0

        self.group_free = [0] * GROUPS
        self.egress = [deque() for _ in range(GROUPS)]
        self.logs = [deque() for _ in range(GROUPS)]
        self.next_group = 0
        self.fill = []
        self.fill_open = True
        self.fill_first = None
        self.walk = []
        self.read_stage = [None] * MACROS
        self.pending = [deque() for _ in range(MACROS)]

        self.cycle = 0
        self.cells = 0
        self.freed = 0
        self.first_free = None
        self.last_free = None
        self.max_reads = 0
        self.table_accesses = 0
        self.writer_stalls = 0

    def macro(self, page):
        return (page >> self.macro_bit) & 1

    # ---- Free list ---------------------------------------------------

    def free_pages(self):
        return sum(len(queue) for queue in self.queues)

    def pop(self):
        bank = (self.previous_bank + 1) % BANKS
        preferred = ((1 - self.previous_row) << 2) | bank
        same_row = (self.previous_row << 2) | bank
        if self.queues[preferred]:
            page = self.queues[preferred].popleft()
        elif self.queues[same_row]:
            page = self.queues[same_row].popleft()
        else:
            lengths = [len(queue) for queue in self.queues]
            page = self.queues[lengths.index(max(lengths))].popleft()
        self.previous_row = (page >> 2) & 1
        return page

    # ---- Writer ------------------------------------------------------

    def write_cell(self):
        sop = self.packet_cells == 0
        eop = self.packet_cells == self.length - 1
        cells_after = 1 if sop else self.page_cells + 1
        needed = int(sop) + int(cells_after == CELLS_PER_PAGE and not eop)
        if self.free_pages() < needed:
            self.writer_stalls += 1
            return None

        if sop:
            self.page = self.pop()
            self.page_cells = 0
            self.packet_head = self.page
            self.packet_pages = 1
        page = self.page
        self.previous_bank = (page + self.page_cells) % BANKS
        self.page_cells += 1
        self.packet_cells += 1
        self.cells += 1

        if not (eop or self.page_cells == CELLS_PER_PAGE):
            return None
        link = None if eop else self.pop()
        self.table[page] = [link, self.copies, 0, eop]
        self.reads[page] = 0
        if eop:
            self.send_copies()
            self.packet_cells = 0
            self.page = None
        else:
            self.page = link
            self.page_cells = 0
            self.packet_pages += 1
        return self.macro(page)

    def send_copies(self):
        for copy in range(self.copies):
            group = (self.packets + copy) % GROUPS
            start = max(self.cycle + self.delay[group], self.group_free[group])
            self.group_free[group] = start + self.length
            done = start + self.length + READ_LATENCY
            self.egress[group].append((done, self.packet_head, self.packet_pages))
        self.packets += 1

    # ---- Reclaim -----------------------------------------------------

    def insert(self, head, pages):
        for span in self.fill:
            if span.head == head and span.pages == pages:
                span.increment += 1
                return
        if not self.fill:
            self.fill_first = self.cycle
        self.fill.append(Span(head, pages))
        if len(self.fill) == self.batch_spans:
            self.fill_open = False

    def access(self, writer_macro):
        issued = [None] * MACROS
        for m in range(MACROS):
            if writer_macro == m:
                continue
            if self.pending[m]:
                page, total = self.pending[m].popleft()
                self.table[page][2] = total
                self.table_accesses += 1
                continue
            blocked = self.read_stage[m][1] if self.read_stage[m] else None
            for span in self.walk:
                if not span.busy and span.next != blocked and self.macro(span.next) == m:
                    span.busy = True
                    issued[m] = (span, span.next)
                    self.reads[span.next] += 1
                    self.table_accesses += 1
                    break
        return issued

    def retire(self):
        pushes = []
        for m in range(MACROS):
            if self.read_stage[m] is None:
                continue
            span, page = self.read_stage[m]
            link, count, total, last = self.table[page]
            total += span.increment
            if total >= count:
                pushes.append(page)
                self.max_reads = max(self.max_reads, self.reads[page])
            else:
                self.pending[m].append((page, total))
                if len(self.pending[m]) > PENDING_DEPTH:
                    raise AssertionError("pending write list overflow")
            span.left -= 1
            if last or span.left == 0:
                self.walk.remove(span)
            else:
                span.next = link
                span.busy = False
        return pushes

    # ---- Cycle -------------------------------------------------------

    def step(self):
        writer_macro = self.write_cell() if self.ingress else None
        issued = self.access(writer_macro)
        pushes = self.retire()
        self.read_stage = issued

        for group in range(GROUPS):
            queue = self.egress[group]
            if self.egress_held:
                break
            if queue and queue[0][0] <= self.cycle and len(self.logs[group]) < SPAN_LOG_DEPTH:
                _, head, pages = queue.popleft()
                self.logs[group].append((head, pages))

        if self.fill_open:
            for offset in range(GROUPS):
                group = (self.next_group + offset) % GROUPS
                if self.logs[group]:
                    self.insert(*self.logs[group].popleft())
                    self.next_group = (group + 1) % GROUPS
                    break
        if (self.fill_open and self.fill and self.window is not None
                and self.cycle - self.fill_first >= self.window - 1):
            self.fill_open = False
        if not self.fill_open and not self.walk:
            self.walk = self.fill
            self.fill = []
            self.fill_open = True

        for page in pushes:
            self.queues[page % QUEUES].append(page)
            self.freed += 1
            if self.first_free is None:
                self.first_free = self.cycle
            self.last_free = self.cycle
        self.cycle += 1

    def run(self, cycles, settle):
        # The 512 pages absorb a deficit for thousands of cycles, so the
        # window starts once the free list first runs low.
        for _ in range(settle):
            if self.free_pages() < LOW_WATER:
                break
            self.step()
        start = self.cells
        for _ in range(cycles):
            self.step()
        return (self.cells - start) / cycles


# ---- Runs ------------------------------------------------------------

def sustained(length, copies, skew, cycles=20000, settle=40000, **options):
    model = Budget(length, copies, skew, **options)
    rate = model.run(cycles, settle)
    return {"length": length, "copies": copies, "skew": skew,
            "write": rate, "read": rate * copies,
            "max_reads": model.max_reads}


def burst(length, copies, packets=None):
    model = Budget(length, copies, 0)
    model.egress_held = True
    pages_per_packet = -(-length // CELLS_PER_PAGE)
    limit = packets or (PAGES // pages_per_packet - 1)
    while model.packets < limit:
        model.step()
    model.ingress = False
    model.egress_held = False
    allocated = PAGES - model.free_pages()
    while model.freed < allocated:
        model.step()
        if model.cycle > 200000:
            raise AssertionError("reclaim burst did not finish")
    span = model.last_free - model.first_free + 1
    return {"length": length, "copies": copies, "pages": model.freed,
            "per_kcycle": 1000 * model.freed / span}


def _sustained(arguments):
    return sustained(*arguments)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--settle", type=int, default=40000)
    parser.add_argument("--skews", type=int, nargs="+", default=[0, 32, 64, 128])
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    lengths = range(1, 17)
    grid = [(length, copies, skew, arguments.cycles, arguments.settle)
            for skew in arguments.skews for copies in (1, 2, 3) for length in lengths]
    with Pool(arguments.jobs) as pool:
        results = pool.map(_sustained, grid)

    # ---- Sustained write rate ----------------------------------------
    print(f"Sustained write rate in cells per cycle, batch window {BATCH_WINDOW}, "
          f"{BATCH_SPANS} spans, macro select P[2]")
    print("skew copies " + " ".join(f"{length:>5}" for length in lengths))
    for skew in arguments.skews:
        for copies in (1, 2, 3):
            row = [r for r in results if r["skew"] == skew and r["copies"] == copies]
            print(f"{skew:>4} {copies:>6} " + " ".join(f"{r['write']:5.2f}" for r in row))

    # ---- Special cases -----------------------------------------------
    cases = [
        ("R1, 2 cells, 16-span batches closed only when full, skew 80",
         (2, 3, 80), {"batch_spans": 16, "window": None}),
        ("R1, 2 cells, 32-span batches with window, skew 80", (2, 3, 80), {}),
        ("4 cells, macro select P[0], skew 128", (4, 3, 128), {"macro_bit": 0}),
        ("4 cells, macro select P[2], skew 128", (4, 3, 128), {}),
        ("5 cells, skew equal to the window", (5, 3, BATCH_WINDOW), {}),
        ("5 cells, skew twice the window", (5, 3, 2 * BATCH_WINDOW), {}),
    ]
    print()
    print(f"{'case':<68} {'write':>6} {'read':>6} {'reads/page':>10}")
    for name, (length, copies, skew), options in cases:
        r = sustained(length, copies, skew, arguments.cycles, arguments.settle, **options)
        print(f"{name:<68} {r['write']:6.2f} {r['read']:6.2f} {r['max_reads']:>10}")

    # ---- Reclaim burst -----------------------------------------------
    print()
    print("Reclaim burst with ingress idle, pages freed per 1,000 cycles")
    for length, copies in ((1, 1), (1, 3), (4, 3), (16, 1), (16, 3)):
        r = burst(length, copies)
        print(f"length {length:>2} copies {copies}: {r['pages']:>3} pages, "
              f"{r['per_kcycle']:7.1f} per kcycle")


if __name__ == "__main__":
    main()
