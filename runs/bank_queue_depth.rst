Partition size against request queue depth
==========================================

1 Runs
------

pbuf_bank was synthesized at the slow corner for 1.0 GHz with
``REQ_QUEUE_DEPTH`` at 8, 16 and 24, each from the same RTL with only the
package constant changed. The following table gives the cell counts from
the synthesis report, the eight RAM macros and one tie cell included, the
standard-cell area without the macros, and the outline that the
floorplan script derives for 56% utilization with scan flops and taps.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Cell area (um2)
     - Outline (um)
   * - 8
     - 9,503
     - 2,283
     - 1,389
     - 94.0 x 104.8
   * - 16
     - 12,285
     - 2,779
     - 1,746
     - 94.0 x 112.9
   * - 24
     - 15,123
     - 3,275
     - 2,103
     - 94.0 x 120.4

2 Finding
---------

Each step of eight entries adds about 2,800 cells and 500 flops, since
every entry holds a 9-bit page and a 6-bit tag in each of the four
queues, with its write enables and read multiplexers. No depth in the
accepted range of 8 to 24 reaches the planned 21,000 cells. Depth 24
comes nearest, at 15,123 cells, and its outline of 94.0 x 120.4 um is
the one that the plan assumed. The partition at depth 16 is 6% lower.

The counts rest on the RTL as synthesized at the time. Placement adds
port buffers and repair buffers (about 120 cells at depth 16), and 1,622
taps and end caps, which the counts above leave out.
