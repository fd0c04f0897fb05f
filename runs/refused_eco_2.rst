refused_eco_2
=============

This record covers the ECO of release 1.1 with its new cells spread, on
the released top of this build (runs/rebuild_2.rst, released database
checksum 3dc7156633f4cac93b67), run by ``make refused-eco`` at twelve
threads beside a clean rebuild of release 1.0 in another build folder.
The cone comparison and the patched netlist are those of
runs/refused_eco_1.rst.

1 Edit
------

The edit of runs/refused_eco_1.rst placed each new cell at the mean place
of its neighbours, which put 252 of 546 new cells into one 10 um square at
0.84 use of the rows. This edit then moves each cell to the nearest 5 um
square whose cell area stays within the top's placement density of 0.50
(``flow/scripts/refused_eco.py``, section Spreading). Its report:

.. code-block:: text

   before the edit: worst setup +26.3 ps, worst hold +3.7 ps, 0 slew and capacitance misses
   new cells spread to 5 um squares of at most 0.50 use, 19.5 um at most from their mean places
   521 new cells placed, the legalizer moved them 3.1 um at most (u_reclaim.refused\[29\]$_SDFF_PN0_, from 98.7, 254.7 um)
   154 cone inputs read from 154 nets of the released top, 3 of them through a buffer
   97 new flops hung on 11 leaf nets of the released clock trees
   scan chains of 875 to 930 flops, mean 887.2
   137 cells of the replaced cones removed
   after the edit, before repair: worst setup +26.3 ps, worst hold +3.7 ps
   after repair: worst setup +26.3 ps, worst hold +3.7 ps, 0 slew and capacitance misses
   542 cells added (97 flops, 424 cone cells, 7 input and scan enable buffers, 14 repair buffers), 137 removed, no start cell moved or resized
   746 nets changed, 542 new and 204 of the released top

The same 10 um squares, read from the edit's database:

.. code-block:: text

   new cells 542 x 79.758 115.992 y 189.81 271.35
   bin 90-100 x 260-270: new 164 cells, util 0.59 (new 0.21)
   bin 80-90 x 260-270: new 116 cells, util 0.26 (new 0.25)
   bin 110-120 x 260-270: new 76 cells, util 0.35 (new 0.08)
   bin 90-100 x 250-260: new 49 cells, util 0.33 (new 0.12)
   bin 100-110 x 260-270: new 43 cells, util 0.49 (new 0.05)

The fullest 10 um square is at 0.59 against 0.84 before. The longest
chain holds 930 flops, 4.8% above the mean.

2 Route
-------

.. code-block:: text

   [INFO FLW-0830] ECO routes 983 nets afresh (234 kept nets across the 542 changed cells, 3 nets of 3 stop pins) and keeps the wires of 53343 nets
   [INFO DRT-0199]   Number of violations = 3549.
   [INFO DRT-0199]   Number of violations = 807.
   [INFO DRT-0199]   Number of violations = 646.
   [INFO DRT-0199]   Number of violations = 203.
   [INFO DRT-0199]   Number of violations = 181.
   [INFO DRT-0199]   Number of violations = 156.
   [INFO DRT-0199]   Number of violations = 135.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0834] ECO route changed the wires of 329 of 53343 kept nets
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 52.6 minutes, 983 nets routed afresh
   eco_route_attempts: routed in attempt 1 of 4

The passes took 15.7, 14.5, 6.0, 4.8 and then about 1.3 minutes each,
and the last, a pass over the guides' tiles, 2.6 minutes. The router held
25.9 GB at its peak. The route needed no second attempt.

The spreading did not change the early passes: 203 and 181 markers after
the fourth and fifth passes, against 141 and 115 in the route of the
unspread edit. The last 92 markers were cleared in one pass over the
guides' tiles. The route of the unspread edit was ended by the machine's
stop during the same kind of pass, at 89 markers, so whether that edit
would also have routed is not known, and this run does not show that the
spreading was needed.

3 Timing
--------

The flow's own check of the final database, timed on its extraction
(``eco.tcl`` with ``PBUF_ECO_CHECK``):

=================== ============== ==============
Figure              Released top   After the ECO
=================== ============== ==============
Worst setup (func)  +26.3 ps       +26.4 ps
Worst hold (func)   +3.7 ps        +3.9 ps
=================== ============== ==============

The worst setup path is still the release's, ``u_reclaim.check_head[10]``
to ``u_reclaim.bad_total[0]``, so no margin was lost to the ECO.

4 Sign-off
----------

The ECO's whole sign-off run (``signoff/pbuf_top_refused.toml``, eight
threads) ran twice on this database. The first run, with every item of
the ECO still listed in signoff/pending, found nothing under any row but
two: ``frozen``, whose exceptions named 16 new cells that change none of
the kept kinds (cone cells, input, scan enable and repair buffers), and
``record``, for which runs/signoff.csv held no row.

.. code-block:: text

   OPEN  frozen       6 of 7 items passed, 173 s
           fail listed: 16 frozen.except names that match no change: refused__*, refused_*_buffer_*, load_slew19440, load_slew19442, load_slew19445 and 11 more
           note: placement: frozen.except allows 137 changes
           note: clock_tree: frozen.except allows 97 changes

The exceptions were cut to the 97 new registers (the new clock sinks) and
the 137 removed cells (``flow/scripts/refused_frozen.py``), the pending
rows were removed, and the second run, with ``--record``, wrote the
configuration's row of runs/signoff.csv:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 199 s
   PASS  goals        9 of 9 items passed, 0 s
           note: cells_added = 542, with no bound
           note: nets_rerouted = 1559, with no bound
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbuf_top_refused: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's figures from this run: 542 cells added, 137 removed, 0 moved, 0
resized, and 1,559 nets rerouted, which counts every net whose wires
differ from the released database's, the kept nets that the router
repaired included.

=================================== ================== ==================
Figure (sign-off)                   Released top       After the ECO
=================================== ================== ==================
Worst setup, slow corner            +26.3 ps           +26.4 ps
Worst hold, fast corner             +3.7 ps            +3.9 ps
Clock latency, skew, slow           389 ps, 83 ps      390 ps, 83 ps
Placed cells                        52,414             52,819
Cell area, utilization              7,204.0 um2, 69.0% 7,269.8 um2, 69.1%
Power, workload run                 284.5 mW           284.6 mW
Static IR drop                      2.42%              2.42%
Router check, DRC markers           0, 0               0, 0
Wire length, vias                   687,823 um,        702,009 um,
                                    584,516            596,944
=================================== ================== ==================

The released figures are those of runs/release_1_0.rst. Coverage over the
patched top was 100% of lines and 99.1% of branches (99.6% and 98.7% by
the design's own bench alone), and the mutants 28 of 30 and 18 of 20 (27
and 18 by the design's own bench alone).

5 Own checks
------------

``make refused-checks`` ran the release's own checks on the ECO's
database, netlist and sign-off folder:

.. code-block:: text

   PASS chain report pbuf_top: 8 chains of 875 to 930 flops, within 4.8% of the mean, 1 lockup latch
   PASS scan shift: 40 chains flushed in 1186 cycles
   PASS flat timing of pbuf_top: 6 runs, 0 misses, 0 failures
   PASS IR drop VDD: slice worst 2.641% (u_bank1 pins plus partition), limit 3.0%, bound from both worst nodes 2.641%
   PASS IR drop VSS: slice worst 2.184% (u_bank2 pins plus partition), limit 3.0%, bound from both worst nodes 2.242%
   PASS Vt mix pbuf_top: SLVT 8.71% of 52819 cells, limit 28%
   PASS Vt mix slice: SLVT 7.73% of 121195 cells, limit 28%
   COLLAR CHECK PASS: 0 misses
   PASS mbist faults: 16 runs, every macro as expected

The chain report, scan shift, MBIST and collar check read the ECO's final
netlist and database; the slice check and flat timing read its sign-off
folder beside the partition's of release 1.0. The scan shift takes 1,186
cycles against the release's 1,132, because the longest chain grew from 876
to 930 flops.

Flat timing gave setup +20.2 ps and hold +3.9 ps, against +21.3 ps and
+3.7 ps in release 1.0. The worst setup path is the release's, from
``scan_in[1]`` to ``u_bank0/wr_data_q[153]``, through the same cells
(build/flat/top/func_SS.rpt against build/refused_checks/flat/top/func_SS.rpt).
It lost 1.1 ps as follows. The port's input delay counts from the clock
arrival of the register nearest the mean arrival, and the new sinks moved
that mean: the reference register changed from
``u_reclaim.u_map.allocated[109]`` (411.9 ps) to
``u_bank3/u_hold.g_entry[1].cell_data[115]`` (415.6 ps), 3.7 ps later. The
data path's buffers took 1.0 ps more, on wire loads up to 0.6 fF larger
(``wire12956`` 24.4 to 25.0 fF). The load on the clock root buffer
``wire12962`` grew from 41.4 to 42.8 fF, so the capture clock came 3.6 ps
later. The arrival thus rose by 4.7 ps and the required time by 3.6 ps.

6 Not checked here
------------------

This run is on the build folder of runs/rebuild_2.rst, not a clean one,
and the sign-off runs were whole runs, not release runs. The release runs
and the clean ``make signoff`` of release 1.1 are recorded in
runs/release_1_1.rst.
