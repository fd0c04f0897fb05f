release_1_1
===========

This record covers the release rebuild of Apricot-PBUF 1.1: one ``make
signoff`` from a clean clone of main into an empty build folder, with its
three sign-off runs made as release runs (``SIGNOFF_RUN_FLAGS=--release``),
and ``make handoff-refused``. The clone was made at commit 3c83118 and the
run started at 05:45 UTC on 2026-12-24, with the locked files beside it.
Thread counts are those pinned in the Makefile: eight for the partition's
flow, four for the top's flow up to the clock tree and twelve for its
routing, its ECO and release 1.1's ECO, four for the partition's sign-off
and twelve for the top's. No stage was taken from an earlier build.

The run was made in two parts. The first ran the stages of release 1.0
and release 1.1's synthesis (``bank-abstract``, then ``signoff-beside``)
from 3c83118, from 05:45 to 08:30. Release 1.1's ECO scripts were changed
while it ran (runs/refused_eco_2.rst), so the clone was then brought to
commit b8b0da7 and ``make signoff SIGNOFF_RUN_FLAGS=--release`` was run on
the same build folder from 08:30. Between the two commits no input of a
stage of the first part changed (the Makefile, flow/refused.mk,
flow/handoff.mk, the ECO and hand-off scripts, the ECO's sign-off
configuration, signoff/pending, documents and run records), and the
second part found every flow stage of the first up to date by the
content of its inputs. Every sign-off run, release 1.1's ECO and every own
check ran from b8b0da7. Work on this record and a development build of
the ECO shared the machine during the first part.

1 Stages
--------

The wall time of each stage, from build/signoff/stage_times.tsv of each
part, is given in the following table.

=============== ================= ======= ====== ============================
Stage           Start (UTC)       Minutes Status Part
=============== ================= ======= ====== ============================
bank_flow       05:45:48          33.9    pass   first, from 3c83118
signoff_bank    06:19:39          14.3    pass   first (whole run, not kept)
refused_synth   06:33:55          3.4     pass   first
top_flow        06:19:39          99.9    pass   first
top_eco         07:59:34          31.1    pass   first
bank_flow       08:30:48          0.0     pass   second, up to date
top_flow        08:30:48          0.0     pass   second, up to date
top_eco         08:30:48          0.0     pass   second, up to date
signoff_bank    08:30:48          10.5    pass   second, release run
refused_synth   08:41:20          0.0     pass   second, up to date
signoff_top     08:41:20          21.4    pass   second, release run
refused_eco     08:41:20          50.8    pass   second, beside signoff_top
signoff_refused 09:32:05          18.6    pass   second, release run
top_check       09:50:44          0.2     pass   second
scan_checks     09:50:57          4.5     pass   second
flat_timing     09:55:28          3.0     pass   second
slice_check     09:58:29          0.1     pass   second
collar_check    09:58:32          1.0     pass   second
refused_checks  09:59:30          9.7     pass   second
=============== ================= ======= ====== ============================

The first part took 165 minutes and the second 98, so the run took 263
minutes from 05:45:48 to 10:09:10 UTC. The second part ended with:

.. code-block:: text

   PASS stage times: 14 stages
   make signoff exit 0 at 2026-12-24T10:09:10

The first part's partition sign-off was a whole run, not a release run; it
passed, and the second part's release run replaced its folder. The top's
detailed route took 61 minutes of the top flow against 69 in
runs/rebuild_2.rst.

2 Repeated databases
--------------------

The first 20 hexadecimal digits of the SHA-1 checksums of the main
databases equal those of runs/rebuild_2.rst for release 1.0 and of
runs/refused_eco_2.rst for release 1.1:

=============================================== ====================
Database                                        SHA-1, first digits
=============================================== ====================
``pbuf_bank`` ``base/6_final.odb``              8ec4d86e1ef1e739a069
``pbuf_top`` ``base/5_route.odb``               9c91a5e50a766877afb4
``pbuf_top`` ``eco/6_final.odb`` (release 1.0)  3dc7156633f4cac93b67
``pbuf_top`` ``refused/6_final.odb`` (1.1)      df91ae39c0e8bddfdbb0
=============================================== ====================

The patched synthesis differs from that of the development build only in
the source paths of its ``src`` attributes, which name the build folder.
Both ECO routes repeated their earlier runs pass by pass:

.. code-block:: text

   release 1.0 ECO: 545 nets afresh; 3196, 651, 615, 2, 2, 0 markers; 368 kept nets changed; 27.2 minutes
   release 1.1 ECO: 983 nets afresh; 3549, 807, 646, 203, 181, 156, 135, 109, 92, 0 markers; 329 kept nets changed; 44.5 minutes

3 Release runs
--------------

The three sign-off runs of the second part were release runs, each in its
own folder, with nothing in signoff/pending:

.. code-block:: text

   SIGNOFF PASS pbuf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbuf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS pbuf_top_refused: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configuration's run passed ``frozen`` (7 of 7; 137 placement and
97 clock-tree changes excepted), ``goals`` (9 of 9) and ``record`` (21 of
21, against the row written by runs/refused_eco_2.rst). Its main figures,
with those of the two configurations of release 1.0, are given in the
following table. Slack is the worst over every mode, setup at the slow
corner and hold at the fast one.

=============================== ================== ================== ==================
Figure                          ``pbuf_bank``      ``pbuf_top`` 1.0   ``pbuf_top`` 1.1
=============================== ================== ================== ==================
Verdict (release)               SIGNOFF PASS       SIGNOFF PASS       SIGNOFF PASS
Setup slack                     +145.8 ps          +26.3 ps           +26.4 ps
Hold slack                      +7.6 ps            +3.7 ps            +3.9 ps
Clock latency, skew, slow       242 ps, 57 ps      389 ps, 83 ps      390 ps, 83 ps
Placed cells                    17,094             52,414             52,819
Cell area, utilization          2,579.5 um2, 74.4% 7,204.0 um2, 69.0% 7,269.8 um2, 69.1%
Power, workload run             54.4 mW            284.5 mW           284.6 mW
Static IR drop                  0.22%              2.42%              2.42%
Router check, DRC markers       0, 0               0, 0               0, 0
Wire length                     130,011 um         687,823 um         702,009 um
Vias                            200,894            584,516            596,944
Coverage, release               99.1%, 98.7%       99.6%, 98.7%       99.6%, 98.7%
Mutants, release                26 of 30, 16 of 20 27 of 30, 17 of 20 27 of 30, 18 of 20
ECO cells added, removed        n/a                n/a                542, 137
ECO cells moved, resized        n/a                n/a                0, 0
ECO nets rerouted               n/a                n/a                1,559
=============================== ================== ================== ==================

The release bars count the design-file benches alone, so coverage and
mutants are lower than with the extra benches (100% and 99.1%, 28 and 18 of
the patched top). The bars are 90% and 26 of 30 and 14 of 20.

4 Own checks
------------

Release 1.0's checks ran on its top and release 1.1's on the ECO's, each
with its own work folder:

=================================== ============================ ============================
Check                               Release 1.0                  Release 1.1
=================================== ============================ ============================
Placed top floorplan                PASS 10 checks               (placement unchanged)
Top chains                          875 to 876 flops, 0.1%       875 to 930 flops, 4.8%
Scan shift, 40 chains               1,132 cycles                 1,186 cycles
Flat timing, setup and hold         +21.3 ps, +3.7 ps            +20.2 ps, +3.9 ps
Summed IR drop, VDD and VSS         2.641%, 2.184%               2.641%, 2.184%
SLVT share, top and slice           8.69%, 7.72%                 8.71%, 7.73%
Collar check                        0 misses                     0 misses
MBIST with planted faults           not in make signoff          16 runs, every macro as
                                                                 expected
=================================== ============================ ============================

The check tests of release 1.0 (floorplan, flat timing, collar) failed on
every bad input again. The 1.1 ps of flat setup margin that release 1.1
loses is traced in runs/refused_eco_2.rst, section 5.

5 Hand-off
----------

``make handoff-refused`` ran from 10:09 to 10:11 UTC on the same build
folder and collected 30 files in build/handoff_1_1, the partition's from
release 1.0 and the top's from the ECO's database:

.. code-block:: text

   handoff: every input but the slice views is present and matches sign-off
   handoff_gds: pbuf_top places 4 pbuf_bank, each with the 4858982 shapes on 36 layers of the partition's own GDS
   handoff: 30 files in /work/rel/build/handoff_1_1, manifest.txt at b8b0da7beb22, tree clean

The manifest names release 1.1 and commit b8b0da7. The hand-off of
release 1.0 (``make handoff``) was not run in this rebuild.

6 Not done or open
------------------

- The drc check covered the default fifth of each die's windows (160 of
  the top's 800); no further seeds were run on the ECO's top.
- The rebuild was made in two parts from two commits, as stated above,
  not as one uninterrupted run from one commit.
- At a release, the mutants of runs/release_1_0.rst, section 4, still
  survive; the patched top adds no survivor.
- The known weaknesses of the specification's section 16.8 and the
  integration notes' section 8 stand, among them that the top has no spare
  cells, so that every later change needs base layers, as this one did.
