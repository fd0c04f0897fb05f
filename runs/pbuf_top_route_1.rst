First routed top and its sign-off run
=====================================

1 Run
-----

The top of flow run ``pbuf_top_cts_1`` (partitions hung by the script, 10 ps
hold margin, no setup margin) was routed on eight threads and streamed to
GDS with the routed partition's GDS. Global routing had no overflow, with
M7 at 1.6% of its capacity. Detailed routing needed 17 iterations and 58
minutes to reach zero violations from 18,744 after the first pass, most of
them on M2 in the top region. The whole ``signoff run
signoff/pbuf_top.toml`` took 26 minutes on eight threads and failed.

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 768518 um
   Total         4726586       1173438           24.83%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF FAIL pbuf_top (not signed off): 20 passed; failed: equiv, rtl, structure,
     crossings, ir, drc, lvs, slack, electrical

2 Findings and fixes
--------------------

The failures and what was done about each are given in the following
table. The fixes went into one new run from the clock tree
(``pbuf_top_route_2``), apart from the constraint and configuration
changes, which need no new layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
     - Fix
   * - structure, equiv, rtl
     - Loops and fighting drivers on seven top ``scan_out`` ports, and 564
       registers whose next state differed from the RTL
     - The buffer added at each top ``scan_out`` took a new net, while the
       last flop's net kept the port's name, so the netlist gave both nets
       one name
     - ``top_post_cts.tcl`` renames the flop's net before the port is
       moved to the buffer
   * - electrical, slack
     - ``scan_in[33]``, ``[34]``, ``[37]`` and ``[38]`` drove their first
       flop with no buffer, and ``scan_in[38]`` missed hold by 20 ps
     - The top chains are stitched after the port buffers are placed
     - ``top_post_cts.tcl`` buffers each top ``scan_in`` that drives
       anything but a buffer
   * - lvs, drc
     - ``pbuf_bank is not drawn as in its library``
     - The stream-out merge reads the kit's cell libraries and the
       partition's GDS into one layout, so every standard cell and via
       cell that both hold got its shapes twice
     - The top merges a copy of the partition's GDS with empty standard
       cells and renamed via cells (``bank_merge_gds.py``). A test merge
       of this run gave the partition cell the same shape count on every
       layer as its own GDS
   * - slack
     - ``shift`` hold missed by up to 206 ps from pclk registers into
       clk synchronizer stages and the batch-window register
     - The pclk tree (115 ps) is about 280 ps shorter than the clk tree,
       and ``shift`` times the two clocks together
     - ``pbuf_top_shift.sdc`` drops hold checks from pclk to clk. Every
       scan flop loads SI in shift, and no scan hop runs from pclk to clk
   * - slack, electrical
     - Setup missed by 12 ps at the slow corner on two reclaim registers,
       and 32 pins exceeded the 320 ps slew limit at the slow corner
     - The routed parasitics read worse than the global route's estimate
     - The clock tree and global route repairs keep a 20 ps setup margin
       and 15% slew and capacitance margins (``top_margins.tcl``)
   * - crossings
     - 138 crossings had no entry
     - The top's crossings were not yet listed
     - Entries for the synchronizers, the resets and the three held data
       groups, as section 3.2 of the specification gives them
   * - structure
     - ``pwdata[31:8]`` is never read
     - No register field uses those bits
     - Listed under ``[[allow]]`` with the reason
   * - ir
     - 4.59% on VDD and 4.44% on VSS against 2.5%
     - See section 3
     - Not fixed in this layout
   * - drc
     - 11 markers of ``M6.AUX.3`` (M6 may not bend) at the far edges of
       the north-west and south-east partitions
     - Not found yet
     - Not fixed

3 Static drop
-------------

The top's drop was taken from the bumps of ``signoff/pbuf_top.toml``, 50 a
rail on a 40 um array, each feeding its nearest M9 strap at five points
along 16 um. The worst drops lie at the partitions nearest the die's
centre line and at the span-log RAMs. The metals of this kit read about
0.4 ohm/sq from M5 to M9 in sign-off, so a 1.6 um M9 strap has about
0.25 ohm/um and a 0.544 um M7 strap about 0.74 ohm/um. The partitions
drew 54.4 mW each against the planned 33 mW, and the top 284.6 mW in all.

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD drop
     - VSS drop
   * - 40 um array, 250 points a rail (this run)
     - 4.59%
     - 4.44%
   * - 28 um array, 490 points a rail
     - 4.00%
     - 4.08%

Halving the bump pitch removed only an eighth of the drop, so most of it
lies in the straps below the bumps and not in the spread from each bump.
