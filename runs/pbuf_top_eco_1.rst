pbuf_top_eco_1
==============

This record covers the ECO stage (``make top-eco``) on the second routed
top of runs/pbuf_top_route_3.rst, section 4, and the whole sign-off run of
its output. The routed database before the ECO is that of flow run
``pbuf_top_route_3``; it was not routed again.

1 Hold view of the ECO
----------------------

Before this run, the ECO saw hold at -12.5 ps on the routed top, where
sign-off saw -5.2 ps, and it added 1,695 hold buffers at a 15 ps margin.
The cause is the order in which it read its inputs. The port budgets count
from the register whose clock arrival is nearest the mean
(``at_mean_arrival`` in the SDC), and that register is chosen when the SDC
is read. The ECO read the SDC before the SPEF, so the register was chosen
from estimated wires. A scratch session on the routed database, with the
flow's libraries and SDC, counted the hold endpoints under each margin at
the fast corner in both orders, and with the flow's SPEF or sign-off's:

.. list-table::
   :header-rows: 1

   * - Order
     - Worst hold
     - Below 0 ps
     - Below 5 ps
     - Below 15 ps
   * - SDC, then SPEF (flow's or sign-off's)
     - -12.51 ps
     - 80
     - 132
     - 1,510
   * - SPEF, then SDC (sign-off's SPEF)
     - -5.05 ps
     - 28
     - 91
     - 1,454

Sign-off, on the same database, gave -5.233 ps on 28 endpoints. The flow's
SPEF and sign-off's gave the same figures. flow/scripts/eco.tcl now reads
the SPEF at each corner ahead of the SDC, and the hold margin in
flow/pbuf_top/eco.mk falls from 15 ps to 5 ps.

2 ECO run
---------

The stage (``make top-eco``, twelve threads) ran from 00:11 to 01:50 UTC
on 2026-12-23, 99
minutes with the final report and the GDS. From its log
(build/flow/pbuf_top/logs/asap7/pbuf_top/eco/6_0_eco.log):

.. code-block:: text

   eco: before
   worst slack max -2.5
   worst slack min -5.0
   [INFO RSZ-0034] Found 156 slew violations.
   [INFO RSZ-0039] Resized 50 instances.
   [INFO RSZ-0038] Inserted 20 buffers in 123 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 92 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 96 hold buffers.
   [INFO FLW-0820] ECO changed 167 cells and 331 nets
   [INFO FLW-0821] ECO took the wires off 3164 nets around 167 changed cells
   [ERROR DRT-1231] Pin u_free_list.g_queue\[3\].u_queue.g_head\[1\].half_slot\[11\]$_DFF_P_/SE does not have access point
   [INFO FLW-0822] ECO took the wires off 126 nets around 1 pins without access
   [ERROR DRT-1231] Pin u_xbar.g_return\[2\].u_return.rd_data\[92\]$_DFF_P_/SI does not have access point
   [INFO FLW-0824] ECO took the wires off all 50300 routed signal nets
   [INFO DRT-0199]   Number of violations = 1770.
   [INFO DRT-0267] cpu time = 06:51:28, elapsed time = 00:42:49, memory = 22231.66 (MB), peak = 27797.63 (MB)

Before its first route, the stage now takes the wires off every net on a
cell within 1 um of a changed cell. That route stopped with DRT-1231 in
the router's third pass; the stage took the wires off the nets within
2 um of the named pin, and the second route stopped with DRT-1231 too, in
its third pass. Both pins are scan pins of registers that the ECO had not
changed, and both were named in the same way by the ECO run of
runs/pbuf_top_route_3.rst, section 4, whose changes were ten times larger.
The third and last route took the wires off all 50,300 signal nets and
routed them again on the kept guides (``PBUF_ECO_ROUTES = 3``). It did not
converge: the router's own count stayed at 1,770 markers from its
21st pass to its 64th and last. In its report, 1,098 of them name a clock net,
most of them gated clock nets held by their non-default rule to twice the
LEF's spacing against the M1 and M2 rails. The flow's own route of the
same database had ended with 0 markers after 15 passes.

After the run, a scratch session read the ECO's output database, took
the fill out and ran the router on it with the same arguments and eight
threads. Its first two passes counted 577 markers, and its third stopped
with DRT-1231 on the same SE pin of ``half_slot[11]`` as the ECO's first
route. The pin stopped three router runs that started from a routed
database of this top, with ECO changes of 1,766 cells, of 167 cells and
of none beyond the full route, while the flow's route from the global
route alone did not stop on it. The cause of
the DRT-1231 stops and of the markers that did not converge was not found.

3 Sign-off
----------

The first whole run of the ECO's output
(``signoff run signoff/pbuf_top.toml -j 12 --record``) passed slack and
electrical, and failed only on the open items that those passes closed:
both pending rows had nothing left under them, and the crossing entry for
``u_apb.u_regs.mbist_fail`` to ``scan_out`` matched no path. That entry
dates from before each scan output was timed against the clock of its
launching flop (runs/pbuf_top_fixes_1.rst); the pclk chain's scan output
is now timed in pclk, so no crossing is left to list. The entry and both
rows were removed. The router's checker, run afresh by sign-off with the
LEF's rules, found no marker; sign-off holds nets with a non-default rule
to the LEF's spacing, not to that rule's.

The second whole run, with those changes, is the record of this top
(excerpt; the figures are in runs/signoff.csv). Clock latency is 388 ps
and skew 85 ps at the slow corner, 52,414 cells are placed, and the
router's checker and the LVS trace report 0 markers, shorts and opens:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  crossings    10 of 10 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.42 % (at most 2.5), 16.9 mV at u_bank1 (150.687, 333.537)
           drop/VSS: 2.0253 % (at most 2.5), 14.2 mV at g_span_log[3].u_span_log.u_mem.u_macro
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 160 of the die's 800 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=284.51 period_ns=1 setup_slack_ns=0.028828 hold_slack_ns=0.002141 timed_endpoints=51111 ...
   SIGNOFF PASS pbuf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

4 Project checks on that run
----------------------------

``make flat-timing`` read both levels' final netlists and parasitics in
every mode at both corners and found no miss (``PASS flat timing of
pbuf_top: 6 runs, 0 misses, 0 failures``):

.. code-block:: text

   mode   corner  check  flat_wns  hier_wns  difference
   func   FF      setup  0.222213  0.237333  -0.015120
   func   FF      hold   0.002589  0.002141   0.000448
   func   SS      setup  0.021652  0.028828  -0.007176
   func   SS      hold   0.015171  0.019223  -0.004052
   shift  FF      hold   0.002589  0.002141   0.000448
   shift  SS      setup  0.462013  0.458236   0.003777

``make slice-check`` passed: summed drop 2.641% on VDD and 2.184% on VSS
against 3%, SLVT 8.69% of 52,414 top cells and 7.72% of 120,790 slice
cells. ``make SCAN_STAGE=6_final chain-report chain-report-top
scan-sim-slice``, on the ECO's netlist, flushed all 40 chains in 1,132
cycles.

5 Open
------

- The ECO's router: the DRT-1231 stops and the 1,770 markers of its last
  route, above. Sign-off's fresh check of the same wires is clean.
- Hold is met by 2.1 ps at the fast corner (2.6 ps flat), on the 5 ps
  margin of the ECO less what the full route moved.
