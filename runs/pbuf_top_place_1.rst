Top through detailed placement
==============================

1 Runs
------

The top was placed three times on four threads, each time through global
placement with the scan stitch and its checks, resizing and detailed
placement. The first two runs placed the netlist of the second synthesis
(42,873 cells). The third ran ``make top-place`` from synthesis of the
current RTL (43,509 cells, 7,001 flops) and took 16 min 34 s, of which
7 min 36 s were global placement. Every hook check passed in all three:

.. code-block:: text

   [INFO FLW-0802] Stitched 7001 flops into 8 chains from scan_in[32], 149 pclk flops on chain 3
   [INFO FLW-0742] Macros legal: 11 on their slots
   [INFO FLW-0752] Supplies connected
   check_constraints: PASS func (2 files, 2 clocks)
   check_constraints: PASS shift (2 files, 2 clocks)
   check_constraints: PASS mbist (2 files, 2 clocks)
   check_constraints: PASS flow (2 files, 2 clocks)

A repeat of run 3 from its synthesized database, in a build folder of its
own, gave the same database checksums at every stage from the floorplan
to detailed placement (``221a8865ced027f152e6`` after detailed placement).

The first run timed the partitions with views whose insertion delay put
their outputs 554 ps early (see the run on the partition views). The
second run placed the same netlist with the fixed views.

The flow's own report after the second run read a setup WNS of -160 ps
and a TNS of -309 ns. Every one of the 4,667 failing endpoints was a scan
enable pin. The flow SDC leaves ``scan_en`` free, so its tree of about
7,000 pins was timed in one 1 ns cycle, although it switches only between
shift and capture at 10 ns. The flow SDC now gives ``scan_en`` a ten-cycle
setup path, and the third run's flow report read a WNS and TNS of 0.
The sign-off modes hold ``scan_en`` by case analysis in capture and time
it at 10 ns in shift, so they are unchanged.

2 Results
---------

Timing is from ``make top-report`` and ``make top-paths`` on each placed
database, with the functional case analysis, estimated parasitics and
ideal clocks. The figures rest on the placed partition's views and the
typical-only top RAMs, so they are estimates. The following table
compares the runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Setup WNS, slow corner
     - +31.3 ps
     - +33.9 ps
     - +44.7 ps
   * - Setup TNS, slow corner
     - 0
     - 0
     - 0
   * - Setup WNS, fast corner
     - +239.9 ps
     - +236.3 ps
     - +227.5 ps
   * - Hold WNS, fast corner, before repair
     - -4.0 ps
     - -2.9 ps
     - -11.6 ps
   * - Flow SDC WNS and TNS (scan enable free)
     - n/a
     - -160.0 ps, -308,949 ps
     - 0, 0
   * - Cells without taps
     - 44,578
     - 44,580
     - 45,323
   * - Cell area without taps
     - 6,320.2 um2
     - 6,319.5 um2
     - 6,368.4 um2
   * - Vt mix (LVT, RVT, SLVT)
     - 29.4%, 59.8%, 10.8%
     - 29.4%, 59.8%, 10.8%
     - 29.1%, 62.2%, 8.7%
   * - Routing congestion at the end of global placement
     - 1.035
     - 1.032
     - 1.026

The slow-corner slack is within the 5% target of the period, and SLVT is
well under its 28% limit. Run 3's scan chains hold 875 or 876 flops each,
with the 149 pclk flops at the end of chain 3 behind the lockup latch
``scan_lockup_3``.

3 Long paths
------------

No path misses at the slow corner. The slowest paths of run 3 and the RTL
change that would shorten each are as follows.

- Reclaim error check, +44.7 ps. ``check_head`` fans out to about 80
  loads to look its page up in the 512-bit allocated map, and the result
  runs through the good and bad decode into ``bad_total`` (17 levels).
  Registering the looked-up allocated bit in pbuf_reclaim and counting the
  dropped records one cycle later would leave the map lookup alone in the
  cycle.
- Span record to ``span_ready``, +74.9 ps against the 450 ps budget.
  ``span_ready`` is computed from ``count_next``, which includes this
  cycle's ``span_valid``. Closing on ``count + 1 - taken`` in
  pbuf_span_log, as if the record were accepted, takes ``span_valid`` off
  the path and closes a full log one record early.
- Partition ``scan_out`` of u_bank0 and u_bank1 to the south-edge ports,
  +84.2 ps against the 400 ps that the capture modes give an idle scan
  port. The wire runs about 280 um from the north row to the south
  channel. No RTL change applies. Repeaters after the tree will take it,
  and the shift mode's budget is 2 ns.
- Egress request to the east-edge head register, +90.4 ps against the
  500 ps budget. ``req_valid`` goes into the head register's load enable,
  which fans out to the whole head. Loading ``head_page``, ``head_bank``
  and ``head_tag`` in pbuf_xbar_request whenever the head is free, whatever
  ``req_valid``, would leave ``req_valid`` driving only ``head_valid``.
- Writer pop to the free list's tail combining register, +101.7 ps
  (15 levels). ``skid_read`` decides the pop, which selects between the
  head prefetch and the tail combining register of a queue. Issuing
  ``fl_pop`` from a register in pbuf_writer, one cycle ahead from its
  prefetched next page, would start the free list's select from a flop.
- Egress request page to ``head_bank``, +112.6 ps against the 500 ps
  budget. The bank, (cell + page[1:0]) mod 4, is added before the head
  register. Keeping the raw page and cell bits in the head register and
  adding in the scheduler stage, which has 176 ps to spare, would take
  the adder off the input path.

4 Early sign-off
----------------

``signoff run signoff/pbuf_top.toml --early`` on run 3's placed database
took 94 s on four cores and failed only its SDC check:

.. code-block:: text

   PASS  constrained  16 of 16 items passed, 92 s
   PASS  exceptions   3 of 3 items passed, 92 s
   FAIL  sdc          24 of 33 items passed, 94 s
           fail driver/shift: clk, pclk, presetn and 1 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 37 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)

The SDC gives every port the outside driver and load, and every scan port
a budget in every mode, as the constrained check needs. The limits have
no port entry for ``clk``, ``pclk``, ``rst_n`` and ``presetn``, and cover the
scan ports in shift only. A configuration that includes the project's and
adds those two entries (driver ``BUFx4_ASAP7_75t_R`` for the clock and reset
ports, and 0.4 ns, the driver and 10 fF for ``scan_*`` and ``test_mode`` in
func and mbist) passed all five checks of the same run with SIGNOFF
PARTIAL. The partition's Liberty was not at the path that the
configuration names, so paths into the partitions were not judged there.

5 Not checked
-------------

The global placer could not bring its routing congestion estimate under
1.0 and reverted to its best iteration, with about a quarter of its tiles
over capacity. A global route of run 3's placed database, on M2 to M7 at
an adjustment of 0.5 and with the clock nets still unbuffered, then
ended without overflow after 22 extra iterations, in 9 min 39 s:

.. code-block:: text

   Total          3415017       1256533           36.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 830835 um

That route was a probe outside the flow, so it was not kept. The clock
tree, hold repair, detailed routing, IR drop and the sign-off timing of
the three modes were not run. No top-level floorplan or scan check holds
the placed top in CI yet, and the partition's chain check would not
follow the lockup latch.
