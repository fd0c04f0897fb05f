Partition views for the top from the placed partition
=====================================================

1 Run
-----

The top reads pbuf_bank as a macro, so its LEF and its Liberty at the
slow and fast corners were written from the placed partition database
(``3_place.odb``, ``REQ_QUEUE_DEPTH`` 16) with ``make top-abstract``. The
database is copied into the top's own build folder first, and each corner
is written in its own openroad run with
``flow/scripts/top_abstract.tcl``. The partition's SDC is read with its
driving cell skipped and its global derates set to 1.0, because the top
applies both again to the partition's arcs.

The two runs take 9 s each on four threads. The views are estimates,
since they rest on a placed partition with ideal clocks and estimated
parasitics, and on the typical-only model of its RAM.

2 Clock insertion fault
-----------------------

The first views put the partition's outputs 554 ps ahead of the clock at
the top. The top's report of a read data path read as follows:

.. code-block:: text

   0.0    0.0   ^ u_bank3/clk (pbuf_bank)
   -554.2 -554.2 ^ u_bank3/rd_data[34] (pbuf_bank)
   ...
   1242.3   slack (MET)

The view gave the clock pin a ``max_clock_tree_path`` of 767 ps (rise) and
585 ps (fall). Before the tree, that is the delay of the partition's
unbuffered clock gates into their registers. The arcs themselves are
timed from an ideal clock (187 ps from clk to ``rd_data[34]``), and the top,
whose clocks are ideal too, subtracts the insertion delay from them. The
delay stayed at 767 ps with parasitics removed, with a zero clock latency
and with the clock gate outputs made ideal networks, and propagating the
clock changed the output arcs but not the input checks.

The script now sets both clock tree paths of a view written before the
tree to zero, and fails unless it finds exactly two. A view from a
database after the tree is written with propagated clocks and keeps them.
The placed top then read the partition's outputs as the partition times
them. Its worst slack did not move, because no partition path was the
worst one.

.. list-table::
   :header-rows: 1

   * - Figure
     - First views
     - Fixed views
   * - Clock tree path, slow corner
     - 767.4 ps
     - 0.0 ps
   * - Clock to ``rd_data[34]``, slow corner, 1.44 fF
     - 187.4 ps
     - 187.4 ps
   * - Worst slack, partition to crossbar
     - +1,156.3 ps
     - +346.5 ps
   * - Worst slack, partition to ``scan_out``
     - +847.5 ps
     - +80.0 ps
   * - Setup WNS of the placed top, slow corner
     - +31.3 ps
     - +31.3 ps

3 Figures
---------

The views have the following figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Size
     - 94.014 x 112.860 um, as the partition outline
   * - Pins
     - 629 signal pins on M3 and M5 at the south edge, VDD and VSS on M6
   * - Obstructions
     - M1 to M6 over the whole block
   * - Liberty area
     - 7,471.7 um2
   * - clk pin capacitance
     - 903 fF (2,779 register clock pins and 5 clock gates, no tree)
   * - Input setup, ``wr_data[0]``, slow corner
     - 56.9 ps rise, 50.5 ps fall

4 Not checked
-------------

The 903 fF on the clock pin was left as it is, because the top's clock
is ideal until the tree is built. Views for the top's tree and for
sign-off must come from the routed partition.
