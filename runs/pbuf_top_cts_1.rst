Top clock tree with the partitions hung beside their pins
=========================================================

1 Cause
-------

The first clock tree step of pbuf_top, on the placement made with the
routed partition's views, stopped in setup repair. Its worst endpoint was
the scan enable pin of an APB register (``u_apb.u_regs.mbist_fail[36]``,
-257 ps). The flow SDC gives ``scan_en`` ten clk cycles by a multicycle,
but at the pclk registers the clk to pclk bound of one clk period takes
precedence over a multicycle, and the scan enable tree is longer than
that. ``scan_en`` now has a bound of its own of 10 ns to the pclk
registers, which is the multicycle's ten cycles. The sign-off shift mode
times the same paths in one 10 ns cycle without this exception.

The second step took the RAMs off the clock net, as the partition does,
but left the partitions on it. The tree builder then put the 112 clock
gates and the four partitions on one macro tree and balanced the gates to
the partitions' insertion delay, which clocked the gated registers later
than the free ones. Hold repair found 6,357 endpoints and stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 6357 endpoints with hold violations.
       final |       0 |   10122 |            0 |    +1.4% | -10.676 | -64.506 | u_free_list.g_queue[1].u_queue.tail_write[0]$_SDFF_PN0_/SI
   [INFO RSZ-0032] Inserted 10122 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

2 Fix
-----

``flow/scripts/top_pre_cts.tcl`` takes the four partition clock pins off
the clock net with the 12 RAM clock pins, so the tree serves only the
registers and the clock gates. ``flow/scripts/top_post_cts.tcl`` then
hangs each partition pin on a ``BUFx12f`` beside it, fed from the net of
the register tree (above the clock gates, through buffers only) whose
estimated arrival comes nearest to the mean top register arrival less
the partition's mean register insertion of 261.6 ps, which the partition's
clock report on its final database gives at the slow corner. Each RAM gets
a buffer by its clock pins from the nearest net of the clock-gate tree.
``HOLD_SLACK_MARGIN`` went from 20 to 10 ps, as in the partition.

.. code-block:: text

   top_pre_cts: 16 macro clock pins taken off the tree
   top_post_cts: top registers at 407.7 ps, partition insertion 261.6 ps, pin target 146.1 ps
   top_post_cts: u_bank0/clk at 232.4 ps, +86.3 ps from its target
   top_post_cts: u_bank1/clk at 233.7 ps, +87.6 ps from its target
   top_post_cts: u_bank2/clk at 171.5 ps, +25.4 ps from its target
   top_post_cts: u_bank3/clk at 172.6 ps, +26.5 ps from its target
   [INFO RSZ-0046] Found 3164 endpoints with hold violations.
       final |       1 |    5948 |            0 |    +0.8% |  10.005 |   0.000 | u_xbar.g_return[1].u_return.rd_data[163]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5948 hold buffers.

The north partitions are fed about 87 ps late. No net of the register
tree near them arrives early enough, and the estimate of 0.1 ps/um
leaves out the quadratic delay of the long unbuffered wire from an early
net near the clk port.

3 Results
---------

Clock arrivals after the tree, from ``make top-clock-report`` on
``4_cts.odb`` with clock wires estimated as M5, are given in the
following table. Partition registers are the pin arrivals plus the
partition's own register insertion range (236.3 to 294.0 ps slow, 118.0
to 158.4 ps fast).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Slow min / mean / max (ps)
     - Fast min / mean / max (ps)
   * - Free registers
     - 2,989
     - 419.2 / 433.4 / 448.5
     - 233.2 / 241.3 / 252.3
   * - Clock gates
     - 112
     - 276.3 / 368.2 / 412.6
     - 165.5 / 215.0 / 238.3
   * - RAM clock pins
     - 12
     - 386.7 / 430.9 / 465.2
     - 214.6 / 242.0 / 260.7
   * - Partition clock pins
     - 4
     - 171.4 / 202.6 / 233.7
     - 94.0 / 123.4 / 152.9
   * - Partition registers
     - 4 x 3,303
     - 407.7 / - / 527.7
     - 212.0 / - / 311.3
   * - All clk registers
     -
     - 407.7 / 447.6 / 527.7, skew 120.0
     - 212.0 / 250.6 / 311.3, skew 99.3

The step results before and after the fix are compared in the following
table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partitions on the tree
     - Partitions hung by the script
   * - Hold endpoints before repair
     - 6,357 (20 ps margin)
     - 3,164 (10 ps margin)
   * - Hold buffers
     - 10,122, repair stopped
     - 5,948
   * - Hold WNS after repair, against the margin (ps)
     - -10.7
     - +0.0
   * - Setup WNS after repair (ps)
     - +5.0
     - +1.1

4 Open
------

The top's register insertion of about 440 ps is larger than the
partition's, and the north partitions' registers reach up to 80 ps after
the top's latest. Paths from those partitions into the top lose that
much setup. The pin feed would be nearer its target with a buffered
feed from a net near the clk port, which has not been tried. The hold
buffer count of 5,948 is large against the top's 45,000 cells.
