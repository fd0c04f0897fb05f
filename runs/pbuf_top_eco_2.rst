pbuf_top_eco_2
==============

This record covers the cause of the ECO router's stops on the routed top,
the ECO stage that replaced that route, and the hold and setup margins of
both levels. The ECO ran on the routed database of flow run
``pbuf_top_route_3``, the same input as runs/pbuf_top_eco_1.rst, in a
flow variant of its own (``ecotest``, eight threads), so that the ECO
changes are the same 167 cells. Its figures are the flow's, from the
extracted final database; the sign-off figures of the same stage come
from the clean rebuild (runs/rebuild_1.rst).

1 Why the router stopped
------------------------

The access points of the two pins that stopped the earlier ECO are not at
fault. A ``pin_access`` run on the flow's global-route database, on the
routed database with its fill taken out and on the ECO's output with its
fill taken out gave the same preferred access point for every pin of both
registers and no pin without one:

.. code-block:: text

   AP u_free_list.g_queue\[3\].u_queue.g_head\[1\].half_slot\[11\]$_DFF_P_/SE net=net12849 pref=1 {{225 153} M1}
   AP u_xbar.g_return\[2\].u_return.rd_data\[92\]$_DFF_P_/SI net=net17128 pref=1 {{495 153} M2}
   NOPREF 0

No cell within 3 um of either register differs between the routed
database and the ECO's output, apart from fill, so neither ECO cells nor
fill, tap cells, straps or blockages changed what the router sees there.
What the failing runs share is that the router started from wires it had
loaded from the database and then repaired them. A router run on the
ECO's output with nothing changed counted 577 markers in its first two
passes, which took 12.5 minutes each and changed nothing, and its third
pass, the first that rips up wires around markers, stopped with
DRT-1231 on the SE pin of ``half_slot[11]``:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 577.
   [INFO DRT-0267] cpu time = 01:35:37, elapsed time = 00:12:34, memory = 20751.49 (MB), peak = 23262.38 (MB)
   [INFO DRT-0199]   Number of violations = 577.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_free_list.g_queue\[3\].u_queue.g_head\[1\].half_slot\[11\]$_DFF_P_/SE does not have access point

The flow's own route, which starts from guides alone, never stopped on
that pin. The same happens on the flow's own routed top with no ECO at
all. A router run of eight threads on the final database of flow run
``pbuf_top_route_3``, with its fill taken out and nothing else changed,
counted 598 markers in its first pass, where the flow's route of the same
wires had ended at 0, and stopped in its second pass on another scan pin:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 598.
   [INFO DRT-0267] cpu time = 01:36:37, elapsed time = 00:12:43, memory = 20609.46 (MB), peak = 23063.54 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [ERROR DRT-1231] Pin u_reclaim.u_walk.g_entry\[23\].entry_page\[4\]$_DFF_P_/SI does not have access point

The fault is therefore in the router's repair of loaded wires, not in the
layout or in the ECO. Its cause inside the router was not found. The 1,770
markers of the earlier ECO's last route come from the third router run of
one session; a router run of its own on the same wires counted 577, and
sign-off's fresh router check counted none, so that count is not a
property of the wires either. Neither was pursued further, because the new
stage never asks the router to repair a wire it loaded.

2 Routing only the changed nets
-------------------------------

The stage keeps every wire that the ECO does not need to change. After
the repairs, flow/scripts/eco.tcl takes the wires off the nets of each
new, resized or moved cell and of each net whose pins changed, and writes
the database and the list of changed cells. flow/scripts/eco_route.py
then holds every other routed net as special wiring, shape for shape,
which the router treats as fixed. Only the stripped nets are routed,
after a global route of their own. The held nets get their wires and
pins back unchanged afterwards, which the script checks by each wire's
length, and the design is filled again.

The router crashes on held nets whose pins stay connected. It gives the
pins of a special net no access point and then fails writing them back.
The following reproduction on the routed partition, with 18 nets
stripped, shows it in two minutes:

.. code-block:: text

   held 17780 strip 18
   [INFO DRT-0199]   Number of violations = 0.
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin

With the held nets' pins disconnected while they are special, the same
run routed all 18 nets with 0 markers, so the stage disconnects them too.

The first held route of the top ended with 9 markers that did not clear
after the 15th pass. Each was an M2 short between a held wire and a pin of
a new ECO buffer (``hold19375``, ``hold19394``, ``wire19336`` and six
more), because a fixed wire that crosses a new cell blocks the access to
its pins. The stage therefore routes again, rather than holds, every kept
net whose M1 or M2 wires cross a changed cell. That added 211 nets to the
331 that the ECO changed, and the route ended with 0 markers in its sixth
pass:

.. code-block:: text

   [INFO FLW-0820] ECO changed 167 cells and 331 nets
   [INFO FLW-0830] ECO holds 53379 routed nets as fixed wiring and routes 542 nets, 211 of them kept nets across the 167 changed cells
   [INFO DRT-0199]   Number of violations = 2709.
   [INFO DRT-0199]   Number of violations = 171.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0834] ECO put back the wires and pins of 53379 held nets unchanged
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 15.3 minutes, 542 nets routed

Should a route still end with markers, the held nets that they name are
released and every routed net is routed again, at most
``PBUF_ECO_ROUTES`` times (3). That path was not needed on this top and
has not run to its end. The extracted final database of the stage gives
the following figures (``PBUF_ECO_CHECK``, SPEF read ahead of the SDC):

.. code-block:: text

   eco: final database, extracted
   worst slack max 17.2
   worst slack min 4.1
   tns max 0.0

The two ECO runs are compared in the following table. The earlier run's
slack is sign-off's, and this run's is the flow's from its extracted
database.

===================================== ======================== ========================
Figure                                ``pbuf_top_eco_1``       ``pbuf_top_eco_2``
===================================== ======================== ========================
Cells changed                         167                      167
Nets routed                           every one of 50,300      542
Router markers, router's own count    1,770                    0
Router stops (DRT-1231)               2                        0
Router passes                         64, after two stops      6
Stage, minutes                        99, of which 43 in the   1.8 of repairs, 15.3 of
                                      last route               route, 2.5 of report
Setup, slow                           +28.8 ps                 +17.2 ps
Hold, fast                            +2.1 ps                  +4.1 ps
===================================== ======================== ========================

The ECO repairs hold to a 5 ps margin, and the route took 0.9 ps of it on
the worst endpoint in the flow's view (1.7 ps in sign-off's, section 4).
The earlier run rerouted every net and lost 2.9 ps.
Of the 15.3 minutes, the router's first two passes over the whole die
take 12. They run whether or not a region holds a routed net.

3 Margins
---------

The worst hold paths of both levels, and of the slice timed flat, were
read at the fast corner in the whole sign-off runs of
runs/pbuf_top_eco_1.rst and runs/bank_route_1.rst and in the flat run of
runs/flat_timing.rst. The top's worst five are the same in the
hierarchical and the flat run and have three causes:

- Port inputs. ``span_pages[4]`` and ``span_head[4]`` to the span-log
  input registers (+2.1 and +3.7 ps). The input budget counts from the
  register whose clock arrives nearest the mean (0.237 ns), and these
  capture registers are clocked 25 ps later (0.262 ns) on another branch
  of the register tree. The data path is an input buffer and one AO21.
- Scan hops between branches. ``held_entry[26]`` to ``held_entry[24]``
  of reclaim lane 1 (+3.5 ps) and ``entry_page[1]`` to ``pick_inc[2]``
  (+3.6 ps). The chains are stitched by location, and these neighbours
  hang on leaves of different level-4 branches, 58 ps apart in arrival.
  Two hold buffers fill most of that.
- Gated against free branches. ``u_reclaim.u_batch.g_entry[16].inc[0]``,
  behind its clock gate, to ``last_target[55]`` on the register tree
  (+3.9 ps), 33 ps apart.

Each of these is set by clock arrival between branches, and each was
repaired to the ECO's margin, so the margin left after routing is what the
route took. With the ECO's route confined to its own nets, the top keeps
4.1 ps of the 5 ps. Balancing the gated and free branches more tightly,
or stitching scan hops within a leaf, would remove the cause, and both
change the clock tree or the scan order of the top's flow. They were not
tried here.

In the partition the worst hold path is the write data register
``wr_data_q[118]`` to the holding buffer ``u_hold.g_entry[1].cell_data[118]``
(+7.6 ps alone, +7.7 ps flat). The partition's flow repairs hold to a
10 ps margin, and sign-off reads 2.4 ps less on its routed database.

The top's worst setup path (+28.8 ps in ``pbuf_top_eco_1``) runs from
``u_writer.skid_read`` through 15 cells to the enable of the free-list
clock gate ``u_free_list.g_queue[0].u_queue.g_tail[5].u_gate.u_icg``. The
gate is clocked 111 ps ahead of the launching register, because it sits
above its own gated subtree, and that early edge takes the margin. The
paths next in line are the enables of the reclaim batch clock gates, which
were the last setup misses before the ECO. Computing those enables one
cycle earlier, or delaying the gates' clock by useful skew, would take
them further; neither was tried.

4 Sign-off of the stage's output
--------------------------------

The same stage in the clean rebuild (runs/rebuild_1.rst, twelve threads,
the same 167 cells and 542 nets, 0 markers in the router's own count
after 10.1 minutes) was signed off whole. Timing passed with setup
+17.2 ps and hold +3.3 ps at the fast corner, so the route took 1.7 ps of
the ECO's 5 ps hold margin. The routing check failed with 175 markers and
the drc check with 83:

.. code-block:: text

   fail rules/Corner_Spacing/M3 79 in .../routing/violations.txt: _00052_ and net9467 at 104.067 202.601 um, ...
   fail rules/Lef58EolKeepOut/M4 33 in .../routing/violations.txt: _14272_ and clknet_0_u_reclaim.u_batch.g_entry[2].entry_clk at 132.889 137.184 um, ...
   fail rules/Metal_Spacing/M4 1 in .../routing/violations.txt: bk_rd_data[255] and net10305 at 93.103 273.900 um
   drc rule/M3.S.6 59 of 'Min. corner-to-corner spacing between two M3 : 20nm'

A comparison of each net's wires before and after the stage puts one side
of every marker among the 513 nets whose wire length changed and the other
among the held nets. The router holds its new wires to corner spacing,
end-of-line keep-out and spacing, and in one place plain spacing, against
its own wires but not against special wiring, so held wires are not the
obstacles that routed wires would be. On the routed partition, a held
route of 18 nets gave one ``check_drc`` marker more than the partition
before it (a corner spacing on M3 between a routed and a held net). The
stage is therefore not yet a clean ECO, and the two checks stand in
signoff/pending.

5 Kept nets held as FIXED wires
-------------------------------

A second way of holding the kept nets was tried after the rebuild: the
nets stay regular, with their pins connected, and their wire type is set
to FIXED, which the router does not rip up. On the routed partition, a
route of 18 stripped nets ended with 0 markers after four passes (12.3
minutes, four threads), and OpenROAD's ``check_drc`` gave exactly the 171
markers that it gives on the partition before the ECO (its own count on a
clean database; sign-off's router check finds none there), so the new
wires kept every rule against the fixed ones. On the top, the same stage
(flow variant ``ecotest``, eight threads, 542 nets) counted 3,161 markers
after its first pass and stopped in its second with DRT-1231 on
``u_reclaim.u_walk.g_entry[23].entry_page[4]$_DFF_P_/SI``, the pin that
stopped the router run on the unchanged routed top (section 1). Loaded
wires around that pin stop the router whether they are FIXED or not. A
pin whose net is held as special wiring, with the pin disconnected, needs
no access point, and the held route never stopped. Holding the kept nets
as FIXED wires, and only the nets of pins that stop the router as special
wiring, is therefore the next step. It was not run, and the stage in the
Makefile is still the one of section 2.

6 Not checked
-------------

The router's internal cause of DRT-1231 and of the 1,770 markers was not
found. The release path of the stage has not run to its end on this top.
The held wires are compared with the originals by length, not shape by
shape.
