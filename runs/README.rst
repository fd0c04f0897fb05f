Flow runs
=========

1 Runs
------

The flow runs that decided something are listed in the following table.
Slack is at the slow corner for setup and at the fast corner for hold, on
the placed database with estimated parasitics, ideal clocks, 5% OCV and
30 ps setup uncertainty. After the clock tree, clocks are propagated, and
routed runs give sign-off's slack from extracted parasitics. Overflow is
the global placer's final density overflow, or the global router's for
routed runs, and DRC is sign-off's count of judged markers. Area is the
standard-cell area without taps. The hold figure of the clock tree probe
is after its repair stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `bank_queue_depth`_
     - synthesis at depths 8, 16, 24
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,389 to 2,103
   * - `bank_gp_supply`_
     - global placement, stopped by its supply check
     - n/a
     - n/a
     - n/a
     - 0.099
     - n/a
     - n/a
   * - `bank_place_1`_
     - detailed placement
     - +164.9
     - 0.0
     - -10.1
     - 0.099
     - n/a
     - 1,968.6
   * - `bank_cts_probe`_, placement
     - detailed placement, chains by clock net
     - +165.1
     - 0.0
     - -9.7
     - 0.099
     - n/a
     - 1,971.4
   * - `bank_cts_probe`_, clock tree
     - clock tree, stopped by RSZ-0060 in hold repair
     - n/a
     - n/a
     - -27.3
     - n/a
     - n/a
     - n/a
   * - `bank_pdn_ir`_
     - detailed placement, M5 grid at 1.35 um, depth 16
     - +163.0
     - 0.0
     - -9.9
     - 0.099
     - n/a
     - 1,971.9
   * - `bank_place_24`_
     - detailed placement, depth 24
     - +162.8
     - 0.0
     - -10.1
     - 0.099
     - n/a
     - 2,354.3
   * - `bank_flow_checks`_
     - synthesis, stopped by a bad constraint on purpose
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `pbuf_top_abstract`_
     - partition views for the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `pbuf_top_synth_1`_
     - synthesis, stopped twice by its constraint checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,470 (synthesis)
   * - `pbuf_top_floorplan_1`_
     - floorplan, first stopped by its supply check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `pbuf_top_place_1`_ run 1
     - detailed placement, partition views with a false insertion delay
     - +31.3
     - 0.0
     - -4.0
     - 0.099
     - n/a
     - 6,320.2
   * - `pbuf_top_place_1`_ run 2
     - detailed placement
     - +33.9
     - 0.0
     - -2.9
     - 0.100
     - n/a
     - 6,319.5
   * - `pbuf_top_place_1`_ run 3
     - detailed placement
     - +44.7
     - 0.0
     - -11.6
     - 0.100
     - n/a
     - 6,368.4

   * - `pbuf_top_place_2`_
     - detailed placement, depth 24
     - +34.0
     - 0.0
     - -15.5
     - 0.099
     - n/a
     - 6,355.0
   * - `bank_cts_1`_
     - clock tree, RAMs on the clock-gate tree, hold repaired
     - +153.4
     - 0.0
     - +10.0
     - n/a
     - n/a
     - 2,560.8
   * - `bank_route_1`_ run 1
     - GDS, sign-off failed on the scan outputs
     - +140.2
     - 0.0
     - +7.0
     - 0
     - 0
     - 2,578.9
   * - `bank_route_1`_ run 2
     - GDS and views, sign-off open on its record row
     - +145.8
     - 0.0
     - +7.6
     - 0
     - 0
     - 2,579.5

   * - `pbuf_top_cts_1`_
     - clock tree, partitions and RAMs hung beside their pins
     - +1.1
     - 0.0
     - +10.0
     - n/a
     - n/a
     - n/a
   * - `pbuf_top_route_1`_
     - GDS, sign-off failed 9 checks
     - -12.0
     - -13.7
     - -9.5
     - 0
     - 11
     - 7,209.3
   * - `pbuf_top_route_2`_
     - GDS, sign-off failed 5 checks, listed as pending
     - +1.2
     - 0.0
     - -3.5
     - 0
     - 0
     - 7,210.6
   * - `pbuf_top_fixes_1`_
     - rtl and ECO trials, fixes not yet routed at the top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `pbuf_top_route_3`_, before the ECO
     - detailed route, GDS
     - -2.5
     - -2.5
     - -5.2
     - 0
     - n/a
     - n/a
   * - `pbuf_top_eco_1`_
     - ECO on the routed top, GDS, SIGNOFF PASS
     - +28.8
     - 0.0
     - +2.1
     - n/a
     - 0
     - 7,204.0
   * - `pbuf_top_eco_2`_
     - ECO on the routed top, only the changed nets routed (flow's slack)
     - +17.2
     - 0.0
     - +4.1
     - n/a
     - n/a
     - n/a
   * - `rebuild_1`_
     - clean ``make signoff``, both levels to GDS, top SIGNOFF FAIL (routing, drc)
     - +17.2
     - 0.0
     - +3.3
     - n/a
     - 83
     - 7,204.0
   * - `pbuf_top_eco_3`_
     - ECO on the routed top, changed nets routed afresh, kept wires repaired (flow's slack)
     - +26.3
     - 0.0
     - +3.7
     - n/a
     - n/a
     - n/a
   * - `release_1_0`_
     - clean ``make signoff`` and release runs, both levels SIGNOFF PASS
     - +26.3
     - 0.0
     - +3.7
     - n/a
     - 0
     - 7,204.0
   * - `rebuild_2`_
     - clean ``make signoff`` of release 1.0, both levels SIGNOFF PASS
     - +26.3
     - 0.0
     - +3.7
     - n/a
     - 0
     - 7,204.0
   * - `refused_eco_1`_
     - release 1.1 ECO on the released top, two routes stopped
     - +26.3 (edit, placed spans)
     - 0.0
     - +3.7 (edit)
     - n/a
     - 82 router markers after 5 passes and 89 after 7, both stopped
     - n/a
   * - `refused_eco_2`_
     - release 1.1 ECO with new cells spread, ECO configuration SIGNOFF PASS
     - +26.4
     - 0.0
     - +3.9
     - n/a
     - 0
     - 7,269.8
   * - `release_1_1`_
     - clean ``make signoff`` of both releases, three release runs SIGNOFF PASS
     - +26.4
     - 0.0
     - +3.9
     - n/a
     - 0
     - 7,269.8
   * - `pbuf_top_release12_1`_
     - release 1.2 top, new run to the ECO's route, SIGNOFF FAIL on 3 slew misses
     - +10.7
     - 0.0
     - +5.9
     - 0
     - 0
     - 8,170.9
   * - `pbuf_top_release12_2`_
     - release 1.2 top, second ECO round with the partition clock feed, SIGNOFF PASS
     - +10.7
     - 0.0
     - +5.9
     - 0
     - 0
     - 8,172.2
   * - `release_1_2`_
     - clean ``make signoff`` of release 1.2, two release runs SIGNOFF PASS
     - +10.7
     - 0.0
     - +5.9
     - 0
     - 0
     - 8,172.2
   * - `pbuf_top_release13_1`_
     - release 1.3 top, new run and one ECO round, SIGNOFF FAIL on one slew miss
     - +9.1
     - 0.0
     - +5.3
     - 0
     - 0
     - 8,049.9
   * - `pbuf_top_release13_2`_
     - release 1.3 top, Vt swap and collar edit, SIGNOFF PASS, release run PASS
     - +9.0
     - 0.0
     - +5.1
     - 0
     - 0
     - 8,049.9

.. _bank_queue_depth: bank_queue_depth.rst
.. _bank_gp_supply: bank_gp_supply.rst
.. _bank_place_1: bank_place_1.rst
.. _bank_flow_checks: bank_flow_checks.rst
.. _bank_cts_probe: bank_cts_probe.rst
.. _bank_pdn_ir: bank_pdn_ir.rst
.. _bank_place_24: bank_place_24.rst
.. _pbuf_top_abstract: pbuf_top_abstract.rst
.. _pbuf_top_synth_1: pbuf_top_synth_1.rst
.. _pbuf_top_floorplan_1: pbuf_top_floorplan_1.rst
.. _pbuf_top_place_1: pbuf_top_place_1.rst
.. _pbuf_top_place_2: pbuf_top_place_2.rst
.. _bank_cts_1: bank_cts_1.rst
.. _bank_route_1: bank_route_1.rst
.. _pbuf_top_cts_1: pbuf_top_cts_1.rst
.. _pbuf_top_route_1: pbuf_top_route_1.rst
.. _pbuf_top_route_2: pbuf_top_route_2.rst
.. _pbuf_top_fixes_1: pbuf_top_fixes_1.rst
.. _pbuf_top_route_3: pbuf_top_route_3.rst
.. _pbuf_top_eco_1: pbuf_top_eco_1.rst
.. _pbuf_top_eco_2: pbuf_top_eco_2.rst
.. _rebuild_1: rebuild_1.rst
.. _pbuf_top_eco_3: pbuf_top_eco_3.rst
.. _release_1_0: release_1_0.rst
.. _rebuild_2: rebuild_2.rst
.. _refused_eco_1: refused_eco_1.rst
.. _refused_eco_2: refused_eco_2.rst
.. _release_1_1: release_1_1.rst
.. _pbuf_top_release12_1: pbuf_top_release12_1.rst
.. _pbuf_top_release12_2: pbuf_top_release12_2.rst
.. _release_1_2: release_1_2.rst
.. _pbuf_top_release13_1: pbuf_top_release13_1.rst
.. _pbuf_top_release13_2: pbuf_top_release13_2.rst
