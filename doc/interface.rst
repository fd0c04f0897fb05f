.. ----------------------------------------------------------------------
.. interface.rst
.. Apricot-PBUF ports, registers and ordering rules
.. ----------------------------------------------------------------------

####################################
Apricot-PBUF Interface Specification
####################################

1 Slice Interface
=================

The slice takes cells on its west edge, sends page records to the queue
manager and carries the APB on its north edge, and serves four egress port
groups on its east edge. Scan and test pins are on the south edge. All ports
but the APB and test ports are in ``clk``. A transfer on a valid/ready channel
takes place at a rising edge of ``clk`` at which valid and ready are both 1.

Vector ports of the four egress groups pack group g in bits
[w(g+1)-1 : wg], where w is the width per group. For example, group 2's page
is ``req_page[26:18]``. Timing budgets of the ports are given in the
Apricot-PBUF Specification, section 13.1.

2 Ports
=======

2.1 West edge
-------------

The ingress ports are listed in the following table.

============= ========= ===== ===================================================
Port          Direction Width Description
============= ========= ===== ===================================================
``in_valid``  in        1     A cell is offered
``in_ready``  out       1     The slice can accept a cell
``in_data``   in        256   Cell data
``in_sop``    in        1     First cell of a packet
``in_eop``    in        1     Last cell of a packet
``in_copies`` in        5     Replication count, 0 to 31, taken from the SOP cell
============= ========= ===== ===================================================

2.2 East edge
-------------

The read request ports are listed in the following table.

============= ========= ===== ==========================================
Port          Direction Width Description
============= ========= ===== ==========================================
``req_valid`` in        4     Group g offers a read request
``req_ready`` out       4     Group g's request can be accepted
``req_page``  in        36    Page ID, 9 bits per group
``req_cell``  in        8     Cell in the page, 0 to 3, 2 bits per group
``req_tag``   in        24    Request tag, 6 bits per group
============= ========= ===== ==========================================

The read data ports are listed in the following table.

============ ========= ===== ====================================
Port         Direction Width Description
============ ========= ===== ====================================
``rd_valid`` out       4     Read data for group g
``rd_data``  out       1024  Cell data, 256 bits per group
``rd_tag``   out       24    Tag of the request, 6 bits per group
============ ========= ===== ====================================

The span record ports are listed in the following table.

============== ========= ===== ===================================================
Port           Direction Width Description
============== ========= ===== ===================================================
``span_valid`` in        4     Group g offers a span record
``span_ready`` out       4     Group g's log can accept a record
``span_head``  in        36    Head page of the packet, 9 bits per group
``span_pages`` in        36    Page count of the packet, 1 to 64, 9 bits per group
============== ========= ===== ===================================================

2.3 North edge
--------------

The queue-manager ports are listed in the following table.

============= ========= ===== ========================================
Port          Direction Width Description
============= ========= ===== ========================================
``qm_valid``  out       1     A page record is sent
``qm_page``   out       9     Page ID
``qm_cells``  out       2     Cells in the page less one
``qm_sop``    out       1     First page of the packet
``qm_eop``    out       1     Last page of the packet
``qm_copies`` out       5     Replication count of the packet, 1 to 31
============= ========= ===== ========================================

The APB ports are listed in the following table. They are in ``pclk``, and
the ``pclk`` cycle figures of sections 3, 7 and 9 hold across the frequency
range that the table gives for ``pclk``.

=========== ========= ===== =====================
Port        Direction Width Description
=========== ========= ===== =====================
``pclk``    in        1     APB clock, 97 to 103 MHz
``presetn`` in        1     APB reset, active low
``paddr``   in        12    Byte address
``psel``    in        1     Slave select
``penable`` in        1     Access phase
``pwrite``  in        1     Write transfer
``pwdata``  in        32    Write data
``prdata``  out       32    Read data
``pready``  out       1     Transfer complete
``pslverr`` out       1     Transfer error
=========== ========= ===== =====================

2.4 South edge
--------------

The clock, reset and test ports are listed in the following table.

============= ========= ===== ============================================================
Port          Direction Width Description
============= ========= ===== ============================================================
``clk``       in        1     Core clock
``rst_n``     in        1     Core reset, active low
``scan_en``   in        1     Scan shift enable
``test_mode`` in        1     Scan test mode, 1 throughout scan test
``scan_in``   in        40    Scan chain inputs, [8b+7:8b] for bank b, [39:32] for the top
``scan_out``  out       40    Scan chain outputs, same order as ``scan_in``
============= ========= ===== ============================================================

``scan_en`` and ``test_mode`` must be 0 outside scan test. In scan test the
tester must keep the following rules.

* ``rst_n`` and ``presetn`` are held high throughout shift.
* A change of ``scan_en`` between shift and capture is made at least ten
  1 ns ``clk`` cycles, one shift cycle, before the first edge that must see
  it.
* A chain of odd length returns the complement of the stream shifted in,
  as the chain report gives for each chain.

In the RTL ``scan_out`` is tied low. After stitching each ``scan_out`` follows
the last flop of its chain, which is a functional flop, so it changes with
that flop in ``func`` and ``mbist`` as well.

3 Handshakes
============

``in_ready``, ``req_ready`` and ``span_ready`` come straight from flops and
do not depend on the valid inputs in the same cycle. The slice makes no
demand on a valid input between transfers, and a sender may withdraw it.
Payload inputs are sampled only at the transfer edge.

``qm_valid`` and ``rd_valid`` have no ready. Each is 1 for one cycle per
record or return, and the receiver must take it in that cycle. The queue
manager accepts one record every cycle.

The APB is APB3. ``pready`` is 0 while ``presetn`` or its synchronized copy
is low, and after the release until the first status snapshot has arrived.
``pready`` is 1 from the ninth rising edge of ``pclk`` at which ``presetn``
is 1, and from then on in every access phase, without wait states.
``prdata`` and ``pslverr`` come from flops and are valid in the access phase.

4 Cells and Page Records
========================

4.1 Packets
-----------

``in_sop`` marks a packet's first cell and ``in_eop`` its last, and both are 1
on a one-cell packet. A packet holds 1 to 256 cells, which is at most 64
pages. ``in_copies`` is taken from the SOP cell and ignored on the others.
Framing errors, such as an SOP inside a packet or a cell outside one, are not
detected, and the stored data is then undefined.

A packet with ``in_copies`` equal to 0 is accepted cell by cell and
discarded. It allocates no page, sends no record and increments ``DISCARDED``
once.

4.2 Page choice
---------------

Cell k of page P is stored in bank (k + P[1:0]) mod 4, in row P[2] of the
bank. The free list keeps one queue for each value of P[2:0]. The page of a
packet's SOP cell has P[1:0] equal to (b + 1) mod 4, where b is the bank of
the previous cell written, and each further page has P[1:0] of the page
before it and is taken when the fourth cell of that page is written. Either
way, cell 0 of the new page lands in the bank after the previous cell. Each
page takes the row opposite to that of the last cell written in the bank
that takes its cell 0, so the writes of each bank alternate rows. When the
queue so chosen is empty, the other row with the same P[1:0] is used, and
when that queue is empty too, the longest queue, with the lower queue
number on a tie. The longest queue is chosen from the queue lengths before
the previous cycle's pops and pushes. Cells of a packet with ``in_copies``
equal to 0 do not change b.

After a core reset b is 3 and the last row of every bank counts as 1, so
the first page is page 0, one-cell packets take pages 0, 1, 2 and so on,
and queue q hands out q, q + 8, q + 16 and so on until freed pages join it. Freed pages join the tail of the queue given by their
P[2:0] and are handed out in the order in which they were freed.

4.3 Page records
----------------

Each page sends one record on the north edge when its last cell has been
written, which is its fourth cell or the cell with EOP. The records of a
packet come in page order. The fields are given in the following table.

============= ============================================================
Field         Value
============= ============================================================
``qm_page``   P, the page ID
``qm_cells``  Number of cells in the page less one, 3 for a full page
``qm_sop``    1 on the packet's first page
``qm_eop``    1 on the packet's last page. Both are 1 on a one-page packet
``qm_copies`` The packet's replication count
============= ============================================================

A record is sent only after the page's entry is written and its cells have
been passed to their banks. When the last cell of a page is accepted at edge
A and the writer does not wait, ``qm_valid`` is sampled at edge A + 3. A
cell that waits in the writer for a page or a holding-buffer credit delays
its record by the same number of cycles. An egress group may request the
page's cells from the cycle after its ``qm_valid``.

4.4 Ingress back-pressure
-------------------------

``in_ready`` is 0 while the writer's two-entry skid buffer is full. The buffer
fills when the cell at its head waits for a free page or for a free
holding-buffer entry in its bank, so one more cell can be accepted after the
writer stalls. ``in_ready`` rises again once the head cell has been written.
It is also 0 during a core reset and the free-list fill after it, and from
an MBIST start until the next core reset.

5 Reads
=======

5.1 Requests and returns
------------------------

Group g requests a cell with ``req_valid``, ``req_page``, ``req_cell`` and
``req_tag``. The cell lies in bank (cell + page[1:0]) mod 4. Each accepted
request returns once on ``rd_valid[g]``, with the cell on ``rd_data`` and the
request's tag on ``rd_tag``, except across a core reset.

5.2 Latency
-----------

A request returns in exactly six cycles when it meets no other request for
its bank, from any group, queued or granted, and no earlier request of its
own group still waits in another bank's queue. If it is accepted at edge 0,
``rd_valid`` is sampled at edge 6. Other requests wait in the bank's queue
for the group, and their latency is longer, because each bank grants one
group and each group receives one grant in a cycle. A waiting request is
granted in the cycle in which it reaches the head of its queue or in one of
the next three.

5.3 Order
---------

Returns of one group from one bank keep the order of the requests. Returns
from different banks may be reordered, and the tags tell them apart.

5.4 Rules for the egress groups
-------------------------------

The egress groups must keep the following rules.

* A group keeps at most 64 reads outstanding, each with a tag unique among
  them.
* A page's cells are read only from the cycle after its ``qm_valid``, and a
  copy's reads end before its span record is sent.
* At a core reset a group discards its reads outstanding and its span records
  of packets stored before the reset.

A read of a cell whose write is still in a bank's holding buffer returns the
written data. A read of a page that is not allocated, or of a cell beyond
``qm_cells``, returns once with undefined data.

``req_ready[g]`` falls when the head request of group g waits for room in its
bank's queue for the group, which holds ``REQ_QUEUE_DEPTH`` requests counting
those on their way to the bank, and a second request of the group has been
accepted behind it. This happens only under contention. It rises again when
the head request moves on.

6 Span Records
==============

When a copy of a packet has been read out, its group sends a span record with
``span_valid``, ``span_head`` and ``span_pages``. The record's transfer edge
must come after the edge at which the copy's last ``rd_valid`` was sampled.
``span_ready[g]`` is 0 while group g's log holds 32 records. While the batch
table takes no records, a group can have 34 records accepted: 32 in its log
and two in the reclaim engine's input slots.

Records are drained from the logs into the batch table, up to two per cycle,
and records with equal head page and equal page count are merged into one
span. Each page of a span is credited with the span's increment, and the page
is freed by the access at which its credited sum reaches or passes its
replication count. ``OCCUPANCY`` falls as pages are freed.

Records that cannot be valid are handled as follows.

* A record whose head is a free page, or whose page count is 0, is dropped
  and adds one to ``DROPPED``.
* A record whose walk reaches the packet's last page before its page count is
  used up credits the pages up to and including that last page and stops.
* A record whose walk reaches a page that is free stops there.
* A walk that ends early in either of these two ways adds its span's
  increment to ``DROPPED``, which is the number of records merged into the
  span, up to 31.
* A page count above 64 is handled as any count beyond the packet's last
  page.
* A record with too small a page count, or whose head is a middle page of a
  packet, is not detected.

The sustained rates hold when the span records of one packet's copies arrive
within ``BATCH_WINDOW`` cycles of each other. They are given in the
Apricot-PBUF Specification, section 6.2.

7 Resets
========

The core reset ``rst_n`` and the APB reset ``presetn`` each act on their
domain alone. What each of them clears and keeps is given in the Apricot-PBUF
Specification, section 3.3. The following rules give what is seen at the
ports.

* ``rst_n`` must be held low for at least eight ``clk`` cycles, and
  ``presetn`` for at least four ``pclk`` cycles, with the clock running.
* ``in_ready``, ``req_ready`` and ``span_ready`` are 0 from the third rising
  edge of ``clk`` at which ``rst_n`` is low, as the four-state reset check
  measured. Transfers accepted at these three edges may be lost with the
  rest of the ``clk`` state.
* ``qm_valid`` and ``rd_valid`` are 0 from the third rising edge of ``clk``
  at which ``rst_n`` is low, and reads outstanding at the reset never
  return.
* ``req_ready`` and ``span_ready`` are 1 from the third rising edge of
  ``clk`` at which ``rst_n`` is 1, so the first transfer on these ports can
  take place at the fourth. A transfer in the first cycle in which a ready
  output is 1 is accepted and served normally.
* The free-list fill runs after the release. ``in_ready`` is 1 from the
  142nd rising edge of ``clk`` at which ``rst_n`` is 1.
* A span record of a packet stored before a core reset is dropped and
  counted only if it reaches the slice before the free-list fill ends. A
  record sent later is not detected and can credit a page of a new packet,
  which the egress rule of section 5.4 avoids. The system applies the core
  reset to the egress groups and the slice together.
* ``pready`` is 0 from the second rising edge of ``pclk`` at which
  ``presetn`` is low, which the four-state reset check measured.
  ``pready`` is 1 from the ninth rising edge of ``pclk`` at which
  ``presetn`` is 1.
* ``presetn`` does not affect traffic, except that ``BATCH_WINDOW`` returns
  to 64.

8 Memory BIST
=============

A run is started by writing 1 to ``MBIST_CTRL.start``. One run is allowed per
core reset. ``in_ready``, ``req_ready`` and ``span_ready`` are 0 from the
fifth or the sixth rising edge of ``clk`` after the ``pclk`` edge that
completes the write, because the synchronizer of the start command can take
it at the first or the second ``clk`` edge after that ``pclk`` edge. The
slice completes the work it has accepted, and the march then runs on all 39
macros. When it ends, ``MBIST_STAT.done`` rises and the fail registers hold
one bit per macro. The ports stay closed until the next core reset, and the
stored packets are lost. The run states and the rules for the start command
are given in the Apricot-PBUF Specification, section 9.2.

During the drain every accepted read returns and every accepted span record
is processed. Accepted cells are handled as follows.

* A cell on a page that the writer already holds is written.
* A fourth cell that would need a new page is written, and its record is
  sent with ``qm_eop`` at 1. The rest of its packet is discarded.
* An SOP cell is discarded together with the rest of its packet.
* A page that is incomplete when the writer has emptied its skid buffer sends
  no record.

Packets cut short this way are not counted in ``DISCARDED``. A packet with
``in_copies`` 0 is counted in ``DISCARDED`` also during the drain.

9 Registers
===========

The APB registers are 32 bits wide at the byte offsets of ``paddr[11:0]`` and
are listed in the following table.

====== =============== ====== ===========
Offset Name            Access Reset value
====== =============== ====== ===========
0x000  ``ID``          RO     0x5042_5546
0x004  ``MBIST_CTRL``  WO     0x0000_0000
0x008  ``MBIST_STAT``  RO     0x0000_0000
0x00C  ``MBIST_FAIL0`` RO     0x0000_0000
0x010  ``MBIST_FAIL1`` RO     0x0000_0000
0x014  ``CONFIG``      RW     0x0000_0040
0x018  ``OCCUPANCY``   RO     0x0000_0000
0x01C  ``DROPPED``     RO     0x0000_0000
0x020  ``DISCARDED``   RO     0x0000_0000
0x024  ``REFUSED``     RO     0x0000_0000
====== =============== ====== ===========

``REFUSED`` was added in release 1.1. In release 1.0 offset 0x024 is not
mapped and gives ``pslverr`` at 1, as every offset outside the table does.
Every other offset behaves in release 1.1 as in release 1.0.

The fields are given in the following table. Bits that are not listed read 0
and ignore writes.

=============== ==== ================ ====================== ================================================================
Register        Bits Field            Cleared by             Content
=============== ==== ================ ====================== ================================================================
``ID``          31:0 id               none                   ASCII PBUF
``MBIST_CTRL``  0    start            self                   Write 1 to start a run. Reads 0
``MBIST_STAT``  0    busy             ``rst_n``              The run state is Drain or Run, or a start is on its way to
                                                             ``clk``
``MBIST_STAT``  1    done             ``presetn``, start     A run has completed
                                      taken
``MBIST_STAT``  2    fail             ``presetn``, start     OR of the 39 fail bits
                                      taken
``MBIST_FAIL0`` 31:0 bank             ``presetn``, start     Bit 8b + m is macro m of bank b, where m = 4 x row + slice
                                      taken
``MBIST_FAIL1`` 1:0  page table       ``presetn``, start     Bit m is page-table macro m
                                      taken
``MBIST_FAIL1`` 2    free list        ``presetn``, start     Free-list macro
                                      taken
``MBIST_FAIL1`` 6:3  span log         ``presetn``, start     Bit 3 + g is the span log of group g
                                      taken
``CONFIG``      7:0  ``BATCH_WINDOW`` ``presetn``            Batch window in ``clk`` cycles, 64 after reset. A write of 0
                                                             stores 1
``OCCUPANCY``   9:0  pages            ``rst_n``              Pages taken from the free list and not yet freed, 0 to 512
``DROPPED``     15:0 records          ``rst_n``              Span records dropped by the reclaim engine, saturating at
                                                             0xFFFF
``DISCARDED``   15:0 packets          ``rst_n``              Packets with replication count 0, saturating at 0xFFFF
``REFUSED``     31:0 cycles           ``rst_n``              Cycles in which the writer refused a reclaim lane's page-table
                                                             request, wrapping at 2^32
=============== ==== ================ ====================== ================================================================

Register accesses follow these rules.

* The whole of ``paddr[11:0]`` is decoded. An offset that is not in the
  table, unaligned offsets included, gives ``pslverr`` at 1, and a read of it
  returns 0.
* A write to a read-only register is ignored, with ``pslverr`` at 0.
* Write data bits outside a register's fields are ignored, and such bits
  read as 0.
* A read of ``MBIST_CTRL`` returns 0, with ``pslverr`` at 0.
* A refused start gives ``pslverr`` at 0.
* ``OCCUPANCY`` includes a page that the writer has taken and not yet
  completed, so it equals the number of pages with a record only while no
  packet is partly written.
* ``MBIST_STAT``, ``MBIST_FAIL0``, ``MBIST_FAIL1``, ``OCCUPANCY``,
  ``DROPPED``, ``DISCARDED`` and ``REFUSED`` show values that were current
  in ``clk`` at most 70 ``clk`` cycles before the access phase of the read.
  The MBIST unit bench measured 59. Reads of different registers may return
  values of different snapshots, even when they follow each other.
* While a start is on its way to ``clk``, ``MBIST_STAT`` reads busy 1, done 0
  and fail 0, and the fail registers read 0. If the start is refused, the
  previous values return once the answer has crossed back, a few ``pclk``
  cycles later.
* A write to ``CONFIG`` reaches ``clk`` within about four ``pclk`` cycles.

``REFUSED`` counts the cycles in which a reclaim request loses to the
writer on the page-table RAMs. A reclaim lane's request is refused in every cycle in which
the writer writes the same page-table macro, and it is retried unchanged, so
a request that is refused in n cycles adds n and a granted request adds
nothing. The writer writes one page-table macro a cycle, so at most one lane
is refused in a cycle and the count rises by at most 1 a cycle. Lane
requests that are still pending in an MBIST drain are counted like any
other. The count wraps from 0xFFFF_FFFF to 0, which takes about 4.3 s at
1.0 GHz. Software therefore reads ``REFUSED`` twice and takes the difference
modulo 2^32, which is the number of refused cycles between the two reads
while they are less than 4.3 s apart. Each value read obeys the 70-cycle age
rule above.

Under each reset alone, during an MBIST run and at the first access after a
reset, ``REFUSED`` behaves exactly as ``DROPPED``, except that it wraps
where ``DROPPED`` saturates.

10 Ordering and Collisions
==========================

The following table gives the outcome wherever two requests, or a request and
a reset, can meet on one address or resource. Where the order is free, the
table says so.

+------------------------------------+----------------------------------------------------------------+
| Case                               | Outcome                                                        |
+====================================+================================================================+
| Read of a cell whose write is      | The newest written data is returned.                           |
| still in the bank's holding buffer |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Read and write of the same page    | The read returns the data being written.                       |
| reach a bank in one cycle          |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Read and holding-buffer drain on   | The read goes first and keeps its six-cycle latency. The drain |
| the same row in one cycle          | waits for a cycle in which the row is not read, and a held     |
|                                    | write can wait as long as every read of its bank goes to its   |
|                                    | row.                                                           |
+------------------------------------+----------------------------------------------------------------+
| Page record and the page's entry   | ``qm_valid`` is sent only after the page's entry is written    |
| and cells                          | and its cells have been passed to their banks. A read          |
|                                    | requested from the cycle after ``qm_valid`` returns the        |
|                                    | written cell.                                                  |
+------------------------------------+----------------------------------------------------------------+
| Read requested in the cycle of the | Not allowed. The data returned is undefined.                   |
| page's ``qm_valid``, or before     |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Two groups request the same bank   | At most one is granted in that cycle and the other waits in    |
| in one cycle                       | its queue. One is granted unless both groups receive a grant   |
|                                    | of another bank in that cycle. Which goes first is free. A     |
|                                    | request is granted in the cycle in which it reaches the head   |
|                                    | of its queue or in one of the next three, and the waiting      |
|                                    | request's latency exceeds six cycles.                          |
+------------------------------------+----------------------------------------------------------------+
| Two groups read the same cell      | Both receive the same data. The order of the returns is free.  |
+------------------------------------+----------------------------------------------------------------+
| One group reads from two banks     | The returns may come back in either order, and tags tell them  |
|                                    | apart. Returns of one group from one bank keep request order.  |
|                                    | A request can wait behind the group's earlier request in       |
|                                    | another bank's queue, although no other group reads its bank,  |
|                                    | because the group receives at most one grant per cycle.        |
+------------------------------------+----------------------------------------------------------------+
| More than 64 reads outstanding in  | Not allowed. Returns are then undefined.                       |
| a group, or a tag used twice       |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Span record before the copy's last | Not allowed and not detected. The page may be freed and        |
| ``rd_valid``                       | reused, and the outstanding read may return another packet's   |
|                                    | data.                                                          |
+------------------------------------+----------------------------------------------------------------+
| Two records for one page in one    | Merged into one span. The increments are summed, and the page  |
| batch, equal head and page count   | gets one read-modify-write.                                    |
+------------------------------------+----------------------------------------------------------------+
| Two records for one page in one    | Two spans. Both increments are applied, and no increment is    |
| batch, equal head and different    | lost. Their order is free.                                     |
| page counts                        |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Record for a page in the batch     | Merged or walked in that batch. The page is freed once.        |
| that frees it                      |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Record for a page after the access | The page is free. The record is dropped and ``DROPPED`` is     |
| that frees it                      | incremented.                                                   |
+------------------------------------+----------------------------------------------------------------+
| More records for a packet than its | Each page is freed by the first access at which its credited   |
| replication count                  | sum reaches the count. A later record finds the page free and  |
|                                    | is dropped, unless the page has been allocated again.          |
+------------------------------------+----------------------------------------------------------------+
| Record for a page that has been    | Applied to the new packet. This is not detected.               |
| freed and allocated again          |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Span record of a packet stored     | Dropped and counted, or applied to a new packet, by the rule   |
| before a core reset                | of section 7.                                                  |
+------------------------------------+----------------------------------------------------------------+
| Reclaim read of a page with a      | The read waits until that access is done. No increment is      |
| reclaim access pending or in       | lost.                                                          |
| flight                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Writer and reclaim on one          | The writer wins. Reclaim retries unchanged in each following   |
| page-table macro in one cycle      | cycle until the writer leaves that macro free.                 |
+------------------------------------+----------------------------------------------------------------+
| Page freed and allocated again     | The freeing access writes nothing. The page enters the free    |
|                                    | list after reclaim's last access to its entry, and the writer  |
|                                    | writes its new entry at the page's last cell.                  |
+------------------------------------+----------------------------------------------------------------+
| Two freed pages into one free-list | Both are queued. Their order in the queue is free.             |
| queue in one cycle                 |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Free-list pop and push on one      | Both take effect. The pushed page joins the tail and is not    |
| queue in one cycle                 | the page popped in that cycle.                                 |
+------------------------------------+----------------------------------------------------------------+
| No free page for the next page     | ``in_ready`` falls until a page is available. One freed page   |
|                                    | is enough, and the writer can take it one cycle after it is    |
|                                    | pushed.                                                        |
+------------------------------------+----------------------------------------------------------------+
| Span log full                      | ``span_ready`` of that group is 0 until a record has been      |
|                                    | drained.                                                       |
+------------------------------------+----------------------------------------------------------------+
| Packet with replication count 0    | Accepted and discarded. No page, no record, and ``DISCARDED``  |
|                                    | is incremented once.                                           |
+------------------------------------+----------------------------------------------------------------+
| MBIST start in the same cycle as a | A transfer with valid and ready both 1 is accepted. Reads and  |
| cell, request or span record       | span records are completed, and cells follow the drain rules   |
|                                    | of section 8.                                                  |
+------------------------------------+----------------------------------------------------------------+
| MBIST start while a run is in      | Ignored. ``pslverr`` is 0.                                     |
| Drain or Run                       |                                                                |
+------------------------------------+----------------------------------------------------------------+
| MBIST start after done, without a  | Ignored. No run starts, and done and fail keep their values.   |
| core reset                         | Busy reads 1 only while the start is on its way to ``clk``.    |
+------------------------------------+----------------------------------------------------------------+
| MBIST start written while an       | Ignored.                                                       |
| earlier start is on its way to     |                                                                |
| ``clk``                            |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Core reset in the same cycle as an | The start is dropped and not kept for later, and no run        |
| APB start                          | starts. Busy, done and fail return to the values they had      |
|                                    | before the start. A core reset never starts a run.             |
+------------------------------------+----------------------------------------------------------------+
| Core reset during a run            | The run state returns to Idle and busy falls. The collars      |
|                                    | return to their functional inputs, and the ports reopen when   |
|                                    | the slice is ready. Done and fail keep the 0 that the taken    |
|                                    | start left, and a new run may be started.                      |
+------------------------------------+----------------------------------------------------------------+
| Core reset after done              | Busy stays 0, and done and fail are kept. The collars return   |
|                                    | to their functional inputs, the ports reopen when the slice is |
|                                    | ready, and a new run may be started.                           |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` during a run           | Done and fail are cleared and the run goes on. Busy follows    |
|                                    | the run state once ``pready`` has risen.                       |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` asserted when the run  | The completion is not recorded. Done stays 0 until a run after |
| completes                          | the next core reset completes.                                 |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` just after an MBIST    | The start may or may not reach ``clk``. Busy shows which.      |
| start write                        |                                                                |
+------------------------------------+----------------------------------------------------------------+
| ``presetn`` during traffic         | Traffic goes on. ``BATCH_WINDOW`` returns to 64, and a batch   |
|                                    | that is open may close on either value.                        |
+------------------------------------+----------------------------------------------------------------+
| ``CONFIG`` write while a batch is  | The open batch may close on the old or the new value. Later    |
| open                               | batches use the new value.                                     |
+------------------------------------+----------------------------------------------------------------+
| Core reset during an APB transfer  | The transfer completes. A read of a ``clk`` counter returns    |
|                                    | the value before or after the reset.                           |
+------------------------------------+----------------------------------------------------------------+
| APB read of a counter in the cycle | The value before or after the increment is returned, within    |
| of its increment                   | the 70-cycle age of section 9.                                 |
+------------------------------------+----------------------------------------------------------------+

11 Partition Ports
==================

This section is for integrators of the partition. Each ``pbuf_bank`` has 629
ports, all on the edge that faces the top region. They are listed in the
following table.

============== ========= ===== ==============================================
Port           Direction Width Description
============== ========= ===== ==============================================
``wr_valid``   in        1     Cell write
``wr_page``    in        9     Page ID of the cell
``wr_data``    in        256   Cell data
``wr_credit``  out       1     One pulse per holding-buffer entry drained
``rq_valid``   in        4     Request of group g routed to this bank
``rq_page``    in        36    Page ID, 9 bits per group
``rq_tag``     in        24    Tag, 6 bits per group
``gnt_valid``  in        1     The top grants a group this cycle
``gnt_group``  in        2     Granted group
``rd_valid``   out       1     Read data valid
``rd_group``   out       2     Group of the read
``rd_tag``     out       6     Tag of the read
``rd_data``    out       256   Cell data
``mbist_run``  in        1     Run the partition's march
``mbist_done`` out       1     The partition's march has finished
``mbist_fail`` out       8     Fail bit of each macro, m = 4 x row + slice
``scan_in``    in        8     Scan chain inputs
``scan_out``   out       8     Scan chain outputs
``scan_en``    in        1     Scan shift enable
``test_mode``  in        1     Scan test mode
``clk``        in        1     Core clock
``rst_n``      in        1     Synchronized core reset, registered in the top
============== ========= ===== ==============================================

All inputs are registered on entry and all outputs come from flops. Each
crossing gives the top 600 ps and the partition 400 ps, and one constraint
set holds in all four placements. The writer holds four credits for each
bank, and each drained holding-buffer entry returns one ``wr_credit`` pulse,
at the edge at which the macro takes the write. ``rst_n`` is the synchronized
core reset, registered once in the top and once more inside the partition, so
the partition leaves reset two cycles after the top. The top ignores
``rd_valid`` for three cycles after a core reset. In the RTL ``scan_out`` is
tied low and ``scan_in`` and ``test_mode`` are unused, because the chains are
stitched in the flow. After stitching ``scan_out`` behaves as at the slice
ports (section 2.4).

A read reaches the partition input register at edge 2 of the read pipeline,
is taken from its queue or bypassed at edge 3, and is in the read data
register at edge 4. ``gnt_valid`` and ``gnt_group`` arrive with the requests
of the same cycle and name the queue that the partition reads. A request
that reaches an empty queue in the cycle of its own grant bypasses the
queue. The top counts the requests of each queue, those on their way
included, and sends no request to a queue that holds ``REQ_QUEUE_DEPTH``.

In the rules of the following table, cycle c is the cycle in which the top
drives an input, which the partition samples at the edge that ends the
cycle. The partition bench checks every rule in every cycle (Apricot-PBUF
Specification, section 16.1).

+-------------------+-------------------------------------------------------------------+
| Item              | Rule                                                              |
+===================+===================================================================+
| Read latency      | When ``gnt_valid`` is driven in cycle c, the read that it grants  |
|                   | is seen on ``rd_valid``, ``rd_group``, ``rd_tag`` and ``rd_data`` |
|                   | in cycle c + 3.                                                   |
+-------------------+-------------------------------------------------------------------+
| Write in the      | A write driven in the same cycle as the grant of a read of its    |
| grant cycle       | page is returned by that read.                                    |
+-------------------+-------------------------------------------------------------------+
| Write after the   | A write driven in a later cycle than the grant of a read of its   |
| grant cycle       | page is not returned by that read, which returns the data written |
|                   | before it.                                                        |
+-------------------+-------------------------------------------------------------------+
| Repeated writes   | When a page is written again while its earlier write is still     |
|                   | held, a read returns the newest data, and the macro ends with the |
|                   | newest data, because entries drain oldest first.                  |
+-------------------+-------------------------------------------------------------------+
| Drain             | When neither a write nor a grant has been driven for 12 cycles,   |
|                   | every held write has drained and returned its ``wr_credit``       |
|                   | pulse.                                                            |
+-------------------+-------------------------------------------------------------------+
| Credits           | A ``wr_credit`` pulse seen in cycle c returns its credit for a    |
|                   | write driven in cycle c + 1 or later, because the top registers   |
|                   | the pulse before it uses the credit again. No pulse comes while   |
|                   | no write is held.                                                 |
+-------------------+-------------------------------------------------------------------+
| MBIST             | ``mbist_done`` is 1 from 2,566 cycles after the cycle in which    |
|                   | ``mbist_run`` is first driven high, which is the input register,  |
|                   | the 2,564-cycle march and the output register, and stays 1 until  |
|                   | a core reset. ``mbist_fail`` is 0 with fault-free macros.         |
+-------------------+-------------------------------------------------------------------+
| Core reset        | Outputs registered before a core reset can still show for two     |
|                   | cycles after the partition's ``rst_n`` falls. After that no       |
|                   | ``wr_credit`` pulse comes during the reset, and ``mbist_done`` is |
|                   | 0 until a run after the reset has finished.                       |
+-------------------+-------------------------------------------------------------------+
| Not specified     | ``rd_group``, ``rd_tag`` and ``rd_data`` while ``rd_valid`` is 0, |
|                   | and ``mbist_fail`` before ``mbist_done`` rises.                   |
+-------------------+-------------------------------------------------------------------+
