release_1_0
===========

This record covers the release rebuild of Apricot-PBUF 1.0: one ``make
signoff`` from a clean clone of main into an empty build folder, the
release runs of ``signoff`` at both levels, ``make mbist-faults``, ``make
handoff`` and further seeds of the drc check. The clone was made at
commit 179f374 and the run started at 10:20 UTC on 2026-12-23. Before the
top's ECO stage began, at 11:58, the clone was brought to commit 9feb44c,
whose changes are the ECO route alone (flow/scripts/eco.tcl, eco_route.py,
eco_route_attempts.sh, flow/top.mk, flow/pbuf_top/eco.mk and
eco_stop_pins.txt); no input of an earlier stage changed, so every stage
ran from 9feb44c's content. While the ECO stage ran, the clone was brought
to commit fa74327, which adds only a test target and its stand-in script. Thread counts are those pinned in the Makefile:
eight for the partition's flow, four for the top's flow up to the clock
tree and twelve for its routing and ECO, four for the partition's sign-off
and twelve for the top's. No stage was taken from an earlier build.

1 Stages
--------

The wall time of each stage of the first ``make signoff``, from
build/signoff/stage_times.tsv, is given in the following table. The
partition's sign-off ran beside the top's flow, so the whole run took
150 minutes, from 10:20 to 12:50 UTC.

============= ================= ======= ======
Stage         Start (UTC)       Minutes Status
============= ================= ======= ======
bank_flow     10:20:00          28.4    pass
signoff_bank  10:48:27          11.3    pass
top_flow      10:48:27          70.0    pass
top_eco       11:58:29          29.9    pass
signoff_top   12:28:25          14.0    fail
top_check     12:42:27          0.2     pass
scan_checks   12:42:38          3.6     pass
flat_timing   12:46:17          2.8     pass
slice_check   12:49:02          0.1     pass
collar_check  12:49:05          1.0     pass
============= ================= ======= ======

Every flow database of both levels from placement to the routed top has
the checksum of the corresponding database of flow runs ``bank_route_1``
and ``pbuf_top_route_3``, so the rebuild repeated those runs exactly. The
ECO stage gave a database with the checksum of the eight-thread run of
runs/pbuf_top_eco_3.rst, with the same router counts pass by pass:

.. code-block:: text

   [INFO FLW-0820] ECO changed 167 cells and 331 nets
   [INFO FLW-0830] ECO routes 545 nets afresh (211 kept nets across the 167 changed cells, 3 nets of 3 stop pins) and keeps the wires of 53376 nets
   [INFO DRT-0199]   Number of violations = 3196.
   [INFO DRT-0199]   Number of violations = 651.
   [INFO DRT-0199]   Number of violations = 615.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0834] ECO route changed the wires of 368 of 53376 kept nets
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 26.4 minutes, 545 nets routed afresh
   eco_route_attempts: routed in attempt 1 of 4

2 The first sign-off of the top
-------------------------------

The top's whole run failed on two checks, and on nothing in the design:
signoff/pending still held the rows of the previous rebuild's routing and
drc misses, and the checks found nothing under them.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 421 s
           fail pending/*: nothing fails under the pending row pbuf_top:routing: remove the row
   FAIL  drc          3 of 4 items passed, 772 s
           fail pending/*: nothing fails under the pending row pbuf_top:drc: remove the row
   SIGNOFF FAIL pbuf_top (not signed off): 27 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, faults

The rows were removed (commit 983cc0c) and the clone brought to that
commit, and ``make signoff`` was run again on the same build folder. Every
flow stage was found up to date by the content of its inputs, and the two
sign-off runs and the own checks ran again in full:

.. code-block:: text

   SIGNOFF PASS pbuf_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check_floorplan: PASS 10 checks
   PASS chain report pbuf_bank: 8 chains of 409 to 410 flops, within 0.2% of the mean, 28 lockup latches
   PASS chain report pbuf_top: 8 chains of 875 to 876 flops, within 0.1% of the mean, 1 lockup latch
   PASS scan shift: 40 chains flushed in 1132 cycles
   PASS flat timing of pbuf_top: 6 runs, 0 misses, 0 failures
   PASS IR drop VDD: slice worst 2.641% (u_bank1 pins plus partition), limit 3.0%, bound from both worst nodes 2.641%
   PASS IR drop VSS: slice worst 2.184% (u_bank2 pins plus partition), limit 3.0%, bound from both worst nodes 2.242%
   PASS Vt mix slice: SLVT 7.72% of 120790 cells, limit 28%
   COLLAR CHECK PASS: 0 misses
   PASS stage times: 10 stages
   make signoff exit 0

The second run's stage times, from 12:50 to 13:24 UTC: the three flow
stages 0.0 minutes each (up to date), the partition's sign-off 11.3, the
top's 14.1, the floorplan check 0.2, the scan checks 4.1, flat timing 2.9,
the slice check 0.1 and the collar check 1.0. The partition's run in the
first and second ``make signoff`` left the lock check out, because the
clone had no copy of the locked limits beside it; the clone got one before
the top's second run and the release runs, whose lock checks passed.

3 Figures
---------

The main figures of the two whole sign-off runs of the second ``make
signoff``, and of the release runs, which gave the same figures, are given
in the following table. Slack is the worst over every mode, setup at the
slow corner and hold at the fast one.

=============================== ======================== =========================
Figure                          ``pbuf_bank``            ``pbuf_top``
=============================== ======================== =========================
Verdict                         SIGNOFF PASS             SIGNOFF PASS
Setup slack                     +145.8 ps                +26.3 ps
Hold slack                      +7.6 ps                  +3.7 ps
Clock latency, skew, slow       242 ps, 57 ps            389 ps, 83 ps
Placed cells                    17,094                   52,414
Cell area, utilization          2,579.5 um2, 74.4%       7,204.0 um2, 69.0%
Power, workload run             54.4 mW                  284.5 mW
Static IR drop                  0.22%                    2.42%
Router check, DRC markers       0, 0                     0, 0
Wire length, vias               130,011 um, 200,894      687,823 um, 584,516
=============================== ======================== =========================

Flat timing of both levels (``make flat-timing``) gave setup +21.3 ps
and hold +3.7 ps, both at the top's register paths. The summed drop of
both levels is 2.641% on VDD and 2.184% on VSS, and the slice's SLVT share
7.72%.

4 Release runs
--------------

Both release runs (``signoff run --release``, own ``--out`` each) ran on
the same build folder with nothing pending, the partition's on four
threads from 12:51 to 13:02 UTC beside the partition's second sign-off
run, and the top's on twelve from 13:20 to 13:36:

.. code-block:: text

   SIGNOFF PASS pbuf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal those of section 3, apart from the mutants. At a
release the extra benches do not count, so the same draws caught 27 of 30
and 17 of 20 at the top and 26 of 30 and 16 of 20 in the partition,
against bars of 26 of 30 and 14 of 20. The survivors that the extra benches
catch outside a release (top 23, partition 4, 7, 17, 20 and control 109)
are listed in the specification's section 16.3. ``make mbist-faults`` ran
from 12:56 to 12:58 on the final netlists of this build:

.. code-block:: text

   PASS mbist faults: 16 runs, every macro as expected

5 Hand-off
----------

``make handoff`` ran from 13:25 to 13:28 UTC and collected 30 files:

.. code-block:: text

   handoff: every input but the slice views is present and matches sign-off
   bank_abstract: wrote the slow view in .../build/handoff/work/pbuf_top/views
   bank_abstract: wrote the fast view in .../build/handoff/work/pbuf_top/views
   bank_abstract: wrote the typical view in .../build/handoff/work/pbuf_top/views
   handoff_gds: pbuf_top places 4 pbuf_bank, each with the 4858982 shapes on 36 layers of the partition's own GDS
   handoff: 30 files in .../build/handoff, manifest.txt at 983cc0cebb2c, tree clean

The clock-tree paths of the slice views that the integration notes give
(section 4.1) were read from this run's slow and fast Liberty. ``make
pictures`` then drew both layouts again from the final databases, and the
pictures equal the committed ones.

6 DRC windows
-------------

The drc check alone ran with further seeds on this build, each with its
own ``--out``: seeds 2 to 8 on the partition (three threads, 13:04 to
13:43 UTC, beside the other runs) and seeds 2 to 6 on the top (twelve
threads, 13:40 to 14:24, about 8.5 minutes each). Every run passed with
no judged marker. flow/scripts/drc_windows.py counted the windows that
they cover together with the whole run's:

.. code-block:: text

   pbuf_bank: new windows by run 36, then 11, 8, 5, 5, 2, 0, 1
   covered at least 65 of 130 windows (50.0%)
   pbuf_top: new windows by run 158, then 50, 27, 26, 27, 16
   covered at least 304 of 800 windows (38.0%)

The top's release run drew the same windows as its whole run. The new
windows of each seed fall as the seeds go on, so the seeds draw from part
of each die only, and most windows of neither die were reached: half of the
partition's and 38% of the top's windows have been checked.

7 Open
------

Nothing stands in signoff/pending or tb/pending. The following stay open
or weak, and are listed in the specification's section 16.8 and the
integration notes' section 8:

- Hold at the top is met by 3.7 ps at the fast corner; the clock-arrival
  causes of runs/pbuf_top_eco_2.rst, section 3, were not removed, and the
  ECO route took 1.3 ps of the ECO's 5 ps margin.
- The router's internal cause of DRT-1231 on some scan pins was not
  found; the ECO stage routes those nets afresh.
- The drc check covered 50% of the partition's windows and 38% of the
  top's.
- At a release, six mutants that the extra benches catch survive (section
  4).
