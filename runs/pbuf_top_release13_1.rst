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
``flow/scripts/eco_route_attempts.sh`` does. The fourth and last attempt
passed its second iteration at 821 violations and was routing when this
record was written, about 25 minutes per attempt having gone to the first
two iterations.

4 Not done
----------

The ECO round's route had not ended, so the top has no final database,
no sign-off run, no own checks and no picture yet. The three stop pins
are not yet added to ``flow/pbuf_top/eco_stop_pins.txt``.
