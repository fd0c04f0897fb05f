Top routed again with the fixes of the first sign-off run
=========================================================

1 Run
-----

The top was run again from the clock tree with the fixes listed in
``pbuf_top_route_1``: renamed scan_out nets, buffered top scan_in ports,
the partition's GDS merged with empty library cells, and setup, slew and
capacitance margins in the clock tree and global route repairs
(``flow/scripts/top_margins.tcl``). Detailed routing reached zero
violations, and the whole flow from the tree to GDS took 77 minutes. The
whole ``signoff run signoff/pbuf_top.toml`` took 15 minutes on twelve
threads.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 12 pins over; worst wire6022/A 0.3497 ns (at most 0.32)
   FAIL  slack        51 of 54 items passed
           fail hold/func/FF: -0.003474 ns (at least 0), u_writer.write_data[126]$_DFF_P_/QN
           to u_xbar.u_scheduler.bk_rq_valid[8]$_SDFF_PN0_/SI; 2 of 15874 endpoints miss
   FAIL  constrained  25 of 26 items passed
           fail port_hold: 1 ports are timed against a clock for setup, with hold cut: scan_out[35]
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.585 % (at most 2.5), 32.1 mV at u_bank1 (150.687, 333.537)
   FAIL  rtl          4 of 6 items passed
           fail registers: 564 of 6885 registers' next states differ from the RTL
   SIGNOFF FAIL pbuf_top (not signed off): 24 passed; failed: rtl, ir, slack, electrical, constrained

2 Results
---------

The main figures of both runs are compared in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbuf_top_route_1``
     - ``pbuf_top_route_2``
   * - Setup slack, slow corner (ps)
     - -12.0
     - +1.2
   * - Hold slack, func, fast corner (ps)
     - -9.5
     - -3.5
   * - Hold slack, shift, slow corner (ps)
     - -205.6
     - +0 or better (pclk to clk hold cut)
   * - Slew misses, slow corner
     - 32
     - 12
   * - Failed checks
     - 9
     - 5
   * - Router violations, DRC markers judged
     - 0, 11
     - 0, 0
   * - Static drop, VDD / VSS
     - 4.59% / 4.44%
     - 4.59% / 4.44%
   * - Cell area, placed cells
     - 7,209.3 um2, 52,419
     - 7,210.6 um2, 52,424
   * - Power, clock latency, skew
     - 284.6 mW, 379 ps, 75 ps
     - 284.6 mW, 381 ps, 80 ps

The 11 ``M6.AUX.3`` markers of the first run were gone once the partition's
standard cells were no longer drawn twice. The scan shift simulation of
the routed netlists flushed all 40 chains (``make SCAN_STAGE=6_final
scan-sim-slice``: ``PASS scan shift: 40 chains flushed in 1132 cycles``),
which failed on seven top chains in the first run because of the shorted
scan_out nets.

3 Open
------

The remaining misses stand in ``signoff/pending``. The rtl check reads 4
registers of the crossbar scheduler as different from the RTL and cannot
match 560 others, 512 of them the reclaim map's allocation bits. This has
not been analysed. The final netlist passes equiv against the synthesized
netlist and every bench run in gate simulation. The hold and slew misses
need an ECO stage on the routed database, which has not been written. The
drop needs a denser M7 to M9 grid and so a new floorplan of the top.
