pbuf_top_release13_2
====================

This record covers the last two stages of release 1.3's top, on the ECO
round's routed database of runs/pbuf_top_release13_1.rst, with the
sign-off and own checks on each: a Vt swap of the round's slew miss, and
a netlist edit of one collar select that the collar check found over its
limit. Both are development runs in the work folder
``build/flow/pbuf_top_release13`` at twelve threads (``make
release13-top``), each in a flow variant of its own.

1 Vt swap
---------

flow/scripts/eco_vt.tcl (``make top-eco-vt``, variant ``eco_vt``) reads
the round's final database with its extracted parasitics, as the round
does, and swaps the cell that drives each pin over its slew limit to the
same cell at the next faster Vt. The twin has the same footprint, so no cell
moves and no wire changes. The stage stops on a miss whose driver has no
such twin, and on any line of the slew report that it cannot read. With
the flow's final report (2.3 minutes) and GDS, the stage took about four
minutes:

.. code-block:: text

   wire20318/Y                           320.00  325.73   -5.73 (VIOLATED)
   [INFO FLW-0821] eco_vt: wire20318 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL for wire20318/Y
   eco_vt: after 1 swaps
   worst slack max 9.1
   worst slack min 5.3

The flow's final report of the variant gives no slew miss.
``make release13-signoff SIGNOFF_RUN_FLAGS=--record`` then gave SIGNOFF
PASS, 29 checks passed, with setup +9.1 ps, hold +5.3 ps (fast) and the
worst slew 317.7 ps at ``wire20320/Y`` (slow), every other figure as in
runs/pbuf_top_release13_1.rst.

2 Collar check
--------------

``make release13-checks`` on that database passed the placed top's
floorplan check, the flat timing check's seven bad inputs, the chains of both
levels (409 to 410 and 983 to 984 flops), the scan shift of all 40
chains (1,240 cycles), flat timing (6 runs, 0 misses), the summed drop
and the Vt mix, and then stopped on the collar check:

.. code-block:: text

   pbuf_top   u_free_list.u_mem.u_macro    fakeregfile_128x64     144    92      3    64        36      28      0  MISS
   MISS pbuf_top u_free_list.u_mem.u_macro raddr_in[6]: 3 collar gates, over 2, through _61332_ (NOR2x1_ASAP7_75t_R), _85774_ (AOI21x1_ASAP7_75t_R)

Synthesis had mapped the select of that pin as a NOR2 and an AOI21, with
the select s (``net12808``) on both:

.. code-block:: text

   _61332_  NOR2x1   A = s, B = f (_24694_)                Y = n (_24704_), which also feeds four OA211s
   _85774_  AOI21x1  A1 = s, A2 = t (net16821), B = n      Y = raddr[6], through hold16831 to the macro

With s at 0 the AOI21 passes n, and the check counts it as two gate
levels by its Liberty function, ``(!A1 * !B) + (!A2 * !B)``, so the
functional address f crosses three, where the specification's section
9.1 allows two. The MBIST run with planted faults, the last check, did
not run.

flow/scripts/eco_collar.tcl (``make top-eco-edit`` with the release's
settings, variant ``eco_collar``) maps the same select as an AND2 and a
NOR2, m = s & t and raddr = !(n | m), so f crosses two NOR2s. It checks
every connection above before the edit and stops on any other netlist.
Only the two new cells were legalized, by at most 0.3 um, and the five
nets on them lost their wires. Before the route, the check already passed
on a netlist written from the edited database:

.. code-block:: text

   COLLAR CHECK PASS: 0 misses

The edit's route took the three stop pins of the round's route attempts
from ``flow/pbuf_top/eco_stop_pins_release13.txt`` and routed clean in its
first attempt:

.. code-block:: text

   [INFO FLW-0830] ECO routes 8 nets afresh (0 kept nets across the 2 changed cells, 3 nets of 3 stop pins) and keeps the wires of 59308 nets
   [INFO DRT-0199]   Number of violations = 567.
   [INFO DRT-0199]   Number of violations = 464.
   [INFO DRT-0199]   Number of violations = 465.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0834] ECO route changed the wires of 376 of 59308 kept nets
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 31.9 minutes, 8 nets routed afresh

The flow's final report of the variant gives setup +9.0 ps, hold +3.6 ps,
no slew miss and 62,337 standard cells of 8,180.1 um2.

3 Sign-off
----------

``make release13-signoff SIGNOFF_RUN_FLAGS=--record`` (development run,
twelve threads, about 20 minutes) on the collar edit's database:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 186 s
   PASS  slack        54 of 54 items passed, 188 s
   PASS  mutants      2 of 2 items passed, 1089 s
   SIGNOFF PASS pbuf_top_release13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures against the Vt stage's run (section 1) are given in the
following table; the csv rows of runs/signoff.csv are this run's.

=============================== ================== ==================
Figure (sign-off)               Vt swap            Collar edit
=============================== ================== ==================
Setup slack, slow corner        +9.1 ps            +9.0 ps
Hold slack, fast corner         +5.3 ps            +5.1 ps
Worst slew, slow corner         317.7 ps           317.8 ps
Clock latency, skew, slow       394 ps, 78 ps      394 ps, 78 ps
Placed cells, cell area         57,872, 8,049.9    57,873, 8,049.9
                                um2                um2
Power, workload run             285.3 mW           285.3 mW
Static IR drop, VDD and VSS     2.42%, 2.02%       2.42%, 2.02%
Wire length                     709,381 um         709,361 um
Coverage, lines and branches    100%, 98.9%        100%, 98.9%
Mutants, all and control        29 of 30, 17 of 20 29 of 30, 17 of 20
``REFUSED`` per 1,000 cycles    33                 33
=============================== ================== ==================

The worst setup path runs from ``u_reclaim.slot_read[1]`` to
``u_reclaim.head_known[1]``, and the worst fast-corner hold path from
``u_free_list.g_queue[2].u_queue.g_head[0].half_slot[35]`` to the scan
input of ``u_free_list.g_queue[0].u_queue.head_count[1]``. The worst slew
is at ``wire20320/Y``, a BUFx3 LVT buffer that the ECO round added on
write data (``bw_data[170]``). The mutant survivors are those of release
1.2, 30, 94, 98 and 102; by the design's own bench alone, coverage is
99.6% and 98.4% and the mutants 28 of 30 and 17 of 20.

4 Own checks
------------

``make release13-checks`` then passed on this database and sign-off
folder:

=================================== ==============================================
Check                               Result
=================================== ==============================================
Placed top floorplan                PASS 10 checks, and its two bad inputs fail
Flat timing bad inputs              PASS, 7 cases
Chains, partition and top           409 to 410, 983 to 984 flops
Scan shift, 40 chains               1,240 cycles
Flat timing, 6 runs                 0 misses; setup +9.0 ps (slow), hold +5.1 ps
                                    (fast), +6.1 ps (slow)
Summed IR drop, VDD and VSS         2.641%, 2.185%
SLVT share, partition, top, slice   6.98%, 8.37%, 7.62%
Collar check                        0 misses
MBIST with planted faults           16 of 16 runs
=================================== ==============================================

Flat timing's setup and fast-corner hold equal sign-off's. At the slow
corner its worst hold, +6.1 ps from ``scan_in[36]`` into the reclaim
batch, is 6.0 ps below sign-off's +12.1 ps, because flat timing counts
the port budgets from the mean arrival of all the slice's registers. At
the slow corner the partitions' registers are clocked at 353 to 436 ps,
mean 388 ps, and the top's at 355 to 430 ps, mean 394 ps.

5 Release run and hand-off
--------------------------

``signoff run signoff/pbuf_top_release13.toml --release`` on the same
database, at eight threads and with an output folder of its own, gave
SIGNOFF PASS with 30 checks passed and nothing pending. Its timing,
power and drop figures equal the development run's. Counted by the
design's own bench alone, as the release bars do, coverage is 99.6% and
98.4% and the mutants 28 of 30 and 17 of 20; mutant 23 (the two-port
collar's mismatch stuck at 0) survives there, as at release 1.2's release
run, beside 30, 94, 98 and 102.

This release run was made on the build of this work folder, whose
partition repeats release 1.0's database; it is not a rebuild from a
clean clone into an empty build folder, as release 1.2's record
release_1_2 is.

``make handoff-release13`` collected the release's 30 files in
``build/handoff_1_3``, with the top's views written from the collar edit's
database, one corner to a run.

6 DRC coverage
--------------

``make drc-coverage`` ran the drc check alone with seeds 2 to 5 on the
partition and on this top, each in a folder of its own. Every run passed.
Counted with the development sign-off run's default seed:

.. code-block:: text

   build/signoff/pbuf_top_release13/drc                    160     158    158
   build/signoff/pbuf_top_release13.drc_seed2/drc          160     158     55
   build/signoff/pbuf_top_release13.drc_seed3/drc          160     158     32
   build/signoff/pbuf_top_release13.drc_seed4/drc          160     156     20
   build/signoff/pbuf_top_release13.drc_seed5/drc          160     159     20
   covered at least 285 of 800 windows (35.6%)

The partition's runs covered at least 62 of its 130 windows (47.7%).
Each top run took about 8.5 minutes and each partition run about 4, at
twelve and four threads.

7 Stage tests
-------------

``make release13-eco-stage-tests`` runs each of the two stages on a bad
input in a scratch variant, and expects it to stop, name the cause and
write no database. Its first run found a fault in the Vt stage. With every
pin held to 60 ps, the worst pin reported was ``u_bank1/test_mode``, a
partition input, and the stage took that pin's own cell, the partition,
for its driver:

.. code-block:: text

   Error: eco_vt.tcl, 111 eco_vt: u_bank1/test_mode is over its slew limit and pbuf_bank has no faster twin of its size

The stage now takes the pin's own cell only for an output pin, and the
driver of the pin's net for an input pin; a net driven by a port stops it.
On this database the one miss was an output pin, so the swap is the same.
``make release13-top`` then ran the Vt stage and the collar edit again on
the changed script (the edit's route took 26.4 minutes). The Vt stage's
database and netlist, and the collar edit's database and netlist, have the
same checksums as those signed off in sections 1 and 3. The collar edit's
SPEF differs only in its date line, and its GDS only in the date records
of the library and its structures. The hand-off collector refused the new
GDS, since sign-off had read the earlier bytes, so ``make
release13-signoff SIGNOFF_RUN_FLAGS=--record`` and ``make
release13-checks`` ran again on the new files: SIGNOFF PASS with the same
29 checks and the same figures (runs/signoff.csv unchanged), and every own
check passing with the figures of section 4. ``make handoff-release13``
then collected the 30 files at commit 37d22f3 with a clean tree. The
release run of section 5 read the earlier GDS and SPEF bytes. The tests
passed:

.. code-block:: text

   ok   eco_vt on a 60 ps slew limit: eco_vt: u_bank1/test_mode is over its slew limit and no cell drives it
   ok   edit on its own result: eco_collar: _85774_ is not a AOI21x1_ASAP7_75t_*
   PASS top-eco-stage-tests: the Vt stage and the edit stopped on their bad inputs

The stop of the Vt stage on a driver with no faster twin, and on a line of
the slew report that it cannot read, were not reached by these inputs.
