Hand-off views and the slice Liberty against flat timing
========================================================

1 Runs
------

``make handoff`` (flow/handoff.mk) gathers what chip integration receives
into build/handoff/: the views of ``pbuf_bank`` and ``pbuf_top``, the flat
timing reports, the MBIST simulation log and the chain reports of the
routed netlists, with a manifest of every file, its SHA-256, the commit and
whether the tree was clean. It reads the partition of runs/bank_route_1.rst
and the top after its ECO stage (runs/pbuf_top_eco_1.rst), whose sign-off
runs both gave SIGNOFF PASS. Nothing in build/handoff/ is committed.

The target first checks every input but the slice views, so that a missing
report stops it in a fraction of a second. Each source that sign-off
judged must still have the checksum in that level's report.json, the
flow's SPEF must equal sign-off's extraction apart from its date line, the
chain reports must name the ``6_final`` databases, and the flat summary
must end in a pass. The first run came before ``make mbist-faults`` had
written the MBIST log, and stopped there:

.. code-block:: text

   handoff: FAIL missing inputs:
     /work/main/build/mbist/mbist.log (make mbist-faults)
   make: *** [flow/handoff.mk:36: handoff] Error 1

Once the log was written, the whole target passed, at commit ``7c20529``
and again at ``640f32a``, each time with the slice views written afresh:

.. code-block:: text

   handoff_gds: pbuf_top places 4 pbuf_bank, each with the 4858982 shapes on 36 layers of the partition's own GDS
   handoff: 30 files in /work/main/build/handoff, manifest.txt at 640f32adc873, tree not clean, 15 paths differ from the commit

The tree was not clean because of uncommitted work, this record's files
among it, and the manifest lists the 15 paths. The three view runs gave
slice views with the same checksums. The steps were also run one
by one, on four threads for the openroad runs and one for sta, while a
routing job shared the machine. The following table gives the wall times.

============================= ================================================ ===========
Step                          Result                                           Wall time
============================= ================================================ ===========
``make handoff``              stopped on the missing MBIST log                 0.1 s
``make handoff``              30 files and the manifest, views written afresh  2.1, 2.2 min
``make handoff``              the same, views up to date                       19.9 s
input check alone             passed                                           14.0 s
``make handoff-views``        slice LEF and Liberty at three corners           2 min 27 s
``make handoff-gds``          partition merged four times, see section 4       7.3 s
collection and manifest       30 files                                         12.0 s
``make handoff-ports``        44 figures in four flat sta runs                 5.7, 6.8 min
same, views folder missing    failed: ``no slice view .../pbuf_top_slow.lib``  0.5 s
============================= ================================================ ===========

2 Slice views
-------------

The slice's Liberty and LEF are written by flow/scripts/bank_abstract.tcl,
the partition's own view script, unchanged. Each corner is one openroad
run on the top's final database and SPEF, with the top flow SDC read
without its driving cells, the global derates at 1.0, propagated clocks
and the partition's routed views for its four instances. The script writes
its files under the partition's name, so the target renames them and checks
that each holds cell ``pbuf_top``. bank_abstract.tcl was left as it is,
because a change to it changes the partition views' stamp and rebuilds the
top from synthesis.

The LEF gives an outline of 197.694 x 395.82 um with 1,661 pins. The
following table gives the clock insertion delays that the views carry at
the slow corner.

========= ================= =================
Clock     Min (rise, fall)  Max (rise, fall)
========= ================= =================
``clk``   112.4, 121.2 ps   426.1, 462.7 ps
``pclk``  98.6, 106.9 ps    112.6, 121.5 ps
========= ================= =================

3 Parasitics
------------

One SPEF a level serves the slow, fast and typical corners. The kit's
extraction rules (platforms/asap7/rcx_patterns.rules) hold a single
process corner (``DensityModel 0``), and sign-off extracts each level once
with them and times SS, TT and FF on that extraction: its SS, TT and FF
SPEF files are identical. The flow's ``6_final.spef`` of each level equals
them apart from the date line, which the collection checks on every run.
The corners differ only in their cell libraries.

4 Top GDS
---------

The top's stream-out merges the partition's GDS (with empty standard
cells, filled once from the kit). flow/scripts/handoff_gds.py counts each
layer's shapes through the hierarchy and holds the ``pbuf_bank`` cell of
the top GDS to the partition's own GDS:

.. code-block:: text

   handoff_gds: pbuf_top places 4 pbuf_bank, each with the 4858982 shapes on 36 layers of the partition's own GDS

The only empty cells are the four kit macros, for which the kit has no
layout. On a copy of the top GDS whose partition had lost its 87,279
shapes on layer 20/0 the check failed:

.. code-block:: text

   handoff_gds: pbuf_bank in the top GDS differs from its own GDS on layers 20/0 (see build/handoff/work/cases/gds_partition_damaged.txt)

5 Liberty against flat timing
-----------------------------

``make handoff-ports`` runs flow/scripts/flat_timing.tcl on the sign-off
folders, as ``make flat-timing`` does, and reads each chosen port's worst
path in the same sta session in the Liberty's terms. An input's figure is
its data delay from the port plus the setup or hold time less the capture
clock latency, without the input delay and the uncertainty. An output's
figure is its arrival at the port from a zero-latency clock edge. The arcs are
taken from the slow view for SS and the fast view for FF, the larger of
rise and fall for a constraint, and at 10 fF for a clock-to-output delay.
Each figure is read twice, as signed off and with the four global derates
at 1.0, as the views were written. The flat report of each run passed the
checks of flow/scripts/flat_timing.py, and two runs gave the same figures. The ports were checked against the
edge that the placed pins take in the top's DEF. Inputs are timed in
``func``, except the scan inputs, which are timed only in ``shift``.

The following table gives setup and the longest clock-to-output delay at
SS, and hold and the shortest clock-to-output delay at FF, in ps. The
difference is flat minus Liberty, the last column with the derates at 1.0.

====== ================= ====== ====== ======= ======= ========== ========== ========
Edge   Port              Corner Check  Liberty Flat    Difference Derate 1.0 Reasons
====== ================= ====== ====== ======= ======= ========== ========== ========
west   ``in_valid``      SS     setup    87.51   96.06      +8.55     -13.61 a, b
west   ``in_ready``      SS     output  534.53  604.43     +69.90     +41.12 a, c, d
east   ``req_valid[0]``  SS     setup   -78.82  -48.78     +30.04      -1.70 a
east   ``span_valid[0]`` SS     setup   -22.10    9.42     +31.52      -2.71 a
east   ``rd_data[0]``    SS     output  534.52  592.69     +58.17     +29.94 a, c, d
north  ``paddr[0]``      SS     setup   381.71  400.05     +18.34     -11.79 a, b
north  ``qm_valid``      SS     output  611.02  704.07     +93.05     +59.52 a, c, d
north  ``prdata[0]``     SS     output  261.51  347.93     +86.42     +69.85 a, c, d
south  ``scan_in[0]``    SS     setup    39.35   87.51     +48.16      +6.88 a, e
south  ``scan_in[32]``   SS     setup  -116.22  -86.73     +29.49      +1.10 a
south  ``scan_out[0]``   SS     output  706.08  811.77    +105.69     +67.03 a, c, d
west   ``in_valid``      FF     hold    189.68  211.73     +22.05      +4.77 a, b
west   ``in_ready``      FF     output  335.73  320.83     -14.90      +1.98 a
east   ``req_valid[0]``  FF     hold    186.31  203.97     +17.66      +1.52 a
east   ``span_valid[0]`` FF     hold    206.43  222.66     +16.23      +1.28 a
east   ``rd_data[0]``    FF     output  333.73  315.66     -18.07      -1.46 a
north  ``paddr[0]``      FF     hold    -12.54    0.62     +13.16      +3.68 a
north  ``qm_valid``      FF     output  395.94  396.80      +0.86     +21.75 a, c, d
north  ``prdata[0]``     FF     output  164.22  188.57     +24.35     +34.28 a, c, d
south  ``scan_in[0]``    FF     hold     51.42   74.04     +22.62      -4.19 a, e
south  ``scan_in[32]``   FF     hold     99.02  117.68     +18.66      -0.78 a
south  ``scan_out[0]``   FF     output  477.20  481.45      +4.25     +29.59 a, c, d
====== ================= ====== ====== ======= ======= ========== ========== ========

The reasons are as follows.

a. Derate. Flat timing applies 5% OCV, and the views are written at 1.0
   so that the chip derates the slice as it does every cell. With the
   derates at 1.0 every input arc agrees within 14 ps at SS and 5 ps at FF,
   and the fast clock-to-output arcs of ``in_ready`` and ``rd_data[0]``
   within 2 ps. The SDCs derate cell and net delays, which covers the
   clock-to-output arcs. The setup and hold arcs are timing checks, which
   OpenSTA derates only with ``-cell_check``, so chip timing keeps the
   input differences of the table: setup 8.6 to 48.2 ps optimistic at SS
   and hold 13.2 to 22.6 ps optimistic at FF, against flat timing. This
   was not run at chip level.

b. Boundary drivers. Flat timing drives every input, ``clk`` and ``pclk``
   too, through ``BUFx4_ASAP7_75t_R``, and the views have no driver. At SS
   the ``clk`` edge leaves the first tree buffer 25.7 ps later flat than in
   a session with the view script's own settings (69.0 against 43.3 ps at
   ``wire12962/Y``), and ``pclk`` 29.7 ps later (96.4 against 66.7 ps at
   ``clkbuf_0_pclk/Y``). A data port's own driver offsets part of it (6.0
   ps at ``in_valid``, 22.1 ps at ``req_valid[0]``, 37.4 ps at
   ``paddr[0]``). On ``in_valid`` and ``paddr[0]`` setup and hold move by
   the same amount in opposite directions, which is a shift of the clock
   against the data. The split between the two drivers was not measured
   port by port.

c. Clock driver at outputs. The later clock edge of reason b adds to every
   flat clock-to-output delay.

d. Output wire. write_timing_model lumps the top's net from the output
   buffer to the pin into the pin capacitance (9.84 fF on ``prdata[0]``)
   and leaves its resistance out of the arc. In the session of reason b,
   the path to ``prdata[0]`` ends as follows, at 301.3 ps, where the view
   written in that session gives 261.5 ps at 10 fF:

   .. code-block:: text

        19.8423  133.2254   44.2050  244.8206 ^ output728/Y (BUFx2_ASAP7_75t_L)
                 211.7000   56.4575  301.2780 ^ prdata[0] (out)

   Taking reason c at 25.7 and 29.7 ps, the view gives the north and south
   outputs about 34 to 41 ps early at SS, and ``in_ready`` and
   ``rd_data[0]`` about 4 to 15 ps early. The shortest delays of these two
   ports agree within 2 ps, so the longer output transition carries their
   difference. It was not split further. An early output errs on the safe
   side for hold and on the unsafe side for setup.

e. Partition view. ``scan_in[0]`` ends in ``u_bank0``, which the slice view
   times through the partition's own Liberty and flat timing through its
   netlist and SPEF.

The fast view carries the fast corner's own clock-to-output delays (335.7
ps for ``in_ready`` against 534.5 ps in the slow view), so writing one
corner per session keeps hold at the chip from reading the slow delays.

6 Not run or unchecked
----------------------

The input check and the collection were first timed with a placeholder in
the MBIST log's place, written to a scratch folder that was then deleted. The manifest in
build/handoff/ comes from the whole runs above. The views were not read
by a chip-level flow, the typical view was not compared with
anything, and the effect of reason a on chip timing was not measured in a
chip-level run. The output wire of reason d is not fixed in the views, and
the derate of the setup and hold arcs (reason a) is left as it is.
