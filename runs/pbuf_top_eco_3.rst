pbuf_top_eco_3
==============

This record covers the third form of the top's ECO route, the one that
``make top-eco`` now runs (flow/scripts/eco.tcl, eco_route.py and
eco_route_attempts.sh). The stage ran on the routed database of flow run
``pbuf_top_route_3`` in a flow variant of its own (``ecotest``, eight
threads), from the same ECO database as section 5 of
runs/pbuf_top_eco_2.rst, so that the ECO changes are the same 167 cells
and 331 nets. Its figures here are the flow's, from the extracted final
database. The sign-off figures of the same stage come from the release
rebuild (runs/release_1_0.rst), at twelve threads.

1 What the route does
---------------------

The two earlier forms failed for two causes, each shown in
runs/pbuf_top_eco_2.rst:

- Held as special wiring, the kept nets do not stop the router, but the
  router does not hold new wires to corner-spacing and end-of-line rules
  against special wiring (175 routing and 83 DRC markers at sign-off).
- Loaded as regular wires, FIXED or not, the kept nets let the router
  stop with DRT-1231 on a few scan pins of untouched registers, when it
  rips up their nets to repair a marker. The same stop happens on the
  flow's own routed top with no change at all.

The stage now keeps every kept net as a regular wire, which the router
holds to every rule and may repair. It takes the wires off three kinds of
net, and the router draws those afresh from the guides of the ECO's
incremental global route (``write_guides`` in eco.tcl, ``read_guides``
in eco_route.py):

- the 331 nets that the ECO changed (eco.tcl);
- the 211 kept nets whose M1 or M2 wires cross a changed cell, which
  short to it or block its pins (runs/pbuf_top_eco_1.rst);
- the nets of the pins that stopped the router on routed databases of this
  top, listed with the run that named each in
  flow/pbuf_top/eco_stop_pins.txt: the SE pin of ``half_slot[11]``, the
  SI pin of ``rd_data[92]`` and the SI pin of ``entry_page[4]``.

An attempt that still stops with DRT-1231 adds the named pin to
6_0_eco_stop_pins.txt, and the next attempt, in a new router session,
routes that net afresh too; a pin named twice, a failure of any other
kind, or no route within four attempts fails the stage. That path did not
run here, because the first attempt did not stop; `make
eco-attempts-tests` drives it on a stand-in command. The router runs the
flow's 64 iterations at most and must end at 0 markers in its own count.

2 The route
-----------

.. code-block:: text

   [INFO FLW-0820] ECO changed 167 cells and 331 nets
   [INFO FLW-0830] ECO routes 545 nets afresh (211 kept nets across the 167 changed cells, 3 nets of 3 stop pins) and keeps the wires of 53376 nets
   [INFO DRT-0199]   Number of violations = 3196.
   [INFO DRT-0199]   Number of violations = 651.
   [INFO DRT-0199]   Number of violations = 615.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:41:36, elapsed time = 00:39:03, memory = 20670.16 (MB), peak = 23902.74 (MB)
   [INFO FLW-0834] ECO route changed the wires of 368 of 53376 kept nets
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 41.5 minutes, 545 nets routed afresh

The route ended at 0 markers in its sixth pass. Its first three passes
sweep the whole die and take 33 of the 39 minutes; the first counts
markers in the loaded wires as well as the new ones, as the router did on
the unchanged top (598). In repairing them the router changed the wires of
368 kept nets, 224 of them clock nets (the list is
reports/.../eco_route_changed_kept.txt of the variant). Those nets were not
stripped: the router moved their wires to clear a marker. The stage
therefore does not leave every untouched wire in place; it leaves every
wire that the router found no fault with.

The extracted final database gives (``PBUF_ECO_CHECK``, SPEF read ahead
of the SDC):

.. code-block:: text

   eco: final database, extracted
   worst slack max 26.3
   worst slack min 3.7
   tns max 0.0

3 Before and after
------------------

The earlier runs' slack is as given in their records: sign-off's for
``pbuf_top_eco_1``, the flow's for the other two.

===================================== ==================== ==================== ====================
Figure                                ``pbuf_top_eco_1``   ``pbuf_top_eco_2``   ``pbuf_top_eco_3``
===================================== ==================== ==================== ====================
Nets routed afresh                    every one of 50,300  542                  545
Kept nets held                        none                 53,379 as special    53,376 as regular
                                                           wiring               wires
Router markers, router's own count    1,770                0                    0
Sign-off routing and DRC markers      0 and 0              175 and 83           0 and 0
                                                           (``rebuild_1``)      (``release_1_0``)
Router stops (DRT-1231)               2                    0                    0
Router minutes                        43 in the last       15.3                 39.1
                                      route of three
Setup, slow                           +28.8 ps             +17.2 ps             +26.3 ps
Hold, fast                            +2.1 ps              +4.1 ps              +3.7 ps
===================================== ==================== ==================== ====================

The ECO repairs hold to a 5 ps margin, and this route took 1.3 ps of it
on the worst endpoint in the flow's view. The stage took 41.5 minutes in
its route at eight threads, against 99 for the whole stage of
``pbuf_top_eco_1``; the three sweeps of the whole die are most of it and
run whatever the size of the change.

4 Not checked
-------------

The router's internal cause of DRT-1231 was not found; the stage avoids
the pins that are known to stop it and learns new ones by attempt. The
kept nets that the router changed are counted by wire length, not compared
shape by shape. No clock-tree or scan-order change was tried to remove the
hold causes of runs/pbuf_top_eco_2.rst, section 3.
