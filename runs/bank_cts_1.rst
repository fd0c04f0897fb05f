Partition clock tree with the RAMs on the clock-gate tree
=========================================================

1 Cause
-------

The clock tree step of pbuf_bank had stopped in hold repair with
RSZ-0060 (``bank_cts_probe``). Before the fix, the tree builder was run
again on the placed database at ``REQ_QUEUE_DEPTH`` 24 with the flow's
options and no repair, and the clock arrivals were measured with
``flow/scripts/clock_report.tcl``. On this placement the gated
branches were no longer far behind the free one. The 140 ps seen in the
probe came from the depth-16 placement with chains by location. Two
causes remained.

The tree builder puts the eight RAMs and the five clock gates on one
macro tree, clocks the gated branches behind it, and then delays the
whole register tree to match (34 delay buffers, all ``BUFx24``). The
registers' mean insertion was 190 ps at the fast corner and 362 ps at
the slow one, and the RAMs arrived 13 ps after that mean. Every RAM input
then needed the RAM's full 50 ps hold from delay cells.

The hold margin was 20 ps. The scan hops between neighbouring flops on
one leaf hold by 10 to 20 ps, so that margin made about 2,200 SI pins
repair targets on top of the 500 RAM pins.

2 Fix
-----

The following changes went into the clock tree step together.

- ``flow/scripts/bank_pre_cts.tcl`` estimates clock wires as M5 wires
  (19 ohm/um against the platform's 51), because clock nets route on M4
  to M6. It takes the eight RAM clock pins off the clock net before the
  tree is built, so the macro tree holds only the clock gates and the
  register tree needs 3 delay buffers instead of 34.
- ``flow/scripts/post_cts.tcl`` groups the RAM clock pins into the two
  macro columns and gives each column a buffer in its channel, fed from
  the nearest net of the clock-gate tree, and each RAM its own buffer by
  its pin. That tree ends two levels above the register leaves, so the
  RAMs are clocked ahead of the registers and their input hold is met
  without delay cells. The RAM inputs had the most setup slack (+266 ps
  at placement).
- ``HOLD_SLACK_MARGIN`` is 10 ps. It covers the few picoseconds by which
  flat timing reads hold inside the partition worse than the partition
  alone.

The step reported:

.. code-block:: text

   bank_pre_cts: 8 RAM clock pins taken off the tree
   post_cts: ram_clock_0 feeds 4 RAMs, from clknet_1_1__leaf_clk 47.1 um away
   post_cts: ram_clock_1 feeds 4 RAMs, from clknet_1_0__leaf_clk 86.3 um away
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 775 endpoints with hold violations.
       final |       0 |    1355 |            0 |    +1.2% |  10.016 |   0.000 | wr_data_q[76]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1355 hold buffers.

Of the 423 endpoints below zero before repair, about 340 were pins of
the input registers, whose ports have no minimum outside delay, and 80
were holding-buffer entries fed from the write input register.

3 Results
---------

The following table compares the stock tree, the stock tree with the M5
clock wire estimate, and the tree of the fix, on the same placed
database. Arrivals are read with clock wires estimated as M5 in all three.
Hold endpoints are those under the 10 ps margin at the fast corner
before repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - M5 estimate only
     - Fix
   * - Register insertion, mean, slow / fast (ps)
     - 362 / 190
     - 348 / 182
     - 270 / 141
   * - Register skew, slow / fast (ps)
     - 68 / 40
     - 42 / 26
     - 46 / 32
   * - RAM arrival against the register mean, fast (ps)
     - +13
     - +5
     - -33
   * - Delay buffers from the tree builder
     - 34
     - 31
     - 3
   * - Hold endpoints, D / SI / RAM pins
     - 338 / 160 / 512
     - 364 / 166 / 418
     - 604 / 171 / 0
   * - Hold endpoints at a 20 ps margin
     - 3,105
     - 3,236
     - 2,869

With the fix, hold repair ended at +10.0 ps with 1,355 buffers and no
setup violation, in 7 s. The RAM clock pins see a 63 ps transition at the
slow corner and the clock gates 52 ps.

4 Not checked
-------------

The three trees were compared in a scratch session without repair, so
only the fixed tree has a repaired database. All figures here rest on
placement estimates. The routed and extracted clock is given in the
record of the partition's route and sign-off run.
