Partition through detailed placement
====================================

1 Run
-----

pbuf_bank at ``REQ_QUEUE_DEPTH`` 16 went through synthesis, floorplan,
scan swap, power grid, global placement with stitching, resizing and
detailed placement with ``make bank-place``, on eight threads, in 4 min
28 s. Every hook check passed, and so did the floorplan check:

.. code-block:: text

   [INFO FLW-0724] Swapped 2779 flops to SDFH
   [INFO FLW-0736] Stitched 2779 flops into 8 chains over 1 clock domains
   [INFO FLW-0742] Macros legal: 8 on their slots
   [INFO FLW-0752] Supplies connected
   check_constraints: PASS func (2 files, 1 clocks)
   check_floorplan: pass utilization at floorplan     55.2% (1996 of 3618 um2), target 56%
   check_floorplan: pass scan chains                  8 chains of 347 to 348 flops, within 0.2% of the mean, 0 lockup latches
   check_floorplan: PASS 13 checks

The stage times were 33 s for synthesis, 54 s for the floorplan steps,
86 s for global placement with its checks, 39 s for resizing and 32 s
for detailed placement. Two runs from the same inputs gave databases with
the same checksums.

2 Results
---------

Timing is from ``make bank-report`` on the placed database, with the
functional case analysis, estimated parasitics and ideal clocks. The
following table lists the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow corner
     - +164.9 ps (TNS 0)
   * - Setup WNS, fast corner
     - +272.6 ps
   * - Hold WNS, fast corner
     - -10.1 ps (scan_in to SI, before hold repair)
   * - Cells without taps
     - 12,400, of which 2,779 scan flops and 5 clock gates
   * - Cell area without taps
     - 1,968.6 um2
   * - Vt mix
     - LVT 33.0%, RVT 61.4%, SLVT 5.7%
   * - Utilization with halos, placed
     - 55.7%
   * - Global placement overflow
     - 0.099, weighted congestion 1.02

3 Long paths
------------

No path misses. The slowest ones, and the RTL change that would shorten
each if the clock tree or routing takes the margin, are as follows.

- Output ports, 165 ps of slack against the 400 ps share. rd_data leaves
  an SDFHx1 through an inverter and the port buffer (205 ps). The scan
  flops are on the don't-use list, so the resizer cannot upsize them. No
  RTL change is needed. If the margin shrinks, the scan swap can give the
  output registers SDFHx2.
- Request grant to macro address, 255 ps of slack. gnt_valid_q and
  gnt_group_q fan out to twelve loads, then select the head entry of one
  of four 16-entry queues, the bypass, the row select and the collar mux
  (ten levels, 664 ps). Keeping a registered head entry per queue in
  pbuf_bank_request would leave a 4:1 mux and the bypass ahead of the
  collar.
- Holding-buffer drain to macro write data, 310 ps of slack. The
  4:1 entry select and the collar mux feed 64 macro inputs per slice.
  Registering the drained entry one cycle ahead would cut it to the
  collar mux alone.
- Macro read data to the collar fail flop, 343 ps of slack. The 64-bit
  compare ends in an OR tree. The specification captures the fail bit in
  the cycle of the access, so it stays.

4 Not checked
-------------

The clock tree, routing, IR drop and the sign-off modes were not run.
Hold was not repaired, since that happens after the tree.
