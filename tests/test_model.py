# ----------------------------------------------------------------------
# test_model.py
# Reference model and page-table budget checks
# ----------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import pbuf_budget  # noqa: E402
from pbuf_model import COUNTER_MAX, FreeList, Slice, bank_of, queue_of, row_of  # noqa: E402


PAGES_TOTAL = 512


def cells_of(tag, count):
    return [(tag << 16) | index for index in range(count)]


def check_pages(model):
    free = [page for queue in model.free_list.queues for page in queue]
    assert len(free) == len(set(free))
    assert not set(free) & model.allocated
    assert not set(free) & model.held
    assert len(free) + len(model.allocated) + len(model.held) == PAGES_TOTAL


# ---- Free list and writer --------------------------------------------

def test_fill_order():
    model = Slice()
    assert [list(queue)[:3] for queue in model.free_list.queues] == [
        [q, q + 8, q + 16] for q in range(8)]
    assert all(len(queue) == 64 for queue in model.free_list.queues)
    assert len(model.free_list) == PAGES_TOTAL
    assert model.occupancy == 0


def test_six_cell_packet_with_two_copies():
    model = Slice()
    data = cells_of(1, 6)
    records = model.send_packet(data, 2)

    assert [(r.page, r.cells, r.sop, r.eop, r.copies) for r in records] == [
        (0, 3, True, False, 2), (4, 1, False, True, 2)]
    assert model.table[0].link == 4
    assert (model.table[0].count, model.table[0].sum, model.table[0].last) == (2, 0, False)
    assert model.table[4].last
    assert [model.read(0, cell) for cell in range(4)] == data[:4]
    assert [model.read(4, cell) for cell in range(2)] == data[4:]
    assert model.occupancy == 2

    assert model.span_record(0, 0, 2)
    assert model.span_record(1, 0, 2)
    model.reclaim()
    assert model.freed == [0, 4]
    assert model.occupancy == 0
    assert model.table_writes == 2
    check_pages(model)


def test_rotation_through_banks():
    model = Slice()
    pages = [model.send_packet(cells_of(tag, 1), 1)[0].page for tag in range(8)]
    assert pages == [0, 5, 2, 7, 8, 13, 10, 15]
    assert [bank_of(page, 0) for page in pages] == [0, 1, 2, 3, 0, 1, 2, 3]

    model = Slice()
    banks = []
    for tag in range(4):
        record = model.send_packet(cells_of(tag, 2), 1)[0]
        banks += [bank_of(record.page, 0), bank_of(record.page, 1)]
    assert banks == [0, 1, 2, 3, 0, 1, 2, 3]


def test_consecutive_pages_alternate_rows():
    model = Slice()
    records = []
    previous_bank = 3
    for tag, length in enumerate(list(range(1, 10)) * 3):
        packet = model.send_packet(cells_of(tag, length), 1)
        assert bank_of(packet[0].page, 0) == (previous_bank + 1) % 4
        assert len({record.page % 4 for record in packet}) == 1
        previous_bank = bank_of(packet[-1].page, packet[-1].cells)
        records += packet
    rows = [row_of(record.page) for record in records]
    assert rows == [index % 2 for index in range(len(rows))]
    check_pages(model)


def test_rotation_falls_back_to_other_row_then_longest_queue():
    free_list = FreeList()
    free_list.fill()
    assert free_list.choose(3, 1) == 0
    assert free_list.choose(0, 0) == 5
    assert free_list.choose(2, 1) == 3
    free_list.queues[5].clear()
    assert free_list.choose(0, 0) == 1
    free_list.queues[1].clear()
    assert free_list.choose(0, 0) == 0
    free_list.queues[0].pop()
    assert free_list.choose(0, 0) == 2
    for queue in free_list.queues:
        queue.clear()
    assert free_list.choose(0, 0) is None


def test_row_follows_the_page_taken_after_fallback():
    model = Slice()
    model.free_list.queues[5].clear()
    pages = [model.send_packet(cells_of(tag, 1), 1)[0].page for tag in range(3)]
    assert pages == [0, 1, 6]


def test_full_slice_closes_ingress():
    model = Slice()
    for tag in range(PAGES_TOTAL):
        model.send_packet(cells_of(tag, 1), 1)
    assert not model.in_ready(sop=True, copies=1)
    assert model.in_ready(sop=True, copies=0)
    assert not model.accept_cell(0, True, True, 1)


# ---- Ordering cases --------------------------------------------------

def test_r5_stale_record_after_core_reset():
    model = Slice()
    model.send_packet(cells_of(1, 1), 1)
    model.core_reset()
    assert not model.in_ready(sop=True, copies=1)
    assert model.span_record(0, 0, 1)
    model.finish_fill()
    assert model.dropped == 1
    assert model.occupancy == 0
    check_pages(model)

    record = model.send_packet(cells_of(2, 1), 1)[0]
    assert record.page == 0
    model.span_record(0, 0, 1)
    model.reclaim()
    assert model.freed == [0]
    check_pages(model)


def test_r5_record_with_wrong_page_count():
    model = Slice()
    first = model.send_packet(cells_of(1, 2), 1)[0].page
    second = model.send_packet(cells_of(2, 1), 1)[0].page

    model.span_record(0, first, 3)
    model.reclaim()
    assert model.freed == [first]
    assert model.dropped == 1
    assert second in model.allocated
    assert model.table[second].sum == 0

    model.span_record(1, first, 1)
    model.span_record(2, second, 0)
    model.reclaim()
    assert model.dropped == 3
    assert model.occupancy == 1
    check_pages(model)


def test_r6_count_zero_packets_in_mid_traffic():
    model = Slice()
    stored = []
    for tag in range(600):
        model.send_packet(cells_of(tag, 2), 0)
        if tag % 100 == 0:
            stored.append(model.send_packet(cells_of(tag, 3), 2)[0].page)
    assert model.discarded == 600
    assert model.occupancy == len(stored)
    assert model.in_ready(sop=True, copies=1)

    for page in stored:
        model.span_record(0, page, 1)
        model.span_record(3, page, 1)
    model.reclaim()
    assert model.occupancy == 0
    check_pages(model)

    model.discarded = COUNTER_MAX - 1
    model.send_packet(cells_of(1, 1), 0)
    model.send_packet(cells_of(2, 1), 0)
    assert model.discarded == COUNTER_MAX


def test_r11_freeing_access_writes_nothing():
    model = Slice()
    page = model.send_packet(cells_of(1, 1), 2)[0].page
    model.span_record(0, page, 1)
    model.reclaim()
    assert model.table[page].sum == 1
    writes = model.table_writes

    model.span_record(1, page, 1)
    model.reclaim()
    assert model.freed == [page]
    assert model.table_writes == writes
    assert model.table[page].sum == 1


def test_r11_near_full_single_cell_churn():
    model = Slice()
    waiting = []
    for tag in range(4000):
        if not model.in_ready(sop=True, copies=2):
            for group, page in waiting:
                model.span_record(group, page, 1)
                model.span_record((group + 1) % 4, page, 1)
            waiting = []
            model.reclaim()
            check_pages(model)
        record = model.send_packet(cells_of(tag, 1), 2)[0]
        waiting.append((tag % 4, record.page))
        assert model.table[record.page].sum == 0
    check_pages(model)


def test_r13_queue_served_from_combining_register():
    model = Slice()
    pages = [model.send_packet(cells_of(tag, 1), 1)[0].page for tag in range(PAGES_TOTAL)]
    assert not model.in_ready(sop=True, copies=1)

    for count in (1, 2, 3):
        chosen = [page for page in pages if queue_of(page) == 0][:count]
        for page in chosen:
            model.span_record(0, page, 1)
        model.reclaim()
        assert model.free_list.region(0) == 0
        assert model.free_list.combining[0] == count
        assert model.in_ready(sop=True, copies=1)
        for tag in range(count):
            model.send_packet(cells_of(tag, 1), 1)
        assert not model.in_ready(sop=True, copies=1)
        pages = [page for page in pages if page not in chosen] + chosen
        check_pages(model)


def test_queue_hands_out_pages_in_freeing_order():
    model = Slice()
    for tag in range(PAGES_TOTAL):
        model.send_packet(cells_of(tag, 1), 1)

    def free(pages):
        for page in pages:
            model.span_record(0, page, 1)
            model.reclaim()

    def take(count):
        return [model.send_packet(cells_of(tag, 1), 1)[0].page for tag in range(count)]

    # combining register alone
    free([24, 8, 16])
    assert model.free_list.region(0) == 0
    assert model.free_list.combining[0] == 3
    assert take(1) == [24]
    free([40])
    assert take(3) == [8, 16, 40]

    # full word in the region, then the combining register
    free([56, 0, 48, 32, 504, 16])
    assert model.free_list.region(0) == 4
    assert model.free_list.combining[0] == 2
    assert take(6) == [56, 0, 48, 32, 504, 16]
    assert not model.in_ready(sop=True, copies=1)
    check_pages(model)


def test_entry_written_with_the_last_cell():
    model = Slice()
    assert model.accept_cell(10, True, False, 1)
    assert model.occupancy == 0
    assert not model.qm_records
    assert model.accept_cell(11, False, True)
    first = model.qm_records[-1].page
    assert model.table[first].last
    assert model.occupancy == 1

    second = model.send_packet(cells_of(2, 5), 1)[0].page
    model.span_record(0, first, 2)
    model.reclaim()
    assert model.freed == [first]
    assert model.dropped == 1
    assert model.table[second].sum == 0
    assert second in model.allocated


def test_mbist_start_closes_the_ports():
    model = Slice()
    page = model.send_packet(cells_of(1, 1), 1)[0].page
    model.span_record(2, page, 1)
    assert model.mbist_start()
    assert not model.accept_cell(0, True, True, 1)
    assert not model.span_ready(0)
    model.reclaim()
    assert model.occupancy == 0
    model.core_reset()
    model.finish_fill()
    assert model.in_ready(sop=True, copies=1)


# ---- Page-table budget -----------------------------------------------

def test_budget_full_rate_at_four_cells_and_more():
    for length in (3, 4, 8, 16):
        result = pbuf_budget.sustained(length, 3, pbuf_budget.BATCH_WINDOW, cycles=5000, settle=40000)
        assert result["write"] >= 0.99, result


def test_budget_short_packets_limited_by_record_drain():
    single = pbuf_budget.sustained(1, 3, 0, cycles=5000, settle=40000)
    double = pbuf_budget.sustained(2, 3, 0, cycles=5000, settle=40000)
    assert 0.30 <= single["write"] <= 0.34
    assert 0.64 <= double["write"] <= 0.68


def test_budget_r1_two_cells_three_copies():
    # Both batch rules sit under the drain limit of two thirds here.
    full_only = pbuf_budget.sustained(2, 3, 80, cycles=5000, settle=40000,
                                      batch_spans=16, window=None)
    built = pbuf_budget.sustained(2, 3, 80, cycles=5000, settle=40000)
    assert 0.55 <= full_only["write"] <= 0.67
    assert 0.55 <= built["write"] <= 0.67


def test_budget_macro_select():
    bit_zero = pbuf_budget.sustained(4, 3, 128, cycles=5000, settle=40000, macro_bit=0)
    built = pbuf_budget.sustained(4, 3, 128, cycles=5000, settle=40000)
    assert bit_zero["write"] < 0.95
    assert built["write"] >= 0.99


def test_budget_five_cells_at_the_window():
    result = pbuf_budget.sustained(5, 3, pbuf_budget.BATCH_WINDOW, cycles=5000, settle=40000)
    assert result["write"] >= 0.99
    assert result["max_reads"] <= 2


def test_budget_reclaim_burst():
    result = pbuf_budget.burst(16, 1)
    assert result["per_kcycle"] >= 1000
