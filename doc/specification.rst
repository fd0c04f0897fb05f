.. ----------------------------------------------------------------------
.. specification.rst
.. Apricot-PBUF specification and datasheet
.. ----------------------------------------------------------------------

##########################
Apricot-PBUF Specification
##########################

1 Design
========

Apricot-PBUF is one ingress slice of the packet buffer of a deep-buffer
router. It stores 256-bit cells in 512 pages of four cells, reports each page
to the queue manager, serves cell reads to four egress port groups, and
returns a page to the free list once all copies of its packet have been
read out. A chip carries 16 slices, one per ingress pipe, ahead of its HBM.

The slice is built in ASAP7 for 1.0 GHz. It consists of one hardened bank
partition, ``pbuf_bank``, which is placed four times, and the top level,
``pbuf_top``, which contains the remaining logic and seven macros. The main
figures are given in the following table, with the source of each.

============== ============================================ ====================
Item           Value                                        Source
============== ============================================ ====================
Main clock     ``clk``, 1.0 GHz at SS, 0.63 V, 100 C        target
APB clock      ``pclk``, 100 MHz, asynchronous to ``clk``   target
Storage        512 pages of four 256-bit cells (64 KiB)     RTL
Write rate     one cell per cycle                           target, section 14
Read rate      up to three cells per cycle                  target, section 14
Reclaim        one page per cycle with ingress idle         target, section 14
Read latency   six cycles without contention                RTL, section 8
Macros         39, of which 32 are in the partitions        RTL
Cells          104,001 at synthesis, about 101,000 planned  flow runs, section 13.4
Partition      94.014 x 120.420 um                          flow run, section 11.2
Die            197.694 x 395.820 um                         flow run, section 11.1
============== ============================================ ====================

Figures in this document carry their source. A bench run is a run of the
top-level testbench, ``tb/pbuf_tb.sv`` with ``+test=NAME``, as the sign-off
bench check runs it with seed 1. A partition bench run is a run of
``tb/pbuf_bank_tb.sv`` in the same way, which the partition's sign-off
configuration adds to its coverage and mutant checks. A unit bench is a testbench under
``tb/unit``. A model is a file under ``model``, a flow run is a record
under ``runs``, and a check is a make target of the project (section 16).
Figures that no run has measured are marked as planned, derived or not yet
measured.

The units and the level that holds each of them are listed in the following
table.

============== ============= ================================================================
Unit           Level         Function
============== ============= ================================================================
Writer         top           Skid buffer, page allocation, cell striping, page-table entry
                             write and queue-manager records
Bank partition ``pbuf_bank`` One cell of each page, write holding buffer, read request queues
                             and read data register
Read crossbar  top           Request registers, scheduler, return multiplexers and output
                             registers
Span logs      top           One log of span records per egress group
Reclaim engine top           Batch table, page-table lanes, allocated map and free-list push
Page table     top           Link, replication count, drained sum and last-page flag of each
                             page
Free list      top           Eight queues of page IDs in one macro
APB block      top           Configuration, occupancy, error counts, MBIST control and status
MBIST          both          A collar on each macro, one controller per partition and one at
                             the top
============== ============= ================================================================

The names in the following table are fixed, because the sign-off limits use
them.

=================== ================================================================
Item                Names
=================== ================================================================
Levels and modules  ``pbuf_top``, ``pbuf_bank``
Clocks              ``clk``, ``pclk``
Modes               ``func``, ``shift``, ``mbist``
Partition instances ``u_bank0`` (north-west), ``u_bank1`` (north-east), ``u_bank2``
                    (south-west), ``u_bank3`` (south-east)
Sizing parameter    ``REQ_QUEUE_DEPTH`` in ``pbuf_pkg``
=================== ================================================================

The ports, handshakes and registers are specified in the Apricot-PBUF
Interface Specification. This document gives the design behind them.

2 Function
==========

2.1 Writer
----------

The writer takes cells from the west edge into a two-entry skid buffer. In
each cycle it handles the cell at the head of the buffer, provided that the
cell's page and a holding-buffer credit for its bank are available. Cell k of
page P goes to bank (k + P[1:0]) mod 4. One 256-bit data register and one
page register feed all four banks, and each bank takes the write with its own
valid. The bank write leaves the writer one cycle after the cell is handled.

Pages are taken from the free list by the following rules, where b is the
bank of the previous cell written and r is row P[2] of the last cell written
in the bank that takes cell 0 of the new page. Queue q of the free list holds
the pages whose P[2:0] is q.

* The SOP cell takes the packet's first page from the queue whose P[1:0] is
  (b + 1) mod 4, so that cell 0 of the page lands in the bank after b.
* Each further page is taken together with the fourth cell of the page
  before it, with P[1:0] of that page, which continues the same rotation.
  The link is then known when the entry of the page before is written.
* Either way the page is taken from row 1 - r, so that the writes of each
  bank lie on alternate rows. After a core reset b is 3 and r is 1 in every
  bank, so the first page is page 0.
* When that queue is empty, the page is taken from row r with the same
  P[1:0], which keeps the rotation. When both are empty, the longest queue
  is used. It is chosen
  from the queue lengths before the previous cycle's pops and pushes, and the
  lower queue number wins a tie.
* Cells of a packet with replication count 0 do not change b.

This rule rotates writes through the banks at any packet length, so that
short packets do not pile their cells and their reads into one bank. It also
alternates the rows of each bank's writes at any packet length, which shares
each bank's reads between its two rows (section 2.2). For one-cell packets
the pages are taken in the order 0, 1, 2 and so on.

The page-table entry of a page is written when the page's last cell is
handled, which is its fourth cell or the cell with EOP. The entry holds the
packet's replication count, a sum of 0, the link to the next page and the
last-page flag. The link is 0 and the flag is set on the packet's last page.
This is one page-table write per page. The page's queue-manager record leaves
one cycle after the entry write and the page's last bank write.

The writer holds four credits for each bank, one per holding-buffer entry. A
returned ``wr_credit`` pulse is registered before the credit is used again.
``in_ready`` comes from a flop and is 0 while the skid buffer is full, which
happens when its head cell waits for a page or a credit. One more cell can
therefore be accepted after the writer stalls. ``in_ready`` is also 0 during
a core reset and the free-list fill after it, and from the cycle after the
MBIST run state closes the ports (section 9.2).

A packet with a replication count of 0 is accepted cell by cell and
discarded. It takes no page, sends no record and increments ``DISCARDED``
once, at its SOP cell.

2.2 Bank partition
------------------

Bank partition b holds, for each page, the cell that the address map places
in bank b. It stores them as 512 words of 256 bits in eight
``fakeram_256x64`` macros. Row P[2] selects one of two rows of four macros,
and macro s of a row holds bits [64s+63:64s] of the cell. All inputs are
registered on entry and all outputs come from flops.

Writes enter a four-entry holding buffer, which accepts one write per cycle.
In each cycle one entry drains to the row that the read of that cycle does
not use, the oldest such entry first, or the oldest entry when there is no
read. Each drained entry sends one ``wr_credit`` pulse, at the edge at which
the macro takes the write. Reads never wait for writes, so a held write
waits as long as every read of its bank goes to its row, and the writer
stalls when that bank's credits run out. The writes of each bank alternate
rows (section 2.1), and each group reads a bank's cells of its copy in
about the order in which they were written, so the reads of a bank change
row as often as its writes do. A run of reads on one row then outlasts the
four entries only rarely, and the rate sweep of section 19.3 found no credit
wait at its packet lengths of 3 to 16 cells and skews up to
``BATCH_WINDOW``, with the copies read in order or out of order. This is a
measured result and not a bound. A run of reads on one row that outlasts
the four entries still stalls the writer, and a page taken from the same
row because its queue is empty breaks the alternation of one bank. A read
of a page whose cell is still held returns the newest held copy, including
a write that is still in the partition input register.

Four read request queues, one per egress group, hold the page and tag of each
request. Each holds ``REQ_QUEUE_DEPTH`` requests in a head register and a
circular store of ``REQ_QUEUE_DEPTH`` - 1 entries. In each cycle the bank
reads the head of the queue that the top grants. A request that reaches an
empty queue in the cycle of its grant bypasses the queue. The selected row's
data is captured in the read data register together with group and tag.
Returns from one bank to one group keep request order.

The holding-buffer entries and the read data register are clocked through
``pbuf_clock_gate``, and the ``wr_data`` input register loads every cycle.
Data registers have no reset, and valid and control registers do. The collar
select is the registered ``mbist_run``. In the RTL ``scan_out`` is tied low
and ``scan_in`` and ``test_mode`` are unused, because the chains are stitched
in the flow.

``REQ_QUEUE_DEPTH`` is the sizing parameter of the partition, a package
constant in ``pbuf_pkg`` because the top's scheduler counts the same queues
and a hardened partition takes no parameter override. The partition is built
at 24, the depth of the accepted range whose size comes nearest to the
planned 21,000 cells. The following table gives the saturated read rate at
each depth of the range, from the read-path unit bench
``tb/unit/pbuf_read_tb.sv`` with four groups reading uniformly over the
banks, and the partition size from the flow run ``bank_queue_depth``, whose
cell counts include the eight macros.

===== ====================== ====== ===============
Depth Reads per 1,000 cycles Cells  Cell area (um2)
===== ====================== ====== ===============
8     3,648                  9,503  1,389
16    3,826                  12,285 1,746
24    3,913                  15,123 2,103
===== ====================== ====== ===============

2.3 Read crossbar
-----------------

Each group's request enters a two-entry register at the east edge, which
stores the target bank (cell + page[1:0]) mod 4 in place of the cell. The
head request moves into the scheduler's register for its bank while that
bank's queue count for the group is below ``REQ_QUEUE_DEPTH``. The count
includes the requests on their way to the partition and equals the
partition queue's occupancy two cycles later.

The scheduler grants at most one group per bank and one bank per group in
each cycle. It is a wavefront over the 4 x 4 bank-by-group matrix whose
first diagonal advances every cycle, so a waiting request is granted in the
cycle in which it reaches the head of its queue or in one of the next three.
Returns therefore never collide at a data port, and a request that
meets no other request for its bank keeps the latency of section 8. The
return multiplexers follow each grant to its bank's read data, and the
east-edge output registers, which are clock gated, drive ``rd_valid``,
``rd_data`` and ``rd_tag``.

``req_ready[g]`` comes from a flop. It falls when the second entry of the
group's east-edge register is taken, which happens when the head request
waits for room in its bank queue, so at most two requests of a group wait at
the east edge. It also falls at the first edge after the MBIST run state
closes the ports, and a request accepted in the cycle that the ports close is
still served. For three cycles after a core reset the crossbar ignores bank
returns, so a read accepted before the reset never returns.

2.4 Span logs
-------------

Each egress group appends a span record (head page, page count) to its
log when a copy of a packet has been read out. The logs are four
``fakeregfile_32x46`` macros, one per group. A log holds 32 records in all,
counting its input register and three output slots. ``span_ready`` comes from
a flop and is 0 while the log holds 32 records, during a core reset, and from
the cycle after the MBIST run state closes the ports. Copies never touch the
counts in the page table, and only the reclaim engine acts on the records.

2.5 Reclaim engine
------------------

The reclaim engine moves up to two span records per cycle from the logs into
the filling half of the batch table of section 7. Logs whose front record
named a head page already in the batch in the previous cycle are taken
first, because such a record merges, and the others in round-robin order.
Each record passes a check stage first. A record whose head page is not
allocated, or whose page count is 0, is dropped there and adds one to
``DROPPED``. Every other record joins the batch and merges with a span of
equal head page and equal page count.

The closed batch is walked by two lanes, one per page-table macro. Lane m
takes the spans whose next page lies in macro m (P[2] = m) and that have no
access in flight. Among them it picks the span with the most pages left,
counting four or more as four, and the lowest index on a tie. A span
advances one page every four cycles, because the read of a page gives the
link to the next. Each lane has a request register, which takes, in order of
priority:

#. the oldest write-back of a two-entry write queue,
#. the picked span's read, when the write queue is empty and the picked page
   is neither the page of the request register nor the page of the read in
   flight,
#. the write-back computed in that cycle.

A read therefore never passes an access to the same page, and a pending
write-back always goes ahead of a read. A request is granted unless the
writer writes the same macro in that cycle, and a refused request retries
unchanged, so the writer wins every conflict. A span leaves the table when
the read of its last page is issued, which lets the next batch load while
that read is in flight.

The result of a read is handled as given in the following table, where s is
the entry's sum, i the span's increment and c the entry's count.

+--------------------------------+--------------------------------------------------------------+
| Read result                    | Action                                                       |
+================================+==============================================================+
| Page not allocated when the    | The span ends and i is added to ``DROPPED``. Nothing is      |
| read was granted               | written and nothing is pushed.                               |
+--------------------------------+--------------------------------------------------------------+
| s + i >= c                     | The page is freed. Nothing is written, the page is pushed to |
|                                | the free list in the next cycle, its allocated bit is        |
|                                | cleared and ``OCCUPANCY`` falls.                             |
+--------------------------------+--------------------------------------------------------------+
| s + i < c                      | The entry is written back with its sum set to s + i.         |
+--------------------------------+--------------------------------------------------------------+
| Last-page flag set and pages   | After the action above, the span ends and i is added to      |
| left in the span               | ``DROPPED``.                                                 |
+--------------------------------+--------------------------------------------------------------+
| Last page of the span          | After the action above, the span ends.                       |
+--------------------------------+--------------------------------------------------------------+

The freeing access writes nothing, because the writer rewrites the whole
entry when the page is used again. A write-back of the freeing access could
otherwise lose to the writer, retry after the page had been allocated again,
and overwrite the new entry. A macro can make one freeing read per cycle, or
one read-modify-write every two cycles.

A 512-bit allocated map is set one cycle after the writer takes a page from
the free list and is cleared by the freeing read. ``OCCUPANCY`` counts the
set bits, so it includes a page that the writer has taken and not yet
completed. The map and the last-page flag catch the stale and wrong records
of the check stage and of the table above. A record with too small a page
count, or whose head is a middle page of a packet, is not detected. A span
that ends early adds its increment to ``DROPPED``, which is the number of
records merged, up to 31. ``DROPPED`` saturates at 0xFFFF.

Release 1.1 counts the cycles in which the writer refuses a lane request
in ``REFUSED``, beside ``DROPPED``. The OR of the two lanes' refusals is
registered and then added to a 32-bit count that wraps, so the adder stays
off the page-table grant path and the count trails a refusal by one cycle.
Because the writer writes one page-table macro a cycle, at most one lane is
refused in a cycle. The core reset clears the count.

2.6 Page table
--------------

The page table is two single-port ``fakeram7_256x32`` macros. The entry of
page P lies in macro P[2] at address {P[8:3], P[1:0]}. The writer writes
whole entries, and reclaim reads them and writes back the sum. The fields of
an entry are given in the following table.

===== ========= ================================================================
Bits  Field     Content
===== ========= ================================================================
8:0   ``link``  Next page of the packet, 0 on the last page
13:9  ``count`` Replication count of the packet, 1 to 31
18:14 ``sum``   Copies drained so far, written as 0 by the writer
19    ``last``  Set on the last page of the packet
31:20 unused    Written as 0
===== ========= ================================================================

2.7 Free list
-------------

The free list keeps eight queues of page IDs, one for each value of P[2:0], in
one ``fakeregfile_128x64`` macro. Each queue owns a region of 16 words that
hold four IDs each in 16-bit slots, with a prefetch register at its head and
a combining register at its tail. Every queue is first in, first out. A queue
whose region is empty is served from its combining register, oldest page
first, so that a freed page can be taken one cycle after it is pushed when no
older page waits. Words leave the combining register as its four oldest IDs.
The free list accepts two freed pages in one cycle, one from each page-table
macro.

After a core reset the queues are filled with IDs 0 to 511, so that queue q
first hands out q, q + 8, q + 16 and so on. The fill writes the 128 words at
one word per cycle, and ``in_ready`` stays 0 until every queue has a page
ready, from the 142nd rising edge of ``clk`` at which ``rst_n`` is 1.

2.8 APB block
-------------

The APB block is an APB3 slave on ``pclk``. It holds ``CONFIG``, sends the
MBIST start command to ``clk``, and presents the ``clk`` counters and the
MBIST status as snapshots that a handshake refreshes continuously. Its
registers and access rules are given in the Apricot-PBUF Interface
Specification, section 9.

In release 1.1 the status snapshot grows from 42 to 74 bits, with
``REFUSED`` in its top 32 bits above ``OCCUPANCY``, ``DROPPED`` and
``DISCARDED``. The ``pclk`` side holds a 32-bit copy of ``REFUSED``, loaded
with the other status copies, and decodes offset 0x024.

2.9 Memories
------------

Each macro sits behind a wrapper that contains its MBIST collar. All of them
have their pins on one long edge on M4 and block M1 to M4. The macros are
listed in the following table.

========== ====================== ============ ===== ========= ===================
Use        Kit macro              Size (um)    Count Level     Wrapper
========== ====================== ============ ===== ========= ===================
Bank data  ``fakeram_256x64``     16.72 x 42.0 32    partition ``pbuf_mem_256x64``
Page table ``fakeram7_256x32``    8.36 x 42.0  2     top       ``pbuf_mem_256x32``
Free list  ``fakeregfile_128x64`` 8.36 x 33.6  1     top       ``pbuf_mem_128x64``
Span log   ``fakeregfile_32x46``  6.08 x 16.8  4     top       ``pbuf_mem_32x46``
========== ====================== ============ ===== ========= ===================

The testbenches use the project's own behavioural models of all four macros,
because the kit ships no usable simulation model of the register files and
its RAM models OR a write into the old word. In these models a RAM write
replaces the word and leaves the read data unchanged, and read data is
registered and held while the macro is not read. In a register file, a read
and a write of one word in one cycle return the old word. The kit leaves that
case undefined, and the design never relies on it.

3 Clocks and Resets
===================

3.1 Clocks
----------

The slice has two clocks, which are asynchronous to each other in all modes
but ``shift``. They are listed in the following table.

======== ====== =================== =======================================
Clock    Period Modes               Logic
======== ====== =================== =======================================
``clk``  1.0 ns ``func``, ``mbist`` Datapath, partitions, MBIST controllers
``clk``  10 ns  ``shift``           Scan shift, driven by the tester
``pclk`` 10 ns  all                 APB registers
======== ====== =================== =======================================

Wide register groups with an enable are clocked through
``pbuf_clock_gate``, a wrapper around ``ICGx1_ASAP7_75t_R`` whose test enable
is ``scan_en``. The top clock tree starts at the centre of the top region
and balances the partitions' clock pins, allowing for their internal
insertion delay, against the top registers.

3.2 Clock-domain crossings
--------------------------

All crossings go through ``pbuf_sync``, two flops, or carry data that is
held while a synchronized signal qualifies it. They are listed in the
following table.

====================== ======== ======== ================================================================
Signal                 From     To       Method
====================== ======== ======== ================================================================
Start request          ``pclk`` ``clk``  Level held until acknowledged, through ``pbuf_sync``
Start acknowledge      ``clk``  ``pclk`` Level through ``pbuf_sync``, with a held bit that tells whether
                                         the start was taken
Snapshot request       ``pclk`` ``clk``  Toggle through ``pbuf_sync``, which also loads the held
                                         ``BATCH_WINDOW`` into ``clk``
Snapshot acknowledge   ``clk``  ``pclk`` Toggle through ``pbuf_sync``, which loads the held
                                         ``OCCUPANCY``, ``DROPPED``, ``DISCARDED`` and, in release
                                         1.1, ``REFUSED`` into ``pclk``
Run busy               ``clk``  ``pclk`` Level through ``pbuf_sync``
Run done               ``clk``  ``pclk`` Level through ``pbuf_sync``, whose rising edge loads the held
                                         39 fail bits into ``pclk``
``rst_n``               port     ``clk``  ``pbuf_reset_sync``
``presetn``            port     ``pclk`` ``pbuf_reset_sync``
====================== ======== ======== ================================================================

The age of a status value when it is read, and the time that a ``CONFIG``
write takes to reach ``clk``, are given in the Apricot-PBUF Interface
Specification, section 9.

3.3 Resets
----------

Each domain has an active-low reset, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Each passes through a ``pbuf_reset_sync`` of two
stages, and the logic is reset synchronously from its output, because no
ASAP7 scan flop has an asynchronous reset. The clock must run while its reset
is held. The partitions receive the synchronized core reset registered once
in the top, and register it once more inside, so they leave reset two cycles
after the top.

While the logic behind a port is in reset, that port accepts no transfer.
The timing of the ports around each reset is given in the Apricot-PBUF
Interface Specification, section 7. The effect of each reset alone is given
in the following table.

+-------------------+------------------------------------------+------------------------+--------------------------------+
| Reset             | Lost                                     | Kept                   | Ports                          |
+===================+==========================================+========================+================================+
| ``rst_n`` alone   | All ``clk`` state, which is the stored   | ``CONFIG``, MBIST done | ``in_ready``, ``req_ready``,   |
|                   | packets, free list, queues, holding      | and fail bits          | ``span_ready``, ``qm_valid``   |
|                   | buffers, outstanding reads, span logs,   |                        | and ``rd_valid`` are 0 from    |
|                   | batch table, allocated map,              |                        | the third rising edge of       |
|                   | ``OCCUPANCY``, ``DROPPED``,              |                        | ``clk`` at which ``rst_n`` is  |
|                   | ``DISCARDED``, ``REFUSED`` (release 1.1) |                        | low. APB keeps working.        |
|                   | and the MBIST run state                  |                        |                                |
+-------------------+------------------------------------------+------------------------+--------------------------------+
| ``presetn`` alone | ``CONFIG``, which returns to 64, and the | All ``clk`` state,     | ``pready`` is 0. Traffic ports |
|                   | MBIST done and fail bits                 | traffic and a run in   | keep working.                  |
|                   |                                          | progress               |                                |
+-------------------+------------------------------------------+------------------------+--------------------------------+

The ``clk`` copy of ``BATCH_WINDOW`` returns to 64 on a core reset and takes
the value of ``CONFIG`` again with the next snapshot, within about 60 cycles
and before the free-list fill ends.

4 Modes
=======

Three modes are signed off. They are listed in the following table.

========= =========== ============= ======= ======== ================================================================
Mode      ``scan_en`` ``test_mode`` ``clk`` ``pclk`` Behaviour
========= =========== ============= ======= ======== ================================================================
``func``  0           0             1.0 ns  10 ns    Normal traffic
``shift`` 1           1             10 ns   10 ns    Scan chains shift, both clocks from one tester waveform
``mbist`` 0           0             1.0 ns  10 ns    Run state set, ports closed, collars on the march after the
                                                     drain and held in test until a core reset
========= =========== ============= ======= ======== ================================================================

In ``mbist`` the ports are those of ``func``. The run state in ``clk``, set by
an APB command, closes the ports and switches the collars to their test inputs
once the slice has drained. In ``shift`` the tester drives ``clk`` and
``pclk`` with the same waveform, and the two clock trees are not balanced
against each other.

5 Address Map
=============

A page is named by its 9-bit page ID, P. The placement of its cells and its
page-table entry follows the rules in the following table.

================== ============================================
Item               Rule
================== ============================================
Page ID            P, 9 bits, 0 to 511
Bank of cell k     (k + P[1:0]) mod 4
Row in the bank    P[2]
Bank macro address {P[8:3], P[1:0]}
Slice in the row   Cell bits [64s+63:64s] in macro s of the row
Page-table macro   P[2]
Page-table address {P[8:3], P[1:0]}
Free-list queue    P[2:0]
================== ============================================

The page-table macro is selected by P[2] and not by P[0]. The writer steers
P[1:0] to rotate cells through the banks, and it alternates P[2] from page to
page. With four-cell packets all pages then share P[1:0]. Consecutive pages
lie on opposite bank rows and in opposite page-table macros whenever the
preferred queue holds a page. In the budget model of section 6.2 it always
does for packets of four cells or more up to the largest specified skew.

6 Page-Table Budget
===================

6.1 Accesses
------------

The two single-port page-table macros together give two accesses per cycle.
A page costs one access from the writer and two for each read-modify-write
that reclaim makes on it, one per batch in which copies of its packet drain.
The read that brings the sum to the count is a read alone, because it writes
nothing. The load is shared evenly between the macros, because each bank alternates
P[2] over its writes (section 2.1).

When the span records of a packet's three copies reach the batch table within
the batch window of each other, the copies fall in at most two consecutive
batches (section 7). A page then costs at most four accesses: the writer's
write, one full read-modify-write, and the freeing read. A packet of L cells
uses ceil(L/4) pages, so at one cell per cycle the page table carries
4 ceil(L/4) / L accesses per cycle. Among packets of four cells or more the
worst length is five cells, at 1.6 accesses per cycle.

The batch table sets a second bound. At the largest specified skew, which is
equal to the window W, a batch open for W cycles can receive records of any
packet whose first record arrived up to W cycles before the batch opened. It
can therefore hold spans of the packets of 2W cycles. The two-batch bound
holds only while batches close on their window, that is while this stays at
32 spans or fewer, or at most 0.25 packets per cycle at the default window of
64 cycles. Packets of four cells or more stay within it at full rate, and
shorter packets do not. The largest specified skew is ``BATCH_WINDOW`` cycles
between the first and the last span record of one packet.

6.2 Sustained rates
-------------------

The sustained write rates in the following table come from the budget model
``model/pbuf_budget.py``. It is a cycle model of the writer, the free list,
the span logs, the batch table and the two page-table lanes, at the default
window of 64 cycles, 32 spans per batch and the macro select P[2]. Each copy
is read by one group at one cell per cycle, and group g starts its copy
g x skew / 3 cycles after the packet is stored, so that the records of one
packet arrive up to the skew apart. The model drains one span record per
cycle, while the RTL drains two. Its rates are not a lower bound on the
RTL's, since one-cell packets with three copies at skew 64 fell to 0.293
cells per cycle in the RTL (section 19.3), against the model's 0.31. Rates are in
cells written per cycle, and reads are the write rate times the number of
copies.

==== ====== ==== ==== ==== ==== ==== ==========
Skew Copies 1    2    3    4    5    6 to 16
==== ====== ==== ==== ==== ==== ==== ==========
0    1      0.99 1.00 1.00 1.00 1.00 1.00
0    2      0.50 1.00 1.00 1.00 1.00 1.00
0    3      0.34 0.67 1.00 1.00 1.00 1.00
32   1      0.88 1.00 1.00 1.00 1.00 1.00
32   2      0.50 1.00 1.00 1.00 1.00 1.00
32   3      0.33 0.67 1.00 1.00 1.00 1.00
64   1      0.83 1.00 1.00 1.00 1.00 1.00
64   2      0.45 1.00 1.00 1.00 1.00 1.00
64   3      0.31 0.66 1.00 1.00 1.00 1.00
128  1      0.83 1.00 1.00 1.00 1.00 1.00
128  2      0.48 0.88 1.00 1.00 1.00 1.00
128  3      0.33 0.60 0.91 1.00 0.91 1.00
==== ====== ==== ==== ==== ==== ==== ==========

A skew of 128 cycles is twice the default window and outside the specified
range, which is where five-cell packets lose their two-batch bound. The same
model gives the rates of the cases in the following table, with three copies.

========================================================== ===== ==== ===============
Case                                                       Write Read Reads per page
========================================================== ===== ==== ===============
Two cells, 16-span batches closed only when full, skew 80  0.56  1.69 3
Two cells, 32-span batches with the window, skew 80        0.61  1.83 3
Four cells, macro select P[0], skew 128                    0.79  2.36 3
Four cells, macro select P[2], skew 128                    1.00  3.00 3
Five cells, skew equal to the window                       1.00  3.00 2
Five cells, skew twice the window                          0.91  2.74 3
========================================================== ===== ==== ===============

The rates stated for the slice, with three copies to three of the four groups
and a skew up to ``BATCH_WINDOW``, are given in the following table with the
bench runs that measure them.

============================== ============================ ============================ ===================
Packets                        Stated, per 1,000 cycles     Measured, per 1,000 cycles   Bench run
============================== ============================ ============================ ===================
Five cells, skew 64            1,000 written, 3,000 read    1,000 written, 3,000 read    ``five``,
                                                                                         ``five_skew``
Four cells                     1,000 written, 3,000 read    1,000 written, 3,000 read    ``five``
One cell                       400 written, 1,200 read      573 written, 1,734 read      ``short``
One cell, skew 0 to 32         400 written, 1,200 read      420 to 475 written, 1,259    ``short_skew``
                                                            to 1,428 read
One cell, skew 40 to 64        280 written, 840 read        293 to 478 written, 880 to   ``short_skew``
                                                            1,436 read
============================== ============================ ============================ ===================

The stated 400 cells per 1,000 cycles for one-cell packets is not met at
skews of 40 to 64 cycles, where the slice is stated at 280, the rate that
it met in every run. The one-cell ranges are those of ``short_skew`` over
seeds 1 to 40 at skews of 0 to 32 in steps of 8, and over seeds 1 to 240 at
skews of 40 to 64 in steps of 8, each measured over 20,000 cycles from
cycle 3,000 (section 19.3). Below 400 fell 11 of the 240 runs at skew 40
and 73 of the 240 at skew 64, the worst skew. The sign-off bench runs
``short_skew`` at skew 64 after ``short`` and holds it to 280.
``make release13-short-skew`` holds seeds 1 to 40 at skew 64 to the same
floor, where they wrote 316 to 477 cells per 1,000 cycles, and then runs a
skew of 4,096 cycles, far outside the specified range, where 138 cells are
written per 1,000 cycles and the floor fails the run.

The rate for packets of 4 to 16 cells is the figure of the bench run
``workload`` in section 14. Three-cell packets reach 1,000 cells per 1,000
cycles in the rate sweep of section 19.3. Two-cell packets are not
measured, and the model's figures for them are estimates. The throughput
workload sends packets of 4 to 16 cells at one cell per cycle, each with
three copies to three of the four groups, and the groups read as fast as
the slice allows.

6.3 Reclaim rate
----------------

A burst of reclaim with ingress idle is limited by the lanes. The bench run
``reclaim`` fills the slice with 16-cell packets of three copies, holds every
span record, and then releases them together, and its result is given in
section 14. Single-page packets reclaim more slowly. The reclaim unit bench ``tb/unit/pbuf_page_reclaim_tb.sv`` gives
1,644 pages per 1,000 cycles for four-page packets and about 500 for one-page
packets. The budget model, draining one record per cycle, gives the lower
bounds in the following table.

================ ====== ============================
Packet length    Copies Pages freed per 1,000 cycles
================ ====== ============================
1 cell           1      968
1 cell           3      345
4 cells          3      345
16 cells         1      1,910
16 cells         3      1,384
================ ====== ============================

7 Batch Table
=============

The batch table holds the spans that reclaim walks. Its parameters are given
in the following table.

=========== ====================================================================
Item        Value
=========== ====================================================================
Spans       32 per half
Halves      2, one filling while the other is walked
Window      ``BATCH_WINDOW`` in ``CONFIG``, 1 to 255 ``clk`` cycles, 64 after
            reset. A window of 0 acts as 1.
Age         Counted from the cycle in which the first record after the batch
            opened is taken from a log, whether it joins or is dropped
Closing     When the age reaches the window or the batch holds 32 spans. Records
            in the check and merge stages count as spans, to avoid overflow.
Restart     A batch whose records were all dropped closes empty and starts again
Merging     A record joins the span with equal head page and equal page count,
            and adds one to its increment, which saturates at 31
Swap        When the filling half is closed and no span of the walked half is
            active. The swap cycle already takes records for the new batch.
=========== ====================================================================

If the filling half closes before the walk of the other has ended, it waits,
and new records stay in the span logs and in the reclaim engine's two input
slots of each log. A full log lowers ``span_ready`` of its group.

The closing rule bounds the number of batches that one packet's copies touch.
A packet's first record lands in a batch that opened at some time a and closes
at a + W. Any later record of that packet lands either there or in the next
batch, which opens at a + W or later and stays open for W cycles. Records that
arrive within W cycles of the first therefore fall in at most these two
batches, as long as neither closes early on its 32 spans.

8 Read Pipeline
===============

The read latency is exactly six cycles without contention. A request
accepted at edge 0 has its data sampled by the egress group at edge 6. The
register stage that ends each
cycle is given in the following table.

==== ========= ================================================================
Edge Level     Register
==== ========= ================================================================
0    top       Head of the group's two-entry east-edge register, holding the
               target bank
1    top       Scheduler register of the bank and group, with the bank's grant
               valid and group
2    partition Partition input register
3    partition Queue head or bypass read, macro address captured, and the
               access registers (group, tag, forwarding and row selects)
4    partition Read data register, with holding-buffer forwarding
5    top       Return multiplexer and east-edge output register
6    outside   Data sampled by the egress group
==== ========= ================================================================

A read sees a cell write when the read is accepted at edge Tw - 1 or later,
where Tw is the edge at which the write leaves the writer's register. The
page's record leaves no earlier than its last write, and the earliest
request that the egress may make follows the record by two edges, which
leaves a margin of three cycles.

The latency is one cycle below the limit of seven. If placement shows that
one top-partition crossing cannot close in one cycle, a seventh stage may be
added there, and this section and the Apricot-PBUF Interface Specification
will then state seven.

9 Memory BIST
=============

9.1 Collars and controllers
---------------------------

All 39 macros have a collar. A collar adds one mux level on the address,
data and enable pins and none on the read data. In test the data and the
expected value are single bits repeated across the word, so the background
is solid. The comparator checks the read data in the cycle after the read,
when the macro presents it, and sets a sticky fail bit. The fail bit has no
reset, and the engine clears it by holding ``bist_clear`` during reset and at
each start.

A mux level is one 2:1 select, which synthesis maps as one MUX, AO or OA cell
or as two simple gates in series, so it is counted as two gate levels.
``make collar-check`` holds the final netlists of both levels to the limit
with the collar select deasserted and ``test_mode`` and ``scan_en`` at 0, as
in ``func``. On the way back from each macro input to registers, ports and tie
cells, a cell that then passes one input through, inverted or not, is a collar
cell. It counts two gate levels if its Liberty function has two (AO, OA, AOI,
OAI, MUX) and one otherwise. Buffers and inverters count none, and a cell that
still combines functional signals counts as functional logic, even where the
select has been merged into it. No path may cross more than two gate levels of
collar cells, and every address, data and enable pin must have the collar
select in its fan-in. The write mask of the register files is tied and has no
collar.

Every read data bit must reach the D pin of its collar's fail register and of
a capture register without passing another register, and the collar select
and the test ports must not join it on the way. Functional logic between the
macro and the capture register is allowed. Bits that the RTL writes as 0 and
never reads go to the comparator only. The capture registers are listed in
the following table.

====================== ============================================= ===============
Macro                  Capture registers                             Unused bits
====================== ============================================= ===============
``fakeram_256x64``     Read data register ``rd_data``                None
``fakeram7_256x32``    Reclaim lane registers ``u_reclaim.u_walk``   31:20
``fakeregfile_128x64`` Free-list head slots ``half_slot``            15:9 of a slot
``fakeregfile_32x46``  Span-log output slots ``out_record``          45:18
====================== ============================================= ===============

Five controllers run March C- in parallel. Each partition has a controller
over its eight macros, which share address and control. The top controller
tests the seven top macros with one engine for each macro size, starts the
four partition controllers through ``mbist_run``, and collects their
``mbist_done`` and ``mbist_fail``. The elements of March C- are listed in the
following table.

======= ===== ===============
Element Order Operations
======= ===== ===============
1       up    write 0
2       up    read 0, write 1
3       up    read 1, write 0
4       down  read 0, write 1
5       down  read 1, write 0
6       up    read 0
======= ===== ===============

Each operation takes one cycle, so a macro of N words takes 10N cycles. An
engine signals done four cycles after its last operation, and a 256-word
macro finishes 2,564 cycles after its start.

9.2 Run and state
-----------------

The run state lives in ``clk`` and is cleared by the core reset alone. Its
states are given in the following table.

===== ================================== ============================= ========== =========================
State Entered on                         Ports                         Collars    busy
===== ================================== ============================= ========== =========================
Idle  core reset                         open once ready               functional 0
Drain start taken                        closed                        functional 1
Run   the slice idle for 16 cycles       closed                        test       1
Done  all five controllers finished      closed                        test       0, one cycle after done
===== ================================== ============================= ========== =========================

The start command follows these rules.

* One run is allowed per core reset. A start is taken only in Idle, which is
  while the core is out of reset and no run has started since the last core
  reset.
* A start written in Drain, Run or Done is ignored. It starts no run, and
  done and fail keep their values.
* A start that reaches ``clk`` while the core is in reset is dropped and not
  kept for later, so a core reset never starts a run.
* A start written while an earlier start is still on its way to ``clk`` is
  ignored.
* A refused or dropped start changes nothing, and no APB error is given.

In Drain the ports are closed and the work already accepted is completed.
Accepted reads return, accepted span records are processed, and the holding
buffers drain. The writer takes no more pages from the free list. It writes
the cells of the pages that it holds, and a fourth cell that would need a link
page is written with the last-page flag and link 0 in its entry, which ends
its packet. The other cells in its skid buffer are discarded, as the
Apricot-PBUF Interface Specification, section 8, gives in full. Waiting for a
page here could block the drain for good, because the span ports are closed
and no page can be freed, and the march destroys the stored packets anyway.
The collars switch once all units have read idle for 16 cycles in a row,
because a transfer accepted in the cycle that the ports close takes a few
register stages to reach the unit idles.

When all five controllers have finished, the ports stay closed and the
collars stay in test until the next core reset, which must follow before
traffic resumes. The status bits follow these rules.

* Busy follows the run state through a synchronizer, and falls one cycle
  after done rises and on a core reset.
* Done and the 39 fail bits are latched in ``pclk`` when the synchronized
  done rises. They are kept through a core reset, and cleared by
  ``presetn`` or when a start is taken.
* A core reset during a run returns the slice to Idle. Done and fail keep
  the 0 that the taken start left, and a new run may be started.
* A ``presetn`` pulse during a run clears done and fail, and the run goes on.
  If ``presetn`` is asserted when the run completes, the completion is not
  recorded and done stays 0.

A partition loads ``mbist_done`` and ``mbist_fail`` once, when its first
march after a core reset finishes, and holds both until the next core
reset. A later rise of ``mbist_run`` starts the partition's engine again
but changes neither output, even when ``mbist_run`` falls before that march
ends. The top raises ``mbist_run`` once per core reset, so only the
partition bench drives the second rise.

9.3 Run time
------------

The 10,000-cycle limit applies to a run started on an idle slice, measured in
``clk`` cycles from the APB start write to the cycle in which done reads 1.
The bench run ``mbist`` measures it (section 14). Of the measured time, 2,564
cycles are the march of the 256-word macros and 16 the idle check of the
drain, and the rest are the start and done crossings and the status reads. A run started in
mid-traffic also waits for the drain of the work accepted before the start.
The bench run ``mbist_traffic`` measured 2,720 cycles for a start in
mid-traffic, and the same time as an idle slice for a start with every page
allocated and a cell waiting for a page.

9.4 Fault runs
--------------

The macro models can hold one planted fault each, named by a plusarg
``+faultN=INSTANCE:WORD:BIT:KIND`` (N from 0 to 7) that is matched against
the end of the model's own hierarchical name, so that the same plusarg
serves the RTL and the netlists. KIND is ``sa0`` or ``sa1`` for a bit stuck
at 0 or 1, or ``cf:AGGRESSOR`` for a coupling fault in which a rising write
of the bit in word AGGRESSOR sets the same bit in WORD. Without the plusarg
a model behaves as before. The slice fault bench (``tb/mbist/pbuf_fault_tb.sv``)
starts a run over APB on an idle slice and reads ``MBIST_STAT``,
``MBIST_FAIL0`` and ``MBIST_FAIL1``. The partition fault bench
(``tb/mbist/pbuf_bank_fault_tb.sv``) drives ``mbist_run`` and then checks
the hold rule of section 9.2 with a second march cut short. Each bench
fails a run unless exactly the planted macros read fail, and fails a
plusarg that names no macro of its level. A fault run is a run of one of
these benches with ``+run=NAME``.

A stuck-at bit is caught by the first read that expects the other value,
which is element 2 for stuck at 1 and element 3 for stuck at 0, both
ascending. The coupling fault of run ``coupling`` shows only in element 4,
the first descending element. Elements 2 and 3 visit word 100 before word
180, so the rise of word 180 in element 2 sets a bit that element 2 has
already written to 1. Element 4 visits word 180 first and raises it while
word 100 holds 0, so its read of word 100 returns 1. Elements 5 and 6 only
write 0 to word 180. The models report every read of the faulty word, and
``make mbist-faults`` assigns the five march reads to elements 2 to 6 by
their order and checks their address order and fault-free value.

The fault runs are listed in the following table, with the figures of
``make mbist-faults`` (log ``build/mbist/mbist.log``). Every run gave the
same cycles, element and fail bits on the RTL and on the final netlist of
its level, the routed partition (``base``) or the top after its ECO with
four copies of the routed partition. Cycles are counted from the APB start
write to the read of done for the slice, and from the rise of
``mbist_run`` to ``mbist_done`` for the partition.

============== ============================== ============================== ======= ====== ===================
Run            Macro                          Fault                          Element Cycles Fail bits read as 1
============== ============================== ============================== ======= ====== ===================
``clean``      none                           none                           none    2,640  none of 39
``banks``      ``u_bank0`` row 0, slice 1     word 17, bit 5 stuck at 1      2       2,640  1 and 30 of 39
``banks``      ``u_bank3`` row 1, slice 2     word 200, bit 63 stuck at 0    3       2,640  1 and 30 of 39
``page_table`` page-table macro 1             word 77, bit 12 stuck at 0     3       2,640  33 of 39
``free_list``  free list                      word 64, bit 40 stuck at 1     2       2,640  34 of 39
``span_log``   span log 2                     word 9, bit 45 stuck at 0      3       2,640  37 of 39
``coupling``   ``u_bank2`` row 1, slice 3     bit 7 of word 100 set by a     4 only  2,640  23 of 39
                                              rise in word 180
``bank_clean`` partition, none                none                           none    2,566  none of 8
``bank_stuck`` partition row 0, slice 2       word 40, bit 30 stuck at 1     2       2,566  2 of 8
============== ============================== ============================== ======= ====== ===================

A fault changes neither run time, which is 2,640 cycles at the slice, as
for the bench run ``mbist``. The partition fault bench then drops
``mbist_run``, raises it again and drops it in the third element of the
second march, and ``mbist_done`` and ``mbist_fail`` must hold through the
end of that march. Both benches are extra benches of the sign-off
configurations, so they count in the mutant and coverage checks, but the
sign-off bench and gate-simulation checks run only the top-level
testbench. ``make mbist-check-tests`` sees ``make mbist-faults`` fail on a
fault that its expected list leaves out, on a garbled run line and on a
missing netlist.

10 Scan
=======

10.1 Chains
-----------

Flops are swapped to scan flops and stitched into chains in the flow, after
synthesis. Each partition has eight chains and the top eight, which reach
the 40 chain pairs on the south edge. The chains are listed in the
following table, with their lengths in the placed databases of the flow
runs ``bank_place_24`` (3,275 flops) and ``pbuf_top_place_1`` (7,001 flops).

=========== ====== ================== =================== ============== ==============
Level       Chains Scan inputs        Scan outputs        Length (flops) From the mean
=========== ====== ================== =================== ============== ==============
``u_bank0`` 8      ``scan_in[7:0]``   ``scan_out[7:0]``   409 to 410     within 0.2%
``u_bank1`` 8      ``scan_in[15:8]``  ``scan_out[15:8]``  409 to 410     within 0.2%
``u_bank2`` 8      ``scan_in[23:16]`` ``scan_out[23:16]`` 409 to 410     within 0.2%
``u_bank3`` 8      ``scan_in[31:24]`` ``scan_out[31:24]`` 409 to 410     within 0.2%
top         8      ``scan_in[39:32]`` ``scan_out[39:32]`` 875 to 876     within 0.1%
=========== ====== ================== =================== ============== ==============

The balance of 10% applies within each level. The top's chains are about
twice as long as the partition's, so one load of the slice takes 876 shift
cycles, or 8.8 us at 100 MHz.

10.2 Insertion
--------------

The scan swap replaces each ``DFFHQNx<n>`` with the ``SDFHx<n>`` of the same
drive and Vt. The flop keeps its instance name, and its SE pin is driven by
``scan_en``. Stitching cuts the placed flops of a level into eight stripes of
equal flop count by x, one per chain. Inside a stripe the chain takes the
flops of one clock net after another.

Every SDFH stage inverts, because its SI is fed from the QN of the stage
before, so the polarity of a chain follows its length (Apricot-PBUF
Interface Specification, section 2.4).

The lockup latches are given in the following table.

========= ===== ========= ================================================================
Level     Count Cell      Place
========= ===== ========= ================================================================
Partition 28    ``DLLx1`` Where a chain passes from one branch of ``clk`` to another (the
                          ungated tree, the read data clock and the four holding-buffer
                          entry clocks), clocked from the launching branch and named
                          ``scan_lockup_<chain>_<n>``
Top       1     ``DLLx1`` Ahead of the 149 ``pclk`` flops, which close top chain 3
                          (``scan_in[35]``). It is clocked by ``clk``, open while ``clk``
                          is low, and named ``scan_lockup_3``.
========= ===== ========= ================================================================

The top has no lockup latch where a chain changes clock-gate branch within
``clk``. Sign-off timing in ``shift`` must therefore cover the skew between
the top's gated branches.

10.3 Rules
----------

The chains follow these rules.

* Each chain is within 10% of the mean chain length of its level.
* A chain that passes from ``clk`` flops to ``pclk`` flops has a lockup latch
  at the crossing, because the two clock trees are not balanced in ``shift``.
* A synchronizer's first stage shifts straight into its second stage and
  never ends a chain. The first stage must drive only its second stage to
  keep its settling time. The checks recognize first stages by their
  register name, ``stage``, in ``pbuf_sync`` and ``pbuf_reset_sync``.
* The chains shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and
  clock gates are open while ``scan_en`` is 1. The tester rules for shift are
  given in the Apricot-PBUF Interface Specification, section 2.4.

In the RTL ``scan_out`` is tied low and ``scan_en`` reaches only the
clock-gate test enables, because the chains exist only after stitching.

11 Floorplan
============

11.1 Outline
------------

The die is twice as tall as it is wide. The four partitions form a 2 x 2
array, and a horizontal top region spans the full width between the two
rows. The north row is placed unmirrored with its port edge facing south,
and the south row is mirrored about the x axis so that its port edge faces
north. A routing channel of at most 10 um separates the west and east
partitions of each row. Partitions route up to M6 and the top up to M7
(from M2 in the flow), so the top crosses a partition only on M7.

The flow derives the die from the partition outline. The east column is
placed at the partition width plus 10 um, snapped down to the 0.432 um grid
that holds the site and the M3 and M5 track pitches, so that the partition's
M3 and M5 pins stay on the top's tracks. Two partitions and the channel set
the width W, and the height is 2W rounded up to two rows. The north row sits
against the die top, and the top region fills the space between the rows.
The partition placements of the placed top (flow run ``pbuf_top_place_2``,
at depth 24) are given in the following table.

=========== ================== =========== ===============
Instance    Origin (um)        Orientation Port edge faces
=========== ================== =========== ===============
``u_bank0`` (0, 275.400)       R0          south
``u_bank1`` (103.680, 275.400) R0          south
``u_bank2`` (0, 0)             MX          north
``u_bank3`` (103.680, 0)       MX          north
=========== ================== =========== ===============

The die is derived again from the current partition on every build. At
depth 24 the partition is 94.014 x 120.420 um, so the die is 197.694 x
395.820 um and the top region is 154.980 um tall. The earlier placements of
flow run ``pbuf_top_place_1`` used a partition view of 94.014 x 112.860 um
from depth 16, with the north row at y = 282.960 um.

11.2 Partition
--------------

Each 64-bit slice pairs its two row macros face to face, one mirrored, around
a channel about 12 um wide. The channel holds the collar muxes, the
holding-buffer select and the row read mux of that slice. The four slice
pairs form a 2 x 2 block at the far side of the partition, against its west,
east and far edges. The input registers, request queues, holding buffer and
read data register fill the strip between the block and the port edge.

Macros keep a 2 um halo on each side that faces placeable area. Utilization
is the standard-cell area, taps included and fill and decap excluded, over
the core area less the macros and their halos. The partition starts at 56% at
placement. The planned size is derived in the following table.

================================== =============================================================
Step                               Value
================================== =============================================================
Slice pair width                   16.72 + 12 + 16.72 = 45.44 um
Macro block width                  2 x 45.44 + 2 = 92.88 um, rounded to a 93 um partition width
Macro block height                 42 + 2 + 42 = 86 um, and 88 um with the halo toward the strip
Placeable area in the two channels 2 x 8 um x 88 um = 1,408 um2
Standard-cell area                 about 2,500 um2 (planned, taps included)
Placeable area for 56%             2,500 / 0.56 = 4,464 um2
Strip                              (4,464 - 1,408) / 93 = 32.9 um tall
Partition height                   88 + 32.9 = 120.9 um, about 120 um
Utilization at 93 x 120 um         2,500 / (1,408 + 93 x 32) = 57%
================================== =============================================================

The flow (``flow/scripts/outline.py``) derives the outline from the
synthesized netlist instead, by the rules in the following table.

========== ======================================================================
Item       Rule
========== ======================================================================
Margin     0.54 um between die and core on every side
Width      Two slice pairs of 16.72 + 12.008 + 16.72 um with 2.018 um between
           them, rounded up to the 0.054 um site, plus the margins
Height     Grown from the macro block in 0.54 um steps until the cell area fits
           56% of the core less the macros and halos
Cell area  Synthesized logic, plus 0.0729 um2 per flop for the scan swap, plus
           about four taps a row
========== ======================================================================

At ``REQ_QUEUE_DEPTH`` 24 these rules give the figures in the following
table, from the floorplan of the flow run ``bank_place_24``.

================================ ==================================
Step                             Value
================================ ==================================
Synthesized logic without macros 2,102.8 um2
Scan swap                        3,275 flops x 0.0729 = 238.8 um2
Taps                             1,768 (four on each of 442 rows),
                                 51.6 um2
Cell area                        2,393.1 um2
Core less macros and halos       4,318.9 um2
Utilization at floorplan         55.4%
Outline                          94.014 x 120.420 um
================================ ==================================

The macro slots are given in the following table. Row 0 macros are
mirrored about the y axis (MY), so their pins face east into the slice
channel, and row 1 macros are unmirrored (R0) with their pins facing west.
Slices 0 and 1 form the lower level and slices 2 and 3 the upper one, and
slices 0 and 2 the west column. Origins lie on the 0.048 um M4 track grid.
The two levels are 2.016 um apart, and the upper macros are flush with the
top of the core.

===== ===== ================ ===========
Row   Slice Origin (um)      Orientation
===== ===== ================ ===========
0     0     (0.540, 33.840)  MY
1     0     (29.268, 33.840) R0
0     1     (48.006, 33.840) MY
1     1     (76.734, 33.840) R0
0     2     (0.540, 77.856)  MY
1     2     (29.268, 77.856) R0
0     3     (48.006, 77.856) MY
1     3     (76.734, 77.856) R0
===== ===== ================ ===========

All 629 signal ports lie on the port edge, which is the south edge of the
unmirrored partition. They alternate between M5 and M3, 0.146 um apart
across the core width. From west to east the order is the data bits of
slices 0 and 2, each ``wr_data`` bit next to its ``rd_data`` bit, then the
control group with ``clk`` near the middle, then the data bits of slices 1
and 3. ``scan_in[i]`` is placed at (i + 0.25)/8 of the sequence and
``scan_out[i]`` at (i + 0.75)/8, so that each chain starts and ends in its
own eighth of the edge. The VDD and VSS pins are the M6 straps.

The placed partition at depth 24 has the figures in the following table,
from the flow run ``bank_place_24``, with ideal clocks, estimated parasitics
and the functional case analysis. They rest on the typical-only RAM model
and are estimates.

========================================= ================ =============================
Figure                                    Planned          Placed (``bank_place_24``)
========================================= ================ =============================
Outline                                   93 x 120 um      94.014 x 120.420 um
Utilization with halos                    56%              55.7%
Cells without taps                        about 21,000     15,115, of which 3,275 scan
                                                           flops and 5 clock gates
Cell area without taps                    about 2,500 um2  2,354.3 um2
Setup WNS and TNS, slow corner            no violation     +162.8 ps, 0
Hold WNS, fast corner, before repair      not planned      -10.1 ps
Vt mix (LVT, RVT, SLVT)                   SLVT at most 28% 31.6%, 60.7%, 7.7%
========================================= ================ =============================

The collar muxes and the holding-buffer select land on the 256-bit macro
inputs in the channels, which are the densest part of the partition.

11.3 Top region
---------------

The die width follows from the partition width, and the 2:1 outline then
sets the height. The top region is derived in the following table, as
planned and as built. The built column takes the outline of flow run
``pbuf_top_floorplan_1`` with the depth-24 partition, and the placed
figures come from the placed database of flow run ``pbuf_top_route_3``.

====================== ============================== ==========================================
Step                   Planned                        As built
====================== ============================== ==========================================
Die width              93 + 10 + 93 = 196 um          94.014 + 9.666 + 94.014 = 197.694 um
Die height             2 x 196 = 392 um               2 x 197.694, rounded up to two rows,
                                                      395.820 um
Top region height      392 - 2 x 120 = 152 um         395.820 - 2 x 120.420 = 154.980 um
Top region area        196 x 152 = 29,792 um2         197.694 x 154.980 = 30,639 um2, of which
                                                      28,198 um2 is free of macros and their
                                                      2 um halos
Top macro area         1,391 um2                      1,391.7 um2
Top standard-cell area about 2,000 um2 (17,000 cells) 6,328.6 um2 without taps, 130.2 um2 of taps
Top region utilization under 10%                      22.9% placed, taps included
====================== ============================== ==========================================

The top region carries the wide buses between the units and the
partitions, and the fill of its free area includes decap cells. The flow
places no spare cells there (section 16.8). The writer lies at the west end
by the ingress pins and the crossbar output registers at the east end by
the egress pins, with the scheduler, page table, free list and reclaim
engine between them. The span logs sit near the east end.

The top macros are placed as given in the following table. All are
unmirrored (R0) with their pins facing west, toward the logic that drives
them, and keep a 2 um halo. Each column is centred on the middle of the top
region, which does not move at depth 24.

============= ==================== ===========
Macro         Origin (um)          Orientation
============= ==================== ===========
Free list     (59.292, 181.104)    R0
Page table 0  (88.938, 199.920)    R0
Page table 1  (88.938, 153.888)    R0
Span log 0    (154.224, 220.752)   R0
Span log 1    (154.224, 199.920)   R0
Span log 2    (154.224, 179.088)   R0
Span log 3    (154.224, 158.256)   R0
============= ==================== ===========

The placed top (flow run ``pbuf_top_place_2``, at depth 24) has the
figures in the following table, with ideal clocks, estimated parasitics and
the functional case analysis. They rest on partition views written from the
placed partition and on the typical-only top RAMs, and are estimates.

===================================== ====================
Figure                                Placed
===================================== ====================
Setup WNS and TNS, slow corner        +34.0 ps, 0
Setup WNS, fast corner                +176.8 ps
Hold WNS, fast corner, before repair  -15.5 ps
Cells without taps                    44,913
Cell area without taps                6,355.0 um2
Vt mix (LVT, RVT, SLVT)               29.4%, 60.6%, 10.0%
===================================== ====================

11.4 Pins
---------

The pins of each edge are given in the following table, with the pitches
of the flow run ``pbuf_top_floorplan_1``. Pins alternate between the two
layers given, each on its own layer's track.

========= ============================ ===== ====== =========== =======================================================
Edge      Ports                        Pins  Layers Pitch (um)  Placement
========= ============================ ===== ====== =========== =======================================================
West      ingress                      265   M4, M6 0.637       Along the top region, with the control ports between
                                                                the two halves of ``in_data``
East      requests, read data, span    1,208 M4, M6 0.139       Along the top region, groups 0 to 3 from north to south,
          records                                               each group's request, span and read data ports together
North     queue-manager records, APB   102   M3, M5 0.076       In the north channel, the records on its west side
South     clock, reset, scan and test  84    M3, M5 0.092       In the south channel, each partition's chains on the
                                                                side of that partition and the top's chains around
                                                                ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``
Partition all partition ports          629   M3, M5 0.146       On the port edge (section 11.2)
========= ============================ ===== ====== =========== =======================================================

Over a partition the top has only M7, which runs north to south, so west and
east pins must lie within the band of the top region. North and south pins
follow their channel to the top region.

12 Power
========

12.1 Grid
---------

The grid of each level is given in the following table.

========= ====== ======================= =======================================================
Level     Layers Width and pitch (um)    Use
========= ====== ======================= =======================================================
Partition M1, M2 0.018 at 0.54           Rails along the standard-cell rows
Partition M5     0.12 pairs at 1.35      Straps over the core
Partition M6     0.288 at 5.4            Straps over the core, which are the supply pins of the
                                         abstract
Partition M5     0.12 at 2.7             Straps over each RAM, tied down to its M4 supplies and up
                                         to M6
Top       M1, M2 0.018 at 0.54           Rails in the top region
Top       M5, M6 0.12 and 0.288 at 5.4   Straps in the top region
Top       M5     0.12 at 1.08            Straps over each top RAM, tied to M4 and M6
Top       M7     0.544 at 10.8           Straps over the die, tied down to the partitions' M6
                                         pins
Top       M8, M9 1.6 at 7.2              Straps over the die, with the supply pins on M9
========= ====== ======================= =======================================================

The M5 straps of the partition are 1.35 um apart to keep each rail within
0.7 um of a via stack, because the thin rails and their single-cut stacks
carry most of the partition's drop. They take about a quarter of the M5
tracks. The partition's RAM grid keeps its halo only on the sides that
carry pins, so the core straps reach the top row of the strip. The default
via array from M6 to M7 breaks the via spacing rule and the one from M8 to
M9 breaks the stream-out, so the top uses cut pitches of 0.078 um and
0.114 um there. The straps over the top RAMs repeat every 1.08 um, because
in sign-off's drop each RAM's current enters at one node of one 96 nm M4
pin; at 2.7 um the span-log RAMs dropped 2.81% (flow run
``pbuf_top_route_3``). The bump points on M9 are given in section 12.3.

12.2 Macro power
----------------

The IR analysis uses the macro power estimates in the following table,
because the macro models are abstract.

====================== =============== ===== ===========================
Kit macro              Power per macro Count Total
====================== =============== ===== ===========================
``fakeram_256x64``     3 mW            32    96 mW (24 mW per partition)
``fakeram7_256x32``    2 mW            2     4 mW
``fakeregfile_128x64`` 2 mW            1     2 mW
``fakeregfile_32x46``  1 mW            4     4 mW
====================== =============== ===== ===========================

12.3 Static drop and bump pitch
-------------------------------

The static drop limit is 3% of the supply. In the hierarchy the drops of the
two levels add, so the limit is shared as 0.5% in the partition and 2.5% in
the top. The upper grid carries the larger share because it spreads current
over tens of microns from each bump point, while each partition cell lies
within a few microns of an M6 supply pin.

The current is taken at the SS supply of 0.63 V, which gives the largest
current for a given power, and the drop is compared with the typical supply
of 0.70 V at which the IR check runs. A uniformly loaded grid fed at a square
array of points with pitch p drops about k J p\ :sup:`2` R from a point to the
farthest cell, where J is the current density, R the grid's effective sheet
resistance, and k = ln(p/d) / 2 pi for feed points of width d. The pitch is
derived in the following table.

================================= =============================================================
Step                              Value
================================= =============================================================
Power density over the partitions about 3 W/mm2 (planned)
Partition power                   3 W/mm2 x 0.0112 mm2 = about 33 mW, of which 24 mW is macros
Current density at 0.63 V         4.8 A/mm2, or 4.8 uA/um2
Drop limit at 0.70 V              3% = 21 mV, as 3.5 mV in the partition and 17.5 mV in the top
Current per point at 40 um        4.8 uA/um2 x 1,600 um2 = 7.6 mA
Current per point at 50 um        4.8 uA/um2 x 2,500 um2 = 11.9 mA
k at 40 um, 1 um feed             ln(40) / 2 pi = 0.59
Sheet resistance allowed at 40 um 17.5 mV / (0.59 x 7.6 mA) = 3.9 ohm/sq
Sheet resistance allowed at 50 um 17.5 mV / (0.62 x 11.9 mA) = 2.4 ohm/sq
================================= =============================================================

The supplies therefore enter at bump points on M9 at 40 um or less, and the
M8 and M9 straps are sized to keep the effective sheet resistance of the upper
grid under 3.9 ohm/sq. These figures are derived by hand. The IR check of each
level measures the drop of that level against its share.

The drop of each level is measured by the IR check of its own whole
``signoff`` run, with the activity of the workload run and, at the top, the
supply bumps on a 40 um checkerboard as sources. ``make slice-check`` adds
the top's drop at each partition copy's supply pins to the partition's own
worst drop. The figures of the partition of ``runs/bank_route_1.rst`` and of the top of flow
run ``pbuf_top_eco_1`` are given in the following table.

========= ==== ========== ===== ========================
Level     Net  Worst drop Limit Power, workload run
========= ==== ========== ===== ========================
Partition VDD  0.221%     0.5%  54.4 mW
Partition VSS  0.217%     0.5%
Top       VDD  2.420%     2.5%  284.5 mW, partitions
                                included
Top       VSS  2.025%     2.5%
Slice     VDD  2.641%     3%    at the pins of ``u_bank1``
Slice     VSS  2.184%     3%    at the pins of ``u_bank2``
========= ==== ========== ===== ========================

The partition draws 54.4 mW, about 1.6 times the planned 33 mW, and the
top's own drop takes 97% of its share. The 40 um bump pitch therefore
holds with little margin, and a denser workload than the testbench's would
need a finer pitch or wider M9 straps.

13 Budgets
==========

13.1 Port budgets
-----------------

The top ports are budgeted by edge. The following table gives the external
delay that the chip takes from each port and the time left inside the slice
for setup, which is the period less the external delay and the 30 ps
uncertainty. The minimum external delay is 0 for hold.

===== ======================================= ============== =============
Edge  Ports                                   External delay Inside, setup
===== ======================================= ============== =============
West  ``in_*``, in and out                    400 ps         570 ps
East  ``req_*``, in and out                   500 ps         470 ps
East  ``rd_*``, out                           550 ps         420 ps
East  ``span_*``, in and out                  450 ps         520 ps
North ``qm_*``, out                           450 ps         520 ps
North APB, in and out, on ``pclk``            4 ns           5.97 ns
South ``scan_*``, ``test_mode``, in ``shift`` 2 ns           7.97 ns
===== ======================================= ============== =============

Each partition crossing gives the top 600 ps and the partition 400 ps. One
partition constraint set holds in all four placements. It puts 600 ps of
input and output delay on all signal ports, which leaves 370 ps inside the
partition after uncertainty. The partition's ports are registered on both
sides, so each crossing is one flop-to-flop path split between the levels.

13.2 Timing
-----------

The timing targets are given in the following table.

======================= ===============================================
Item                    Value
======================= ===============================================
Setup corner            SS, 0.63 V, 100 C, 5% OCV, extracted parasitics
Hold corners            SS and FF
Clock uncertainty       30 ps setup, 8 ps hold, all clocks and modes
Partition crossing      600 ps top, 400 ps partition
Outside driver and load ``BUFx4_ASAP7_75t_R``, 10 fF
Vt mix                  SLVT at most 28% of the cells of each level
======================= ===============================================

Timing is signed off at each level and checked flat across both levels
with extracted parasitics, in all three modes (``make flat-timing``). The
placed figures of sections 11.2 and 11.3 use ideal clocks and estimated
parasitics. The routed figures are in sections 16.4 and 16.6.

13.3 Constraints
----------------

The constraints of each level are kept in ``flow/sdc`` as one file per mode
and one interface file that every mode reads. Port delays are counted from
the mean clock arrival at the registers of the level. The settings of the
two levels are given in the following table.

==================== =========================================== ===========================================
Item                 ``pbuf_bank``                               ``pbuf_top``
==================== =========================================== ===========================================
``clk``              1.0 ns in ``func`` and ``mbist``, 10 ns in  as the partition
                     ``shift``
``pclk``             none                                        10 ns in every mode
Uncertainty          30 ps setup, 8 ps hold                      30 ps setup, 8 ps hold
Derates              5% early and late on cells and nets         5% early and late on cells and nets
Typical-only macros  10% on ``fakeram_256x64`` cell delays       10% on the three top macro types
Driver and load      ``BUFx4_ASAP7_75t_R`` on inputs, 10 fF on   ``BUFx4_ASAP7_75t_R`` on inputs, 10 fF on
                     outputs                                     outputs
Signal ports         600 ps max and 0 min on every functional,   The budgets of section 13.1
                     reset and MBIST port
Scan ports           600 ps in ``func`` and ``mbist``, 2 ns in   400 ps in ``func`` and ``mbist``, 2 ns in
                     ``shift``                                   ``shift``
``scan_en``,         case analysis, 0 in ``func`` and ``mbist``, case analysis, 0 in ``func`` and ``mbist``,
``test_mode``        1 in ``shift``                              1 in ``shift``
==================== =========================================== ===========================================

The typical-only macros have no slow or fast view, so their delays take a
larger derate. The scan ports are idle outside ``shift`` and keep a budget
there only so that every port is constrained.

The timing exceptions of the sign-off modes are all at the top and are
given in the following table with their reasons.

+--------------------------------------+--------------------+----------------------------------------------+
| Exception                            | Modes              | Reason                                       |
+======================================+====================+==============================================+
| ``set_max_delay 1000                 | ``func``,          | Every crossing passes a synchronizer or a    |
| -ignore_clock_latency`` from ``clk`` | ``mbist``          | handshake (section 3.2), so each path needs  |
| to ``pclk`` and from ``pclk`` to     |                    | only to settle within one ``clk`` period,    |
| ``clk``                              |                    | whatever the clock latencies.                |
+--------------------------------------+--------------------+----------------------------------------------+
| ``set_false_path -hold`` from        | ``func``,          | The clocks are asynchronous, so a hold check |
| ``clk`` to ``pclk`` and from         | ``mbist``          | between them has no meaning.                 |
| ``pclk`` to ``clk``                  |                    |                                              |
+--------------------------------------+--------------------+----------------------------------------------+
| ``set_false_path -hold`` from        | ``shift``          | Every scan flop loads its scan input while   |
| ``pclk`` to ``clk``                  |                    | ``scan_en`` is 1, so the functional paths    |
|                                      |                    | from ``pclk`` to ``clk`` capture nothing.    |
|                                      |                    | No scan path runs from ``pclk`` to ``clk``,  |
|                                      |                    | because the ``pclk`` flops end their chain.  |
+--------------------------------------+--------------------+----------------------------------------------+
| ``set_max_delay 1000                 | all                | The resets are asynchronous and enter only   |
| -ignore_clock_latency`` from         |                    | through their reset synchronizers. Each gets |
| ``rst_n`` and from ``presetn``       |                    | a zero input delay on its own clock so that  |
|                                      |                    | every input is constrained, and the bound    |
|                                      |                    | then replaces it.                            |
+--------------------------------------+--------------------+----------------------------------------------+
| ``set_false_path -hold`` from        | all                | The reset synchronizer resolves any edge of  |
| ``rst_n`` and from ``presetn``       |                    | its reset.                                   |
+--------------------------------------+--------------------+----------------------------------------------+

In ``shift`` the tester drives both clocks from one waveform, and they are
timed together except for hold from ``pclk`` to ``clk``.

Placement and repair read a separate flow-only constraint file at each
level, which sign-off never reads. The partition's file leaves ``scan_en``
and ``test_mode`` free and gives the scan ports no outside delay, so that the
flow repairs hold on the shift paths at the functional clock, ten times
faster than in ``shift``. The top's file holds ``test_mode`` at 0, because
it reaches only the partitions, whose views give it no arc. It also gives
``scan_en`` a multicycle path of ten cycles for setup and nine for hold,
because a change of ``scan_en`` between shift and capture comes at least ten
``clk`` cycles ahead of the edge that must see it (Apricot-PBUF Interface
Specification, section 2.4). Timed in one cycle, its tree of about 7,000 pins failed by
160 ps and drove the repair (flow run ``pbuf_top_place_1``, flow WNS
-160.0 ps and TNS -308,949 ps before, 0 and 0 after). At the pclk registers
the clk to pclk bound of one period takes precedence over a multicycle path,
so the same file bounds ``scan_en`` to those registers at 10 ns, which is
the multicycle's ten cycles (flow run ``pbuf_top_cts_1``, where the tree's
repair stopped at -257 ps on them without it). Every sign-off mode holds
``scan_en`` and ``test_mode`` by case analysis, so neither the multicycle
path nor the bound reaches sign-off, and a change of ``scan_en`` is timed in
no sign-off mode. Such a change is covered by the ten-cycle rule of the
Apricot-PBUF Interface Specification, section 2.4.

13.4 Cells
----------

The cell counts are given in the following table. The planned counts come
from the requirements, and the measured ones from the flow runs named. The
partition's counts include its eight macros, and the queue depth
``REQ_QUEUE_DEPTH`` is the main lever on its size.

============= ============= ================================ ============================= ======
Level         Planned cells Synthesized                      Placed, without taps          Macros
============= ============= ================================ ============================= ======
``pbuf_bank`` about 21,000  15,123 (``bank_queue_depth``)    15,115 (``bank_place_24``)    8
``pbuf_top``  about 17,000  43,509 (``pbuf_top_place_1``)    44,913 (``pbuf_top_place_2``) 7
Slice         about 101,000 4 x 15,123 + 43,509 = 104,001    not measured                  39
============= ============= ================================ ============================= ======

The slice is 3% above its plan at synthesis. The top is about 2.5 times its
plan. Its syntheses gave 42,049 to 43,509 cells and 6,700 to 7,001 flops
(flow runs ``pbuf_top_synth_1`` and ``pbuf_top_place_1``), and its reclaim
engine holds 41% of the flops. The partition is below its plan at every
depth of the accepted range.

14 Performance Figures
======================

The testbench prints the figures in the following table, which the top-level
limits bound. The measured values are from the bench runs of the sign-off
bench check on the RTL.

============================ ============ ============== ======== ========================================================
FIGURE line                  Run          Limit          Measured Measured quantity
============================ ============ ============== ======== ========================================================
``write_cells_per_kcycle``   ``workload`` at least 1,000 1,000    Cells accepted per 1,000 cycles in the steady window
``read_cells_per_kcycle``    ``workload`` at least 3,000 3,000    Cells returned per 1,000 cycles in the steady window
``reclaim_pages_per_kcycle`` ``reclaim``  at least 1,000 1,693    Pages freed per 1,000 cycles from the first free to the
                                                                  last, with ingress idle
``read_latency_cycles``      ``latency``  at most 7      6        Longest request-to-data latency without contention
``mbist_cycles``             ``mbist``    at most 10,000 2,640    ``clk`` cycles from the APB start write to the cycle in
                                                                  which done reads 1, on an idle slice
============================ ============ ============== ======== ========================================================

The stated rates of section 6.2 for single-cell packets are checked by the
bench runs ``short`` and ``short_skew``, and the full rate for five-cell
packets at the largest specified skew by the bench runs ``five`` and
``five_skew``.

15 Model Checking
=================

15.1 Models
-----------

The ordering rules of the page lifecycle are checked with two Murphi models.
``make model`` compiles them with rumur and runs each with a limit of five
minutes, outside CI. The models are described in the following table.

+---------------------------------+----------------------------------------------+---------------------------------------------+
| Model                           | Content                                      | Properties checked                          |
+=================================+==============================================+=============================================+
| ``model/page_lifecycle.m``      | The page lifecycle as messages, from the     | Every page belongs to one packet, the free  |
|                                 | writer's page allocation through the banks,  | list agrees with the page states, no cell   |
|                                 | the queue-manager record, the egress reads   | is written to a free page, a record follows |
|                                 | and span records, to reclaim and the free    | its entry write, every read returns its own |
|                                 | list, with core reset and MBIST drain. A     | packet's cell, a walk stays on its packet   |
|                                 | message that a state does not expect is an   | and agrees with the last-page flag, no page |
|                                 | error.                                       | is credited past its count, and no state is |
|                                 |                                              | stuck                                       |
+---------------------------------+----------------------------------------------+---------------------------------------------+
| ``model/reclaim_pipeline.m``    | The reclaim lanes against the writer, cycle  | No increment is lost, no stale or free      |
|                                 | by cycle, with the batch halves, the read    | entry is read or written, the writer never  |
|                                 | stage, the pending write list and the        | rewrites an entry with a reclaim access     |
|                                 | writer's entry writes, and only the stalls   | outstanding, a page is freed only after all |
|                                 | and bypasses of section 2.5                  | its copies, the write list never overflows, |
|                                 |                                              | and no state is stuck                       |
+---------------------------------+----------------------------------------------+---------------------------------------------+

Each model is sized at the smallest configuration at which the requests
collide, and idle fields are left undefined to keep the state count down.
The sizes, results and what each model leaves out are given in the
following table.

+---------------------------------+----------------------------------------+----------------------+----------------------------------------+
| Model                           | Size                                   | Result               | Left out                               |
+=================================+========================================+======================+========================================+
| ``model/page_lifecycle.m``      | 3 pages of 2 cells in 2 banks, 2       | 7,125,097 states, no | Batches of more than 2 spans, the      |
|                                 | free-list queues, 2 packets of at most | error, 34 s          | pipelining of reclaim (its accesses    |
|                                 | 3 cells and 2 copies, 2 groups, logs 1 |                      | are atomic), a core reset during an    |
|                                 | record deep, one batch of 2 spans, at  |                      | MBIST drain, more than one core reset, |
|                                 | most one core reset                    |                      | ``presetn``, the march, and records    |
|                                 |                                        |                      | with a wrong head or page count.       |
|                                 |                                        |                      | A stuck state is found by rumur's      |
|                                 |                                        |                      | deadlock check, which is not a         |
|                                 |                                        |                      | liveness proof.                        |
+---------------------------------+----------------------------------------+----------------------+----------------------------------------+
| ``model/reclaim_pipeline.m``    | 4 pages, 3 of them in page-table macro | 12,346,112 states,   | Resets, MBIST, stale records, the free |
|                                 | 0, 2 copies per packet, packets of up  | no error, 168 s      | list's queues (it is a set), and the   |
|                                 | to 2 pages, 2 spans per batch half, 2  |                      | lanes' span pick, for which any        |
|                                 | groups, logs 1 record deep             |                      | eligible span may be taken             |
+---------------------------------+----------------------------------------+----------------------+----------------------------------------+

15.2 Findings
-------------

Writing and checking the models set the rules in the following table. Each
finding is a case that the model reached without the rule, and each is now
a case of the testbench, in the bench run named.

+-----+------------------------------------------+------------------------------------------+----------------------------------+
| Id  | Case without the rule                    | Rule                                     | Bench case                       |
+=====+==========================================+==========================================+==================================+
| P1  | A lane reads a page while its earlier    | A lane issues no read of the page in its | ``murphi``, copies in one-record |
|     | access to that page is still in the      | request register or its read stage.      | batches on the same pages        |
|     | request register or the read stage, and  |                                          |                                  |
|     | the second read misses the first         |                                          |                                  |
|     | increment or reads a freed entry.        |                                          |                                  |
+-----+------------------------------------------+------------------------------------------+----------------------------------+
| P2  | A write-back waits after losing to the   | Pending write-backs of a lane go ahead   | ``murphi``, copies in one-record |
|     | writer, and a read of the same page goes | of its reads.                            | batches on the same pages        |
|     | ahead of it and misses its increment.    |                                          |                                  |
+-----+------------------------------------------+------------------------------------------+----------------------------------+
| P3  | A freeing write-back loses to the        | The freeing access writes nothing, and   | ``murphi``, four free pages      |
|     | writer, the page is allocated again, and | the page is pushed after reclaim's last  | reused at once, and ``short``,   |
|     | the retried write overwrites the new     | access to its entry (R11).               | near full                        |
|     | entry.                                   |                                          |                                  |
+-----+------------------------------------------+------------------------------------------+----------------------------------+
| P4  | A write-back is computed while a read    | Each lane has a write queue of two       | ``murphi``, copies in one-record |
|     | takes the request register and an        | entries.                                 | batches on the same pages        |
|     | earlier write-back waits after a refusal,|                                          |                                  |
|     | and a one-entry list overflows.          |                                          |                                  |
+-----+------------------------------------------+------------------------------------------+----------------------------------+
| L1  | Every free page waits in a combining     | A queue whose region is empty is served  | ``near_empty``, and ``murphi``,  |
|     | register for a fourth, and the writer    | from its combining register (R13).       | four free pages reused at once   |
|     | waits for a page for good.               |                                          |                                  |
+-----+------------------------------------------+------------------------------------------+----------------------------------+
| L2  | MBIST closes the slice while the writer  | In the MBIST drain the writer takes no   | ``mbist_traffic``, start with    |
|     | waits for a link page. No page can be    | page, and a fourth cell that needs a     | every page allocated and a cell  |
|     | freed with the span ports closed, so the | link ends its packet (section 9.2).      | waiting for a page               |
|     | drain never ends.                        |                                          |                                  |
+-----+------------------------------------------+------------------------------------------+----------------------------------+
| L3  | A span record of a packet stored before  | A stale record is dropped only before    | ``core_reset``, stale record in  |
|     | a core reset arrives after the free-list | the fill ends, and the egress groups     | the first cycle after the reset  |
|     | fill, when its head page belongs to a    | discard their records at a core reset.   |                                  |
|     | new packet, and credits that packet.     |                                          |                                  |
+-----+------------------------------------------+------------------------------------------+----------------------------------+
| L4  | A page's record is sent while its last   | The record leaves only after the page's  | ``latency``, fresh pages read    |
|     | cell is still on its way to the bank,    | cells have been passed to their banks.   | from the cycle after their       |
|     | and a read reaches the bank first.       |                                          | record                           |
+-----+------------------------------------------+------------------------------------------+----------------------------------+
| L5  | A span record is sent before the copy's  | A group sends a span record only after   | Egress model of the testbench,   |
|     | last read returns, the page is freed and | the copy's last ``rd_valid`` (R7).       | in every bench run               |
|     | reused, and the read returns another     |                                          |                                  |
|     | packet's cell.                           |                                          |                                  |
+-----+------------------------------------------+------------------------------------------+----------------------------------+

The bench run ``murphi`` holds the cases of the reclaim pipeline and the
free list. It runs the slice with a window of one cycle so that copies of one
page fall in consecutive batches, with a window of 255 cycles so that they
merge, with four free pages that are reused as soon as they are freed, and
with all four span logs filled at once. The other findings are cases of the
runs named in the table.

16 Verification
===============

16.1 Benches
------------

Every run of the top-level testbench passed in the sign-off bench check on
the RTL, and their figures are given in section 14. The bench run ``latency``
also checks that ``req_ready`` falls when all four groups read one bank in
every cycle.

The partition bench drives the partition ports as the top's writer,
scheduler and MBIST controller do. It checks the partition rules of the
Apricot-PBUF Interface Specification, section 11, in every cycle, and every
read against the data last written. Its runs are given in the following
table.

=========== ==================================================================
Run         Content
=========== ==================================================================
``traffic`` Every page written, mixed reads and writes over all pages, queues
            filled to their depth with one group starved at a time, grants
            slower than requests, hot pages while both rows are read, and
            every page read back
``hold``    One page written again and again while its row is read in every
            cycle, then two to four pages of one row, then hot pages in both
            rows with one row kept busy
``mbist``   A march on a drained partition, timed to the cycle, then a core
            reset and traffic from its first cycle
``reset``   A write and a bypass read of one page in the first cycle after
            reset, then four core resets in mid-traffic with writes held and
            queues full, each followed by traffic from its first cycle
=========== ==================================================================

The partition's sign-off configuration adds this bench to its coverage and
mutant checks. All four runs passed in the mutant check without a mutant.

16.2 Scan and reset checks
--------------------------

The project's own scan and reset checks are given in the following table,
with their results (flow runs ``scan_chains`` and ``scan_reset_xcheck``).
The scan checks read the placed databases of both levels. CI runs ``chain-report``,
``scan-sim``, ``xcheck`` and ``scan-check-tests``. The others run outside
CI.

+----------------------------+--------------------------------------------+------------------------------------------+
| Check                      | Method                                     | Result                                   |
+============================+============================================+==========================================+
| ``make chain-report``      | Traces each chain of the placed partition  | PASS, with the chains and lockup latches |
|                            | from ``scan_in`` through SI, QN, buffers,  | of section 10                            |
|                            | inverters and lockup latches to            |                                          |
|                            | ``scan_out``, and checks balance, lockup   |                                          |
|                            | latches, synchronizer first stages and     |                                          |
|                            | clock-gate test enables                    |                                          |
+----------------------------+--------------------------------------------+------------------------------------------+
| ``make chain-report-top``  | The same on the placed top                 | PASS, with the chains and lockup latch   |
|                            |                                            | of section 10                            |
+----------------------------+--------------------------------------------+------------------------------------------+
| ``make scan-sim``          | Shifts a random stream through every chain | PASS, 8 chains flushed in 666 cycles     |
|                            | of the partition netlist at 10 ns, with    |                                          |
|                            | ``scan_en`` and ``test_mode`` at 1, and    |                                          |
|                            | expects it at ``scan_out`` after the       |                                          |
|                            | chain's length, complemented for an odd    |                                          |
|                            | length                                     |                                          |
+----------------------------+--------------------------------------------+------------------------------------------+
| ``make scan-sim-slice``    | The same on the top netlist with four      | PASS, 40 chains flushed in 1,132 cycles  |
|                            | copies of the partition's                  |                                          |
+----------------------------+--------------------------------------------+------------------------------------------+
| ``make xcheck``            | Four-state RTL simulation of the top in    | PASS, with the port timing around each   |
|                            | Icarus. Both resets are applied, one cell  | reset that the Apricot-PBUF Interface    |
|                            | is written, read and reclaimed, and each   | Specification, section 7, gives          |
|                            | reset is then pulsed alone. The control    |                                          |
|                            | outputs must be known, and closed while    |                                          |
|                            | their reset is held.                       |                                          |
+----------------------------+--------------------------------------------+------------------------------------------+
| ``make scan-check-tests``  | Runs each check above on its bad inputs in | Every check failed on each of its 7 bad  |
|                            | ``tests/cases``, where it must fail with   | inputs                                   |
|                            | its own message                            |                                          |
+----------------------------+--------------------------------------------+------------------------------------------+
| ``make                     | The chain report of the top on its bad     | Failed as required                       |
| scan-check-tests-top``     | input, a removed lockup latch              |                                          |
+----------------------------+--------------------------------------------+------------------------------------------+

The simulations have no delays, so shift timing and hold are left to
sign-off timing in ``shift``. Capture and pattern generation are not
covered. The four-state check simulates only the RTL, starts no MBIST and
holds ``scan_en`` and ``test_mode`` at 0. The placed top that these checks
read was placed with the depth-16 partition views, and the slice simulation
joined it with the current partition netlist, whose ports are the same.

The floorplan check ``flow/check_floorplan.py`` (``make bank-check``) holds
the placed partition in CI to its floorplan and scan targets. It checks the
outline, the utilization at floorplan and placed, the macro keep-outs, pin
side and layers, the supply pins, the macro slots and orientation, the slice
pairs facing each other, the scan flops and chains, and the routing and
supply layers. All 13 checks passed in the flow run ``bank_place_24``. On
the placed top (``make top-check``, run by ``make signoff`` but not by CI,
which does not place the top) it checks the outline, the macro keep-outs,
the pin sides, the four partitions on their slots, the channel between
them, the top macros fixed in the top region, the scan flops and chains,
and the routing and supply layers; ``make top-check-tests`` sees it fail on
a partition moved 2 um off its slot and on a top RAM left unfixed.

16.3 Mutants and coverage
-------------------------

The mutant checks of ``signoff`` at both levels were run again with the
MBIST fault benches of section 9.4 in place, at ``REQ_QUEUE_DEPTH`` 24, as
``signoff run signoff/pbuf_bank.toml -j 4 --only mutants --out
build/mbist/pbuf_bank.mutants`` and the same for ``pbuf_top`` into
``build/mbist/pbuf_top.mutants``. Both passed. Their results are given in
the following table. The figures count every bench of the level's
configuration, which at the partition adds the partition bench and the
partition fault bench to the top-level testbench, and at the top adds the
slice fault bench. The top-level testbench alone catches 27 of 30 over all
modules and 17 of 20 in control logic at the top, and 26 of 30 and 16 of 20
at the partition, and only those figures bind at a release. At the top,
mutant 24 (a clock-gate test enable of the free list) was set aside by the
rule of ``signoff`` for scan-mode pins and redrawn.

============= ============== ==============
Level         All modules    Control logic
============= ============== ==============
``pbuf_top``  28 of 30       17 of 20
``pbuf_bank`` 30 of 30       17 of 20
============= ============== ==============

The coverage of the top reached 99.6% of lines and 98.7% of branches, and
that of the partition 99.1% and 98.7% (``make coverage``). Those figures
were taken before the fault benches were added, and coverage was not run
again with them. The survivors of the two mutant runs above are given in
the following table with the reason that each survives.

+-----------+--------+-----------------------------------+------------------------------------------------+
| Level     | Mutant | Change                            | Reason                                         |
+===========+========+===================================+================================================+
| top       | 8      | Fill write of free-list queue 3   | The queue's fill counter wraps back to the     |
|           |        | inverted                          | same values, which the ports do not show.      |
+-----------+--------+-----------------------------------+------------------------------------------------+
| top       | 30     | Crossbar idle ignores             | The MBIST drain ends one cycle earlier, which  |
|           |        | ``req_ready``                     | is not specified to the cycle.                 |
+-----------+--------+-----------------------------------+------------------------------------------------+
| top       | 94     | March start of ``u_bank2`` taken  | The march of one partition starts a cycle      |
|           | control| from the inverted run edge        | late, and the slice's done is not specified to |
|           |        |                                   | the cycle.                                     |
+-----------+--------+-----------------------------------+------------------------------------------------+
| top       | 98     | Element pairing of the free-list  | The march still passes on a fault-free macro   |
|           | control| march inverted                    | and still reports the stuck-at fault of the    |
|           |        |                                   | fault run ``free_list``, and the free list     |
|           |        |                                   | ends before the 256-word macros, which set the |
|           |        |                                   | run time.                                      |
+-----------+--------+-----------------------------------+------------------------------------------------+
| top       | 107    | Counter snapshot loaded before    | The early load is overwritten by the next      |
|           | control| the APB block is primed           | snapshot before ``pready`` first rises.        |
+-----------+--------+-----------------------------------+------------------------------------------------+
| partition | 105    | Run edge register stuck at 0      | The march starts again after done, while the   |
|           | control|                                   | collars stay in test and done and fail are     |
|           |        |                                   | already held.                                  |
+-----------+--------+-----------------------------------+------------------------------------------------+
| partition | 106    | Busy flag of the march held in    | Busy only blocks a second start during a run,  |
|           | control| reset                             | and the start is a one-cycle pulse.            |
+-----------+--------+-----------------------------------+------------------------------------------------+
| partition | 107    | ``rd_tag`` register loads in      | ``rd_tag`` changes only while ``rd_valid`` is  |
|           | control| every cycle                       | 0, where it is not specified.                  |
+-----------+--------+-----------------------------------+------------------------------------------------+

At a release, ``signoff`` counts only the benches of the design file, not
the extra benches (the partition's own bench ``pbuf_bank_tb`` and the
fault benches). The release runs of runs/release_1_0.rst drew the same
mutants and caught 27 of 30 and 17 of 20 at the top and 26 of 30 and 16 of
20 in the partition, each at or above its bar. The further survivors there
are caught by an extra bench outside a release, as the following table
gives; at a release they are weaknesses of the design-file benches.

========= ====== ======================================== ==================================
Level     Mutant Change                                   Caught outside a release by
========= ====== ======================================== ==================================
top       23     Span-log collar comparator stuck at 0    fault bench, run ``span_log``
partition 4      March ``finishing`` reset value at 1     ``pbuf_bank_tb``, ``+test=mbist``
partition 7      ``mbist_done`` term stuck at 1           fault bench, run ``bank_clean``
partition 17     Downward element taken for the address   ``pbuf_bank_tb``, ``+test=mbist``
                 step of every element
partition 20     Holding-buffer age bit inverted in the   ``pbuf_bank_tb``, ``+test=reset``
                 forwarding pick
partition 109    March ``done`` set while starting, of    ``pbuf_bank_tb``, ``+test=mbist``
                 the control draw
========= ====== ======================================== ==================================

16.4 Partition sign-off
-----------------------

The partition was taken through clock tree, routing, fill and GDS (flow
runs ``bank_cts_1`` and ``bank_route_1``), and its whole ``signoff`` run
passes every check, in every mode at the slow and fast corners. The RAM
clock pins are taken off the tree before it is built and fed from the
clock-gate tree afterwards, so the RAMs are clocked about 50 ps (slow) and
30 ps (fast) ahead of the registers and their inputs meet hold without delay
cells. The flow repairs hold to a 10 ps margin. The top's clock tree must
allow for the partition's insertion delay given below. The main figures,
recorded in ``runs/signoff.csv``, are given in the following table.

=============================== =====================
Figure                          Value
=============================== =====================
Setup slack, worst mode, slow   +145.8 ps
Hold slack, worst mode, fast    +7.6 ps
Clock latency, slow             242 ps
Clock skew                      57 ps
Cell area                       2,579.5 um2
Power, workload run             54.4 mW
Static IR drop                  0.22% (limit 0.5%)
Router violations, DRC, LVS     0, clean, clean
=============================== =====================

The RAM timing, power and drop rest on the typical-only RAM model and are
estimates.

16.5 RTL freeze
---------------

The RTL is frozen at commit a266a46, the commit that set
``REQ_QUEUE_DEPTH`` to 24. Every layout and sign-off run in this document
was built from it. From here on an RTL change needs a reason from a report,
a review or a failing test, named in its commit, and ``make signoff``
rebuilds every level from a clean checkout to GDS, runs ``signoff`` on both
levels and then the project's own checks.

The outline follows from the measured standard-cell area of the partition,
as given in the following table (section 11.2 gives the rules, flow run
``bank_place_24`` the figures). The sign-off limits fix this outline: each
level has a goal on ``die_area_um2``, at most 11,322 um2 for the partition
(94.014 x 120.420 um = 11,321.2 um2) and at most 78,252 um2 for the die
(197.694 x 395.820 um = 78,251.2 um2), so that a larger outline fails
sign-off.

================================== =================================================
Item                               Value
================================== =================================================
Partition standard-cell area       2,393.1 um2 at floorplan (2,102.8 synthesized,
                                   238.8 scan swap, 51.6 taps), 2,579.5 um2 routed
Partition core less macros, halos  4,318.9 um2
Partition utilization              55.4% at floorplan, 55.7% placed (target 56%)
Partition outline                  94.014 x 120.420 um
Channel between partitions         9.666 um
Die outline (2:1)                  197.694 x 395.820 um
================================== =================================================

16.6 Top sign-off
-----------------

The top was routed with the four partition copies and streamed to GDS
(flow runs ``pbuf_top_cts_1``, ``pbuf_top_route_1`` to
``pbuf_top_route_3``), and its last misses were mended on the routed
database by the ECO stage (flow run ``pbuf_top_eco_1``). The partition and
RAM clock pins are taken off the tree before it is built. Each partition
pin is then fed by a buffer beside it from the register tree net whose
arrival comes nearest to the mean top register arrival less the
partition's own insertion delay, and each RAM from the nearest clock-gate
tree net. The top merges a copy of the partition's GDS whose standard
cells are left empty, because the merge would otherwise draw them twice.
The ECO stage has been run in three forms on the same routed database
(records runs/pbuf_top_eco_1.rst to runs/pbuf_top_eco_3.rst). The first
routed every signal net again in 99 minutes and passed its whole
``signoff`` run. The second routed only what it changed, with every other
net held as special wiring, and failed the routing and drc checks of the
clean rebuild ``rebuild_1``. The third, the present ``make top-eco``,
passed every check of the release rebuild ``release_1_0``. The main
figures of the three whole runs are given in the following table.

=============================== ===================== ====================== =====================
Figure                          ``pbuf_top_eco_1``    ``rebuild_1``          ``release_1_0``
=============================== ===================== ====================== =====================
Verdict                         SIGNOFF PASS          SIGNOFF FAIL, routing  SIGNOFF PASS
                                                      and drc
Setup slack, worst mode, slow   +28.8 ps              +17.2 ps               +26.3 ps
Hold slack, worst mode, fast    +2.1 ps               +3.3 ps                +3.7 ps
Clock latency, skew, slow       388 ps, 85 ps         389 ps, 84 ps          389 ps, 83 ps
Placed cells                    52,414                52,414                 52,414
Power, workload run             284.5 mW              284.5 mW               284.5 mW
Static IR drop                  2.42% VDD, 2.03% VSS  2.42% VDD, 2.03% VSS   2.42% VDD, 2.03% VSS
Router check, DRC markers       0, 0                  175, 83                0, 0
=============================== ===================== ====================== =====================

The ECO stage (``make top-eco``) reads the routed top's SPEF at each
corner before its SDC, because the port budgets count from the register
whose clock arrival is nearest the mean, and that register is chosen when
the SDC is read. It resizes for setup with a 10 ps margin and no new
buffers, repairs slew and capacitance with a 20% margin and hold with a
5 ps margin, and on the routed top added 96 hold buffers and 20 slew
buffers and resized 51 cells. It then takes the wires off the 331 nets
that it changed, off the 211 kept nets whose M1 or M2 wires cross a
changed cell, and off the nets of the three scan pins on which the router
stopped with DRT-1231 in earlier routes of this top
(flow/pbuf_top/eco_stop_pins.txt), and the router draws those 545 nets
afresh on the guides of the ECO's incremental global route. Every other
net keeps its wires as regular wiring, held to every rule, which the
router may repair: it changed 368 of 53,376 kept nets, 224 of them clock
nets. An attempt that stops with DRT-1231 on a new pin routes that pin's
net afresh in the next attempt, four attempts at most
(``flow/scripts/eco_route_attempts.sh``); in ``release_1_0`` the first
attempt ended at 0 markers in the router's own count after 26.4 minutes at
twelve threads. Flat timing across both levels (``make flat-timing``)
finds no miss: setup +21.3 ps and hold +3.7 ps on ``release_1_0``. The
summed drop of both levels is 2.64% on VDD and 2.18% on VSS against 3%
(``make slice-check``).

16.7 Known risks as built
-------------------------

Three risks were named before layout: the collar muxes on the 256-bit RAM
inputs in the partition's slice channels, the read pipeline across both
levels, and the reclaim read-modify-writes against the writer's entry
writes on the page-table RAMs. Their state in the routed partition of flow
run ``bank_route_1`` and the routed top of flow run ``pbuf_top_eco_1`` is
given below.

The timing figures come from ``flow/scripts/risk_timing.tcl``, one OpenSTA
session per level, mode and corner on the final netlists and extracted
parasitics of both levels' whole sign-off runs, with the ``func``
constraints, propagated clocks and 5% OCV. The partition is timed alone
with its own constraints, the top alone through the partition's Liberty
view, and the slice flat as ``make flat-timing`` reads it. Each figure is
the worst slack over the endpoints named, setup at SS and hold at FF, in
ps. The cell and wire figures come from ``flow/scripts/risk_density.py`` on
the final databases of the same runs. Paths that touch a RAM rest on its
typical-only model and are estimates. The figures can be made again on a
later build with the following commands.

.. code-block:: text

   RISK_LEVEL=bank RISK_MODE=func RISK_CORNER=SS RISK_REPORT=bank_SS.txt \
     sta -no_init -exit flow/scripts/risk_timing.tcl
   openroad -python -exit flow/scripts/risk_density.py bank \
     build/flow/pbuf_bank/results/asap7/pbuf_bank/base/6_final.odb bank_density.txt

``RISK_LEVEL`` is ``bank``, ``top`` or ``flat``, and the density script
takes ``top`` with the top's ECO database.

16.7.1 Collar muxes in the slice channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank RAM input passes one collar select. The partition's worst setup
path, as its sign-off run reports it, ends at a RAM write data pin and starts at the
collar select register ``mbist_run_q``, whose buffer tree reaches the
collar selects of all 592 address, enable and data pins of the eight RAMs.
The MBIST logic is that register and the partition's controller
(``u_mbist``). The worst functional path
is the read address, from the input register ``rq_page_q`` through the
queue-or-bypass select and the row address select to ``addr_in``. The worst
slack at the RAM pins (``addr_in``, ``ce_in`` and ``we_in``, and ``wd_in``
for write data) is given in the following table, with the pins of one
partition.

========================================= ==== =============== ===============
Endpoints                                 Pins Partition alone Flat
========================================= ==== =============== ===============
RAM address and enables                   80   +152.0, +54.6   +156.3, +55.6
RAM write data                            512  +145.8, +34.6   +150.2, +34.6
RAM inputs, paths from the MBIST logic    592  +145.8, +54.6   +150.2, +55.6
RAM inputs, paths from functional logic   592  +152.0, +34.6   +156.3, +34.6
Read data register from the RAM read data 256  +557.4, +169.0  +568.4, +179.9
========================================= ==== =============== ===============

The worst hold at the RAM pins, +34.6 ps, is on write data from a
holding-buffer entry register. The RAM clock pins are fed ahead of the
registers (section 16.4), which keeps these hold margins without delay
cells.

The cell area and routed wire in each region of the partition are given in
the following table. Placeable area leaves out the 2 um macro halos, and
the cell area counts taps and leaves out fill. Wire use is the routed
signal wire over the tracks of the region between the macro faces, with the
power straps not counted, which take about a quarter of the M5 tracks
(section 12.1).

============================= ========= ========= =========== ====== ====== =============
Region                        Placeable Cell area Utilization M3 use M5 use Scan and BIST
                              (um2)     (um2)                               wire, worst
                                                                            layer
============================= ========= ========= =========== ====== ====== =============
Channel, slice 0 (lower west) 336.3     204.4     60.8%       50.2%  44.2%  2.5% of M3
Channel, slice 1 (lower east) 336.3     196.3     58.3%       50.0%  45.2%  2.3% of M3
Channel, slice 2 (upper west) 336.3     184.3     54.8%       39.2%  19.0%  2.0% of M3
Channel, slice 3 (upper east) 336.3     175.9     52.3%       37.0%  20.5%  1.7% of M3
Port-edge strip               2,908.8   1,828.0   62.8%       33.8%  15.4%  2.5% of M3
============================= ========= ========= =========== ====== ====== =============

Of the 592 cells that drive the RAM input pins, which are the collar
selects or cells that absorbed them, 590 lie in the four channels and one
in the strip. Each channel also holds 72 to 83 um2 of holding-buffer cells
(``u_hold``), and in all 82 to 91 um2 of synthesized logic without a unit
name and 13 to 24 um2 of repeaters. The channels are less dense than the
strip, where the request queues lie. The lower channels, which lie between
the upper RAMs and the strip, carry the most wire, so their M3 and M5 are
the busiest tracks of the partition, and with the straps about 70% of their
M5 tracks are taken. Global routing of flow run
``bank_route_1`` needed three extra iterations and ended without overflow,
at 54.4% of the derated M3 resources over the whole partition. The flow
wrote no congestion report by region, so the congestion of the channels
alone was not measured in global routing.

16.7.2 Read pipeline
~~~~~~~~~~~~~~~~~~~~

The read latency is six cycles (bench run ``latency``), one below the limit
of seven, and no seventh stage was added. The register stages of section 8
and their worst slack at each level are given in the following table, as
setup at SS and hold at FF. The top alone sees the partition only through
its Liberty view, so stages 3 and 4 are timed in the partition alone and
flat. The partition alone times its ports against the 600 ps budget of the
top.

===== ========= =========================================== ===== =============== ============== ==============
Stage Level     Registers                                   Count Partition alone Top alone      Flat
===== ========= =========================================== ===== =============== ============== ==============
0     top       ``u_xbar.g_request[g].u_request``           144   not in level    +63.3, +3.9    +67.4, +4.4
                ``head_*`` and ``skid_*``
1     top       ``u_xbar.u_scheduler`` ``bk_rq_*`` and      268   not in level    +167.9, +35.8  +167.9, +35.8
                ``bk_gnt_*``
2     partition ``rq_valid_q``, ``rq_page_q``,              268   +147.5, +10.9   +499.7, +27.4  +407.3, +18.0
                ``rq_tag_q``, ``gnt_valid_q``,                                    at the pins
                ``gnt_group_q``
3     partition RAM ``addr_in``, ``ce_in``, ``we_in``       320   +152.0, +54.6   not in level   +156.3, +55.6
3     partition ``access_valid``, ``take_row``,             64    +344.8, +34.1   not in level   +344.8, +34.1
                ``access_group``, ``access_tag``,
                ``u_hold.forward_select``,
                ``u_hold.forward_valid``
4     partition ``rd_data``, ``rd_valid``, ``rd_group``,    1,060 +233.3, +28.9   not in level   +237.6, +28.9
                ``rd_tag``
5     top       ``u_xbar.g_return[g].u_return``             1,052 +217.1, +29.0   +253.1, +20.2  +253.1, +13.6
                ``rd_data``, ``rd_valid``, ``rd_tag``             at the outputs
6     outside   Ports ``rd_valid``, ``rd_data``,            1,052 not in level    +167.9, +40.0  +163.8, +39.5
                ``rd_tag`` (550 ps budget)
===== ========= =========================================== ===== =============== ============== ==============

Counts are for the four partitions together. The tightest stage is stage
0, which the 500 ps budget of ``req_*`` sets: setup +63.3 ps into a
``head_bank`` register, and hold +3.9 ps (+4.4 ps flat) into a
``skid_page`` register from ``req_page[1]`` at the zero minimum input delay.
The partition's placement leaves its own stages at least +147.5 ps of setup
alone, and the two crossings keep +407.3 ps (stage 2) and +253.1 ps (stage
5) flat. Flat timing reads the request crossing 92.4 ps tighter than the top
alone does through the partition view, on the same path from
``bk_rq_page[87]`` into ``u_bank2``, and the return crossing's hold 6.6 ps
tighter. How much of these differences comes from the view's check arcs,
which carry no derate, was not measured.

16.7.3 Reclaim against the writer on the page-table RAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rates that the page-table budget of section 6 allows were measured as
given in the following table. The workload run sends packets of 4 to 16
cells with three copies, the reclaim run releases a burst of span records
with ingress idle, and the short run sends single-cell packets, whose
stated rates are 400 cells written and 1,200 read per 1,000 cycles.

============================================================ =============================== ======================
Figure                                                       Measured                        Run
============================================================ =============================== ======================
Cells written and read per 1,000 cycles, workload            1,000 and 3,000                 bench run ``workload``
Pages freed per 1,000 cycles, reclaim burst                  1,693 (limit 1,000)             bench run ``reclaim``
Pages freed per 1,000 cycles, four-page and one-page packets 1,644 and about 500             reclaim unit bench
Cells written and read per 1,000 cycles, single-cell packets 573 and 1,734                   bench run ``short``
Pages written near full, single-cell packets                 717 in 1,500 cycles, 64 free    bench run ``short``
============================================================ =============================== ======================

Release 1.0 counts no reclaim request that the writer refuses, so its runs
did not measure the share of page-table cycles lost to conflicts. Release
1.1 measures it with ``REFUSED`` and with the bench figure
``refused_per_kcycle`` (section 17.4). In the workload run of the patched
top-level bench, a lane is refused in 38 of every 1,000 cycles. The worst slack of the paths around
the page-table RAMs is given in the following table, for the top alone.
Flat timing gives the same figures, because every path lies in the top.
The lane request registers are ``rc_*`` and ``request_*``, and the read and
write-queue registers ``read_*``, ``held_*`` and ``push_*``, all in
``u_reclaim.u_walk.g_lane[m].u_lane``.

======================================================== ===== ============== ==========================================
Endpoints                                                Pins  Setup, hold    Worst path
======================================================== ===== ============== ==========================================
Page-table RAM address and enables                       20    +274.3, +18.9  Setup from the BIST run state
                                                                              ``u_mbist.run`` to ``ce_in``
Page-table RAM write data                                64    +276.6, +17.3  Setup from the writer's ``ptw_page``
Page-table RAM inputs, paths from the BIST controller    84    +274.3, +24.1
Page-table RAM inputs, paths from functional logic       84    +276.6, +17.3  Hold from a lane's ``rc_wentry``
Lane request registers                                   100   +170.9, +15.7
Lane read and write-queue registers                      192   +88.9, +12.5   Setup from ``rc_page`` through the
                                                                              allocated map to ``read_allocated``
Lane registers, paths from the page-table RAM read data  370   +185.4, +163.6
Lane registers, paths from the writer's entry write      370   +212.7, +82.4  Setup from ``ptw_valid`` through the
                                                                              refusal to the request register
Writer page-table registers (``u_writer.ptw_*``)         20    +151.2, +21.1
Lane scan inputs (SI)                                    370   +741.2, +3.5   Hold from ``held_entry[26]`` to
                                                                              ``held_entry[24]``
======================================================== ===== ============== ==========================================

The read-modify-write paths keep at least +88.9 ps of setup, and the
writer's win over reclaim, which reaches the lane's request register and
write queue through the grant, keeps +212.7 ps. The tightest figure is hold
on the lanes' scan hops, +3.5 ps at FF, in ``func`` as in ``shift``, which
is the second-worst hold endpoint of the top after the +2.1 ps of a
span-log input.

The 10 um band on the pin side (west) of each page-table RAM was measured
on the top's final database. Beside RAM 0 it holds 165.8 um2 of cells at
50.7% utilization, against 19.5% beside RAM 1 and 25.1% over the top region
less its macros. Of that area, 35.6 um2 are reclaim cells, 10.7 um2 writer
cells and 5.8 um2 MBIST controller cells, and the rest is synthesized logic
and repeaters without a unit name. Its routed wire takes 48.3% of the M3
tracks, against 27.7% over the top region, and scan and BIST nets take 1.3%
and 2.3% of those tracks. Of the 84 cells that drive the page-table RAM
inputs, 52 lie in the band beside RAM 0 and 31 in the band beside RAM 1.
Scan and BIST nets are thus a small part of the routing beside the
page-table RAMs.

16.8 Not yet measured
---------------------

The items in the following table are open or known to be weak.

================================ ====================================================================
Item                             State
================================ ====================================================================
ECO routing                      The router's internal cause of DRT-1231 on some scan pins, when it
                                 repairs wires loaded from a routed database, was not found. The ECO
                                 stage routes the nets of the known pins afresh and learns new ones by
                                 attempt (runs/pbuf_top_eco_3.rst); release 1.3's round routed in
                                 its fourth attempt. The router changed 368 kept nets in repairing
                                 loaded wires; they are counted by length, not compared shape by
                                 shape.
Top hold margin                  Hold is met by 5.1 ps at the fast corner (5.1 ps flat) on release
                                 1.3's top (``pbuf_top_release13_2``), by 5.9 ps on release 1.2's,
                                 and was met by 3.7 ps on ``release_1_0``, where the route took 1.3
                                 ps of the ECO's 5 ps margin. The clock-arrival causes of runs/pbuf_top_eco_2.rst,
                                 section 3, were not removed.
Partition clock feed             The tree hangs each partition's clock buffer on a register-tree net
                                 chosen by an estimate of 0.1 ps/um, which was far short on release
                                 1.2's top (section 18.4); a second ECO round mended the slew that
                                 followed. The estimate itself is unchanged. Release 1.3's tree hung
                                 partition 1's buffer alone on one net and the other three on the
                                 root net, within the slew limit.
Spare cells                      The flow places no spare cells in the top region. Every later change
                                 of the logic, releases 1.1 to 1.3 and release 1.3's collar edit
                                 included, therefore needs new base layers (a change of the cell
                                 layers, not metal only).
Collar mapping                   Synthesis may merge a collar select into the logic around it. On
                                 release 1.3's top it mapped one as three gate levels by the count
                                 of section 9.1, and a netlist edit mended it (section 19.4). No
                                 constraint of the flow keeps a collar select as one mux, so a new
                                 synthesis can do the same; the collar check finds it.
Top slew margin                  The worst slew on release 1.3's top is 317.8 ps against 320 ps at
                                 the slow corner, on a write-data buffer that the ECO round added;
                                 the Vt stage mends only pins over the limit.
One-cell rate from skew 40       The stated 400 cells written per 1,000 cycles is missed at skews of
                                 40 to 64 cycles, where 293 to 478 were measured over 240 seeds at
                                 each skew, and the slice is stated at 280 there (section 6.2). At
                                 skew 64, 73 of the 240 runs fell below 400. In the slow runs the
                                 span logs stay full, the records of one packet reach the batch table
                                 more than a window apart, and the page table's budget of section
                                 6.1 is exceeded.
Credit waits not bounded         No credit wait was seen in the rate sweep of section 19.3, but the
                                 row alternation of section 2.1 gives no bound. A run of reads on
                                 one row of a bank that outlasts its four holding-buffer entries
                                 still stalls the writer (section 2.2).
Row rate bench input             The input of run ``row_rate``'s first phase (four-cell packets at
                                 skew 0) gives exactly 1,000 cells per 1,000 cycles on release 1.1's
                                 RTL as well. Only the second phase, whose free list is first
                                 ordered by row, fails on release 1.1.
Fallback pages                   No run checks the page that the fallback to the other row hands
                                 out. ``near_empty`` reaches the longest-queue fallback four times,
                                 each with one queue holding pages, and checks the pages handed out.
Free-list mutant 102             Survives release 1.2's bench; no run fills one queue's combining
                                 register to eight pages (section 18.3).
================================ ====================================================================

17 Release 1.1
==============

Release 1.1 adds one read-only APB counter, ``REFUSED`` at offset 0x024, to
the signed-off slice of release 1.0. It is made as a functional ECO on the
released top database. The partitions are unchanged and keep the sign-off,
views and databases of release 1.0.

17.1 Reason
-----------

The third known risk of the requirements is the contention between the
reclaim read-modify-writes and the writer's entry writes on the single-port
page-table RAMs. The writer wins every conflict, and a refused lane request
retries unchanged (section 2.5). Release 1.0 counts no refusals, and its
verification results state that the share of page-table cycles that
reclaim loses to the writer was not measured (section 16.7.3). Bring-up
needs that share to set ``BATCH_WINDOW`` and to judge a packet mix, so
release 1.1 makes it readable over APB.

17.2 Change
-----------

The register is specified in the Apricot-PBUF Interface Specification,
section 9. The count lives in ``clk`` beside ``DROPPED`` (section 2.5) and
crosses to ``pclk`` in the status snapshot (section 2.8). The changes of
the RTL patch are given in the following table.

========================== ==================================================================
Module                     Change
========================== ==================================================================
``pbuf_reclaim``           Registered OR of the two lanes' refusals (``refusal_seen``) and the
                           32-bit count ``refused``, both cleared by the core reset
``pbuf_apb_core``          Status snapshot of 74 bits, with ``refused`` in bits 73:42
``pbuf_apb_regs``          32-bit ``pclk`` copy ``refused``, loaded with the other status
                           copies, and the read decode of 0x024
``pbuf_apb``, ``pbuf_top`` ``refused`` carried from the reclaim engine to the APB block
========================== ==================================================================

The patch adds 97 flops to the RTL, which are the refusal register and the
count in the reclaim engine (1 + 32), the new snapshot bits (32) and the
``pclk`` copy (32).

17.3 Implementation
-------------------

The RTL and testbench of release 1.0 stay as released, so that make still
rebuilds its database. The patches of release 1.1 lie in ``eco/refused/``,
and make applies them to a copy of ``rtl/`` and ``tb/`` under
``build/eco/refused/src``. A patch that does not apply exactly fails the
build.

The patched top is synthesized with the release's top settings and
partition views. A script then copies the new and changed registers and
their fan-in cones from that netlist into a copy of the released routed top
database, as the flow variant ``refused``. Register names are kept, so that
equivalence can match them, and no tool computes the patch. Decoding 0x024
changes the next state of ``prdata`` and ``pslverr``, so their read-decode
cones are replaced, and the script removes the cells of the replaced cones
that are left without load.

The steps on the database follow these rules.

* New cells are placed in the free top region beside the logic that they
  join, which is the reclaim lanes and the APB block. Each cell takes the
  nearest 5 um square of the rows whose cell area stays within the top's
  placement density of 0.50, so that the new cones do not crowd one spot.
  Every start cell is locked during legalization, so none moves.
* New flops are scan flops in the top's chains. The ``pclk`` flops join the
  chain that holds the ``pclk`` flops (``scan_in[35]``), after its lockup
  latch ``scan_lockup_3``. Each chain stays within 10% of the top mean.
* New clock sinks hang on existing leaf buffers of their own clock's tree.
* Routing is incremental. Only the changed nets and the nets that the
  router needs are routed, and every other wire is kept.

The chain balance holds in any split of the new flops. Even if all 97
joined one chain of 876 flops, it would hold 973 against a new mean of
(7,001 + 97) / 8 = 887.3 flops, which is 9.7% above the mean.

The ECO has its own sign-off configuration,
``signoff/pbuf_top_refused.toml``, at the locked top limits of release 1.0.
It shares the top's settings with the configuration of release 1.0 and adds
the items in the following table.

=============== =====================================================================
Item            Content
=============== =====================================================================
Equivalence     Against the resynthesized patched netlist
``[frozen]``    Ports, pins, pin order, outline, placement and clock tree of the
                released top database, apart from the new registers (the new clock
                sinks) and the removed cells of the replaced cones, each group listed
                with its reason; the other new cells change none of these
Goals           No start cell moved and cells removed only from the replaced fan-in
                cones of changed registers, with the cells added, the cells removed
                and the nets rerouted recorded
Crossing        The snapshot into the ``pclk`` copy of ``REFUSED``, qualified by the
                synchronized acknowledge toggle
=============== =====================================================================

Both releases build from one checkout. ``make signoff`` rebuilds release
1.0 and runs its sign-off as before, synthesizes the patched top beside the
top flow, and takes the released top through the ECO. It then runs the
sign-off of release 1.1 and the project's own checks on the ECO's database,
which are the chain report and scan shift of all 40 chains, flat timing,
the summed drop and Vt mix, the collar check and MBIST with planted faults.

17.4 Verification
-----------------

The patched top-level testbench checks ``REFUSED`` at the ports. It reads
0x024 without an error and 0x028 with one, shows that a write to 0x024
changes nothing, and checks the register under each reset alone, with a
read in the first cycle after the reset ends, and across MBIST runs on an
idle slice and in mid-traffic, against the rule for ``DROPPED``. It also
checks the bounds that the ports give. The count never falls, rises by at
most one a cycle, never by more than the page-table entries that the
writer can have written in the interval (allowing 74 cycles for the
snapshot's age and the registered refusal), and not at all while the
writer writes nothing. In the near-full phases of run ``short`` it must
rise by at least a quarter of the pages written, which is a bench
expectation from the page-table budget and not a rule of this
specification. The workload run prints ``FIGURE refused_per_kcycle``,
which no limit bounds.

The top-level testbench cannot see a lane's request, because it also runs
on the flat netlist. The exact comparison is therefore made by a bench of
its own, ``tb/pbuf_refused_tb.sv`` (``make refused-extra-bench``), which
counts the cycles with a lane request and no grant at the top's page-table
ports and compares ``REFUSED``, read over APB, with that count after
workload, short-packet and near-full traffic, after each reset alone, and
across MBIST. It asserts that no two lanes are refused in one cycle, and
shows wrapping at full width by preloading the count at 0xFFFF_FFC0. This
bench reaches inside the top, which the mutant check of the sign-off
command flattens, so it is run by make and counts for neither the
coverage nor the mutant figures.

The results on the patched RTL are given in the following table.

================================ ================================== =================================
Check                            Result                             Run
================================ ================================== =================================
Top-level bench, 12 runs         every run passes, every 1.0        ``make refused-bench``
                                 figure unchanged
``refused_per_kcycle``           38 in the workload run             ``make refused-bench``
Exact bench, 6 runs              every run passes                   ``make refused-extra-bench``
Bad counters                     a counter of requests and a        ``make refused-extra-bench-tests``
                                 saturating counter both fail
Coverage, lines and branches     100% and 99.1%                     ``signoff/pbuf_top_refused.toml``
Mutants, all and control         28 of 30 and 18 of 20              ``signoff/pbuf_top_refused.toml``
================================ ================================== =================================

Only one mutant of the default draw lies in the new logic (bit 32 of the
snapshot stuck at 1), and run ``near_empty`` catches it. The survivors are
those of release 1.0 (section 16.3). A counter that adds both lanes'
refusals instead of their OR behaves exactly as the design, because two
lanes are never refused together (design review row E2), so no test can
tell them apart. The top-level bench does not see wrapping, saturation or
a stuck count bit above about bit 11, because its counts stay below 4,096.
These are found only by the exact bench, which a release does not count.

17.5 Implementation results
---------------------------

The ECO on the released top database added 542 cells (97 flops, 424 cone
cells, 7 input and scan enable buffers and 14 repair buffers) and removed
the 137 cells of the replaced cones. No start cell moved or changed size.
The new cells were spread to 5 um squares within the placement density of
0.50, at most 19.5 um from the mean place of their neighbours. The
incremental route drew 983 nets afresh, kept the wires of 53,343 nets and
ended at 0 router markers, and the sign-off command counts 1,559 nets whose
wires differ from the released database. The results on the ECO's
database are given in the following table (run record refused_eco_2 and
the release 1.1 record).

================================ ====================== ======================
Figure                           Release 1.0            Release 1.1
================================ ====================== ======================
Setup slack, slow corner         +26.3 ps               +26.4 ps
Hold slack, fast corner          +3.7 ps                +3.9 ps
Flat timing, setup and hold      +21.3 ps, +3.7 ps      +20.2 ps, +3.9 ps
Placed cells, cell area          52,414, 7,204.0 um2    52,819, 7,269.8 um2
Power, workload run              284.5 mW               284.6 mW
Static IR drop, top              2.42%                  2.42%
Summed IR drop, VDD and VSS      2.641%, 2.184%         2.641%, 2.184%
SLVT share, top and slice        8.69%, 7.72%           8.71%, 7.73%
Top scan chains                  875 to 876 flops       875 to 930 flops
Scan shift, 40 chains            1,132 cycles           1,186 cycles
Collar check, MBIST faults       0 misses, 16 of 16     0 misses, 16 of 16
================================ ====================== ======================

The worst setup path is the same in both releases, from
``u_reclaim.check_head[10]`` to ``u_reclaim.bad_total[0]``, so the new count
did not become the worst path. Flat timing lost 1.1 ps on its worst path,
from ``scan_in[1]`` to the partition's ``wr_data_q[153]``, through the same
cells. The port's input delay counts from the clock arrival of the
register nearest the mean arrival, and the new clock sinks moved that
reference 3.7 ps later; the data path's buffers took 1.0 ps more, on wire
loads up to 0.6 fF larger; the capture clock came 3.6 ps later.

18 Release 1.2
==============

Release 1.2 mends two functional faults of release 1.1 and one of the
project's own checks. The RTL changes only in the top, and the top is laid
out anew by the release 1.0 top flow on the released partition, whose
sign-off, views and databases are those of release 1.0.

18.1 Reason
-----------

The faults are given in the following table.

============================ ====================================================================
Fault                        Cause
============================ ====================================================================
Writer below one cell per    With four-cell packets all pages came from one free-list queue, and
cycle with three copies      reclaim could put pages of one row next to each other in it. The
                             three copies' reads of a page and the writes of the next page then
                             used one single-port row in every cycle, the holding buffer could not
                             drain, and the writer waited for credits (997 to 999.8 cells per
                             1,000 cycles).
Free-list queues newest      A queue whose region and head were empty was served from the newest
first                        page of its combining register, and a push could pass pages waiting
                             there.
Flat timing derate           Flat timing read the top's constraints alone, so the partitions'
                             ``fakeram_256x64`` got the 5% of every cell in place of its 10%.
============================ ====================================================================

The row rule of release 1.2 mends the first fault for four-cell packets
only. Five-cell packets still lost cells to credit waits, and release 1.3
replaces the rule (section 19).

18.2 Change
-----------

The changes of the RTL patch are given in the following table.

========================== ==================================================================
Module                     Change
========================== ==================================================================
``pbuf_writer``            Row register ``last_row``; the page is taken from queue
                           {not ``last_row``, P[1:0]}, then {``last_row``, P[1:0]}, then the
                           longest queue (replaced in release 1.3, section 19.2)
``pbuf_free_list``         Eight queues by P[2:0], regions of 16 words, round-robin over eight
                           queues and a three-level longest-queue choice
``pbuf_free_list_queue``   The combining register is a ring read from its oldest slot, by the
                           bypass and by the word write, and its oldest page goes ahead of a
                           push
``pbuf_pkg``, ``pbuf_top`` ``FL_QUEUES`` of 8 and the wider free-list nets
========================== ==================================================================

Flat timing reads ``flow/sdc/pbuf_top_flat.sdc`` after the top's
constraints. It gives ``fakeram_256x64`` its 10% derate and fails when no
such cell is loaded.

18.3 Verification
-----------------

The testbench patch adds three runs and one check to every run, in the
following table. Each is seen to fail on the RTL of release 1.1
(``make release12-bench-tests``).

================ ========================================================================
Run or check     Content
================ ========================================================================
``row_rate``     Four-cell packets at skew 0, and packets of 4 to 16 cells at skew 64
                 on a free list first ordered by row, each counted exactly over 20,000
                 cycles from cycle 3,000: 20,000 cells accepted and 60,000 read
``free_order``   Pages freed into the otherwise empty queues 0 and 4 in known orders,
                 including pages freed behind a waiting page and through the region,
                 each page handed out checked against the order freed
``short_skew``   One-cell packets with three copies at skew 64 (section 6.2)
``in_ready``     Every run checks that ``in_ready`` is 1 from the 142nd rising edge of
                 ``clk`` at which ``rst_n`` is 1
================ ========================================================================

The bench keeps twelve runs, so the new runs follow ``five``, ``near_empty``
and ``short`` in the same simulation, after a new reset. ``near_empty``
expects release 1.2's page order, which release 1.3 changes (section 19.3).

The sign-off runs of ``signoff/pbuf_top_release12.toml`` drew the same
number of mutants as release 1.0's. With the extra benches they caught 29
of 30 and 17 of 20 (run record pbuf_top_release12_2), and at the release,
with the design-file benches alone, 28 of 30 and 17 of 20 (release_1_2),
with line and branch coverage of 100% and 98.9%, and 99.6% and 98.5% at
the release. The survivors are mutants 30, 94 and 98 of section 16.3,
mutant 23 at the release (caught by the fault bench outside it), and one
new survivor in the changed free-list queue, given in the following table.

========= ======= ======================================= ========================================
Level     Mutant  Change                                  Reason, not proven
========= ======= ======================================= ========================================
top       102     In queue 7, tail slot 6's load enable   Without a push the slot at the write
          control ``first_here`` ignores whether a page   pointer holds no page that is handed out,
                  is pushed                               and the next push loads it again, unless
                                                          the ring holds eight pages; whether any
                                                          run reaches eight was not measured
========= ======= ======================================= ========================================

No run was added for mutant 102 in this release; a run that fills one
queue's combining register to eight pages would test it.

18.4 Implementation results
---------------------------

The top is a new run of the release 1.0 top flow on the patched RTL, on
the released partition (``make release12-top``). Its route ended at 0
router violations, and two ECO rounds followed on the routed database. The
first is release 1.0's: slew repair, setup repair by resizing and hold
repair, timed with the extracted parasitics. The second, with the same
repairs, first gives the partition clock buffers of partitions 0 and 1 a
feed buffer of their own (flow/scripts/eco_partition_clock.tcl). The tree
had hung all four partition clock buffers on one net whose driver stands
149 um from the buffers of partitions 0 and 1, and its wire gave them up
to 329 ps of slew against the limit of 320. With the feed buffer the four
partitions' clock pins arrive within 68 ps of each other at the slow
corner, against 104 ps before, and every one arrives earlier, by 12 to 50
ps. The results on the second round's database are given in the
following table (run records pbuf_top_release12_2 and release_1_2, whose
figures are equal).

================================ ====================== ======================
Figure                           Release 1.1            Release 1.2
================================ ====================== ======================
Setup slack, slow corner         +26.4 ps               +10.7 ps
Hold slack, fast corner          +3.9 ps                +5.9 ps
Worst slew, slow corner          (not recorded)         292 ps, limit 320 ps
Clock latency, skew, slow        390 ps, 83 ps          383 ps, 90 ps
Placed cells, cell area          52,819, 7,269.8 um2    59,661, 8,172.2 um2
Power, workload run              284.6 mW               285.4 mW
Static IR drop, top              2.42%                  2.42%
Coverage, lines and branches     100% and 99.1%         100% and 98.9%
Mutants, all and control         28 of 30, 18 of 20     29 of 30, 17 of 20
``REFUSED`` per 1,000 cycles     38                     24
Flat timing, setup and hold      +20.2 ps, +3.9 ps      +10.7 ps, +5.9 ps
Summed IR drop, VDD and VSS      2.641%, 2.184%         2.641%, 2.185%
SLVT share, top and slice        8.71%, 7.73%           7.86%, 7.39%
Top scan chains                  875 to 930 flops       982 to 983 flops
Scan shift, 40 chains            1,186 cycles           1,239 cycles
Collar check, MBIST faults       0 misses, 16 of 16     0 misses, 16 of 16
================================ ====================== ======================

The worst setup path runs from ``u_reclaim.u_batch.count[1]`` to
``u_reclaim.head_known[3]``, in logic that release 1.2 does not change.
The cell area grew by 902 um2 (12%), from the four added free-list queues
with their head and tail slots and from the tree's hold buffers.
``REFUSED`` fell because consecutive pages now alternate page-table
macros. Flat timing's worst paths equal sign-off's. Its port budgets count
from the mean clock arrival of all the slice's registers, and the earlier
partition clocks brought that mean close to the top registers' own, which
sign-off uses. Its worst path inside a partition runs, as the partition's
own worst path does, from ``mbist_run_q`` to a RAM's write data input, at
+150.4 ps against +145.8 ps.

19 Release 1.3
==============

Release 1.3 changes the writer's row rule, so that the holding buffers
drain at full rate with packets of every length, and lists the one-cell
rate from a skew of 40 cycles as a miss, with the rate that the slice meets
there. The RTL changes only in the writer, and the top is laid out anew by
the release 1.0 top flow on the released partition, with one ECO round and
a Vt swap on the routed database (section 19.4).

19.1 Reason
-----------

Release 1.2 took each page on the row opposite to the page taken before. A
five-cell packet takes a four-cell page and a one-cell page, so the
four-cell pages of all packets lay on one row, and four of every five
cells, with their reads, used that row in every bank. A held write drains
only to the row that the cycle's read leaves free, so a run of reads on
that row used up a bank's four credits and stalled the writer. On release
1.2's RTL the run ``five_skew`` of section 19.3 accepts 19,964 cells in
20,000 cycles.

19.2 Change
-----------

The change of the RTL patch is given in the following table.

=============== ======================================================================
Module          Change
=============== ======================================================================
``pbuf_writer`` Row register ``bank_row``, one bit for each bank, which takes the row
                of every cell written to that bank. The page is taken from queue
                {not ``bank_row[c]``, P[1:0]}, then {``bank_row[c]``, P[1:0]}, then the
                longest queue, where c is the bank that takes its cell 0 (section 2.1)
=============== ======================================================================

Each bank's writes then alternate rows at any packet length, and its reads,
which follow its writes, alternate with them (section 2.2). For four-cell
packets the rule takes the same pages as release 1.2's, and one-cell packets
take the pages in order. The read pipeline, the holding buffer and the read
latency rules of the Apricot-PBUF Interface Specification, section 5.2, are
unchanged.

19.3 Verification
-----------------

The testbench patch adds one run and changes two, as given in the following
table. The two runs marked are seen to fail on the RTL of release 1.2
(``make release13-bench-tests``).

================ ========================================================================
Run              Content
================ ========================================================================
``five_skew``    Five-cell packets at one cell per cycle, three copies to three of the
                 four groups chosen at random, group g reading g x 64 / 3 cycles after
                 the page record. The copies are read in cell order, and then each read
                 takes one of the first four cells of the copy not yet read, at random.
                 Each window counts exactly the cells accepted over 20,000 cycles and
                 expects 20,000, with every read of them within 400 cycles. Fails on
                 release 1.2 with 19,964 cells
``near_empty``   Expects the page order of section 2.1, pages 0 to 511 in turn. Fails on
                 release 1.2, whose second page is page 5
``short_skew``   Held to 280 cells per 1,000 cycles, the rate of section 6.2, in place
                 of 310
================ ========================================================================

The bench runs ``five_skew`` after ``murphi``, after a new reset.
``five_skew`` takes the packet length, the skew and a free list first
ordered by row as plusargs, which two sweeps use. ``make
release13-rate-sweep`` runs it over packet lengths of 3, 4, 5, 6, 7, 8, 9, 12
and 16 cells and of 4 to 16 cells at random, skews of 0, 16, 32, 48, 56 and
64 cycles and seeds 1 to 8, on a free list in reset order and ordered by
row. All 960 runs passed, so each of their 1,920 windows accepted 20,000
cells in 20,000 cycles. ``make release13-short-sweep`` gives the one-cell
rates of section 6.2, which the following table lists by skew.

===== ==== ================= ===========
Skew  Runs Written per 1,000  Below 400
===== ==== ================= ===========
0     40   464 to 472        0
8     40   467 to 475        0
16    40   468 to 475        0
24    40   467 to 473        0
32    40   420 to 475        0
40    240  308 to 478        11
48    240  318 to 476        30
56    240  306 to 477        48
64    240  293 to 478        73
===== ==== ================= ===========

Every run met the floor of 280. The bench's own ``short_skew``, at seed 1,
writes 472 cells per 1,000 cycles.

19.4 Implementation results
---------------------------

The top is a new run of the release 1.0 top flow on the patched RTL, on
the released partition, followed by three stages on the routed database
(``make release13-top``). The route ended at 0 router violations.

- ECO round: release 1.0's round of slew repair, setup repair by resizing
  and hold repair, timed with the extracted parasitics. Release 1.2's
  second round is not run: its feed buffer serves two partition clock
  buffers on one row and one far net, and this tree hangs partition 1's
  buffer alone on one net and the other three on the root net, so that no
  two share both a row and a net, and their slews are within the limit.
- Vt swap (flow/scripts/eco_vt.tcl): each driver that the round left over
  the slew limit takes the same cell at the next faster Vt, whose
  footprint is the same, so no wire changes. One write-data buffer, whose
  net reaches all four partitions, read 325.7 ps against 320 ps and was
  swapped from LVT to SLVT.
- Collar edit (flow/scripts/eco_collar.tcl): synthesis had mapped the
  collar select of the free-list register file's read address bit 6 as a
  NOR2 and an AOI21, three gate levels by the count of section 9.1. The
  edit maps it as an AND2 and a NOR2, so the functional address crosses
  two NOR2s, and routes the five changed nets.

The results on the collar edit's database are given in the following
table (run records pbuf_top_release12_2 and pbuf_top_release13_2).

================================ ====================== ======================
Figure                           Release 1.2            Release 1.3
================================ ====================== ======================
Setup slack, slow corner         +10.7 ps               +9.0 ps
Hold slack, fast corner          +5.9 ps                +5.1 ps
Worst slew, slow corner          292 ps, limit 320 ps   318 ps, limit 320 ps
Clock latency, skew, slow        383 ps, 90 ps          394 ps, 78 ps
Placed cells, cell area          59,661, 8,172.2 um2    57,873, 8,049.9 um2
Power, workload run              285.4 mW               285.3 mW
Static IR drop, top              2.42%                  2.42%
Coverage, lines and branches     100% and 98.9%         100% and 98.9%
Mutants, all and control         29 of 30, 17 of 20     29 of 30, 17 of 20
``REFUSED`` per 1,000 cycles     24                     33
Flat timing, setup and hold      +10.7 ps, +5.9 ps      +9.0 ps, +5.1 ps
Summed IR drop, VDD and VSS      2.641%, 2.185%         2.641%, 2.185%
SLVT share, top and slice        7.86%, 7.39%           8.37%, 7.62%
Top scan chains                  982 to 983 flops       983 to 984 flops
Scan shift, 40 chains            1,239 cycles           1,240 cycles
Collar check, MBIST faults       0 misses, 16 of 16     0 misses, 16 of 16
================================ ====================== ======================

The worst setup path runs from ``u_reclaim.slot_read[1]`` to
``u_reclaim.head_known[1]``, and the worst hold path lies in the free list,
in logic that release 1.3 does not change. The worst slew, 317.8 ps, is at
another write-data buffer of the ECO round. ``REFUSED`` rose from 24 to 33
cycles per 1,000 in the workload run; the cause was not investigated. Flat
timing's worst setup and fast-corner hold paths equal sign-off's.

