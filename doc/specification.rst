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
figures are given in the following table.

============== ======================================================
Item           Value
============== ======================================================
Main clock     ``clk``, 1.0 GHz at SS, 0.63 V, 100 C
APB clock      ``pclk``, 100 MHz, asynchronous to ``clk``
Storage        512 pages of four 256-bit cells (64 KiB)
Write rate     one cell per cycle
Read rate      up to three cells per cycle over four egress groups
Reclaim peak   one page per cycle with ingress idle
Read latency   six cycles without contention
Macros         39, of which 32 are in the partitions and 7 at the top
Standard cells about 101,000 (planned)
Die            about 196 x 392 um (derived)
============== ======================================================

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
Reclaim engine top           Batch table, page-table scheduling, allocated map and free-list
                             push
Page table     top           Link, replication count, drained sum and last-page flag of each
                             page
Free list      top           Four queues of page IDs in one macro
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

The writer accepts one cell per cycle on the west edge through a skid buffer.
It holds a prefetched next-page ID, so that the link of a page is known
before the page is full. For each page it takes an ID from the free list and
writes cell k of page P to bank (k + P[1:0]) mod 4. Each bank can hold four
writes that it has not yet drained, and the writer counts them with four
credits per bank, one returned with each ``wr_credit`` pulse.

The page-table entry of a page is written when the page's last cell is
accepted, which is its fourth cell or the cell with EOP. Writing it then,
and not when the page starts, lets the writer set the last-page flag on the
final page of a packet. After the entry is written and the page's cells have
been passed to their banks, the writer sends the page's record to the queue
manager. It costs one page-table write per page.

Each new page is taken from the free-list queue that places cell 0 in the
bank after the bank of the previous cell written. When that queue is empty,
the writer takes the longest queue, and the lowest queue number on a tie.
After a core reset the first page comes from queue 0. This rule rotates
writes through the banks at any packet length, so that short packets do not
pile their cells and their reads into one bank.

A packet with a replication count of 0 is accepted cell by cell and
discarded. It allocates no page, sends no record and increments
``DISCARDED`` once.

2.2 Bank partition
------------------

Bank partition b holds, for each page, the cell that the address map places
in bank b. It stores them as 512 words of 256 bits in eight
``fakeram_256x64`` macros. Row P[2] selects one of two rows of four macros,
and macro s of a row holds bits [64s+63:64s] of the cell. All inputs are
registered on entry and all outputs come from flops.

Writes enter a four-entry holding buffer, which accepts one write per cycle.
An entry drains to its row in a cycle in which that row is not read, and each
drained entry sends one ``wr_credit`` pulse to the writer. A read takes
priority over a drain on the same row, and a read of a page whose cell is
still in the buffer is given the held data.

Four read request queues, one per egress group, hold the page and tag of each
request. Each is ``REQ_QUEUE_DEPTH`` entries deep. In each cycle the bank reads
the queue that the top grants, or takes the arriving request directly when
that queue is empty, and captures the data of the selected row in the read
data register together with group and tag.

``REQ_QUEUE_DEPTH`` is the sizing parameter of the partition. It is 16 until
trial synthesis sets it between 8 and 24. It is a package constant in
``pbuf_pkg``, because the top's scheduler counts the same queues and a
hardened partition takes no parameter override.

2.3 Read crossbar
-----------------

The crossbar registers each group's request at the east edge and routes it to
bank (cell + page[1:0]) mod 4. Its scheduler keeps a count of each (bank,
group) queue and grants at most one group per bank and one bank per group in
each cycle. Returns therefore never collide at a data port, and the latency
of a request that meets no other request for its bank stays fixed. Return
multiplexers select each group's data, and the east-edge output registers
drive ``rd_valid``, ``rd_data`` and ``rd_tag``. The ready output of a group
comes from a flop and falls while one of the group's bank queues could
overflow, counting the requests in flight.

2.4 Span logs
-------------

Each egress group appends a span record (head page, page count) to its
log when a copy of a packet has been read out. The logs are four
``fakeregfile_32x46`` macros of 32 records, one per group. A group's
``span_ready`` is low while its log is full. Copies never touch the counts in
the page table, and only the reclaim engine acts on the records.

2.5 Reclaim engine
------------------

The reclaim engine drains the logs round-robin into the batch table of
section 7, which merges the records of one packet's copies into one span with
an increment. It walks each span through the page table, following the links,
for as many pages as the span's page count. Increments are summed per page in
a flop accumulator, and each page gets one read-modify-write per batch.

Each page-table macro is scheduled separately. In each cycle it performs its
pending reclaim write, or the read of any span in the batch whose next page
lies in it. The writer wins any conflict, and reclaim retries in the next
cycle in which the writer leaves the macro free. To avoid losing an
increment, a read of a page with a pending reclaim write waits or takes the
pending value.

A read-modify-write whose new sum reaches or passes the count writes nothing,
because the writer rewrites the whole entry when the page is used again. The
page is pushed to the free list after reclaim's last access to its entry. A
freeing write-back would otherwise be able to lose to the writer, retry after
the page had been reallocated, and overwrite the new entry.

A 512-bit allocated map is set when the writer allocates a page and cleared
when the page is freed. It guards against stale and wrong records as follows.

* A record whose head page is free, or whose page count is 0, is dropped.
* A walk that reaches a page with the last-page flag before its page count
  is used up credits the pages up to and including that page and stops there.
* Each such span increments ``DROPPED`` once. Records merged into one span
  count once.
* A record with too small a page count, or whose head is a middle page of a
  packet, is not detected.

2.6 Page table
--------------

The page table is two single-port ``fakeram7_256x32`` macros. The entry of
page P lies in macro P[2] at address {P[8:3], P[1:0]}. The writer writes
whole entries, and reclaim reads them and writes back the sum. The fields of
an entry are given in the following table.

===== ========= ================================================================
Bits  Field     Content
===== ========= ================================================================
8:0   ``link``  Next page of the packet, written from the writer's prefetched
                page ID
13:9  ``count`` Replication count of the packet, 1 to 31
18:14 ``sum``   Copies drained so far, written as 0 by the writer
19    ``last``  Set on the last page of the packet
31:20 unused    Written as 0
===== ========= ================================================================

2.7 Free list
-------------

The free list keeps four queues of page IDs, one for each value of P[1:0], in
one ``fakeregfile_128x64`` macro. Each queue owns a region of 32 words that
hold four IDs each in 16-bit slots, with a prefetch register at its head and
a combining register at its tail. A queue whose region is empty is served from
its combining register, so that a few freed pages are usable before a word is
complete. The free list accepts two freed pages in one cycle, one from each
page-table macro, also when both go to the same queue.

After a core reset the queues are filled with IDs 0 to 511, queue q receiving
q, q + 4, q + 8 and so on in order. The fill writes the 128 words at one word
per cycle, and ``in_ready`` rises about 130 cycles after the reset ends.

2.8 APB block
-------------

The APB block is an APB3 slave on ``pclk``. It holds ``CONFIG``, issues the
MBIST start command, and presents snapshots of the ``clk`` counters and the
MBIST status. Its registers are given in the Apricot-PBUF Interface
Specification, section 9.

2.9 Memories
------------

Each macro sits behind a wrapper that contains its MBIST collar. The
testbench uses behavioural models of all four macros, because the kit ships
no usable simulation model of the register files and its RAM models OR a
write into the old word. All of them have their pins on one long edge on M4 and blocks M1 to
M4. The macros are listed in the following table.

========== ====================== ============ ===== ========= ===================
Use        Kit macro              Size (um)    Count Level     Wrapper
========== ====================== ============ ===== ========= ===================
Bank data  ``fakeram_256x64``     16.72 x 42.0 32    partition ``pbuf_mem_256x64``
Page table ``fakeram7_256x32``    8.36 x 42.0  2     top       ``pbuf_mem_256x32``
Free list  ``fakeregfile_128x64`` 8.36 x 33.6  1     top       ``pbuf_mem_128x64``
Span log   ``fakeregfile_32x46``  6.08 x 16.8  4     top       ``pbuf_mem_32x46``
========== ====================== ============ ===== ========= ===================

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

Wide register groups with an enable are clocked through ``pbuf_clock_gate``,
a wrapper around ``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``. The
top clock tree starts at the centre of the top region and balances the
partitions' clock pins, allowing for their internal insertion delay, against
the top registers.

3.2 Clock-domain crossings
--------------------------

All crossings go through ``pbuf_sync`` stages. They are listed in the
following table.

====================== ======== ======== ================================================================
Signal                 From     To       Method
====================== ======== ======== ================================================================
MBIST start            ``pclk`` ``clk``  Command, discarded when it arrives while the core is in reset
``BATCH_WINDOW``       ``pclk`` ``clk``  Held value, taken over by a synchronized handshake
Run state (busy)       ``clk``  ``pclk`` Level through ``pbuf_sync``
Completion, fail bits  ``clk``  ``pclk`` Held in ``clk`` and latched in ``pclk`` on completion
Occupancy and counters ``clk``  ``pclk`` Snapshot by a synchronized handshake, at most 40 ``clk`` cycles
                                         old when read
====================== ======== ======== ================================================================

3.3 Resets
----------

Each domain has an active-low reset, ``rst_n`` for ``clk`` and
``presetn`` for ``pclk``. Each passes through a ``pbuf_reset_sync`` of two
stages, and the logic is reset synchronously from its output, because no
ASAP7 scan flop has an asynchronous reset. The clock must run while its reset
is held, for at least eight cycles of ``clk`` or four cycles of ``pclk``. The
partitions receive the synchronized core reset registered in the top and
registered again inside.

While the logic behind a port is in reset, that port accepts no transfer. The
ready outputs ``in_ready``, ``req_ready`` and ``span_ready`` are 0 while the
top or any partition is in reset, and ``in_ready`` stays 0 after it until the
free-list fill has ended. ``pready`` is 0 while the ``pclk`` domain is in
reset. The effect of each reset alone is given in the following table.

+-------------------+------------------------------------------+------------------------+--------------------------------+
| Reset             | Lost                                     | Kept                   | Ports                          |
+===================+==========================================+========================+================================+
| ``rst_n`` alone   | All ``clk`` state, which is the stored   | ``CONFIG``, MBIST done | ``in_ready``, ``req_ready``,   |
|                   | packets, free list, queues, holding      | and fail bits          | ``span_ready``, ``qm_valid``   |
|                   | buffers, outstanding reads, span logs,   |                        | and ``rd_valid`` are 0. APB    |
|                   | batch table, allocated map,              |                        | keeps working.                 |
|                   | ``OCCUPANCY``, ``DROPPED``,              |                        |                                |
|                   | ``DISCARDED`` and the MBIST run state    |                        |                                |
+-------------------+------------------------------------------+------------------------+--------------------------------+
| ``presetn`` alone | ``CONFIG``, which returns to 64, and the | All ``clk`` state,     | ``pready`` is 0. Traffic ports |
|                   | MBIST done and fail bits                 | traffic and a march in | keep working.                  |
|                   |                                          | progress               |                                |
+-------------------+------------------------------------------+------------------------+--------------------------------+

A span record that arrives after a core reset for a packet stored before it
names a free page and is dropped and counted. A record that arrives after
that page has been allocated again cannot be told apart from a valid one,
so the egress groups must not send records for packets stored before a core
reset.

4 Modes
=======

Three modes are signed off. They are listed in the following table.

========= =========== ============= ======= ======== ================================================================
Mode      ``scan_en`` ``test_mode`` ``clk`` ``pclk`` Behaviour
========= =========== ============= ======= ======== ================================================================
``func``  0           0             1.0 ns  10 ns    Normal traffic
``shift`` 1           1             10 ns   10 ns    Scan chains shift, both clocks from one tester waveform
``mbist`` 0           0             1.0 ns  10 ns    Run state set, ports closed, collars on the march after the
                                                     drain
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
Free-list queue    P[1:0]
================== ============================================

The page-table macro is selected by P[2] and not by P[0]. The writer steers
P[1:0] to rotate cells through the banks. With four-cell packets all pages
then come from one free-list queue and share P[1:0]. Bit 2 is not steered,
and the pages of any packet length spread over both page-table macros. The same choice
lets both macros free a page of one queue in the same cycle, which is why the
free list accepts two pushes into one queue.

6 Page-Table Budget
===================

The two single-port page-table macros together give two accesses per cycle.
A page costs one access from the writer and two for each read-modify-write
that reclaim makes on it, one per batch in which copies of its packet drain.
The read-modify-write that brings the sum to the count is a read alone,
because it writes nothing. The budget takes the load as evenly shared between
the macros, which holds on average because the writer does not steer P[2].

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
shorter packets are held to L/4 cells per cycle.

The sustained rates that follow from both bounds, for three copies at the
largest specified skew, are listed in the following table. Accesses per cycle
and spans per batch are given at one cell per cycle, and rates are in cells
per cycle. These figures are derived by hand and have not been measured.

============ ============== ================== =============== ========== =========
Packet cells Pages per cell Accesses per cycle Spans per batch Write rate Read rate
============ ============== ================== =============== ========== =========
1            1.00           4.0                128             0.25       0.75
2            0.50           2.0                64              0.50       1.50
3            0.33           1.3                43              0.75       2.25
4            0.25           1.0                32              1.00       3.00
5            0.40           1.6                26              1.00       3.00
8            0.25           1.0                16              1.00       3.00
16           0.25           1.0                8               1.00       3.00
============ ============== ================== =============== ========== =========

At each rate in the table the slice writes at most 0.25 packets per cycle,
and the span logs receive at most 0.75 records per cycle, which the reclaim
engine must drain. At a smaller skew more copies merge, and these rates are
then lower bounds. Full rate holds for packets of four cells or more. The
reclaim peak of one page every two cycles per macro, one page per cycle in
all, is reached with ingress idle. The throughput workload sends packets of 4 to 16 cells at one
cell per cycle, each with three copies to three of the four groups, and the
groups read as fast as the slice allows.

7 Batch Table
=============

The batch table holds the spans that reclaim walks. Its parameters are given
in the following table.

========================= ================================================================
Item                      Value
========================= ================================================================
Spans per batch           32
Batches                   2, one filling while the other is walked
Window                    ``BATCH_WINDOW`` in ``CONFIG``, 1 to 255 ``clk`` cycles, 64
                          after reset
Closing                   ``BATCH_WINDOW`` cycles after the batch's first record, or when
                          it holds 32 spans, whichever comes first
Merging                   A record joins the span with equal head page and equal page
                          count, and adds one to its increment
Drain order               Round-robin over the four span logs
Skew for the stated rates At most ``BATCH_WINDOW`` cycles between the first and the last
                          record of one packet
========================= ================================================================

A closed batch is walked while the other batch fills. If the filling batch
closes before the walk of the other has ended, it waits, and new records stay
in the span logs. A full log lowers ``span_ready`` of its group.

The closing rule bounds the number of batches that one packet's copies touch.
A packet's first record lands in a batch that opened at some time a and closes
at a + W. Any later record of that packet lands either there or in the next
batch, which opens at a + W or later and stays open for W cycles. Records that
arrive within W cycles of the first therefore fall in at most these two
batches, as long as neither closes early on its 32 spans.

8 Read Pipeline
===============

The read latency is six cycles without contention. A request accepted at edge
0 has its data sampled by the egress group at edge 6. The register stage that
ends each cycle is given in the following table.

==== ========= ================================================================
Edge Level     Register
==== ========= ================================================================
0    top       Request accepted into the group's east-edge input register
1    top       Scheduler output, request routed to its bank with the bank's
               grant
2    partition Partition input register
3    partition Queue or bypass, collar mux, macro address captured
4    partition Read data register, with holding-buffer forwarding
5    top       Return multiplexer and east-edge output register
6    outside   Data sampled by the egress group
==== ========= ================================================================

The latency stays within the limit of seven cycles with one stage to spare.
If placement shows that one top-partition crossing cannot close in one cycle,
a seventh stage may be added there, and this section and the Apricot-PBUF
Interface Specification will then state seven.

9 Memory BIST
=============

9.1 Collars and controllers
---------------------------

All 39 macros have a collar. A collar adds one mux level on the
address, data and enable pins and none on the read data. Its comparator checks
the read data against the expected background in the cycle of the access and
sets a sticky fail bit. The background is solid, with all bits of a word
equal to one data bit.

Five controllers run March C- in parallel. Each partition has a
controller over its eight macros, which share address and control. The top
controller tests the seven top macros, starts the four partition controllers
through ``mbist_run``, and collects their ``mbist_done`` and ``mbist_fail``.
The elements of March C- are listed in the following table. Each operation
takes one cycle, and a macro of N words takes about 10N cycles.

======= ====== ===============
Element Order  Operations
======= ====== ===============
1       either write 0
2       up     read 0, write 1
3       up     read 1, write 0
4       down   read 0, write 1
5       down   read 1, write 0
6       either read 0
======= ====== ===============

9.2 Run and state
-----------------

The run state lives in ``clk`` and is cleared by the core reset alone. Its
states are given in the following table.

===== ============================= =============== ========== ====
State Entered on                    Ports           Collars    busy
===== ============================= =============== ========== ====
Idle  core reset                    open once ready functional 0
Drain start taken in Idle or Done   closed          functional 1
March slice drained                 closed          test       1
Done  all five controllers finished closed          functional 0
===== ============================= =============== ========== ====

A write of 1 to the start bit is taken in Idle or Done while the core is out
of reset, and is ignored in Drain and March. A start that reaches ``clk``
while the core is in reset is discarded and not kept for later. A core reset
therefore never starts a run. The write clears done and the fail bits in ``pclk``
whether or not it is taken.

In Drain, ``in_ready``, ``req_ready`` and ``span_ready`` are 0. Work already
accepted is completed. Cells that have a page are written, and a page whose
last cell has been accepted has its entry written and its record sent.
Accepted reads return, accepted span records are processed, and the holding
buffers drain. Cells in the writer's skid buffer that would need a new page
are discarded, because waiting for a page could block the drain for good and
the march destroys the stored packets anyway. A page that is still incomplete
when the skid buffer is empty has no entry written and sends no record. Once
all units are idle, the collars switch and the march starts.

When all five controllers have finished, the collars return to their
functional inputs and the ports stay closed. The done bit and the 39 fail bits
are latched in ``pclk``. The stored packets are lost, and a core reset must
follow before traffic resumes.

The status bits follow these rules.

* Busy follows the run state through a synchronizer and falls on a core
  reset.
* Done and fail are latched in ``pclk`` when the march completes. They are
  kept through a core reset and cleared by ``presetn`` or by the next start
  write.
* A core reset during a run returns the slice to Idle. Done and fail keep the
  0 that the start write left.
* A ``presetn`` pulse during a run clears done and fail, and the run goes on.
  If ``presetn`` is asserted when the march completes, the completion is not
  recorded and done stays 0 until a later run completes.

9.3 Run time
------------

The 10,000-cycle limit applies to a run started on an idle slice, measured in
``clk`` cycles from the APB start write to the cycle in which done reads 1.
The estimate in the following table is derived by hand and has not been
measured.

=============================== ===========================
Step                            Cycles of ``clk``
=============================== ===========================
APB write and start crossing    about 25
Drain of an idle slice          about 10
March C- on the 256-word macros 2,560 and a few per element
Completion crossing to ``pclk`` about 30
Status read that sees done      about 20
Total                           about 2,650
=============================== ===========================

A run started in mid-traffic also waits for the drain, which depends on the
work accepted before the start.

10 Scan
=======

Flops are swapped to ``SDFH`` cells and stitched by location in the flow.
Each partition has eight chains and the top eight, which reach the 40 chain
pairs on the south edge. The chains and their pins are listed in the
following table.

=========== ====== ================== ===================
Level       Chains Scan inputs        Scan outputs
=========== ====== ================== ===================
``u_bank0`` 8      ``scan_in[7:0]``   ``scan_out[7:0]``
``u_bank1`` 8      ``scan_in[15:8]``  ``scan_out[15:8]``
``u_bank2`` 8      ``scan_in[23:16]`` ``scan_out[23:16]``
``u_bank3`` 8      ``scan_in[31:24]`` ``scan_out[31:24]``
top         8      ``scan_in[39:32]`` ``scan_out[39:32]``
=========== ====== ================== ===================

The chains follow these rules.

* Each chain is within 10% of the mean chain length of its level.
* A chain that passes from ``clk`` flops to ``pclk`` flops has a lockup latch
  at the crossing, because the two clock trees are not balanced in ``shift``.
* No chain ends on the first stage of a synchronizer. The first stage must
  drive only its second stage to keep its settling time, so the chain runs
  from the first stage straight into the second.
* The chains shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and
  clock gates are open while ``scan_en`` is 1.

In the RTL ``scan_out`` is tied low and ``scan_en`` reaches only the
clock-gate test enables, because the chains exist only after stitching. Chain
lengths follow from the flop count after synthesis and are given in the chain
report.

11 Floorplan
============

11.1 Outline
------------

The die is twice as tall as it is wide. The four partitions form a 2 x 2 array, and a
horizontal top region spans the full width between the two rows. The north
row is placed unmirrored with its port edge facing south, and the south row
is mirrored about the x axis so that its port edge faces north. A routing
channel of at most 10 um separates the west and east partitions of each row.
Partitions route M1 to M6 and the top routes up to M7, so the top crosses a
partition only on M7. The partition placements are given in the following
table.

=========== =========== =========== ===============
Instance    Origin (um) Orientation Port edge faces
=========== =========== =========== ===============
``u_bank0`` (0, 272)    R0          south
``u_bank1`` (103, 272)  R0          south
``u_bank2`` (0, 0)      MX          north
``u_bank3`` (103, 0)    MX          north
=========== =========== =========== ===============

The outline is fixed at RTL freeze from the measured cell area. All sizes in
this section are derived from planned figures until then.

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
placement. The size is derived in the following table.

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

The collar muxes and the holding-buffer select land on the 256-bit macro
inputs in the channels, which are the densest part of the partition.

11.3 Top region
---------------

The die width follows from the partition width, and the 2:1 outline then
sets the height. The top region is derived in the following table.

====================== ================================================================
Step                   Value
====================== ================================================================
Die width              93 + 10 + 93 = 196 um
Die height             2 x 196 = 392 um
Top region height      392 - 2 x 120 = 152 um
Top region area        196 x 152 = 29,792 um2
Top macro area         2 x 351 + 281 + 4 x 102 = 1,391 um2
Top standard-cell area about 2,000 um2 (17,000 cells at the partition's 0.12 um2 per
                       cell)
Top region utilization under 10%
====================== ================================================================

The top region is sparsely used. It carries the wide buses between the units
and the partitions, spare cells and decap. The writer lies at the west end by
the ingress pins and the crossbar output registers at the east end by the
egress pins, with the scheduler, page table, free list and reclaim engine
between them. The span logs sit near the east end.

11.4 Pins
---------

The pins of each edge and where they are placed are given in the following
table.

========= ================================= ===== ================================================================
Edge      Ports                             Pins  Placement
========= ================================= ===== ================================================================
West      ingress                           265   Within the top region's band, by the writer
East      requests, read data, span records 1,208 Within the top region's band, by the crossbar output registers
                                                  and span logs
North     queue-manager records, APB        102   Reach the top region through the channel or on M7
South     clock, reset, scan and test       84    Reach the top region through the channel or on M7
Partition all partition ports               629   On the port edge, about 0.15 um apart
========= ================================= ===== ================================================================

Over a partition the top has only M7, which runs north to south, so west and
east pins must lie within the 152 um band of the top region. On the east edge
the 1,208 pins use about a fifth of the M4 and M6 tracks in that band. On the
93 um port edge of a partition, M5 alone offers three tracks for each of the
629 pins.

12 Power
========

12.1 Grid
---------

The grid of each level is given in the following table.

========= ============== ================================================================
Level     Layers         Use
========= ============== ================================================================
Partition M1, M2         Rails along the standard-cell rows
Partition M5, M6         Straps over the core, M5 straps over the macros to their M4
                         supply pins
Partition M6             Supply pins of the abstract
Top       M1, M2, M5, M6 Rails and straps in the top region, as in the partition
Top       M8, M9         Straps over the whole die, with vias through M7 onto the
                         partitions' M6 pins
Top       M9             Bump points where the supplies enter, 40 um apart or less
========= ============== ================================================================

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

Timing is signed off flat across both levels with extracted parasitics, in
all three modes.

13.3 Cells
----------

The planned cell counts are given in the following table. The queue depth
``REQ_QUEUE_DEPTH`` is the main lever on the partition's size.

============================== ============= ======
Level                          Cells         Macros
============================== ============= ======
``pbuf_bank``, one placement   about 21,000  8
``pbuf_bank``, four placements about 84,000  32
``pbuf_top``                   about 17,000  7
Slice                          about 101,000 39
============================== ============= ======

14 Performance Figures
======================

The testbench prints the figures in the following table, which the top-level
limits bound.

============================ ============ ============== ========================================================
FIGURE line                  Run          Limit          Measured
============================ ============ ============== ========================================================
``write_cells_per_kcycle``   ``workload`` at least 1,000 Cells accepted per 1,000 cycles in the steady window
``read_cells_per_kcycle``    ``workload`` at least 3,000 Cells returned per 1,000 cycles in the steady window
``reclaim_pages_per_kcycle`` ``reclaim``  at least 1,000 Pages freed per 1,000 cycles from the first free to the
                                                         last, with ingress idle
``read_latency_cycles``      ``latency``  at most 7      Longest request-to-data latency without contention
``mbist_cycles``             ``mbist``    at most 10,000 ``clk`` cycles from the APB start write to the cycle in
                                                         which done reads 1, on an idle slice
============================ ============ ============== ========================================================

The lower rates of section 6 for packets of one to three cells are checked by
the testbench run ``short``, and the full rate for five-cell packets at the
largest skew by the run ``five``.
