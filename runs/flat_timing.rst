Flat timing across both levels
==============================

``make flat-timing`` times the routed slice flat in OpenSTA
(``flow/scripts/flat_timing.tcl``), one mode and corner a process. It reads
both levels' final netlists and extracted parasitics from their sign-off
folders, the top's SPEF first and each partition copy's with ``read_spef
-path u_bankN``, and each mode's top constraints unchanged. It was run on
the layout of ``pbuf_top_eco_1`` (the top after its ECO stage) and its
whole sign-off run. The partition alone (``make flat-timing-bank``) agreed
with the partition's sign-off to within 0.22 ps in every mode and corner,
on the partition of runs/bank_route_1.rst.

.. code-block:: text

   PASS flat timing of pbuf_top: 6 runs, 0 misses, 0 failures

The flat and hierarchical worst slacks are compared in the following table,
in ps. Inside means both ends in one partition, crossing one end in a
partition, top neither. mbist gives the same figures as func.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat
     - Top sign-off
     - Inside
     - Crossing
     - Top only
   * - func and mbist, SS, setup
     - +21.7
     - +28.8
     - +150.2
     - +21.7
     - +28.8
   * - func, mbist and shift, FF, hold
     - +2.6
     - +2.1
     - +7.7
     - +13.6
     - +2.6
   * - func, mbist and shift, SS, hold
     - +15.2
     - +19.2
     - +30.2
     - +64.9
     - +15.2
   * - func and mbist, FF, setup
     - +222.2
     - +237.3
     - +359.9
     - +222.2
     - +254.9
   * - shift, SS, setup
     - +462.0
     - +458.2
     - +4,797.6
     - +7,421.7
     - +462.0

Hold inside a partition reads +7.7 ps flat against +7.6 ps alone. Setup at
the slow corner reads 7.2 ps worse flat than through the partition's
Liberty view, on a crossing path from ``scan_in[1]`` to the partition
register ``u_bank0/wr_data_q[153]``, and keeps +21.7 ps. The earlier run
on the layout of ``pbuf_top_route_2`` missed hold by 3.5 ps on two top
scan hops; that top was replaced.
