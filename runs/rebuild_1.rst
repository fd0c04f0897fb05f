rebuild_1
=========

This record covers one ``make signoff`` from a clean clone of main into an
empty build folder, with the thread counts pinned in the Makefile (eight
for the partition's flow, four for the top's flow up to the clock tree and
twelve for its routing and ECO, four for the partition's sign-off and
twelve for the top's). It ran from 05:29 to 08:04 UTC on 2026-12-23. The
clone was made at commit 27f954d; before the top's ECO stage began, the
clone was brought to commit 7b495de, whose only changes are to the ECO
scripts and the README, so every stage ran from the content of 7b495de.
No stage was taken from an earlier build.

1 Stages
--------

The wall time of each stage, from build/signoff/stage_times.tsv, is given
in the following table. The partition's sign-off ran beside the top's
flow, so the whole run took 155 minutes.

============= ================= ======= ======
Stage         Start (UTC)       Minutes Status
============= ================= ======= ======
bank_flow     05:29:39          31.4    pass
signoff_bank  06:01:05          13.4    pass
top_flow      06:01:05          85.7    pass
top_eco       07:26:49          14.2    pass
signoff_top   07:41:02          15.7    fail
top_check     07:56:41          0.2     pass
scan_checks   07:56:52          3.9     pass
flat_timing   08:00:46          2.9     pass
slice_check   08:03:37          0.1     pass
collar_check  08:03:40          0.9     pass
============= ================= ======= ======

Within the flows, the partition's detailed route took 18.3 of its 30.2
minutes of flow steps and the top's 50.4 of 84.9 (the flow's own elapsed
times). The top's ECO stage took 10.1 minutes in its router. Each flow
database of this run from synthesis to fill has the checksum of the
corresponding database of flow runs ``bank_route_1`` and
``pbuf_top_route_3`` (the flow's elapsed-time table), so the rebuild
repeated those runs exactly.

2 Results
---------

The partition's whole run gave SIGNOFF PASS, with the figures of
runs/bank_route_1.rst (setup +145.8 ps, hold +7.6 ps, drop 0.221%,
54.4 mW). The top's whole run gave SIGNOFF FAIL on two checks, routing and
drc, and passed the other 27:

.. code-block:: text

   FAIL  routing      5 of 16 items passed, 673 s
   FAIL  drc          3 of 6 items passed, 875 s
   SIGNOFF FAIL pbuf_top (not signed off): 27 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, faults

The router check found 175 markers and the DRC deck 83 (M2.S.6 20,
M3.S.6 59, M4.S.2 4). Every one of the 175 lies between a net that the
ECO stage routed and a kept net that its route held as special wiring
(runs/pbuf_top_eco_2.rst). The router does not hold its new wires to the
corner-spacing and end-of-line rules, and in one place the M4 spacing,
against special wiring, so its own count ended at 0 while the wires
break those rules. A held route of 18 nets on the routed partition shows
the same in two minutes: OpenROAD's own ``check_drc`` gave one marker more
than on the partition before, a corner spacing on M3 between a routed
and a held net. The two checks stand in signoff/pending. The top's other
figures were setup +17.2 ps, hold +3.3 ps (fast), clock latency 389 ps
and skew 84 ps (slow), 284.5 mW, drop 2.42%.

The project's own checks all passed:

.. code-block:: text

   check_floorplan: PASS 10 checks
   PASS chain report pbuf_bank: 8 chains of 409 to 410 flops, within 0.2% of the mean, 28 lockup latches
   PASS chain report pbuf_top: 8 chains of 875 to 876 flops, within 0.1% of the mean, 1 lockup latch
   PASS scan shift: 40 chains flushed in 1132 cycles
   PASS flat timing of pbuf_top: 6 runs, 0 misses, 0 failures
   PASS IR drop VDD: slice worst 2.641% (u_bank1 pins plus partition), limit 3.0%, bound from both worst nodes 2.641%
   PASS IR drop VSS: slice worst 2.184% (u_bank2 pins plus partition), limit 3.0%, bound from both worst nodes 2.242%
   PASS Vt mix slice: SLVT 7.72% of 120790 cells, limit 28%
   COLLAR CHECK PASS: 0 misses

Flat timing gave setup +17.2 ps and hold +4.1 ps at the top, and the bad
inputs of the flat, floorplan and collar checks failed as required.

3 DRC windows
-------------

The drc check of a whole run reads 36 of the partition's 130 windows.
Seven further runs of the drc check alone on the rebuild's partition, with
seeds 2 to 8 and a folder each, found no marker, and together with the
whole run covered at least 65 of the 130 windows (``make drc-coverage``
counts them with flow/scripts/drc_windows.py, which places a clip only
where most of its shapes fall in one window). Seeds 6 to 8 added 3 windows
between them, so the seeds draw from part of the die only. The top's
windows were not covered by further seeds in this run.

4 Open
------

The design is not signed off: the top's routing and drc checks fail on
the ECO route. The release runs (``signoff run --release``) and
``make handoff`` were not made from this build.
