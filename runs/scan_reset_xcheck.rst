Four-state reset check of the top
=================================

1 Run
-----

``make -f tb/tb.mk xcheck`` compiles the RTL of pbuf_top with the macro
models in Icarus and runs ``tb/xcheck/pbuf_xcheck_tb.sv`` in four-state
logic. It took 2.1 s. Both resets are applied from time 0 and released,
one cell is written, read and reclaimed, and then ``rst_n`` and
``presetn`` are each pulsed alone. Payload inputs are X whenever their
valid is 0. From the third edge of each reset on, the control outputs
(``in_ready``, ``req_ready``, ``span_ready``, ``rd_valid``, ``qm_valid``,
``pready``, ``pslverr``, ``scan_out``) must be 0 or 1, and the ready and
valid outputs must be 0 while the reset is held. The run printed:

.. code-block:: text

   xcheck: in_ready rose 138 cycles after rst_n
   xcheck: cell stored in page 0
   xcheck: rst_n alone, in_ready, req_ready and span_ready read 0 after 3 clk edges
   xcheck: presetn alone, pready read 0 after 2 pclk edges
   PASS xcheck: control outputs known and closed through both resets, each reset alone and one cell

The measured figures are compared with the Apricot-PBUF Interface
Specification, section 7, in the following table.

================================================= ============ ==================================
Figure                                            Measured     Interface Specification
================================================= ============ ==================================
``in_ready`` rise after ``rst_n`` rises           138 cycles   about 135 cycles
Ready outputs 0 after ``rst_n`` falls              3 edges      from the third edge
``pready`` 0 after ``presetn`` falls               2 edges      no count given
================================================= ============ ==================================

2 Bad input
-----------

``tests/cases/xcheck_reset_sync_stuck.sv`` replaces ``pbuf_reset_sync``
with one whose output flop loads only while the reset is released, so
it stays unknown from power-up. The check failed with
``xcheck: 3 ns: clk output unknown: in_ready x req_ready xxxx span_ready
xxxx rd_valid xxxx qm_valid x``.

3 Cause and fix
---------------

Icarus 12 and 13 return 1 from ``$isunknown`` on a concatenation of
known bits wider than 32 bits (in a five-line test, 33 known bits gave 1
and 32 gave 0). The first versions of the bench tested the 54 bits of
the ``clk`` outputs in one such concatenation. One build passed, and the
next, with only a message added, failed with 1,105 errors, every one
shown with its outputs printed as 0 or 1. The bench now tests the
reduction XOR against X. It passes in Icarus 12 as well.

4 Not checked
-------------

Only the RTL was simulated, not a netlist. The run starts no MBIST and
holds ``scan_en`` and ``test_mode`` at 0. In the RTL ``scan_out`` is tied
low, so its check here is trivial. After stitching it follows the last
flop of each chain.
