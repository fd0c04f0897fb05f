.. ----------------------------------------------------------------------
.. integration.rst
.. Apricot-PBUF integration notes for the chip team
.. ----------------------------------------------------------------------

##############################
Apricot-PBUF Integration Notes
##############################

1 Slice
=======

Apricot-PBUF is one ingress slice of the packet buffer, and the chip places
it 16 times, one per ingress pipe. The slice is the hardened block
``pbuf_top``, which contains four placements of the hardened bank partition
``pbuf_bank`` and seven macros of its own, 39 SRAM macros in all. Its
function, floorplan and budgets are given in the Apricot-PBUF
Specification, and its ports, registers and ordering rules in the
Apricot-PBUF Interface Specification.

Both levels are routed and signed off. The figures below come from the
release rebuild ``release_1_0`` (runs/release_1_0.rst): one ``make
signoff`` from a clean clone, in which the partition, that of flow run
``bank_route_1`` repeated exactly, and the top, that of flow run
``pbuf_top_route_3`` repeated exactly and taken through its ECO stage,
each passed their whole sign-off run and the release run (SIGNOFF PASS).
The main figures of the slice are given in the following table.

================================ ==================================== ======================================
Figure                           Value                                Source
================================ ==================================== ======================================
Outline                          197.694 x 395.820 um                 top sign-off, ``release_1_0``
Placed cells                     52,414 top, 17,094 per partition,    sign-off runs of both levels,
                                 120,790 in the slice                 ``make slice-check``
Setup and hold, worst mode       +26.3 ps (SS), +3.7 ps (FF)          top sign-off, ``release_1_0``
Flat setup and hold              +21.3 ps (SS), +3.7 ps (FF)          ``make flat-timing``, ``release_1_0``
Power, workload run              284.5 mW, of which 4 x 54.4 mW in    top sign-off, ``release_1_0``
                                 the partitions
Power of 16 slices               about 4.55 W                         derived
================================ ==================================== ======================================

The RAM models are abstract and typical-only, so the timing of paths that
touch a RAM, the power and the IR drop are estimates.

2 Hand-off Views
================

``make handoff`` (``flow/handoff.mk``) gathers the views into
``build/handoff/`` with a manifest of every file, its SHA-256, the commit
and whether the tree was clean. It first checks that each input is the one
that sign-off judged, and stops on a missing or changed input. Flow run
``handoff_views`` ran it and collected 30 files. The views of each level are
given in the following table.

======= =========================== ================================================================
View    File                        Content
======= =========================== ================================================================
LEF     ``NAME.lef``                Outline, pins, supply pins and obstructions
Liberty ``NAME_slow.lib``,          Timing model of one corner each, written with the global
        ``_fast.lib``,              derates at 1.0
        ``_typical.lib``
Netlist ``NAME.v``                  Final netlist, after scan stitching and, at the top, the ECO
SPEF    ``NAME.spef``               Extracted parasitics, one file for every corner
SDC     ``NAME_func.sdc``,          Constraints of each mode, with the interface file joined
        ``_mbist.sdc``,
        ``_shift.sdc``
GDS     ``NAME.gds``                Layout. The top's GDS holds four copies of the partition.
======= =========================== ================================================================

The chip needs the views of ``pbuf_top``. Those of ``pbuf_bank`` are the
views with which the top was built and timed, and its GDS is already merged
into the top's.

The reports of the slice are the flat timing summary and its six mode and
corner reports, the MBIST simulation log of ``make mbist-faults`` and the
chain reports of both final databases.

One SPEF serves the slow, fast and typical corners at each level, because
the kit's extraction rules hold a single process corner. Sign-off's SS, TT
and FF extractions are identical, and the corners differ only in their cell
libraries.

Two gaps separate the slice's Liberty from flat timing, as flow run
``handoff_views`` measured on ports of every edge. Both must be allowed for
in chip timing.

* No derate on setup and hold arcs. The views are written with the derates
  at 1.0, so that the chip derates the slice as it does every cell. A chip
  SDC derates cell and net delays, which covers the clock-to-output arcs,
  but OpenSTA derates timing checks only with ``-cell_check``. Without it
  the slice's input checks are 8.6 to 48.2 ps optimistic for setup at SS
  and 13.2 to 22.6 ps optimistic for hold at FF against flat timing.
* Output wire folded into pin capacitance. The view lumps the top's net
  from each output buffer to its pin into the pin capacitance and leaves
  its resistance out of the arc. At SS the view gives the north and south
  outputs about 34 to 41 ps early, and ``in_ready`` and ``rd_data`` about 4
  to 15 ps early. This is safe for hold and unsafe for setup.

Neither gap was measured in a chip-level run, and the views were not read
by a chip-level flow.

3 Outline and Pins
==================

3.1 Outline
-----------

The slice abstract is a ``CLASS BLOCK`` of 197.694 x 395.820 um, twice as
tall as wide, with its origin at the lower left corner. It obstructs M1 to
M9 over the whole outline, so the chip routes no signal across it. Inside,
the partitions route M1 to M6, the top routes M2 to M7, and M8 and M9 carry
the supply grid. The four partitions are placed as given in the following
table, from the top's final database.

=========== ================== =========== ===============
Instance    Origin (um)        Orientation Port edge faces
=========== ================== =========== ===============
``u_bank0`` (0, 275.400)       R0          south
``u_bank1`` (103.680, 275.400) R0          south
``u_bank2`` (0, 0)             MX          north
``u_bank3`` (103.680, 0)       MX          north
=========== ================== =========== ===============

The abstract has no SYMMETRY statement. Edges below are those of the slice
placed in R0.

3.2 Signal pins
---------------

The 1,659 signal pins lie on the four edges and alternate between the two
layers of their edge. The counts
in the following table were read from the slice LEF of flow run
``handoff_views`` by ``flow/scripts/risk_pins.py``.

===== ====== ==== ================================== ================================================
Edge  Layers Pins Span along the edge (um)           Ports
===== ====== ==== ================================== ================================================
West  M4, M6 265  y 121.4 to 274.4                   ``in_valid``, ``in_ready``, ``in_data``,
                                                     ``in_sop``, ``in_eop``, ``in_copies``
East  M4, M6 1208 y 121.4 to 274.4                   ``req_*``, ``rd_*``, ``span_*``, groups 0 to 3
                                                     from north to south
North M3, M5 102  x 95.0 to 102.7                    ``qm_*`` on the west side, then ``pclk``,
                                                     ``presetn`` and the APB
South M3, M5 84   x 95.0 to 102.7                    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                                                     ``scan_in[39:0]``, ``scan_out[39:0]``
===== ====== ==== ================================== ================================================

West and east pins lie within the band of the top region, because the top
crosses a partition only on M7. North and south pins lie in the 9.666 um
channel between the west and east partitions. The clock pins are ``clk`` on
the south edge (M3, x = 98.721 um) and ``pclk`` on the north edge (M5, x =
96.444 um).

3.3 Supply pins and bumps
-------------------------

VDD and VSS are pins on M9, as straps 1.6 um wide over the full height of
the slice. VDD has 27 straps and VSS 28, each rail every 7.2 um. The supply
enters at bump points on these straps. Sign-off's IR check of the top
placed 50 VDD bumps at (10 + 40i, 10 + 40j) um and 50 VSS bumps at
(30 + 40i, 30 + 40j) um from the slice origin (i from 0 to 4, j from 0 to
9), each with a 16 um pad that feeds every strap of its rail under it
(``flow/scripts/bump_sources.py``). A chip bump map with a coarser pitch or
other positions changes the top's drop and must be checked again.

3.4 IR drop
-----------

The static drop limit of the slice is 3% of the supply, shared as 0.5% in
each partition and 2.5% in the top. The drop of the chip's grid up to the
bump points comes on top of it. The measured drops are given in the
following table, from the IR check of each level's whole sign-off run with
the activity of the workload run and from ``make slice-check``, which adds
the top's drop at each partition copy's supply pins to the partition's
worst drop.

========= ==== ========== ===== ============================================
Level     Rail Worst drop Limit Run
========= ==== ========== ===== ============================================
Partition VDD  0.221%     0.5%  partition sign-off, ``bank_route_1``
Partition VSS  0.217%     0.5%  partition sign-off, ``bank_route_1``
Top       VDD  2.420%     2.5%  top sign-off, ``release_1_0``, at u_bank1
Top       VSS  2.025%     2.5%  top sign-off, ``release_1_0``, at span
                                log 3
Slice     VDD  2.641%     3%    ``make slice-check``, at u_bank1's pins
Slice     VSS  2.184%     3%    ``make slice-check``, at u_bank2's pins
========= ==== ========== ===== ============================================

The top's VDD drop uses 97% of its share, and a partition draws 54.4 mW
against the planned 33 mW.

4 Clocks and Resets
===================

4.1 Clocks
----------

The slice needs the clocks in the following table.

======== ======================================= ===========================================
Clock    Period                                  Relation
======== ======================================= ===========================================
``clk``  1.0 ns in ``func`` and ``mbist``, 10 ns Asynchronous to ``pclk`` except in
         in ``shift``                            ``shift``
``pclk`` 10 ns in every mode                     In ``shift`` the tester drives both from
                                                 one waveform
======== ======================================= ===========================================

The slice's own clock trees start at its ``clk`` and ``pclk`` pins. The
top's tree balances the partitions' clock pins, allowing for their own
insertion delay, against the top registers (Apricot-PBUF Specification,
section 16.6). The following table gives the clock
tree paths of the slice views, in ps, rise and fall, and the clock latency
of the top's sign-off run (``release_1_0``), which includes the 5%
derate and a ``BUFx4_ASAP7_75t_R`` driving each clock pin.

======== ====== ================== ================== ======================
Clock    Corner View minimum       View maximum       Sign-off latency
======== ====== ================== ================== ======================
``clk``  SS     112.5, 121.3       425.8, 462.4       388.8
``clk``  FF     80.5, 86.7         132.9, 151.9       255.2
``pclk`` SS     98.7, 107.1        113.0, 122.0       135.4
``pclk`` FF     71.4, 76.5         83.6, 89.9         87.5
======== ====== ================== ================== ======================

The figures of the views were read from the slow and fast slice Liberty
that ``make handoff`` wrote in ``release_1_0``. The fast view's
``clk`` maximum is below the partition's own fast insertion delay (165.7 ps
rise in its fast view), so it leaves out the partitions' registers, while
the slow view's maximum includes them. The cause was not investigated, and
until it is, chip timing at the fast corner must not take the fast view's
``clk`` maximum as the slice's latest register. The top's clock skew is 83
ps at the slow corner (``release_1_0``).

4.2 Resets
----------

Each domain has an active-low reset, ``rst_n`` for ``clk`` and ``presetn``
for ``pclk``, which the slice synchronizes through two flops for assertion
and release alike. Each reset must be held for the cycles given in the
following table, with its clock running, and can be applied and released in
any order relative to the other.

=========== ================================= ==========================================================
Reset       Hold                              Ports after release
=========== ================================= ==========================================================
``rst_n``   8 ``clk`` cycles or more          ``req_ready`` and ``span_ready`` are 1 from the third
                                              rising edge of ``clk`` at which ``rst_n`` is 1, and
                                              ``in_ready`` from the 142nd, after the free-list fill
``presetn`` 4 ``pclk`` cycles or more         ``pready`` is 1 from the ninth rising edge of ``pclk`` at
                                              which ``presetn`` is 1
=========== ================================= ==========================================================

At power-up both resets are asserted together and released in either
order. An MBIST start must follow the release of both, and the run time of
section 6 assumes that ``in_ready`` has risen. What each reset does alone is
given in the following table (Apricot-PBUF Specification, section 3.3).

=========== ========================================== ============================= =========================
Reset alone Lost                                       Kept                          Ports
=========== ========================================== ============================= =========================
``rst_n``   Every ``clk`` state: stored packets, free  ``CONFIG``, MBIST done and    Traffic ports closed from
            list, queues, holding buffers, reads       fail bits                     the third edge of the
            outstanding, span logs, batch table,                                     reset, APB keeps working
            counters and the MBIST run state
``presetn`` ``CONFIG`` (back to 64) and the MBIST      Every ``clk`` state, traffic  ``pready`` 0, traffic
            done and fail bits                         and a run in progress         ports keep working
=========== ========================================== ============================= =========================

The egress groups must be reset with the slice. At a core reset they discard
their reads outstanding, which never return, and their span records of
packets stored before it. The slice drops such a record only while the
free-list fill runs, and a later one can credit a page of a new packet.

5 Port Budgets
==============

The chip's paths to and from the slice pins must fit the external delays in
the following table, which the slice constraints take from the
Apricot-PBUF Specification, section 13.1. The minimum external delay is 0
for hold.

===== =========================== ===================== =================
Edge  Ports                       External delay        Left in the slice
===== =========================== ===================== =================
West  ``in_*``                    400 ps                570 ps
East  ``req_*``                   500 ps                470 ps
East  ``rd_*``                    550 ps                420 ps
East  ``span_*``                  450 ps                520 ps
North ``qm_*``                    450 ps                520 ps
North APB                         4 ns of 10 ns         5.97 ns
South ``scan_*``, ``test_mode``   2 ns of 10 ns, shift  7.97 ns
===== =========================== ===================== =================

The slice is timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF
on each output. All outputs in ``clk``, the ready outputs included, come from
flops. Inside the slice each partition crossing gives the top 600 ps and the
partition 400 ps. The constraints of each mode and their timing exceptions
are given in the Apricot-PBUF Specification, section 13.3.

6 Memory BIST
=============

The memory test runs March C- on all 39 macros at 1.0 GHz under APB control.
One run is allowed per core reset. A start written after done without a core
reset in between is ignored, and so is a start that reaches ``clk`` while
the core is in reset. Neither gives an APB error. The steps in the following
table run the test and return the slice to traffic.

==== ================================================== ====================================================
Step Access                                             Result
==== ================================================== ====================================================
1    Write 0x1 to ``MBIST_CTRL`` (offset 0x004)         The ports close within a few ``clk`` cycles, and
                                                        the slice completes the work it has accepted
2    Read ``MBIST_STAT`` (0x008) until bit 1 (done) is  Bit 0 (busy) is 0, and bit 2 (fail) is the OR of
     1                                                  the 39 fail bits
3    Read ``MBIST_FAIL0`` (0x00C) and ``MBIST_FAIL1``   One fail bit per macro (Apricot-PBUF Interface
     (0x010)                                            Specification, section 9)
4    Hold ``rst_n`` low for 8 ``clk`` cycles or more    Done and the fail bits are kept, and the collars
                                                        return to their functional inputs
5    Wait for ``in_ready``                              Traffic starts again. ``in_ready`` is 1 from the
                                                        142nd rising edge of ``clk`` at which ``rst_n`` is 1
==== ================================================== ====================================================

A run on an idle slice took 2,640 ``clk`` cycles (2.64 us) from the start
write to the cycle in which done reads 1, in the bench run ``mbist``,
against the limit of 10,000. A start in mid-traffic first completes the
accepted work and took 2,720 cycles in the bench run ``mbist_traffic``. The
status read back is at most 70 ``clk`` cycles old. Every run destroys the
stored packets. The fault runs of ``make mbist-faults`` read exactly the
planted macros' fail bits, in the same 2,640 cycles, on the RTL and on the
final netlists of both levels (flow run ``mbist_faults``), and ``make
collar-check`` found every collar within its limit of one mux level on the
final netlists (flow run ``collar_check``).

7 Scan
======

The slice has 40 scan chains, eight in each partition and eight at the top,
on ``scan_in[39:0]`` and ``scan_out[39:0]`` of the south edge. They are
listed in the following table, from the chain reports of the final
databases that ``make handoff`` collects (``release_1_0``).

=========== ================== =================== ============== ======================================
Level       Scan inputs        Scan outputs        Length (flops) Output
=========== ================== =================== ============== ======================================
``u_bank0`` ``scan_in[7:0]``   ``scan_out[7:0]``   409 to 410     Inverted on chains 0, 2, 4, 5 and 7
``u_bank1`` ``scan_in[15:8]``  ``scan_out[15:8]``  409 to 410     As ``u_bank0``, bit for bit
``u_bank2`` ``scan_in[23:16]`` ``scan_out[23:16]`` 409 to 410     As ``u_bank0``, bit for bit
``u_bank3`` ``scan_in[31:24]`` ``scan_out[31:24]`` 409 to 410     As ``u_bank0``, bit for bit
top         ``scan_in[39:32]`` ``scan_out[39:32]`` 875 to 876     Inverted on every chain but 35
=========== ================== =================== ============== ======================================

The chains shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1 and both
resets held high. One load of the slice takes 876 shift cycles, or 8.8 us.
A chain of odd length returns the complement of the stream shifted in,
because every scan flop drives its successor from QN. Top chain 35 ends in
the 149 ``pclk`` flops behind the slice's one ``clk`` to ``pclk`` lockup
latch. A change of ``scan_en`` must come at least one 10 ns shift cycle
before the first edge that must see it (Apricot-PBUF Interface
Specification, section 2.4). The shift simulation of the final netlists
flushed all 40 chains in 1,132 cycles (``release_1_0``).
Capture is not a signed-off mode, and no test patterns have been generated.
With both clocks driven from one waveform, the ``pclk`` to ``clk`` paths into
the synchronizer first stages and ``batch_window`` missed hold by up to
206 ps on the first routed top (flow run ``pbuf_top_route_1``). The ``shift``
constraints leave out these hold checks, and chip-level capture constraints
must allow for them.

8 Known Weaknesses
==================

The items in the following table are open, or met with little margin, in
the layout that is handed off.

============================ ==============================================================================
Item                         State
============================ ==============================================================================
Top hold margin              Hold is met by 5.1 ps at the fast corner (5.1 ps flat) on release 1.3's top
                             (``pbuf_top_release13_2``), by 5.9 ps on release 1.2's, and was met by 3.7 ps
                             on ``release_1_0``.
Top slew margin              The worst slew on release 1.3's top is 317.8 ps against 320 ps at the slow
                             corner.
ECO router                   The router stops with DRT-1231 on some scan pins when it repairs wires loaded
                             from a routed database; the cause was not found. The ECO stage routes the
                             nets of the known pins afresh and learns new ones by attempt
                             (runs/pbuf_top_eco_3.rst); release 1.3's round routed in its fourth attempt.
                             Any later ECO on the slice meets the same.
Liberty gaps                 No derate on setup and hold arcs, and the output wire folded into the pin
                             capacitance (section 2).
Fast clock view              The fast view's ``clk`` maximum leaves out the partitions' registers
                             (section 4.1). On release 1.2 both slice views give a ``clk`` maximum
                             below their minimum (section 10), and on release 1.3 the fast view does
                             (section 11).
Top IR share                 The top's VDD drop is 2.42% against 2.5%, with bumps every 40 um.
RAM models                   Timing, power and drop of the RAMs rest on abstract, typical-only models.
DRC and LVS                  With further seeds, the kit's DRC deck ran on at least 65 of the partition's
                             130 windows and 304 of the top's 800 (``release_1_0``), with no marker; on
                             release 1.2's top it ran on the default 160 of 800, and on release 1.3's on
                             at least 285 of 800 with seeds 1 to 5, every run passing
                             (``pbuf_top_release13_2``). ASAP7 has no LVS deck, so LVS traced metal to
                             cell pins without device extraction.
Scan                         The top has no lockup latch where a chain changes clock-gate branch within
                             ``clk``, so shift hold rests on sign-off timing in ``shift``. Capture is not
                             signed off.
Spare cells                  The top region holds no spare cells, so every later change of the logic,
                             releases 1.1 to 1.3 included, needs new base layers and not metal alone.
Collar mapping               Synthesis may merge a collar select into the logic around it; release 1.3's
                             top needed a netlist edit for one (Apricot-PBUF Specification, section
                             19.4), and a new synthesis can do the same.
One-cell rate from skew 40   One-cell packets with three copies at skews of 40 to 64 cycles sustain 293 to
                             478 cells written per 1,000 cycles over 240 seeds at each skew, and the slice
                             is stated at 280 there, below the 400 that holds up to a skew of 32
                             (Apricot-PBUF Specification, sections 6.2 and 16.8).
Credit waits                 Full-rate traffic gave no credit wait in release 1.3's rate sweep, but the
                             row alternation that keeps the holding buffers draining gives no bound
                             (Apricot-PBUF Specification, section 2.2).
Risks as built               The collar muxes in the partition's slice channels, the six-cycle read and
                             the reclaim read-modify-writes on the page-table RAMs are measured in the
                             Apricot-PBUF Specification, section 16.7.
============================ ==============================================================================

9 Release 1.1
=============

Release 1.1 adds the read-only counter ``REFUSED`` at APB offset 0x024 and
changes only the top, as an ECO on the released top database
(Apricot-PBUF Specification, section 17). The partition views and GDS are
those of release 1.0. The views of the 1.1 top are written from the
database of the ECO variant ``refused``, and the ECO's sign-off holds its
ports, pins and outline to those of release 1.0. ``make handoff-refused``
collects the 30 files of release 1.1 in ``build/handoff_1_1``, with the
same names as those of release 1.0 and a manifest that names the release.

The 1.1 top times as the 1.0 top at its ports. Its worst paths are the
release's (setup +26.4 ps, hold +3.9 ps), and flat timing across both
levels gives +20.2 ps and +3.9 ps, against +21.3 ps and +3.7 ps. The 1.1 ps
of flat setup margin is lost at the port budget of ``scan_in[1]``, whose
reference clock arrival the new clock sinks moved (Apricot-PBUF
Specification, section 17.5). The top's scan chains hold 875 to 930 flops,
so a full scan load takes 1,186 shift cycles, against 1,132.

The new register is given in the following table. Its rules are given in
the Apricot-PBUF Interface Specification, section 9.

====== =========== ====== ===== ========== ===============================================
Offset Name        Access Reset Cleared by Content
====== =========== ====== ===== ========== ===============================================
0x024  ``REFUSED`` RO     0     ``rst_n``  Cycles in which the writer refused a reclaim
                                           lane's page-table request, wrapping at 2^32
====== =========== ====== ===== ========== ===============================================

Software reads ``REFUSED`` at the start and at the end of an interval and
takes the difference modulo 2^32. Divided by the ``clk`` cycles of the
interval, it gives the share of cycles in which reclaim lost a page-table
access to the writer, which bring-up uses to set ``BATCH_WINDOW`` and to
judge a packet mix. The interval must be shorter than the 4.3 s in which the
count wraps, and each value read is up to 70 ``clk`` cycles old. A read of
0x024 gives ``pslverr`` at 1 on release 1.0, which tells the two releases
apart.

10 Release 1.2
==============

Release 1.2 changes the writer's page choice, the free list and one
project check (Apricot-PBUF Specification, section 18), and changes only
the top. Its ports and its outline of 78,251 um2 are those of release
1.0, and no register is added. Its pins are placed by release 1.0's
floorplan script; its LEF was not compared with release 1.0's. The partition views and GDS are those of release 1.0.
The top is a new layout, written from the database of the second ECO
round, variant ``eco2`` of the work folder ``pbuf_top_release12``.
``make handoff-release12`` collects the 30 files of release 1.2 in
``build/handoff_1_2``, with the same names as those of release 1.0 and a
manifest that names the release.

The functional changes that a user sees are the following:

- ``in_ready`` rises from the 142nd rising edge of ``clk`` at which
  ``rst_n`` is 1, against the 138th of release 1.1, because the free list
  fills eight queues (section 4.2). ``req_ready`` and ``span_ready`` are
  unchanged.
- Pages are handed out on alternating bank rows, and each free-list queue
  hands out freed pages in the order freed (Apricot-PBUF Interface
  Specification, section 4.2).
- ``REFUSED`` counts fewer cycles for the same traffic: 24 per 1,000
  cycles in the workload run, against 38.

The 1.2 top meets setup by 10.7 ps and hold by 5.9 ps at the fast corner,
and flat timing across both levels gives the same two figures. The worst
setup path lies in the reclaim batch, inside the top. The partitions'
clock pins arrive earlier than on release 1.1's top, and within 68 ps of
each other, because a feed buffer serves partitions 0 and 1 (Apricot-PBUF
Specification, section 18.4). At the slow corner the partitions'
registers are clocked at 347 to 463 ps, mean 402 ps, and the top's at 345
to 415 ps, mean 383 ps (flat timing of ``pbuf_top_release12_2``). The
top's clock skew is 90 ps at the slow corner. The top's scan chains hold
982 to 983 flops, so one load of the slice takes 983 shift cycles, and
the shift simulation flushed all 40 chains in 1,239 cycles.

The slow slice view of release 1.2 gives a ``clk`` clock tree minimum of
271.0 and 280.4 ps (rise, fall) and a maximum of 190.6 and 205.5 ps, so
its maximum lies below its minimum; the fast view gives 175.8 and 183.0
ps against 139.6 and 153.9 ps. Neither matches the register arrivals of
flat timing above. The cause was not investigated. Chip timing must take
the slice's ``clk`` latency from the register arrivals above or from the
sign-off latency (383 ps at the slow corner), not from these views'
clock tree paths. The ``pclk`` paths are 108.6 to 129.4 ps (rise) at the
slow corner.

11 Release 1.3
==============

Release 1.3 changes the writer's page choice (Apricot-PBUF Specification,
section 19) and changes only the top. Its ports and its outline of 78,251
um2 are those of release 1.0. Three registers are added: the writer holds
one row bit for each of the four banks in place of release 1.2's one. Its
pins are placed by release 1.0's floorplan script; its LEF was not
compared with release 1.0's. The partition views and GDS are those of
release 1.0. The top is a new layout, written from the database of the
collar edit that follows its ECO round and Vt swap, variant
``eco_collar`` of the work folder ``pbuf_top_release13`` (Apricot-PBUF
Specification, section 19.4). ``make handoff-release13`` collects the 30
files of release 1.3 in ``build/handoff_1_3``, with the same names as
those of release 1.0 and a manifest that names the release.

The functional changes that a user sees are the following:

- Each page is taken on the row opposite to that of the last cell written
  in the bank that takes its cell 0, so one-cell packets take pages 0, 1,
  2 and so on after a core reset (Apricot-PBUF Interface Specification,
  section 4.2). Four-cell packets take the same pages as in release 1.2.
- Five-cell packets, and every packet length of the rate sweep, sustain
  one cell written and three read per cycle with three copies at skews up
  to ``BATCH_WINDOW``.
- One-cell packets with three copies are stated at 400 cells per 1,000
  cycles up to a skew of 32 cycles and at 280 from 40 to 64 cycles
  (Apricot-PBUF Specification, section 6.2).
- ``REFUSED`` counts 33 cycles per 1,000 in the workload run, against 24.
- ``in_ready``, ``req_ready`` and ``span_ready`` after a core reset, and
  the read latency rules of the interface specification's section 5.2,
  are those of release 1.2.

The 1.3 top meets setup by 9.0 ps and hold by 5.1 ps at the fast corner,
and flat timing across both levels gives the same two figures; at the
slow corner flat timing's worst hold is +6.1 ps, from the scan input
``scan_in[36]``.
The worst setup path lies in the reclaim engine, inside the top. The
tree hangs partition 1's clock buffer alone on one net and the other three
on the root net, and no feed buffer is added. At the slow corner the partitions' registers are
clocked at 353 to 436 ps, mean 388 ps, and the top's at 355 to 430 ps,
mean 394 ps (flat timing of ``pbuf_top_release13_2``). The top's clock
skew is 78 ps at the slow corner. The top's scan chains hold 983 to 984
flops, so one load of the slice takes 984 shift cycles, and the shift
simulation flushed all 40 chains in 1,240 cycles.

The slow slice view of release 1.3 gives a ``clk`` clock tree minimum of
129.1 and 139.5 ps (rise, fall) and a maximum of 162.2 and 458.1 ps; the
fast view gives a minimum of 192.4 and 200.7 ps and a maximum of 126.0
and 141.2 ps, so its maximum lies below its minimum. Neither matches the
register arrivals of flat timing above, as with release 1.2's views. The
cause was not investigated. Chip timing must take the slice's ``clk``
latency from the register arrivals above or from the sign-off latency
(394 ps at the slow corner), not from these views' clock tree paths. The
``pclk`` paths are 95.5 to 114.0 ps (rise) at the slow corner.
