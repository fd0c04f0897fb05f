pbuf_top_release12_1
====================

This record covers the first layout of release 1.2's top, a new run of the
release 1.0 top flow on the patched sources (``make release12-top``, work
folder ``build/flow/pbuf_top_release12``), on the partition of this build,
whose database repeats release 1.0's (checksum 8ec4d86e1ef1e739a069). The
top ran at the release's pinned threads, four to the tree and twelve for
routing, beside the release 1.2 bench work and a local CI run.

1 Flow
------

The stages took the following wall times.

================== ========== ==============================================
Stage              Minutes    Result
================== ========== ==============================================
Synthesis          1.4
Floorplan          1.1
Global placement   9.3
Resize, detail     3.5        worst setup -8.5 ps, TNS -13.2 ps (estimated)
Clock tree         6.1        setup repair from -149.5 ps, 5,502 hold buffers
Global route       18.5       0 overflow, worst setup +20.7 ps (estimated)
Detailed route     65.2       0 violations after 16 iterations
Final report       2.7        worst setup +10.9 ps, hold -24.5 ps (extracted)
ECO                           40 resized, 23 slew and 107 hold buffers
ECO route          40.9       484 nets afresh, 0 router markers
================== ========== ==============================================

The clock tree's setup repair started at -149.5 ps on the clock-gate
enables of the free list's combining registers (``u_free_list.g_queue[5]
.u_queue.g_tail[7].u_gate.u_icg/ENA``), whose path runs from the writer's
queue choice through the pop to the tail's slot enables. The repair closed
them, and its last endpoint was ``scan_out[12]`` at -27.2 ps against its
20 ps margin. Detailed routing held 118 violations for six iterations, all
at the die's east and west edges, where port pins on M4 and M6 sit at the
ends of the top region's M6 supply straps, and cleared them in the last
iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21427.
   [INFO DRT-0199]   Number of violations = 3556.
   [INFO DRT-0199]   Number of violations = 2716.
   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0199]   Number of violations = 122.
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 40.9 minutes, 484 nets routed afresh

2 Sign-off
----------

``make release12-signoff`` (development run, twelve threads) failed on two
checks:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 240 s
           fail slew/func/SS: 3 pins over; worst hold21869/A 0.3343 ns (at most 0.32), u_bank1_clock_buffer/A 0.3252 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst u_bank1_clock_buffer/A 0.3294 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pbuf_top_release12: run once with --record, and commit it
   SIGNOFF FAIL pbuf_top_release12 (not signed off): 28 passed; failed: electrical, record

The slew misses are on two nets. ``delaynet_30_clk``, driven by
``delaybuf_30_clk`` (BUFx24), feeds the four partition clock buffers
across the die and ``delaybuf_31_clk``, and reaches ``u_bank1_clock_buffer/A``
at 325 ps (slow) and 329 ps (fast). ``wire21859`` (BUFx3), a buffer of
the ECO's slew repair, drives ``net21851`` to three partitions'
``wr_data[57]`` and to ``hold21869/A``, which it reaches at 334 ps, and
``wire21860``'s own output reads 322 ps. The flow's repairs leave clock
nets alone, and the ECO timed the wires of its new buffers from their
placement; once routed, they were longer. The record check asks for a
``--record`` run, which is kept for the database that passes.

Every other check passed, with these figures, against release 1.1:

=============================== ================== ==================
Figure                          Release 1.1        This run
=============================== ================== ==================
Setup slack, slow corner        +26.4 ps           +10.7 ps
Hold slack, fast corner         +3.9 ps            +5.9 ps
Clock latency, skew, slow       390 ps, 83 ps      386 ps, 90 ps
Cell area                       7,269.8 um2        8,170.9 um2
Wire length                     702,009 um         714,340 um
Power, workload run             284.6 mW           285.4 mW
Static IR drop                  2.42%              2.42%
Coverage, lines and branches    99.6%, 98.7%       100%, 98.9%
Mutants, all and control        27 of 30, 18 of 20 29 of 30, 17 of 20
REFUSED per 1,000 cycles        38                 24
=============================== ================== ==================

The worst setup path runs from ``u_reclaim.u_batch.count[1]`` to
``u_reclaim.head_known[3]``, in logic that release 1.2 does not change.
The cell area grew by 901 um2 (12%), from the four added free-list
queues with their head and tail slots and from the tree's hold buffers.
``REFUSED`` fell because consecutive pages now alternate page-table
macros. The routed top is drawn in ``doc/images/pbuf_top_release12_routed.png``
(``make pictures-release12``), with the free list in pink at the west end.

3 Own checks
------------

``make release12-checks`` ran on this database and sign-off folder, and
stopped at flat timing. The checks after it were then run one by one with
the same settings. Their results, against release 1.1's, are given in the
following table.

=================================== ============================ ============================
Check                               Release 1.1                  This run
=================================== ============================ ============================
Placed top floorplan                (placement of 1.0)           PASS 10 checks
Top chains                          875 to 930 flops, 4.8%       982 to 983 flops, 0.1%
Scan shift, 40 chains               1,186 cycles                 1,239 cycles
Flat timing, setup and hold         +20.2 ps, +3.9 ps            -1.0 ps (FAIL), +0.06 ps
Summed IR drop, VDD and VSS         2.641%, 2.184%               2.641%, 2.185%
SLVT share, top and slice           8.71%, 7.73%                 7.86%, 7.39%
Collar check                        0 misses                     0 misses
MBIST with planted faults           16 of 16 runs                16 of 16 runs
=================================== ============================ ============================

Flat timing read the new partition RAM derate in every run
(``flat: sdc .../pbuf_top_flat.sdc``). Its one setup miss, in ``func`` and
``mbist`` at the slow corner, is a top path from the port ``req_page[19]``
to ``u_xbar.g_request[2].u_request.head_bank[1]``, 11.7 ps below the top's
own sign-off figure, and its fast-corner hold is +0.06 ps. The worst path
inside a partition reads +150.1 ps against the partition's +145.8 ps; the
partition's own worst path ends at a RAM's write data input from
``mbist_run_q``, and whether the flat run's worst inside path starts at a
RAM was not read.

4 Open
------

The slew misses and the flat setup miss need a scripted ECO on the routed
database, and the release's sign-off and own checks then run again on the
mended database. The flat hold margin of 0.06 ps leaves nothing for that
ECO. The partition needs no new run.
