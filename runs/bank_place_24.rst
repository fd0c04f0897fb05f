Partition placement at queue depth 24
=====================================

1 Run
-----

After ``REQ_QUEUE_DEPTH`` was set to 24 in the package, pbuf_bank was
run from synthesis through detailed placement with the M5 grid at
1.35 um and the scan chains taken by clock net. Synthesis took 59 s, the
floorplan steps 60 s, global placement with its checks 124 s, resizing
46 s and detailed placement 47 s. All hook checks, the floorplan check and
the ten check tests passed:

.. code-block:: text

   [INFO FLW-0736] Stitched 3275 flops into 8 chains over 1 clock domains with 28 lockup latches
   check_floorplan: pass outline                      die 94.014 x 120.420 um, core (0.54, 0.54, 93.474, 119.88)
   check_floorplan: pass utilization at floorplan     55.4% (2392 of 4319 um2), target 56%
   check_floorplan: pass scan chains                  8 chains of 409 to 410 flops, within 0.2% of the mean, 28 lockup latches
   check_floorplan: PASS 13 checks
   10 passed, 0 failed

2 Results
---------

The following table gives the placed figures at depth 16 and depth 24,
both with the functional case analysis, ideal clocks and estimated
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Depth 16
     - Depth 24
   * - Outline (um)
     - 94.014 x 112.860
     - 94.014 x 120.420
   * - Setup WNS, slow corner (ps)
     - +163.0
     - +162.8
   * - Hold WNS, fast corner, before repair (ps)
     - -9.9
     - -10.1
   * - Cells without taps
     - 12,404
     - 15,115
   * - Cell area without taps (um2)
     - 1,971.9
     - 2,354.3
   * - Scan flops
     - 2,779
     - 3,275
   * - Vt mix, LVT, RVT, SLVT
     - 33.0%, 61.3%, 5.7%
     - 31.6%, 60.7%, 7.7%
   * - Utilization with halos, floorplan and placed
     - 55.2%, 55.8% (with the 2.7 um grid)
     - 55.4%, 55.7%
   * - Global placement overflow
     - 0.099
     - 0.099

3 Long paths
------------

No path misses. The port paths lead (rd_data at +162.8 ps against the
400 ps share), and the longest internal path now ends in the request
queues:

.. code-block:: text

   Startpoint: gnt_valid_q$_SDFF_PN0_
   Endpoint: u_request.g_group[2].u_queue.store[4][14]$_DFFE_PP_
    27   21.1  133.5   74.5  375.0 ^ place2027/Y (BUFx2_ASAP7_75t_L)
    54   47.0  133.8   77.1  452.1 ^ _21102_/Y (AND2x4_ASAP7_75t_SL)
                             689.0   data arrival time
                             252.4   slack (MET)

The grant decides the pop, the pop decides whether a push goes to the
head register or to the store, and that decision enables every entry of
the store. Writing each push into the store entry at the write pointer
unconditionally, and advancing the pointer only when the entry is kept,
would take the grant off the 24 entry enables in pbuf_bank_queue. The
grant into the macro address (+266 ps) and the RAM read into the collar
comparator follow, as at depth 16.
