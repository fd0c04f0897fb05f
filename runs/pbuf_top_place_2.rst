Top placement at queue depth 24
===============================

1 Run
-----

pbuf_top was placed again after ``REQ_QUEUE_DEPTH`` was set to 24, with
``make top-place top-report TOP_RUN=pbuf_top_d24`` on four threads, in
18 min 28 s. The partition views were written afresh from the depth-24
placed partition (94.014 x 120.420 um), so the die stays 197.694 x
395.820 um and the top region shrinks to 154.98 um between the partition
rows (u_bank0 and u_bank1 at y = 275.40 um). The earlier runs of
`pbuf_top_place_1.rst` used depth-16 views and RTL.

.. code-block:: text

   [INFO FLW-0742] Macros legal: 11 on their slots
   [INFO FLW-0752] Supplies connected
   [INFO FLW-0802] Stitched 7001 flops into 8 chains from scan_in[32], 149 pclk flops on chain 3
   slow   setup WNS     34.0 ps  TNS        0.0 ps  hold WNS     13.1 ps
   fast   setup WNS    176.8 ps  TNS        0.0 ps  hold WNS    -15.5 ps
   cells 44913  area 6355.0 um2

2 Results
---------

The following table compares the run with the last depth-16 run. Timing
is at placement, with estimated parasitics and ideal clocks, 5% derates
and 30 ps setup uncertainty; hold is before any repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 16 (run 3)
     - Depth 24
   * - Setup WNS, slow corner (ps)
     - +44.7
     - +34.0
   * - Setup TNS, slow corner (ps)
     - 0.0
     - 0.0
   * - Hold WNS, fast corner (ps)
     - -11.6
     - -15.5
   * - Cells without taps
     - 45,323
     - 44,913
   * - Cell area without taps (um2)
     - 6,368.4
     - 6,355.0
   * - Vt mix, LVT / RVT / SLVT
     - 29.1 / 62.2 / 8.7%
     - 29.4 / 60.6 / 10.0%
   * - Global placement overflow
     - 0.100
     - 0.099

The slow-corner margin of 34 ps lies within the 5% target. The paths
named in `pbuf_top_place_1.rst` are still the slowest kind; they were not
listed again for this run.

3 Not checked
-------------

No clock tree, hold repair or routing was run on this placement. The
partition views come from a placed partition with an ideal clock.
