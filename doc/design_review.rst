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
are listed as S1 to S5 and were fixed in the same way. The two Murphi models
of the page lifecycle then found nine cases that set rules of the design,
listed as P1 to P4 and L1 to L5. Any later change to the architecture gets
the same review before it is built, and its findings are added here.

Every row below names the test or run that covers it as it exists in the
repository. Bench runs are runs of the top-level testbench, and partition
bench runs are runs of the partition's own testbench. The Murphi models are
described in the Apricot-PBUF Specification, section 15, and the benches and
the project's own checks in its section 16. The severities are defined in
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
| R1  | serious  | Two-cell packets with three copies at    | A double-buffered batch table of 32  | Bench runs ``workload``        |
|     |          | one cell per cycle, whose copies drain   | spans merges the copies of a packet, | (``write_cells_per_kcycle``,   |
|     |          | 40 to 80 cycles apart and land in        | with a closing rule set from the     | ``read_cells_per_kcycle``) and |
|     |          | separate batches of 16 records, need 0.5 | group skew (S4). The page-table      | ``short`` (single-cell rate),  |
|     |          | writer writes and 1.5 read-modify-writes | budget and the sustained rates are   | and the budget model           |
|     |          | per cycle. That is 3.5 page-table        | stated, with full rate for packets   | model/pbuf_budget.py           |
|     |          | accesses per cycle against the 2 that    | of four cells or more and a stated   |                                |
|     |          | two single-port macros give, and the     | lower rate for single-cell packets.  |                                |
|     |          | slice settles near 0.57 cells written    |                                      |                                |
|     |          | and 1.7 read per cycle.                  |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R2  | serious  | Two walkers that follow links land on    | Each macro has its own lane over all | Bench run ``reclaim``          |
|     |          | the page-table macros at random and      | spans of the batch whose next page   | (``reclaim_pages_per_kcycle``) |
|     |          | retire about 0.80 pages per cycle with   | lies in it. One page per cycle is    |                                |
|     |          | ingress idle, against the required 1.0.  | stated as the peak with ingress      |                                |
|     |          |                                          | idle.                                |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R3  | serious  | MBIST starts in a cycle in which         | The start closes ``in_ready``,       | Bench run ``mbist_traffic``    |
|     |          | ``req_valid`` and ``req_ready`` are both | ``req_ready`` and ``span_ready``,    | (start in mid-traffic)         |
|     |          | 1. The request reaches a collar that     | the slice drains its queues, buffers |                                |
|     |          | already passes the march address, so its | and logs, and only then do the       |                                |
|     |          | tag returns march data or never returns. | collars switch. The ports stay       |                                |
|     |          | A cell or span record accepted in that   | closed until the next core reset.    |                                |
|     |          | cycle is lost.                           |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R4  | serious  | The run bit is a level set from APB. A   | The start is a self-clearing         | Bench runs ``mbist`` (start    |
|     |          | core reset after done switches the       | command, taken once per core reset.  | after done ignored, core reset |
|     |          | collars back to test two cycles later    | The run state lives in ``clk`` and   | after done), ``core_reset``    |
|     |          | and the free-list fill is lost, and each | only ``rst_n`` clears it, and the    | (core reset in mid-march) and  |
|     |          | pop returns page 0. A ``presetn`` pulse  | status reaches APB through           | ``apb_reset`` (``presetn`` in  |
|     |          | in mid-march clears the bit and reopens  | synchronizers (S5).                  | mid-march), each with an       |
|     |          | the ports over march data.               |                                      | access in the first cycle      |
|     |          |                                          |                                      | after the reset, and partition |
|     |          |                                          |                                      | bench run ``mbist`` (core      |
|     |          |                                          |                                      | reset after the march, traffic |
|     |          |                                          |                                      | from its first cycle)          |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R5  | serious  | After a core reset alone, a span record  | A 512-bit allocated map drops and    | Bench runs ``core_reset``      |
|     |          | for a packet stored before it arrives in | counts a record for a free page. A   | (stale record) and ``errors``  |
|     |          | the first cycle. The page table still    | last-page flag in each entry stops a | (wrong page count, record for  |
|     |          | holds count 1 and sum 0 for the page, so | walk at the end of its packet. A     | a free page), Murphi model     |
|     |          | the page is pushed a second time and     | stale record that arrives after the  | model/page_lifecycle.m         |
|     |          | later shared by two live packets. A      | free-list fill is not detected, and  |                                |
|     |          | record with too large a page count frees | the egress groups must discard such  |                                |
|     |          | the head of the next packet.             | records (L3).                        |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R6  | serious  | A two-cell packet with replication count | The writer discards such a packet,   | Bench run ``errors`` (count-0  |
|     |          | 0 takes a page that no copy ever drains. | allocates no page and counts it in   | packets in mid-traffic)        |
|     |          | After 512 such packets ``in_ready``      | ``DISCARDED``.                       |                                |
|     |          | stays low for good.                      |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R7  | minor    | A group sends its span record while its  | A group sends a span record only     | Egress model of the testbench, |
|     |          | last read still waits 60 cycles in a     | after the copy's last ``rd_valid``.  | which fails a record sent with |
|     |          | bank queue. The page is freed and        | The slice does not check this rule,  | reads outstanding, in every    |
|     |          | reused, and the read returns a cell of   | because it cannot see which reads    | bench run, and Murphi model    |
|     |          | the new packet.                          | belong to a copy.                    | model/page_lifecycle.m (L5)    |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R8  | serious  | The partition outline of 93 x 112 um     | Halos are part of the floorplan and  | Floorplan check                |
|     |          | leaves out the 2 um macro halos. With    | of the utilization, which gives a    | flow/check_floorplan.py        |
|     |          | them, 2,500 um2 of cells fill about two  | partition near 93 x 120 um. The die  | (``make bank-check``) in CI,   |
|     |          | thirds of the usable area instead of     | stays near 196 x 392 um.             | which measures utilization     |
|     |          | 56%.                                     |                                      | with the halos. The flow run   |
|     |          |                                          |                                      | ``bank_place_24`` gave 55.4%   |
|     |          |                                          |                                      | at floorplan and 55.7% placed, |
|     |          |                                          |                                      | in 94.014 x 120.420 um.        |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R9  | minor    | At about 3.3 W/mm2 over the partitions   | The 3% limit is shared as 0.5% in    | Static IR check of ``signoff`` |
|     |          | with bumps 50 um apart, the upper grid   | the partition and 2.5% in the top,   | at both levels, with limits of |
|     |          | drops 2.7 to 5.6% against a top share of | with bumps 40 um apart or less.      | 0.5% and 2.5%, not yet run.    |
|     |          | 2%, while the partition uses well under  |                                      | The partition's flow estimate  |
|     |          | its 1%.                                  |                                      | (flow run ``bank_pdn_ir``)     |
|     |          |                                          |                                      | gave 0.31% on VDD and 0.36% on |
|     |          |                                          |                                      | VSS. The top has no estimate   |
|     |          |                                          |                                      | yet.                           |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R10 | serious  | One group pauses and resumes, and        | The free list keeps a queue for      | Bench run ``short``            |
|     |          | reclaim then returns pages 3, 7, 11 and  | each value of P[2:0], and the        | (single-cell packets with one  |
|     |          | so on in a run. Single-cell packets on   | writer takes each page with the      | group paused and resumed, read |
|     |          | these pages put all cells and all reads  | P[1:0] that rotates cell 0 through   | rate and cell 0 per bank)      |
|     |          | in bank 3, and the slice reads one cell  | the banks.                           |                                |
|     |          | per cycle instead of three.              |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R11 | serious  | Near full, a freeing read-modify-write   | The access that brings the sum to    | Murphi model                   |
|     |          | of page 8 keeps losing to the writer.    | the count writes nothing, and the    | model/reclaim_pipeline.m,      |
|     |          | Page 8 is allocated again and rewritten, | page enters the free list after      | bench runs ``short``           |
|     |          | and the retried write-back then          | reclaim's last access to its entry   | (near-full single-cell run on  |
|     |          | overwrites its new entry with the old    | (P3).                                | the pages of one page-table    |
|     |          | count and sum.                           |                                      | macro) and ``murphi`` (four    |
|     |          |                                          |                                      | free pages reused at once)     |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R12 | minor    | At a queue depth of 16 a group can have  | Each group keeps at most 64 reads    | Testbench checks that no tag   |
|     |          | about 70 reads outstanding against 64    | outstanding, with tags unique among  | is reused while outstanding    |
|     |          | tag values, so an egress group that      | them.                                | and that no tag returns twice, |
|     |          | issues tags in rotation gets two returns |                                      | in every bench run             |
|     |          | with one tag.                            |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| R13 | minor    | Near full, reclaim frees three pages     | A queue whose region is empty is     | Bench run ``near_empty``,      |
|     |          | that wait in a queue's tail combining    | served from its combining register   | Murphi model                   |
|     |          | register for a fourth, while             | (L1).                                | model/page_lifecycle.m         |
|     |          | ``in_ready`` stays low.                  |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+

3 Second Review
===============

The findings of the second review are listed in the following table.

+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| Id  | Severity | Failing case                             | Fix or reason for none               | Covered by                     |
+=====+==========+==========================================+======================================+================================+
| S1  | serious  | With the page-table macro chosen by      | The entry of page P lies in macro    | Bench runs ``five`` (four-cell |
|     |          | P[0], four-cell packets put all pages in | P[2] at address {P[8:3], P[1:0]}.    | packets), ``workload`` and     |
|     |          | one macro. The writer takes each page of | The free list accepts two freed      | ``reclaim``. The budget model  |
|     |          | such packets from one free-list queue,   | pages per cycle, also into one       | gives 0.79 cells per cycle     |
|     |          | so all of them share P[1:0]. One macro   | queue.                               | with P[0] and 1.00 with P[2]   |
|     |          | then carries the whole page-table load,  |                                      | at a skew of 128.              |
|     |          | and the reclaim peak halves.             |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| S2  | serious  | MBIST starts with all pages allocated    | During the drain the writer takes no | Bench run ``mbist_traffic``    |
|     |          | and a cell in the writer's skid buffer   | page. A cell that would need one is  | (start with all pages          |
|     |          | waiting for a page. The drain waits for  | discarded with the rest of its       | allocated and a cell waiting   |
|     |          | the writer and the writer waits for a    | packet, and a fourth cell that needs | for a page), Murphi model      |
|     |          | page. No page is freed, because the span | a link ends its packet (L2). The     | model/page_lifecycle.m         |
|     |          | ports are closed and the packets' copies | march destroys the stored packets    |                                |
|     |          | are unread, so the march never starts.   | anyway, and a core reset must follow |                                |
|     |          |                                          | it.                                  |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| S3  | serious  | The entry is written when the page       | Each entry is written when the       | Bench run ``errors`` (two-cell |
|     |          | starts, before the packet's EOP is       | page's last cell is handled, before  | packet, then a record that     |
|     |          | known, so the last-page flag cannot be   | its record is sent, with the link    | runs past its last page)       |
|     |          | set on the packet's final page. A record | and the last-page flag on the        |                                |
|     |          | of a two-cell packet with too large a    | packet's last page. The writer takes |                                |
|     |          | page count follows the link into the     | the link page with the fourth cell,  |                                |
|     |          | prefetched page, which is the next       | and still makes one write per page.  |                                |
|     |          | packet's head, and frees it early.       |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| S4  | serious  | The batch closing rule is left open.     | A batch closes ``BATCH_WINDOW``      | Bench run ``five`` (five-cell  |
|     |          | Five-cell packets at one cell per cycle, | cycles after its first record (64 by | packets at a group skew equal  |
|     |          | with three copies whose records fall in  | default) or at 32 spans, and records | to the window). The budget     |
|     |          | three batches, cost 6 accesses per page, | merge on equal head and page count.  | model gives 1.00 cells per     |
|     |          | and 0.4 pages per cycle then need 2.4    | Copies within the window fall in at  | cycle at that skew and 0.91 at |
|     |          | accesses per cycle against 2.            | most two batches, which needs 1.6    | twice it.                      |
|     |          |                                          | accesses per cycle at five cells.    |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| S5  | serious  | Busy, done and fail are to follow the    | Busy follows the run state and falls | Bench runs ``mbist`` (status   |
|     |          | run state and survive a core reset,      | on a core reset. Done and fail are   | after a core reset),           |
|     |          | while the core reset clears that state.  | latched in ``pclk`` on completion,   | ``core_reset`` (core reset in  |
|     |          | After a core reset in mid-march, busy    | kept through a core reset, and       | mid-march) and ``apb_reset``   |
|     |          | stays 1 with no run in progress and      | cleared by ``presetn`` or by a start |                                |
|     |          | software waits for done for good. If the | that is taken.                       |                                |
|     |          | bits follow the state instead, the core  |                                      |                                |
|     |          | reset that must follow a run erases its  |                                      |                                |
|     |          | result before it is read.                |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+

4 Model Findings
================

The findings of the Murphi models that set a rule are listed in the
following table. Each is a case that the model reached without the rule.

+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| Id  | Severity | Failing case                             | Fix or reason for none               | Covered by                     |
+=====+==========+==========================================+======================================+================================+
| P1  | serious  | In the reclaim pipeline model, a lane    | A lane issues no read of the page in | Murphi model                   |
|     |          | reads a page while its earlier access to | its request register or its read     | model/reclaim_pipeline.m,      |
|     |          | that page is still in the request        | stage.                               | bench run ``murphi`` (copies   |
|     |          | register or the read stage, and the      |                                      | in one-record batches)         |
|     |          | second read misses the first increment   |                                      |                                |
|     |          | or reads a freed entry.                  |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| P2  | serious  | In the reclaim pipeline model, a         | Pending write-backs of a lane go     | Murphi model                   |
|     |          | write-back waits after losing to the     | ahead of its reads.                  | model/reclaim_pipeline.m,      |
|     |          | writer, and a read of the same page goes |                                      | bench run ``murphi`` (copies   |
|     |          | ahead of it and misses its increment.    |                                      | in one-record batches)         |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| P3  | serious  | In the reclaim pipeline model, a freeing | The freeing access writes nothing,   | Murphi model                   |
|     |          | write-back loses to the writer, the page | and the page is pushed after         | model/reclaim_pipeline.m,      |
|     |          | is allocated again, and the retried      | reclaim's last access to its entry.  | bench runs ``murphi`` (four    |
|     |          | write overwrites the new entry. This is  |                                      | free pages reused at once) and |
|     |          | the case of R11.                         |                                      | ``short`` (near full)          |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| P4  | serious  | In the reclaim pipeline model, a         | Each lane has a write queue of two   | Murphi model                   |
|     |          | write-back is computed while a read      | entries.                             | model/reclaim_pipeline.m,      |
|     |          | takes the request register and an        |                                      | bench run ``murphi`` (copies   |
|     |          | earlier write-back waits after a         |                                      | in one-record batches)         |
|     |          | refusal, and a one-entry write list      |                                      |                                |
|     |          | overflows.                               |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| L1  | serious  | In the page lifecycle model, every free  | A queue whose region is empty is     | Murphi model                   |
|     |          | page waits in a combining register for a | served from its combining register.  | model/page_lifecycle.m, bench  |
|     |          | fourth, and the writer waits for a page  |                                      | runs ``near_empty`` and        |
|     |          | for good. This is the case of R13.       |                                      | ``murphi`` (four free pages    |
|     |          |                                          |                                      | reused at once)                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| L2  | serious  | In the page lifecycle model, MBIST       | In the MBIST drain the writer takes  | Murphi model                   |
|     |          | closes the slice while the writer waits  | no page, and a fourth cell that      | model/page_lifecycle.m, bench  |
|     |          | for a link page. No page can be freed    | needs a link is written as the last  | run ``mbist_traffic`` (start   |
|     |          | with the span ports closed, so the drain | page of its packet, with the rest of | with all pages allocated and a |
|     |          | never ends.                              | the packet discarded.                | cell waiting for a page)       |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| L3  | minor    | In the page lifecycle model, a span      | No fix in the slice, which cannot    | Bench run ``core_reset``       |
|     |          | record of a packet stored before a core  | tell such a record from a valid one. | (stale record in the first     |
|     |          | reset arrives after the free-list fill,  | A stale record is dropped only       | cycle after the reset). The    |
|     |          | when its head page belongs to a new      | before the fill ends, and the egress | late record is a rule of use   |
|     |          | packet, and credits that packet.         | groups must discard their records at | and has no bench case.         |
|     |          |                                          | a core reset.                        |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| L4  | serious  | In the page lifecycle model, a page's    | The record leaves one cycle after    | Murphi model                   |
|     |          | record is sent while its last cell is    | the page's last bank write and its   | model/page_lifecycle.m, bench  |
|     |          | still on its way to the bank, and a read | entry write.                         | run ``latency`` (fresh pages   |
|     |          | reaches the bank first.                  |                                      | read from the cycle after      |
|     |          |                                          |                                      | their record), partition bench |
|     |          |                                          |                                      | runs ``traffic``, ``hold`` and |
|     |          |                                          |                                      | ``reset`` (a write in the      |
|     |          |                                          |                                      | grant cycle of a read of its   |
|     |          |                                          |                                      | page is returned)              |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| L5  | minor    | In the page lifecycle model, a span      | A group sends a span record only     | Egress model of the testbench, |
|     |          | record is sent before the copy's last    | after the copy's last ``rd_valid``.  | in every bench run             |
|     |          | read returns, the page is freed and      |                                      |                                |
|     |          | reused, and the read returns another     |                                      |                                |
|     |          | packet's cell. This is the case of R7.   |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+

L3 has no fix in the slice and rests on a rule of use for the egress groups,
as R7 and R12 do. Every bench run named here passed in the sign-off bench
check of the RTL, and every partition bench run passed in the partition's
mutant check without a mutant. The sign-off IR check of R9 has not been
run. The scan chain reports, the shift simulations and the four-state reset
check cover targets of the slice and no finding of this review.

5 Release 1.1 Review
====================

Section 10 of the Apricot-PBUF Architecture Plan, which adds ``REFUSED`` as
an ECO on the released top, was reviewed in the same way as the plan of
release 1.0, and its findings are listed in the following table.

+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| Id  | Severity | Failing case                             | Fix or reason for none               | Covered by                     |
+=====+==========+==========================================+======================================+================================+
| E1  | serious  | Decoding 0x024 changes the next state of | The removed cells of the replaced    | The ECO's whole sign-off run,  |
|     |          | ``prdata`` and ``pslverr``. Their fan-in | cones are listed by name, each with  | its ``frozen`` and ``goals``   |
|     |          | cones are copied from the resynthesized  | its reason, as exceptions of the     | items                          |
|     |          | netlist as new cells, and the 1.0 cone   | ``[frozen]`` table. The goal allows  |                                |
|     |          | cells lose their load and are removed.   | removal only from the replaced       |                                |
|     |          | Each of them is a start cell, so the     | fan-in cones of changed registers.   |                                |
|     |          | frozen placement fails, and so does a    |                                      |                                |
|     |          | goal that allows removal only where the  |                                      |                                |
|     |          | patch removes logic, because the patch   |                                      |                                |
|     |          | removes no RTL logic.                    |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| E2  | minor    | Both lanes request in one cycle while    | The count rises by at most 1 a       | The exact bench's comparison   |
|     |          | the writer writes page P with P[2] = 0.  | cycle, by the OR of the two lanes'   | of ``REFUSED`` with its own    |
|     |          | Only lane 0 is refused, because the      | refusals, and wraps after about      | refusal count, its             |
|     |          | writer writes one page-table macro a     | 4.3 s.                               | assertion of at most one       |
|     |          | cycle. A count that can rise by 2 in a   |                                      | refusal a cycle, and the       |
|     |          | cycle has logic that never acts, a       |                                      | mutants over the patched top   |
|     |          | mutant that ORs the two lanes survives   |                                      |                                |
|     |          | every test, and the wrap time is 4.3 s,  |                                      |                                |
|     |          | not 2.1 s.                               |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+
| E3  | minor    | The ``pclk`` status copies reload every  | ``REFUSED`` takes the age rule of    | The exact bench's check of the |
|     |          | three ``pclk`` cycles. Four reads in a   | the other status registers, at most  | age of ``REFUSED`` against its |
|     |          | row of ``OCCUPANCY``, ``DROPPED``,       | 70 ``clk`` cycles old at the access  | own refusal count              |
|     |          | ``DISCARDED`` and ``REFUSED`` return     | phase, and reads of different        |                                |
|     |          | three different snapshots. A rule that   | registers may return different       |                                |
|     |          | all four come from one ``clk`` cycle     | snapshots.                           |                                |
|     |          | gives software nothing, and a bench      |                                      |                                |
|     |          | check built on it fails.                 |                                      |                                |
+-----+----------+------------------------------------------+--------------------------------------+--------------------------------+

The exact bench is ``tb/pbuf_refused_tb.sv`` of release 1.1 (Apricot-PBUF
Specification, section 17.4). Its six runs pass, and the mutants over the
patched top give 28 of 30 and 18 of 20 (``signoff/pbuf_top_refused.toml``,
mutant check alone). The ECO's whole sign-off run, which covers E1, passed
on the ECO of run record refused_eco_2, with ``frozen`` 7 of 7 and
``goals`` 9 of 9 (137 cells removed, all in the replaced cones of
``prdata`` and ``pslverr``, none moved or resized), and its release run passed again with the same
figures (run record release_1_1).
