refused_eco_1
=============

This record covers the first ECO runs of release 1.1 on the released top
of this build (runs/rebuild_2.rst, released database checksum
3dc7156633f4cac93b67). The patched top was synthesized with the release's
settings (``make refused-synth``, 4.1 minutes), and the ECO copied the
patch's cones into the released database as flow variant ``refused``.

1 Cone comparison
-----------------

``flow/scripts/refused_cones.py`` compared every register's fan-in cone in
the released and patched netlists. It found exactly the registers that
the patch adds or changes:

.. code-block:: text

   Registers           7113 released, 7210 patched (0 and 0 unnamed, matched by cone)
   Same structure      2201 registers, macros and port groups
   Same function       4891 (restructured by synthesis, proved equal by ABC cec)
   Undecided           0
   Changed             33
   New                 97
   Removed             0

The 33 changed registers are ``u_apb.u_regs.prdata[31:0]`` and
``u_apb.u_regs.pslverr``. The 97 new ones are ``u_reclaim.refusal_seen``,
``u_reclaim.refused[31:0]``, ``u_apb.u_core.snapshot[73:42]`` and
``u_apb.u_regs.refused[31:0]``. Synthesis mapped 4,891 unchanged cones
differently in the two netlists, and each of them was proved equal, so no
cone outside the patch was copied.

2 Edit
------

``flow/scripts/refused_eco.py`` made the edit on the released database.
Its report:

.. code-block:: text

   before the edit: worst setup +26.3 ps, worst hold +3.7 ps
   521 new cells placed, the legalizer moved them 8.8 um at most (u_apb.u_regs.refused\[28\]$_DFFE_PP_, from 102.9, 267.0 um)
   154 cone inputs read from 154 nets of the released top, 3 of them through a buffer
   97 new flops hung on 12 leaf nets of the released clock trees
   scan chains of 875 to 934 flops, mean 887.2
   137 cells of the replaced cones removed
   after repair: worst setup +26.3 ps, worst hold +3.7 ps
   541 cells added (97 flops, 424 cone cells, 3 input buffers, 17 repair buffers), 137 removed, no start cell moved or resized
   741 nets changed, 541 new and 200 of the released top

The worst paths before and after the edit are those of the release, so the
new cones, timed on their placed spans, are not the worst paths. The
longest chain carries 934 flops, 5.3% above the mean of 887.2, within the
10% that the specification allows.

3 Route
-------

The edit's 741 changed nets, with the kept nets that the release's ECO
route adds, gave 993 nets to route afresh on the release's route script
(``eco_route.py``), with the wires of 53,332 nets kept:

.. code-block:: text

   [INFO FLW-0830] ECO routes 993 nets afresh (249 kept nets across the 541 changed cells, 3 nets of 3 stop pins) and keeps the wires of 53332 nets
   [INFO DRT-0199]   Number of violations = 3212.
   [INFO DRT-0199]   Number of violations = 769.
   [INFO DRT-0199]   Number of violations = 608.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 82.

Two routes ran side by side, one at four threads and one at ten. The
ten-thread route was killed by the kernel for lack of memory in its
second pass (25 GB resident beside the other route's 21 GB of 47 GB), so
two ECO routes of the top must not run together on this machine. The
four-thread route took about 9 minutes a pass after a first pass of
about 30, and stood at 82 markers after five passes, against 2 at the
same pass of the release's own ECO route. It was stopped there, because
the edit was changed to buffer the scan enable of the new flops.

The changed edit added 546 cells (97 flops, 424 cone cells, 8 input and
scan enable buffers, 17 repair buffers) and changed 746 nets, and its
route, at four threads, had 999 nets to route afresh:

.. code-block:: text

   [INFO FLW-0830] ECO routes 999 nets afresh (250 kept nets across the 546 changed cells, 3 nets of 3 stop pins) and keeps the wires of 53331 nets
   [INFO DRT-0199]   Number of violations = 3479.
   [INFO DRT-0199]   Number of violations = 805.
   [INFO DRT-0199]   Number of violations = 580.
   [INFO DRT-0199]   Number of violations = 141.
   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0199]   Number of violations = 107.
   [INFO DRT-0199]   Number of violations = 89.

The passes took 29, 34, 11, 9, 1.4, 1.2 and 1.2 minutes. The route was
ended by the machine's stop in its eighth pass, still at 89 markers, so
it wrote no marker report. The release's own ECO route had stood at 2
markers after its fourth pass.

The edit's database was then read for where its new cells lay (cell area
of the rows in 10 um squares, fill and macros left out):

.. code-block:: text

   new cells 546 x 83.106 109.944 y 190.35 275.13
   bin 100-110 x 260-270: new 252 cells, util 0.84 (new 0.40)
   bin 100-110 x 270-280: new 109 cells, util 0.27 (new 0.18)
   bin 90-100 x 260-270: new 93 cells, util 0.52 (new 0.14)
   bin 90-100 x 270-280: new 54 cells, util 0.12 (new 0.05)
   bin 100-110 x 250-260: new 27 cells, util 0.55 (new 0.04)

Placing each cell at the mean place of its neighbours had drawn 252 of
the 546 cells into one 10 um square, where they raised the use of the
rows from 0.44 to 0.84, against the top's placement density of 0.50,
while the squares just above it stayed below 0.30. A route that keeps
stalling near a hundred markers after the fourth pass fits such a hot
spot, where the new nets have too few tracks to leave. The marker
locations were not read, since the route wrote no report. The next edit
spreads the new cells (runs/refused_eco_2.rst).

4 Results
---------

No ECO database has been routed to the end yet, so the ECO's sign-off run
(``signoff/pbuf_top_refused.toml``), its ``frozen`` and ``goals`` items,
and the own checks on its netlists (chain report, scan shift, flat
timing, slice drop and Vt mix, collar check, MBIST with planted faults)
have not been run. The ``[frozen]`` exceptions of the configuration were
generated by ``flow/scripts/refused_frozen.py`` from the changed edit's
cell lists. The worst setup and hold after the ECO are therefore known
only from the edit's own timing on placed spans (+26.3 ps and +3.7 ps,
the release's paths), not from extraction.

``make refused-eco-tests`` passed: the cone comparison passes on the
patched netlist and fails on each of four bad inputs.
