Top floorplan from the partition outline
========================================

1 Run
-----

The top's floorplan was built with ``make top-floorplan`` from the
partition outline of the placed partition (94.014 x 112.860 um) and from
the partition's abstract LEF, which ``flow/scripts/top_outline.py``
checks against each other. The steps took 54 s for the floorplan with the
scan swap, 13 s for the macros, 13 s for the taps and 86 s for the power
grid with its check, on four threads. All hook checks passed:

.. code-block:: text

   [INFO FLW-0782] Placed 265 ports on the west edge at 0.637 um
   [INFO FLW-0782] Placed 1208 ports on the east edge at 0.139 um
   [INFO FLW-0782] Placed 102 ports on the north edge at 0.076 um
   [INFO FLW-0782] Placed 84 ports on the south edge at 0.092 um
   [INFO FLW-0724] Swapped 7001 flops to SDFH
   [INFO FLW-0775] Placed 11 macros and removed 836 rows beside the partitions
   [INFO FLW-0742] Macros legal: 11 on their slots
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO FLW-0752] Supplies connected

The resulting floorplan has the figures in the following table.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 197.694 x 395.820 um (W = 2 x 94.014 + 9.666)
   * - Channel between west and east partitions
     - 9.666 um, routing only
   * - Top region
     - full width, y from 112.860 to 282.960 um (170.1 um)
   * - Partitions
     - u_bank0 (0, 282.96) R0, u_bank1 (103.68, 282.96) R0,
       u_bank2 (0, 0) MX, u_bank3 (103.68, 0) MX
   * - Free list
     - (59.292, 181.104), R0
   * - Page table
     - macro 0 at (88.938, 199.920), macro 1 at (88.938, 153.888), R0
   * - Span logs
     - groups 0 to 3 at x 154.224, y 220.752, 199.920, 179.088, 158.256, R0
   * - Ports
     - west M4 and M6, east M4 and M6, north and south M3 and M5 in the
       channels
   * - Grid
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 at 10.8 um, M8 and
       M9 at 21.6 um over the die, VDD and VSS pins on M9
   * - Utilization of the top region, placed
     - 21.4% (6,508 um2 of cells and taps in 30,419 um2 free of macros
       and halos)

2 Faults and fixes
------------------

The partition's outline script places the east column at 104.004 um,
which is not on the 0.432 um grid of the site and the M3 and M5 tracks,
so the partition's M5 pins would have left the top's tracks. The top's
own outline script snaps the east column down to 103.680 um, which makes
the channel 9.666 um.

The first grid check failed on 222 M1 shapes near the die's south-west
corner, inside u_bank2:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (0.012um, 10.929um) - (0.174um, 10.947um), layer: M1.
   check_supply: VDD grid: PSM-0069

They belonged to tie cells that the floorplan's tie repair had put next
to the free list's write mask pins before the macros were placed, so they
lay near the die origin, outside any row. The macro script now releases
every standard cell placed before it (256 in this run) to global
placement.

Global placement then stopped in the scan stitch:

.. code-block:: text

   [ERROR FLW-0794] Synchronizer stage u_apb.u_run_busy_sync.stage$_DFF_P_ feeds 0 flops

The first stage's QN reaches the second stage's D through the inverter
that restores the polarity, which the partition's stitch script does not
follow. The top's stitch script follows inverters and buffers.

A first version of ``flow/top.mk`` made the partition's database a
prerequisite of the abstract, and the partition's make rule for
synthesis always runs, so make reran the partition's floorplan and
placement in the partition's build folder. The top now copies the
partition's database only when its own copy is missing.

3 Not checked
-------------

Static IR drop was not run, and the M9 pins were not laid out as bumps.
The grid's vias between M6 and M7 and between M8 and M9 use the cut
pitches that passed the deck elsewhere, but no DRC was run. The
floorplan check in CI covers only the partition, so no script holds the
top to these figures yet.
