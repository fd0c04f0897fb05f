Partition power grid against the 0.5% drop
==========================================

1 Cause
-------

The first partition grid used the kit's strap pitches, M5 and M6 every
5.4 um, with the macro grid's 2 um halo on all four sides. A static drop
estimate on the placed database of ``REQ_QUEUE_DEPTH`` 16, with
``analyze_power_grid`` at the slow corner and an input activity of 0.2
(55 mW, 23 mW of it in the RAMs), gave:

.. code-block:: text

   Net              : VDD
   Percentage drop  : 1.37 %
   Net              : VSS
   Worstcase IR drop: 2.47e-02 V
   Percentage drop  : 3.93 %

The worst VSS node sat in the top row of the port strip, just under the
lower macros. The macro grid's halo above and below the RAMs cut the
core M5 straps short of that row, so its VSS rail had no via to M5 along
the whole strip, and the VDD straps, offset by one strap width, just
reached it.

2 Fix
-----

The macro grid keeps its halo only on the sides, where the RAM pins are,
so core straps now reach the top row. The remaining drop sat in the thin
rails and their single-cut via stacks, so the core M5 straps were made
denser. The following table gives the estimate for each step, on the
flow's own database after placement.

.. list-table::
   :header-rows: 1

   * - Grid
     - Power (mW)
     - VDD drop
     - VSS drop
   * - M5 and M6 at 5.4 um, halo on four sides
     - 55.5
     - 1.37%
     - 3.93%
   * - M5 at 2.7 um, halo on the sides
     - 55.2
     - 0.55%
     - 0.58%
   * - as above, M6 at 2.7 um
     - 55.5
     - 0.51%
     - 0.50%
   * - M5 at 1.35 um, M6 at 5.4 um, halo on the sides
     - 55.3
     - 0.32%
     - 0.29%
   * - same grid, ``REQ_QUEUE_DEPTH`` 24
     - 69.3
     - 0.31%
     - 0.36%

The last grid was kept. Its M5 straps take about a quarter of the M5
tracks, and the placer's weighted congestion stayed at 1.02.

3 Not checked
-------------

These are estimates. The activity is assumed, the clocks are ideal, the
RAM power is the typical-only Liberty's (2.9 mW each, against the 3 mW of
the specification), and the grid is fed over its whole M6 pin area. The
sign-off drop on the routed partition has not been run, nor has routing
with the denser M5 straps.
