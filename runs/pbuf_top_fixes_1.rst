pbuf_top_fixes_1
================

This record covers the fixes for four of the top's sign-off misses and the
trial runs that back them. The partition was rebuilt from a clean build
folder and its whole run (``signoff run signoff/pbuf_bank.toml -j 6``)
passed again, with every figure within the record check's 2% of
runs/signoff.csv. No top has yet been routed with these fixes, so each miss
stays in signoff/pending with the figure of runs/pbuf_top_route_2.rst.

rtl comparison
--------------

The rtl check of the routed top found 4 crossbar scheduler registers
different from the RTL and 560 unmatched. Synthesis had inferred a memory
from the unpacked array of queue counts and widened it into two 40-bit
words, so the flops were named ``count[0][0]`` to ``count[1][39]`` and no
longer matched the RTL's counts. The rest followed from the unmatched
inputs. The top's synthesis now passes ``--no-implicit-memories`` to the
front end. The check was run on the netlist synthesized that way, with the
odb and synth files of a configuration copy pointed at it
(``signoff run ... --only rtl``):

.. code-block:: text

   before  FAIL  rtl  4 of 6 items passed
                 fail registers: 564 of 6884 registers' next states differ from the RTL
   after   PASS  rtl  7 of 7 items passed, 114 s
                 note: not a full proof: 32 of 24272 compare points rest on 20000 random cycles

ECO stage
---------

``make top-eco`` runs flow/scripts/eco.tcl on the routed top in a flow
variant of its own. It reads the final database with its SPEF at each
corner, repairs slew and capacitance with 20% margins and hold with a
15 ps margin, legalizes only the new and resized cells, removes the wires
of every net on them and routes those nets again. The variant's final
report and GDS are the hand-off, which signoff/pbuf_top.toml now reads.
The stage was tried on the routed partition with a 12 ps hold margin,
which leaves most scan hops below the margin:

.. list-table::
   :header-rows: 1

   * - Partition, flow SDC, extracted
     - Before
     - After
   * - Setup WNS (ps)
     - +145.8
     - +145.9
   * - Hold WNS (ps)
     - +7.6
     - +11.9
   * - Cells added or changed
     - 
     - 117
   * - Router violations
     - 
     - 0

It has not run on the top.

Scan output clock
-----------------

scan_out[35] ends the chain that holds the pclk flops and was timed
against clk, whose hold from pclk is cut in shift mode. The top's interface
SDC now times each scan output against the clock of its launching flop.
The SDC after the clock tree of the trial top run gives scan_out[35] its
delays against pclk, and ``make early`` passes at both levels with it.

Power grid
----------

The drop of the last routed top lay in the M8 and M9 straps. Each rail
now has a 1.6 um strap every 7.2 um on both layers, at 1 um spacing, in
place of one every 21.6 um, and each bump feeds every strap of its rail
under its 16 um pad (flow/scripts/bump_sources.py). A trial top was routed
with the grid, but its final database and drop were not reached, so the
drop is not measured.
