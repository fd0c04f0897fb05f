Flat timing across both levels
==============================

``make flat-timing`` times the routed slice flat in OpenSTA
(``flow/scripts/flat_timing.tcl``), one mode and corner a process. It reads
both levels' final netlists and extracted parasitics from their sign-off
folders, the top's SPEF first and each partition copy's with ``read_spef
-path u_bankN``, and each mode's top constraints unchanged. It was run on
the layout of ``pbuf_top_route_2`` and its sign-off run. The partition
alone (``make flat-timing-bank``) agreed with the partition's sign-off to
within 0.22 ps in every mode and corner.

.. code-block:: text

   MISS func FF hold: WNS -0.003474 ns, TNS -0.004952 ns, 2 violators (inside 0.007673, crossing 0.007912, top -0.003474)
   FAIL flat timing of pbuf_top: 6 runs, 3 misses, 0 failures

The flat and hierarchical worst slacks are compared in the following table,
in ps. Inside means both ends in one partition, crossing one end in a
partition, top neither.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat
     - Top sign-off
     - Inside
     - Crossing
     - Top only
   * - func and mbist, SS, setup
     - +1.2
     - +1.2
     - +150.2
     - +37.5
     - +1.2
   * - func and mbist, FF, hold
     - -3.5
     - -3.5
     - +7.7
     - +7.9
     - -3.5
   * - func and mbist, SS, hold
     - +7.6
     - +7.6
     - +30.2
     - +57.7
     - +7.6
   * - func and mbist, FF, setup
     - +227.0
     - +240.0
     - +360.7
     - +227.0
     - +244.7
   * - shift, SS, setup
     - +474.2
     - +471.0
     - +4,797.9
     - +7,437.5
     - +474.2

Hold inside a partition reads +7.7 ps flat against +7.6 ps alone, so the
loss of 4 to 6 ps that this kit has shown elsewhere did not appear. Setup
at the fast corner reads 12.9 ps worse flat than through the partition's
Liberty view, on a crossing path from ``scan_in[3]`` to a partition scan
input, and keeps +227 ps. The three misses are the top's own hold misses
on two scan hops, which stand in ``signoff/pending``.
