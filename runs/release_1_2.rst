release_1_2
===========

This record covers the release rebuild of Apricot-PBUF 1.2: release 1.2's
flow from a clean clone of main into an empty build folder, with both of
its sign-off runs made as release runs (``SIGNOFF_RUN_FLAGS=--release``),
and ``make handoff-release12``. Thread counts are those pinned in the
Makefile: eight for the partition's flow, four for the top's flow up to
the clock tree and twelve for its routing and both ECO rounds, four for
the partition's sign-off and twelve for the top's. No stage was taken
from an earlier build.

The run was made in two parts on one build folder. The first ran the
partition flow, the partition's sign-off and the top's flow to its final
report and GDS from commit d5eb04e, from 02:12 to 04:59 UTC on
2026-12-25, and was stopped as the top's first ECO round began. The clone
was then brought to commit ef8c83f, which adds the second ECO round and
makes ``make signoff`` release 1.2's rebuild, and ``make signoff
SIGNOFF_RUN_FLAGS=--release`` was run on the same build folder from 05:01.
Between the two commits no input of a stage of the first part changed,
and the second part found the partition flow and the top's flow to its
final report up to date by the content of their inputs. The first ECO
round ran again in the second part, because ``eco.tcl``, one of its
inputs, gained the edit hook. Every sign-off run, both ECO rounds and
every own check ran from ef8c83f. A development build on the same
machine shared it throughout: its second ECO round, sign-off run and own
checks (runs/pbuf_top_release12_2.rst) and a local CI run. The top's
detailed route of the first part was held stopped for 6.7 minutes
(03:32:08 to 03:38:49) while the development build's ECO route ran, so
that the two routes did not hold memory together.

1 Stages
--------

The wall time of each stage, from build/signoff/stage_times.tsv of the
second part and from the first part's log and flow logs, is given in the
following table.

=============== ================= ======= ====== ============================
Stage           Start (UTC)       Minutes Status Part
=============== ================= ======= ====== ============================
bank_flow       02:12:32          30.1    pass   first, from d5eb04e
signoff_bank    02:42:35          13.1    pass   first (release run, not kept)
top_flow        02:42:35          136.4   pass   first, to the final report
bank_flow       05:01:05          0.0     pass   second, up to date
top_flow        05:01:05          0.0     pass   second, up to date
signoff_bank    05:01:05          18.0    pass   second, release run
top_eco         05:01:06          52.5    pass   second, first ECO round
top_eco2        05:53:38          39.5    pass   second, second ECO round
signoff_top     06:33:09          15.6    pass   second, release run
checks          06:48:48          9.9     pass   second
=============== ================= ======= ====== ============================

The first part's top flow has no line of the stage table, since the
first part was stopped inside that stage; its time runs from the top's
first synthesis log to its last GDS log. The second part took 117.6
minutes, from 05:01:05 to 06:58:39 UTC, and the hand-off 2.4 more. Its detailed route took 83.4
minutes, 6.7 of them stopped, against 65.2 in runs/pbuf_top_release12_1.rst.
The second part ended with:

.. code-block:: text

   PASS stage times: 7 stages
   make signoff exit 0 at 2026-12-25T06:58:39

2 Repeated databases
--------------------

The first 20 hexadecimal digits of the SHA-1 checksums of the main
databases equal those of the development build (runs/pbuf_top_release12_1.rst
and runs/pbuf_top_release12_2.rst):

=============================================== ====================
Database                                        SHA-1, first digits
=============================================== ====================
``pbuf_bank`` ``base/6_final.odb``              8ec4d86e1ef1e739a069
``pbuf_top_release12`` ``base/5_route.odb``     04da40c19dc9461c84ae
``pbuf_top_release12`` ``eco/6_final.odb``      27b5d1e4bcfa2ab78b75
``pbuf_top_release12`` ``eco2/6_final.odb``     eb6b07cf4fd0723a8a82
=============================================== ====================

The partition's checksum is release 1.0's. The first ECO round ran with
the edit hook of ``eco.tcl`` unset and gave the development build's
database, which that build had made before the hook existed. Both ECO
routes repeated the development runs pass by pass:

.. code-block:: text

   first round:  484 nets afresh; 3259, 924, 878, 10, 4, 4, 1, 1, 1, 1, 0 markers; 488 kept nets changed; 47.9 minutes
   second round: 58 nets afresh; 1404, 478, 473, 0 markers; 379 kept nets changed; 35.1 minutes

3 Release runs
--------------

The two sign-off runs of the second part were release runs, each in its
own folder, with nothing in signoff/pending:

.. code-block:: text

   SIGNOFF PASS pbuf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pbuf_top_release12: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check passed 21 of 21 items against the rows written
by runs/pbuf_top_release12_2.rst, and every figure of the run equals that
run's. Its main figures, with those of the partition, are given in the
following table. Slack is the worst over every mode, setup at the slow
corner and hold at the fast one.

=============================== ================== ======================
Figure                          ``pbuf_bank``      ``pbuf_top_release12``
=============================== ================== ======================
Verdict (release)               SIGNOFF PASS       SIGNOFF PASS
Setup slack                     +145.8 ps          +10.7 ps
Hold slack                      +7.6 ps            +5.9 ps
Worst slew, slow corner                            292.1 ps (limit 320)
Clock latency, skew, slow       242 ps, 57 ps      383 ps, 90 ps
Placed cells                    17,094             59,661
Cell area                       2,579.5 um2        8,172.2 um2
Power, workload run             54.4 mW            285.4 mW
Static IR drop                  0.22%              2.42% VDD, 2.02% VSS
Wire length                     130,011 um         714,294 um
Coverage, release               99.1%, 98.7%       99.6%, 98.5%
Mutants, release                26 of 30, 16 of 20 28 of 30, 17 of 20
=============================== ================== ======================

The release bars count the design-file benches alone, so coverage and
mutants are lower than with the extra benches (100% and 98.9%, 29 and 17
of the patched top). The bars are 90% and 26 of 30 and 14 of 20.

4 Own checks
------------

``make release12-checks`` ran on the second round's database and the
release run's folder, in the work folder ``build/release12_checks``:

=================================== ====================================
Check                               Result
=================================== ====================================
Placed top floorplan and its tests  PASS 10 checks; both bad inputs fail
Flat timing bad inputs              PASS, 7 cases
Chains, partition and top           409 to 410 flops, 982 to 983 flops
Scan shift, 40 chains               1,239 cycles
Flat timing, setup and hold         +10.7 ps, +5.9 ps (fast)
Summed IR drop, VDD and VSS         2.641%, 2.185%
SLVT share, top and slice           7.86%, 7.39%
Collar check                        0 misses
MBIST with planted faults           16 runs, every macro as expected
=================================== ====================================

The flat timing summary is the same, line for line, as that of the
development build's checks (runs/pbuf_top_release12_2.rst, section 4).

5 Hand-off
----------

``make handoff-release12`` ran from 06:58:39 to 07:01:03 UTC on the same
build folder and collected 30 files in build/handoff_1_2, the partition's
from release 1.0 and the top's from the second round's database:

.. code-block:: text

   handoff: every input but the slice views is present and matches sign-off
   handoff_gds: pbuf_top places 4 pbuf_bank, each with the 4858982 shapes on 36 layers of the partition's own GDS
   handoff: 30 files in /var/cache/apricot-pbuf/rel12/main/build/handoff_1_2, manifest.txt at ef8c83f18717, tree clean

The manifest names release 1.2 and commit ef8c83f. The slow and fast
slice Liberty files are byte for byte those of the development build's
hand-off, from which the integration notes' section 10 reads its figures.

6 Not done or open
------------------

- The drc check covered the default fifth of each die's windows (160 of
  the top's 800); no further seeds were run on the new top.
- The rebuild was made in two parts from two commits, as stated above,
  not as one uninterrupted run from one commit, and its first part's
  detailed route was stopped for 6.7 minutes.
- The mutant survivors of the specification's sections 16.3 and 18.3
  stand, the new survivor 102 in the free-list queue among them.
- The known weaknesses of the specification's section 16.8 and the
  integration notes' section 8 stand, among them that the partition clock
  feed's estimate is unchanged and that the top has no spare cells.
