pbuf_top_release13_1
====================

This record covers the layout of release 1.3's top, a new run of the
release 1.0 top flow on the patched sources (``make release13-top``, work
folder ``build/flow/pbuf_top_release13``), on the partition of this build,
whose database repeats release 1.0's (checksum 8ec4d86e1ef1e739a069). The
top ran at the release's pinned threads, four to the tree and twelve for
routing, beside the release 1.3 rate sweeps and a local CI run.

1 Flow
------

The stages took the following wall times.

================== ========== ==============================================
Stage              Minutes    Result
================== ========== ==============================================
Synthesis          1.4
Floorplan          0.9
Global placement   8.5
Resize, detail     3.3
Clock tree         6.5        setup repair from -150.3 ps, 4,820 hold buffers
Global route       9.5        0 overflow, worst setup +20.7 ps (estimated)
Detailed route     56.5       0 violations after 14 iterations
Final report       2.7        worst setup +5.6 ps, hold -2.3 ps (extracted)
ECO                           43 resized, 30 slew and 20 hold buffers
ECO route                     three attempts stopped on DRT-1231 (below)
================== ========== ==============================================

The clock tree's setup repair started at -150.3 ps on the clock-gate
enables of the free list's combining registers, as release 1.2's did at
-149.5 ps, and closed them. Detailed routing went from 21,758 violations
after its first iteration to 0.

The final report of the routed database gives 62,286 standard cells of
8,175.4 um2 (release 1.2's first route: 8,170.9 um2), setup met by 5.6 ps,
hold missed by 2.3 ps and nine slew misses up to 357.7 ps, all on signal
nets, before the ECO round.

2 Partition clock buffers
-------------------------

The tree hung the four partition clock buffers differently from release
1.2's. A read of the routed database gives:

.. code-block:: text

   u_bank0_clock_buffer at 50.9 272.7 on clknet_0_clk driver clkbuf_0_clk at 85.2 172.8 dist 134.1
   u_bank1_clock_buffer at 154.6 272.7 on delaynet_22_clk driver delaybuf_22_clk at 96.2 120.4 dist 210.7
   u_bank2_clock_buffer at 50.9 122.6 on clknet_0_clk driver clkbuf_0_clk at 85.2 172.8 dist 84.5
   u_bank3_clock_buffer at 154.6 122.8 on clknet_0_clk driver clkbuf_0_clk at 85.2 172.8 dist 119.4

Release 1.2's second ECO round feeds a pair of buffers on one row and one
net, and stops on this tree, where partition 2's buffer was legalized one
row lower and partition 1's hangs alone on a net of its own. None of the
four input pins is among the slew misses of the final report, so release
1.3 runs the first ECO round only (``flow/release13.mk``). Sign-off's
slew check on the ECO's database decides whether that holds.

3 ECO round
-----------

The round's edit, before its route:

.. code-block:: text

   [INFO RSZ-0034] Found 156 slew violations.
   [INFO RSZ-0039] Resized 43 instances.
   [INFO RSZ-0038] Inserted 30 buffers in 125 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0820] ECO changed 97 cells and 190 nets

Each of the first three route attempts reached about 830 violations after
two iterations and then stopped on a pin without an access point, on nets
that the edit had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_apb.u_regs.mbist_fail\[23\]$_SDFFE_PN0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_free_list.g_queue\[2\].u_queue.g_head\[1\].half_slot\[18\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_apb.u_regs.dropped\[2\]$_DFFE_PP_/SE does not have access point

Each attempt routes the named pin's net afresh in the next, as
``flow/scripts/eco_route_attempts.sh`` does. The fourth and last attempt,
with six stop pins, routed clean:

.. code-block:: text

   [INFO FLW-0830] ECO routes 327 nets afresh (131 kept nets across the 97 changed cells, 6 nets of 6 stop pins) and keeps the wires of 58988 nets
   [INFO DRT-0199]   Number of violations = 3804.
   [INFO DRT-0199]   Number of violations = 835.
   [INFO DRT-0199]   Number of violations = 821.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0834] ECO route changed the wires of 512 of 58988 kept nets
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 36.0 minutes, 327 nets routed afresh

The first two iterations took about 25 minutes in each attempt, so the
round took about 2.3 hours in all. The round's final report gives setup
met by 9.1 ps, hold met by 3.7 ps, 62,336 standard cells of 8,180.0 um2,
and one slew miss:

.. code-block:: text

   wire20318/Y                           320.00  325.73   -5.73 (VIOLATED)

4 Sign-off
----------

``make release13-signoff SIGNOFF_RUN_FLAGS=--record`` (development run,
twelve threads) failed on that pin alone:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 122 s
           fail slew/func/SS: 1 pins over; worst wire20318/Y 0.3257 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst wire20318/Y 0.3257 ns (at most 0.32)
           fail slew/mbist/SS: 1 pins over; worst wire20318/Y 0.3257 ns (at most 0.32)

Every other check passed:

.. code-block:: text

   SIGNOFF FAIL pbuf_top_release13 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run's figures against release 1.2's (runs/pbuf_top_release12_2.rst)
are given in the following table.

=============================== ================== ==================
Figure (sign-off)               Release 1.2        This run
=============================== ================== ==================
Setup slack, slow corner        +10.7 ps           +9.1 ps
Hold slack, fast corner         +5.9 ps            +5.3 ps
Worst slew, slow corner         292.1 ps           325.7 ps (FAIL)
Clock latency, skew, slow       383 ps, 90 ps      394 ps, 78 ps
Placed cells, cell area         59,661, 8,172.2    57,872, 8,049.9
                                um2                um2
Power, workload run             285.4 mW           285.3 mW
Static IR drop, VDD             2.42%              2.42%
Wire length                     714,294 um         709,381 um
Coverage, lines and branches    100%, 98.9%        100%, 98.9%
Mutants, all and control        29 of 30, 17 of 20 29 of 30, 17 of 20
``REFUSED`` per 1,000 cycles    24                 33
=============================== ================== ==================

The mutant survivors are those of release 1.2, 30, 94, 98 and 102. By the
design's own bench alone, coverage was 99.6% and 98.4% and the mutants 28
of 30 and 17 of 20. The run was made with ``--record``, and its rows in
runs/signoff.csv were not kept, because the run failed.

``wire20318`` is a ``BUFx3_ASAP7_75t_L`` at (10.7, 165.5) um, near the
writer at the west edge. It drives ``net20309``, bit 52 of the write data,
to the ``wr_data[52]`` pins of all four partitions, one at each corner of
the top region, so its net spans most of the die. It was not among the nine
slew misses of the final report before the round. Why its slew rose to
325.7 ps in the round was not investigated.

5 Not done
----------

The slew miss is not mended, so the top is not signed off, and the own
checks (``make release13-checks``), the hand-off and release 1.3's
documents of results were not made. A mend that keeps the routing is to
swap the buffer to its SLVT twin of the same footprint on the round's
database. This was tried once by hand, on a copy in a scratch variant of
the work folder: ``BUFx3_ASAP7_75t_L`` to ``BUFx3_ASAP7_75t_SL`` (both
0.324 um wide) on the round's ``6_1_fill.odb``, and then the flow's own
final report of that copy. That report gives setup +9.1 ps, hold +3.7
ps and no slew miss, where it gave the 325.7 ps miss before the swap. It
is not yet a scripted stage of the flow, and sign-off did not run on it. The picture
``doc/images/pbuf_top_release13_routed.png`` (``make
pictures-release13``) shows the round's database. The three stop pins that
the attempts learned are not yet added to
``flow/pbuf_top/eco_stop_pins.txt``.

The Vt swap was then made a scripted stage, and the own checks, a netlist
edit for the collar check and the sign-off that followed are in
runs/pbuf_top_release13_2.rst.
