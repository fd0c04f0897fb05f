Scan chains of the placed partition and top
===========================================

1 Runs
------

The chain report, the shift simulation and the runs on bad inputs were
made on the placed databases (``3_place.odb``) of both levels, on one
thread each. The targets are in ``tb/tb.mk`` and were run as
``make -f tb/tb.mk TARGET``, each two or three times on a shared machine,
which gives the spread of times. The following table gives each run.

=========================== ======================================================== ============
Target                      Result                                                   Time
=========================== ======================================================== ============
``chain-report``            PASS, pbuf_bank                                          0.8 to 1.4 s
``chain-report-top``        PASS, pbuf_top                                           1.5 to 2.7 s
``scan-sim``                PASS, 8 partition chains flushed                         18 to 28 s
``scan-sim-slice``          PASS, all 40 chains of the slice flushed                 4.9 to 5.4 min
``scan-check-tests``        every check failed on each of its 7 bad inputs           30 to 37 s
``scan-check-tests-top``    the chain report failed on its top bad input             2.0 to 3.4 s
=========================== ======================================================== ============

2 Partition
-----------

The chain report traces each chain from its ``scan_in`` port through SI
and QN, and through buffers, inverters and lockup latches, to its
``scan_out`` port. On pbuf_bank it printed:

.. code-block:: text

   Scan flops      3275, 3275 on chains
   Lockup latches  28 on chains, 0 elsewhere
   Clock domains   clk
   Clock gates     5, 5 opened by scan_en
   Mean length     409.4, limit 40.9 either side (368.4 to 450.3)

   Chain  Scan in      Scan out      Length  From mean  Lockups  Output    Domains               Last flop
       0  scan_in[0]   scan_out[0]      409      -0.1%        1  inverted  clk                   rd_data\[148\]$_DFF_P_
       1  scan_in[1]   scan_out[1]      410      +0.2%        5  true      clk                   u_hold.g_entry\[3\].cell_data\[7\]$_DFF_P_
       ...
       7  scan_in[7]   scan_out[7]      409      -0.1%        1  inverted  clk                   rd_data\[243\]$_DFF_P_

   PASS chain report pbuf_bank: 8 chains of 409 to 410 flops, within 0.2% of the mean, 28 lockup latches

Every lockup latch sits where a chain passes from one branch of ``clk``
to another (the ungated tree, ``read_data_clk`` and the four holding-buffer
entry clocks), and each is clocked from the branch that launches. A
chain of odd length returns the complement of what was shifted in,
because every SDFH stage drives QN.

3 Top
-----

On pbuf_top the report printed:

.. code-block:: text

   Scan flops      7001, 7001 on chains
   Lockup latches  1 on chains, 0 elsewhere
   Clock domains   clk 6852 + pclk 149
   Clock gates     112, 112 opened by scan_en
   Mean length     875.1, limit 87.5 either side (787.6 to 962.6)

      35  scan_in[35]  scan_out[35]     876      +0.1%        1  true      clk 727 + pclk 149    u_apb.u_regs.mbist_fail\[27\]$_SDFFE_PN0P_

   scan_lockup_3   chain 35 at flop  727  clocked from clk (u_reclaim.u_batch.g_entry\[15\].entry_clk), ... to pclk
   u_apb_reset.stage$_DFF_P_   chain 35 at flop  763, then u_apb_reset.rst_n_out$_DFF_P_

   PASS chain report pbuf_top: 8 chains of 875 to 876 flops, within 0.1% of the mean, 1 lockup latch

All 149 ``pclk`` flops close chain 35 behind its one lockup latch. The
eight synchronizer first stages lie on the same chain, each followed by
its own second stage. The 32 partition chains pass from their slice
ports through the top to the partition pins and back, each connected
alone.

The top's chains are 2.1 times as long as the partition's, so a load of
the whole slice takes 876 shift cycles (8.8 us at 100 MHz) where 410
would serve the partitions. The limit of 10% applies within each level,
so both levels meet it. Unlike the partition, the top has no lockup
latch where a chain changes clock-gate branch. The specification asks
for one only at the ``clk`` to ``pclk`` crossing, so shift timing at
sign-off must cover the skew between the top's gated branches.

4 Shift simulation
------------------

``tb/scan/run_scan_sim.py`` writes the netlist from the placed database
with ``write_verilog``, builds the cell models from the slow-corner
Liberty of all three Vt with Yosys ``read_liberty``, and adds the
project's clock-gate and macro models. The bench shifts an own random
stream into every chain for the longest length plus 256 cycles at 10 ns,
with ``scan_en`` and ``test_mode`` at 1. It takes each length from the
flow's own chain list (``reports/scan_chains.txt``), not from the chain
report, and expects each ``scan_out`` to show the bit sent that many
cycles earlier, complemented for an odd length.

.. code-block:: text

   scan shift: chain  0 length  409 inverted, 258 bits match
   scan shift: chain  1 length  410     true, 257 bits match
   PASS scan shift: 8 chains flushed in 666 cycles

``scan-sim-slice`` simulates the top's netlist with four copies of the
partition's and ended with ``PASS scan shift: 40 chains flushed in 1132
cycles``.

5 Bad inputs
------------

Each check was run on bad inputs kept in ``tests/cases``, and each failed
as the following table shows.

============================== =============== ================================================================
Bad input                      Check           Failure
============================== =============== ================================================================
scan_chain_open.tcl            chain report    ``chain 4 breaks after u_request.g_group\[2\]...: net _01311_
                                               reaches no scan input and not scan_out[4]``
scan_chain_unbalanced.tcl      chain report    ``chain 2 has 349 flops, outside 10% of the mean 409.4``
scan_port_missing.tcl          chain report    ``port scan_out[6] is missing``
scan_sync_last.tcl             chain report    ``chain 3 ends on synchronizer first stage u_bank_reset.stage$_DFF_P_``
scan_top_lockup_removed.tcl    chain report    ``chain 35 passes from clk to pclk at u_apb.u_regs.mbist_fail\[22\]...
                                               without a lockup latch``
scan_gate_no_test_enable.tcl   shift           ``FAIL scan shift: 5 of 8 chains``
scan_list_garbled.txt          shift           ``unparsed line 'chain 1 continues on the next page'``
============================== =============== ================================================================

The chain report also fails on the clock-gate case, with
``1 clock gate without scan_en on the test enable``.

6 Cause and fix
---------------

The first shift bench counted every wrong bit as unknown. With chain 0
given a length of 408 in place of 409, it reported 149 unknown bits and
no wrong ones, although every strobed bit was 0 or 1. Icarus 12 and 13
return 1 from ``$isunknown`` on a word of a two-dimensional array
selected by variables, whatever its value. The bench now copies the bit
first and tests it with ``!==``. The following table gives the same run
before and after.

===================================== ========================== ==========================
Run                                   Before                     After
===================================== ========================== ==========================
Chain 0 given length 408              0 wrong, 149 unknown       148 wrong, 1 unknown
===================================== ========================== ==========================

7 Not checked
-------------

No database past placement exists for either level, so the clock tree,
its hold buffers and the routed netlist were not checked. The
partition's ``4_cts.odb`` comes from an earlier run and was left out.
``SCAN_STAGE=6_final`` runs the same targets on the routed databases.
The simulation has no delays, so shift timing and hold are left to
sign-off timing in ``shift``. The top was placed with partition views of
an earlier partition database, and the slice simulation joined it with
the current partition netlist, whose ports are the same. Synchronizer
first stages are recognised by the register name ``stage``. Capture and
pattern generation were not covered.
