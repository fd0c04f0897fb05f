pbuf_top_route_3
================

This record covers the first top routed with the fixes of
runs/pbuf_top_fixes_1.rst (commit 54f9366), the changes that its sign-off
items called for, and the top routed again with them. The build folder was
empty at the start, so the partition was rebuilt from the committed files
first (35 minutes to its views), and its whole run
(``signoff run signoff/pbuf_bank.toml -j 6``) passed again with the
figures of runs/signoff.csv.

1 First route with the fixes
----------------------------

``make top-eco`` took the top from synthesis to GDS: detailed routing took
41 minutes on twelve threads and ended with 0 violations, and global
routing had no overflow. The ECO stage then stopped in detailed routing
(section 3). The routed database before the ECO was signed off in part,
with a configuration copy whose odb and gds point at it
(``signoff run ... --only ir,rtl,constrained,slack,electrical``):

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 13 pins over; worst _52454_/Y 0.3787 ns (at most 0.32)
   FAIL  slack        43 of 54 items passed
           fail setup/func/SS: -0.007315 ns (at least 0), u_reclaim.merge_valid[0]$_SDFF_PN0_/QN
           to u_reclaim.u_batch.g_entry[22].u_gate.u_icg/ENA; 2 of 15883 endpoints miss
           fail hold/func/FF: -0.010685 ns (at least 0), scan_in[36]
           to u_xbar.u_scheduler.bk_rq_tag[71]$_DFFE_PP_/SI; 9 of 15874 endpoints miss
   PASS  rtl          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.8126 % (at most 2.5), 19.7 mV at g_span_log[1].u_span_log.u_mem.u_macro
           fail drop/VSS: 2.8291 % (at most 2.5), 19.8 mV at g_span_log[3].u_span_log.u_mem.u_macro
   PASS  constrained  26 of 26 items passed

The rtl and constrained checks pass on a routed top for the first time,
which closes two of the five misses of runs/pbuf_top_route_2.rst. The
denser M8 and M9 straps took the drop from 4.59% to 2.81%, and the worst
point moved from the partition pins to the span-log RAMs.

2 RAM grid
----------

In the voltage file of the drop check, the standard cells around the
worst RAM lay between 0.4% and 0.8%, while the RAM's own node lay at
2.81%. The node sits on one of the RAM's M4 supply pins, which are 96 nm
wide, and is fed by the M5 straps of the RAM grid, one per rail every
2.7 um. The grid was rebuilt on a copy of the routed database with other
strap settings (pdngen -ripup, then the changed grid script), and each
copy was judged by ``signoff run ... --only ir``:

.. list-table::
   :header-rows: 1

   * - RAM grid
     - VDD drop, worst point
     - VSS drop, worst point
   * - M5 every 2.7 um (routed)
     - 2.81%, span-log RAM
     - 2.83%, span-log RAM
   * - M5 every 1.08 um
     - 2.42%, u_bank1 pin
     - 2.03%, span-log RAM
   * - M5 every 1.08 um and M6 every 2.7 um over the RAMs
     - not judged
     - VSS not in one piece

The second setting is in flow/pbuf_top/pdn.tcl. The VDD drop is now set by
the partition pins, 0.08 points under the limit.

3 ECO stage
-----------

On the routed top the stage added 1,446 hold buffers and 28 slew buffers,
resized 44 cells and then stopped in detailed routing with DRT-1231 (a
pin without access point) on the SE pin of a crossbar flop that the ECO
had not changed. The stage now reads the router's messages; for each pin
named in a DRT-1231, it takes off the wires of every net on cells within
2 um of the pin and runs the router again, at most four times. It also
resizes for setup, with a 10 ps margin and no new buffers, ahead of the
hold repair. The first version of that retry stopped on a quoting error
in its own call of the router, before any routing.

A trial of the changed stage on the same routed database resized 6 cells,
which took the flow's setup WNS from -7.3 to +13.7 ps, hit the same
DRT-1231, took the wires off 142 nets around that pin, and was routing
again without an error when it was stopped: its router and the top's
second route needed 25 and 23 GB together, more than the machine's 47 GB.

4 Second route, with the RAM grid
---------------------------------

The top was taken from its floorplan to GDS again with the RAM grid of
section 2 (``make top-eco``, commit 40615da). Global routing had no
overflow, and detailed routing ended with 0 violations after 58 minutes
on twelve threads, 10 of them paused while the trial of section 3 held its
memory. Its routed database, before the ECO, was signed off in part with
the configuration copy of section 1:

.. code-block:: text

   PASS  power        4 of 4 items passed                  power_mw=284.47
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.42 % (at most 2.5), 16.9 mV at u_bank1 (150.687, 333.537)
           drop/VSS: 2.0253 % (at most 2.5), 14.2 mV at g_span_log[3].u_span_log.u_mem.u_macro
   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 18 pins over; worst place10220/Y 0.3997 ns (at most 0.32)
   FAIL  slack        49 of 54 items passed
           fail setup/func/SS: -0.002483 ns (at least 0), u_reclaim.merge_valid[0]$_SDFF_PN0_/QN
           to u_reclaim.u_batch.g_entry[21].u_gate.u_icg/ENA; 1 of 15883 endpoints miss
           fail hold/func/FF: -0.005233 ns (at least 0), span_head[19]
           to g_span_log[2].u_span_log.input_record[10]$_DFFE_PP_/D; 28 of 15874 endpoints miss
   PASS  rtl          7 of 7 items passed

``make slice-check``, pointed at that partial run
(``SLICE_TOP=build/signoff/pbuf_top.base2``), passed:

.. code-block:: text

   PASS IR drop VDD: slice worst 2.641% (u_bank1 pins plus partition), limit 3.0%
   PASS IR drop VSS: slice worst 2.184% (u_bank2 pins plus partition), limit 3.0%
   PASS Vt mix pbuf_top: SLVT 8.71% of 52298 cells, limit 28%
   PASS Vt mix slice: SLVT 7.73% of 120674 cells, limit 28%

The placed top passed ``make top-check`` (10 checks) and
``make top-check-tests`` (3 of 3).

The ECO stage then ran on this database. In the flow's view with the
SPEF at each corner, it found setup at -2.5 ps and hold at -12.5 ps,
resized 1 cell for setup, repaired 156 slew misses (50 cells resized, 20
buffers) and added 1,695 hold buffers, 1,766 cells and 3,486 nets in all.
Its first route stopped with DRT-1231 in the second router pass, on the SI
pin of a reclaim-walk register; the stage took the wires off 216 nets
around that pin and started the router again. The second route stopped
with DRT-1231 too, in its third pass, on the SE pin of a free-list
register, and the third in its second pass, on the SI pin of a crossbar
return register; the stage then started its fourth and last route. Each
such stop costs a new route
from the router's first pass, 10 to 15 minutes here. That run had not
ended when this record was written, so the ECO's figures and the whole
sign-off run of this top are not in it. Taking the wires off around one
named pin per route is a known weakness of the stage: the pins that lose
their access are found only one at a time.

The ECO stage was then changed and run again on this database; its run
and the whole sign-off run of its output are in runs/pbuf_top_eco_1.rst.
