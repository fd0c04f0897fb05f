.. ----------------------------------------------------------------------
.. integration.rst
.. Apricot-PBUF integration notes for the chip team
.. ----------------------------------------------------------------------

##############################
Apricot-PBUF Integration Notes
##############################

1 Slice
=======

Apricot-PBUF is one ingress slice of the packet buffer, placed 16 times on
the chip, one per ingress pipe. Each slice is a hardened block, ``pbuf_top``,
that contains four placements of the hardened bank partition ``pbuf_bank``.
Each slice has separate clock and reset inputs and a 4 KB APB space. Its
function, floorplan and budgets are given in the Apricot-PBUF Specification,
and its ports and registers in the Apricot-PBUF Interface Specification.

Each figure here names its source, which is a bench run of the top-level
testbench, a unit bench, a model or a flow run, or is marked as planned or
derived. Both levels have been placed, and neither has a clock tree or
routing from a completed flow run. No view listed here has been built from
this revision.

2 Hand-off Views
================

The Makefile builds the views in the following table from a clean checkout.

======= =========================== =========================================================
View    Levels                      Content
======= =========================== =========================================================
GDS     ``pbuf_bank``, ``pbuf_top`` Layout, the top with the four partitions in place
LEF     ``pbuf_bank``, ``pbuf_top`` Abstract with outline, pins, supply pins and obstructions
Liberty ``pbuf_bank``, ``pbuf_top`` Timing model at SS and FF, one corner per file
Netlist ``pbuf_bank``, ``pbuf_top`` Verilog after scan stitching and the last ECO
SPEF    ``pbuf_bank``, ``pbuf_top`` Extracted parasitics at each corner
SDC     ``pbuf_bank``, ``pbuf_top`` Constraints of ``func``, ``shift`` and ``mbist``
Reports slice                       Flat timing, MBIST simulation log and chain report
======= =========================== =========================================================

3 Clocks and Resets
===================

The slice needs the clock and reset inputs in the following table.

========================== ================================================================
Input                      Requirement
========================== ================================================================
``clk``                    1.0 GHz in ``func`` and ``mbist``, 100 MHz in ``shift``, on the
                           south edge
``pclk``                   100 MHz, asynchronous to ``clk`` except in ``shift``, on the
                           north edge
``rst_n``                  Active low, any timing, held for at least eight ``clk`` cycles
                           with ``clk`` running
``presetn``                Active low, any timing, held for at least four ``pclk`` cycles
                           with ``pclk`` running
``scan_en``, ``test_mode`` 0 outside scan test, 1 throughout scan shift
========================== ================================================================

Both resets are synchronized inside the slice through two flops, for
assertion and release alike, because no ASAP7 scan flop has an asynchronous
reset. The clock must therefore run while its reset is held. Each domain can
be reset alone, and the effect of each is given in the Apricot-PBUF
Specification, section 3.3. The port timing around each reset is given in
the Apricot-PBUF Interface Specification, section 7. In ``shift`` the tester
drives ``clk`` and ``pclk`` with the same waveform.

The core reset must reach the egress groups together with the slice. At a
core reset the groups must discard their reads outstanding, which never
return, and their span records of packets stored before the reset. The slice
drops such a record only while the free-list fill runs, and a later one can
credit a page of a new packet.

The top clock tree starts at the centre of the top region and balances the
partitions' clock pins against the top registers. The slice's clock insertion
delay is given by its Liberty model once it has been built.

4 Abstracts
===========

One partition abstract serves all four placements. The abstracts contain the
items in the following table.

=================== ============================== ==========================================
Item                Partition                      Top
=================== ============================== ==========================================
Outline             94.014 x 120.420 um            197.694 x 395.820 um
Signal pins         629 on the port edge, M3 and   1,659 on four edges, M4 and M6 on west and
                    M5                             east, M3 and M5 on north and south
Supply pins         VDD and VSS on the M6 straps   VDD and VSS on M9 over the die, not yet
                                                   laid out as bumps
Routing obstruction M1 to M6 over the outline      M1 to M7 over the outline
Placements          R0 (north row), MX (south row) one per ingress pipe
=================== ============================== ==========================================

The outlines are those of the flow runs ``bank_place_24`` and
``pbuf_top_floorplan_1``. All partition inputs are registered on entry and
all outputs come from flops. The Liberty model of the partition therefore
holds only register timing at its pins. The partition's supply pins on M6
are reached by vias from the top's M7 straps, which the M8 and M9 straps
feed. The top crosses a partition only on M7. The placed top used views of
the partition at a queue depth of 16, and the views for sign-off must come
from the routed partition.

5 Scan
======

The slice has 40 scan chains, eight in each partition and eight at the top,
with ``scan_in[39:0]`` and ``scan_out[39:0]`` on the south edge. The chains
shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and each chain is
within 10% of the mean length of its level. The top's chains are the longer
ones and set the length of a load (section 9). The bits, lengths and lockup
latches of each chain are given in the Apricot-PBUF Specification, section
10, and the tester rules for shift in the Apricot-PBUF Interface
Specification, section 2.4. The chain report (``make chain-report`` and
``make chain-report-top``) gives each chain's length, order and polarity
from the stitched database. Capture is not a separately signed-off mode, and
no test patterns have been generated.

6 Memory BIST
=============

The memory test runs March C- on all 39 macros at 1.0 GHz and is controlled
from APB. One run is allowed per core reset. The steps in the following
table run it and return the slice to traffic.

==== =================================================== =======================================================
Step Access                                              Result
==== =================================================== =======================================================
1    Write 0x1 to ``MBIST_CTRL``                         The ports close and the slice drains
2    Read ``MBIST_STAT`` until bit 1 (done) is 1         Bit 0 (busy) is 0 and bit 2 (fail) gives the result
3    Read ``MBIST_FAIL0`` and ``MBIST_FAIL1``            One fail bit per macro
4    Hold ``rst_n`` low for eight ``clk`` cycles or more Done and the fail bits are kept, and the collars return
                                                         to their functional inputs
5    Wait for ``in_ready``                               Traffic can start again once ``in_ready`` rises
                                                         (Apricot-PBUF Interface Specification, section 7)
==== =================================================== =======================================================

A start written after done without a core reset in between is ignored, and
so is a start that reaches ``clk`` while the core is in reset. Neither gives
an APB error, and ``MBIST_STAT`` reads busy for a few ``pclk`` cycles until
the refusal has crossed back. A run on an idle slice took 2,640 ``clk``
cycles in the bench run ``mbist``, against the limit of 10,000. A run started
in mid-traffic first completes the work already accepted, and took 2,720
cycles in the bench run ``mbist_traffic``. Every run destroys the stored
packets.

7 Port Budgets
==============

The chip's paths to and from the slice pins must fit the shares in the
following table, which are the external delays of the slice constraints. The
minimum external delay is 0 for hold.

===== ========================= ====================================
Edge  Ports                     Chip's share of the cycle
===== ========================= ====================================
West  ``in_*``                  400 ps
East  ``req_*``                 500 ps
East  ``rd_*``                  550 ps
East  ``span_*``                450 ps
North ``qm_*``                  450 ps
North APB                       4 ns of the 10 ns ``pclk`` cycle
South ``scan_*``, ``test_mode`` 2 ns of the 10 ns cycle in ``shift``
===== ========================= ====================================

The slice is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF
on each output. All outputs in ``clk``, the ready outputs included, come
from flops. The constraints of each mode and their timing exceptions are
given in the Apricot-PBUF Specification, section 13.3.

8 Power
=======

The supplies VDD and VSS enter at bump points on M9, 40 um apart or less.
The static drop within the slice is held to 3% of the supply, shared as 0.5%
in the partitions and 2.5% in the top, and the chip's drop up to the bump
points comes on top of it. At about 3 W/mm2 over the partitions, a partition
draws about 33 mW, of which 24 mW is the macro estimate. The top draws about
17 mW, which is 10 mW of macros and about 7 mW of logic at the partition's
power per cell. A slice draws about 150 mW (derived). The flow's static drop
estimate of the partition, at an assumed activity, puts it at about twice
the planned power (Apricot-PBUF Specification, section 12.3), so the slice
figure is not yet confirmed.

9 Figures
=========

The figures in the following table are those that matter to the chip team,
with their source.

================================== ====================================== ============================================
Figure                             Value                                  Source
================================== ====================================== ============================================
Cells, partition                   15,115 placed without taps, 21,000     flow run ``bank_place_24``
                                   planned
Cells, top                         43,509 synthesized, 17,000 planned     flow run ``pbuf_top_place_1``
Cells, slice                       104,001 synthesized, 101,000 planned   Apricot-PBUF Specification, section 13.4
Standard-cell area, partition      2,354.3 um2 without taps               flow run ``bank_place_24``
Partition outline                  94.014 x 120.420 um                    flow run ``bank_place_24``
Die outline                        197.694 x 395.820 um                   flow run ``pbuf_top_floorplan_1``
Partition utilization, placed      55.7% with halos, 56% planned          flow run ``bank_place_24``
Power density over the partitions  about 3 W/mm2                          planned
Slice power                        about 150 mW                           derived
Bump pitch                         40 um or less                          derived
Write and read rate                1,000 and 3,000 cells per 1,000 cycles bench run ``workload``
Reclaim rate, ingress idle         1,693 pages per 1,000 cycles           bench run ``reclaim``
Read latency                       six cycles                             bench run ``latency``
MBIST run on an idle slice         2,640 ``clk`` cycles                   bench run ``mbist``
Sustained rates by packet length   Apricot-PBUF Specification, section 6  budget model and bench runs
Scan chain length, partition       409 to 410 flops in each of 8 chains   flow run ``bank_place_24``
Scan chain length, top             875 to 876 flops in each of 8 chains   flow run ``pbuf_top_place_1``
Shift cycles for one load          876, or 8.8 us at 100 MHz              Apricot-PBUF Specification, section 10.1
================================== ====================================== ============================================
