.. ----------------------------------------------------------------------
.. design_review.rst
.. Apricot-PBUF plan review findings and their coverage
.. ----------------------------------------------------------------------

##########################
Apricot-PBUF Design Review
##########################

1 Scope
=======

The architecture plan of Apricot-PBUF was reviewed against the requirements
before design work began. The review worked concrete cases through the plan,
recomputed its budgets, and reported only faults that a failing case shows.
The plan was then fixed, and the Apricot-PBUF Specification describes the
fixed design. A second review of the fixed plan found five more cases, which
are listed as S1 to S5 and were fixed in the same way. Any later change to
the architecture gets the same review before it is built, and its findings
are added here.

All findings below were fixed, and no row needs a reason for leaving one
open.
Bench runs are runs of the top-level testbench. The severities are defined in
the following table.

======== ================================================================
Severity Meaning
======== ================================================================
serious  The slice misses a target, loses or corrupts data, or stops
minor    A limit or a rule of use was missing or too loose, with a
         workaround at hand
======== ================================================================

2 Plan Review
=============

The findings of the plan review are listed in the following table.

+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| Id  | Severity | Failing case                             | Fix or reason for none               | Covered by                     |
+=====+==========+==========================================+======================================+================================+
| R1  | serious  | Two-cell packets with three copies at    | A double-buffered batch table of 32  | Bench run ``workload``         |
|     |          | one cell per cycle, whose copies drain   | spans merges the copies of a packet, | (``write_cells_per_kcycle``,   |
|     |          | 40 to 80 cycles apart and land in        | with a closing rule set from the     | ``read_cells_per_kcycle``) and |
|     |          | separate batches of 16 records, need 0.5 | group skew (S4). The page-table      | bench run ``short``            |
|     |          | writer writes and 1.5 read-modify-writes | budget is stated, with full rate for | (single-cell rate)             |
|     |          | per cycle. That is 3.5 page-table        | packets of four cells or more and    |                                |
|     |          | accesses per cycle against the 2 that    | lower rates for shorter packets.     |                                |
|     |          | two single-port macros give, and the     |                                      |                                |
|     |          | slice settles near 0.57 cells written    |                                      |                                |
|     |          | and 1.7 read per cycle.                  |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R2  | serious  | Two walkers that follow links land on    | Each macro is scheduled on its own   | Bench run ``reclaim``          |
|     |          | the page-table macros at random and      | over all spans of the batch whose    | (``reclaim_pages_per_kcycle``) |
|     |          | retire about 0.80 pages per cycle with   | next page lies in it. One page per   |                                |
|     |          | ingress idle, against the required 1.0.  | cycle is stated as the peak with     |                                |
|     |          |                                          | ingress idle.                        |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R3  | serious  | MBIST starts in a cycle in which         | The start closes ``in_ready``,       | Bench run ``mbist_traffic``    |
|     |          | ``req_valid`` and ``req_ready`` are both | ``req_ready`` and ``span_ready``,    |                                |
|     |          | 1. The request reaches a collar that     | the slice drains its queues, buffers |                                |
|     |          | already passes the march address, so its | and logs, and only then do the       |                                |
|     |          | tag returns march data or never returns. | collars switch. The ports stay       |                                |
|     |          | A cell or span record accepted in that   | closed until the next core reset.    |                                |
|     |          | cycle is lost.                           |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R4  | serious  | The run bit is a level set from APB. A   | The start is a self-clearing         | Bench runs ``mbist`` (core     |
|     |          | core reset after done switches the       | command. The run state lives in      | reset after done),             |
|     |          | collars back to test two cycles later    | ``clk`` and only ``rst_n`` clears    | ``core_reset`` (core reset     |
|     |          | and the free-list fill is lost, and each | it, and the status reaches APB       | mid-march) and ``apb_reset``   |
|     |          | pop returns page 0. A ``presetn`` pulse  | through synchronizers (S5).          | (``presetn`` mid-march), each  |
|     |          | in mid-march clears the bit and reopens  |                                      | with an access in the first    |
|     |          | the ports over march data.               |                                      | cycle after the reset          |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R5  | serious  | After a core reset alone, a span record  | A 512-bit allocated map drops and    | Bench runs ``core_reset``      |
|     |          | for a packet stored before it arrives in | counts a record for a free page. A   | (stale record) and ``errors``  |
|     |          | the first cycle. The page table still    | last-page flag in each entry stops a | (wrong page count, record for  |
|     |          | holds count 1 and sum 0 for the page, so | walk at the end of its packet.       | a free page), Murphi model     |
|     |          | the page is pushed a second time and     |                                      | model/page_lifecycle.m         |
|     |          | later shared by two live packets. A      |                                      |                                |
|     |          | record with too large a page count frees |                                      |                                |
|     |          | the head of the next packet.             |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R6  | serious  | A two-cell packet with replication count | The writer discards such a packet,   | Bench run ``errors`` (count-0  |
|     |          | 0 takes a page that no copy ever drains. | allocates no page and counts it in   | packets in mid-traffic)        |
|     |          | After 512 such packets ``in_ready``      | ``DISCARDED``.                       |                                |
|     |          | stays low for good.                      |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R7  | minor    | A group sends its span record while its  | A group sends a span record only     | Egress model of the testbench, |
|     |          | last read still waits 60 cycles in a     | after the copy's last ``rd_valid``.  | with an assertion on a record  |
|     |          | bank queue. The page is freed and        | The slice does not check this rule,  | sent while reads are           |
|     |          | reused, and the read returns a cell of   | because it cannot see which reads    | outstanding, in all bench runs |
|     |          | the new packet.                          | belong to a copy.                    |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R8  | serious  | The partition outline of 93 x 112 um     | Halos are part of the floorplan and  | Floorplan check script         |
|     |          | leaves out the 2 um macro halos. With    | of the utilization, which gives a    | flow/check_floorplan.py        |
|     |          | them, 2,500 um2 of cells fill about two  | partition near 93 x 120 um. The die  |                                |
|     |          | thirds of the usable area instead of     | stays near 196 x 392 um.             |                                |
|     |          | 56%.                                     |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R9  | minor    | At about 3.3 W/mm2 over the partitions   | The 3% limit is shared as 0.5% in    | IR check at both levels, whose |
|     |          | with bumps 50 um apart, the upper grid   | the partition and 2.5% in the top,   | limits add up to 3%            |
|     |          | drops 2.7 to 5.6% against a top share of | with bumps 40 um apart or less.      |                                |
|     |          | 2%, while the partition uses well under  |                                      |                                |
|     |          | its 1%.                                  |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R10 | serious  | One group pauses and resumes, and        | The free list keeps four queues by   | Bench run ``short``            |
|     |          | reclaim then returns pages 3, 7, 11 and  | P[1:0], and the writer takes each    | (single-cell packets with one  |
|     |          | so on in a run. Single-cell packets on   | page from the queue that rotates     | group paused and resumed, read |
|     |          | these pages put all cells and all reads  | cell 0 through the banks.            | rate and writes per bank)      |
|     |          | in bank 3, and the slice reads one cell  |                                      |                                |
|     |          | per cycle instead of three.              |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R11 | serious  | Near full, a freeing read-modify-write   | A read-modify-write that brings the  | Murphi model                   |
|     |          | of page 8 keeps losing to the writer.    | sum to the count writes nothing, and | model/reclaim_pipeline.m,      |
|     |          | Page 8 is allocated again and rewritten, | the page enters the free list after  | bench run ``short`` (near-full |
|     |          | and the retried write-back then          | reclaim's last access to its entry.  | single-cell run that saturates |
|     |          | overwrites its new entry with the old    |                                      | one page-table macro)          |
|     |          | count and sum.                           |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R12 | minor    | At a queue depth of 16 a group can have  | Each group keeps at most 64 reads    | Testbench check that no tag is |
|     |          | about 70 reads outstanding against 64    | outstanding, with tags unique among  | outstanding twice, in all      |
|     |          | tag values, so an egress group that      | them.                                | bench runs                     |
|     |          | issues tags in rotation gets two returns |                                      |                                |
|     |          | with one tag.                            |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R13 | minor    | Near full, reclaim frees three pages     | A queue whose region is empty is     | Bench run ``near_empty``       |
|     |          | that wait in a queue's tail combining    | served from its combining register.  |                                |
|     |          | register for a fourth, while             |                                      |                                |
|     |          | ``in_ready`` stays low.                  |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+

3 Second Review
===============

The findings of the second review are listed in the following table.

+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| Id  | Severity | Failing case                             | Fix or reason for none               | Covered by                     |
+=====+==========+==========================================+======================================+================================+
| S1  | serious  | With the page-table macro chosen by      | The entry of page P lies in macro    | Bench run ``five`` (four-cell  |
|     |          | P[0], four-cell packets put all pages in | P[2] at address {P[8:3], P[1:0]}.    | whole-page packets), bench     |
|     |          | one macro. The writer takes each page of | The free list accepts two freed      | runs ``workload`` and          |
|     |          | such packets from one free-list queue,   | pages per cycle, also into one       | ``reclaim``                    |
|     |          | so all of them share P[1:0]. One macro   | queue.                               |                                |
|     |          | then carries the whole page-table load,  |                                      |                                |
|     |          | and the reclaim peak halves.             |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| S2  | serious  | MBIST starts with all pages allocated    | During the drain, cells that would   | Bench run ``mbist_traffic``    |
|     |          | and a cell in the writer's skid buffer   | need a new page are discarded. The   | (start with all pages          |
|     |          | waiting for a page. The drain waits for  | march destroys the stored packets    | allocated and a cell waiting   |
|     |          | the writer and the writer waits for a    | anyway, and a core reset must follow | for a page)                    |
|     |          | page. No page is freed, because the span | it.                                  |                                |
|     |          | ports are closed and the packets' copies |                                      |                                |
|     |          | are unread, so the march never starts.   |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| S3  | serious  | The entry is written when the page       | Each entry is written when the       | Bench run ``errors`` (two-cell |
|     |          | starts, before the packet's EOP is       | page's last cell is accepted, before | packet, then a record that     |
|     |          | known, so the last-page flag cannot be   | its record is sent, with the         | reaches the reused link page)  |
|     |          | set on the packet's final page. A record | prefetched link and the last-page    |                                |
|     |          | of a two-cell packet with too large a    | flag on the packet's last page. The  |                                |
|     |          | page count follows the link into the     | writer still makes one write per     |                                |
|     |          | prefetched page, which is the next       | page.                                |                                |
|     |          | packet's head, and frees it early.       |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| S4  | serious  | The batch closing rule is left open.     | A batch closes ``BATCH_WINDOW``      | Bench run ``five`` (five-cell  |
|     |          | Five-cell packets at one cell per cycle, | cycles after its first record (64 by | packets at a group skew equal  |
|     |          | with three copies whose records fall in  | default) or at 32 spans, and records | to the window)                 |
|     |          | three batches, cost 6 accesses per page, | merge on equal head and page count.  |                                |
|     |          | and 0.4 pages per cycle then need 2.4    | Copies within the window fall in at  |                                |
|     |          | accesses per cycle against 2.            | most two batches, which needs 1.6    |                                |
|     |          |                                          | accesses per cycle at five cells.    |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| S5  | serious  | Busy, done and fail are to follow the    | Busy follows the run state and falls | Bench runs ``mbist`` (status   |
|     |          | run state and survive a core reset,      | on a core reset. Done and fail are   | after a core reset),           |
|     |          | while the core reset clears that state.  | latched in ``pclk`` on completion,   | ``core_reset`` (core reset     |
|     |          | After a core reset in mid-march, busy    | kept through a core reset, and       | mid-march) and ``apb_reset``   |
|     |          | stays 1 with no run in progress and      | cleared by ``presetn`` or the next   |                                |
|     |          | software waits for done for good. If the | start.                               |                                |
|     |          | bits follow the state instead, the core  |                                      |                                |
|     |          | reset that must follow a run erases its  |                                      |                                |
|     |          | result before it is read.                |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
