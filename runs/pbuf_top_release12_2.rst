pbuf_top_release12_2
====================

This record covers the second ECO round on release 1.2's first routed top
(runs/pbuf_top_release12_1.rst), made to mend its three slew misses, and
the sign-off run and own checks on the result. It is a development run in
the work folder ``build/flow/pbuf_top_release12``, variant ``eco2``, at
twelve threads, beside the release rebuild's first part
(runs/release_1_2.rst), which shared the machine. The round started from
the first round's database (``eco/6_final.odb``, checksum
27b5d1e4bcfa2ab78b75) and its extracted parasitics.

1 Cause and edit
----------------

The partition clock buffers are fed, as in every earlier top, from one net
of the register tree chosen by top_post_cts.tcl, which estimates the
buffer and its wire at 20 ps plus 0.1 ps/um. On this top that net is
``delaynet_30_clk``, driven by ``delaybuf_30_clk`` (BUFx24) at (97.0,
129.3) um. Partitions 2 and 3 have their buffers 12 um from the driver;
partitions 0 and 1 have theirs on the row at y = 272.7 um, 149 um away. The
routed net runs 408.8 um on M4 and M5, and reaches partition 1's buffer
through partition 0's branch, about 290 um of wire, so its slew there was
329 ps. The flow's own reading of the partitions' clock pins, at the slow
corner, gave:

================== ============ ============= =============
Pin                Arrival (ps) Input slew of Arrival after
                   before       the buffer    this round
================== ============ ============= =============
``u_bank0/clk``    258.9        281.5 ps      227.7
``u_bank1/clk``    277.0        329.4 ps      227.4
``u_bank2/clk``    204.0        145.6 ps      159.7
``u_bank3/clk``    173.0        74.3 ps       160.5
================== ============ ============= =============

The edit, flow/scripts/eco_partition_clock.tcl, gives a pair of partition
clock buffers on one row whose net's driver lies more than 100 um away a
BUFx12f feed buffer of its own, midway between them on their row, fed
from the same net and given the same non-default rule. Here it added
``u_bank01_clock_feed`` for partitions 0 and 1. The partitions' clocks all
came earlier, and the spread between them fell from 104 ps to 68 ps. In
the crossings between the top and partitions 0 and 1, the flow's worst
setup slack into a partition was +137 ps and the worst hold slack out of
one +115 ps before the edit, so the earlier clocks needed no repair there.

2 Round
-------

eco.tcl sourced the edit ahead of its repairs and then repaired as in the
first round, with the first round's margins:

.. code-block:: text

   eco_partition_clock: u_bank2_clock_buffer and u_bank3_clock_buffer on delaynet_30_clk, 12.3 um from its driver delaybuf_30_clk
   eco_partition_clock: u_bank0_clock_buffer and u_bank1_clock_buffer on delaynet_30_clk, 149.1 um from its driver delaybuf_30_clk
   eco_partition_clock: u_bank01_clock_feed feeds u_bank0_clock_buffer and u_bank1_clock_buffer from delaynet_30_clk
   [INFO RSZ-0034] Found 71 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 11 buffers in 69 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0820] ECO changed 16 cells and 26 nets
   [INFO FLW-0830] ECO routes 58 nets afresh (29 kept nets across the 16 changed cells, 3 nets of 3 stop pins) and keeps the wires of 61044 nets
   [INFO FLW-0834] ECO route changed the wires of 379 of 61044 kept nets
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 42.4 minutes, 58 nets routed afresh

The slew repair counts against its 20% margin (256 ps), so it found 71
pins where sign-off had found three over 320 ps. The route's four
iterations left 1,404, 478, 473 and 0 violations.

The first version of the edit named the new net as its cell, which a
netlist can't hold: sign-off's netlist read stopped on it. The net was
renamed ``u_bank01_clock`` in this round's routed database, the final
report and GDS were made again, and the edit was corrected to name the net
so. The database of this record has checksum eb6b07cf4fd0723a8a82. The
release rebuild (runs/release_1_2.rst) ran the corrected edit from the
first round's database and gave a database with the same checksum.

3 Sign-off
----------

``make release12-signoff SIGNOFF_RUN_FLAGS=--record`` passed and wrote the
record rows of ``pbuf_top_release12`` in runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS pbuf_top_release12: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ================== ==================
Figure                          First round        This round
=============================== ================== ==================
Worst slew, slow corner         334.3 ps (FAIL)    292.1 ps
Worst slew, fast corner         329.4 ps (FAIL)    241.4 ps
Setup slack, slow corner        +10.7 ps           +10.7 ps
Hold slack, fast corner         +5.9 ps            +5.9 ps
Clock latency, skew, slow       386 ps, 90 ps      383 ps, 90 ps
Cell area                       8,170.9 um2        8,172.2 um2
Placed cells                    59,647             59,661
Wire length                     714,340 um         714,294 um
Power, workload run             285.4 mW           285.4 mW
Static IR drop, VDD and VSS     2.42%              2.42%, 2.02%
Coverage, lines and branches    100%, 98.9%        100%, 98.9%
Mutants, all and control        29 of 30, 17 of 20 29 of 30, 17 of 20
=============================== ================== ==================

The worst setup path is still the reclaim batch's, from
``u_reclaim.u_batch.count[1]`` to ``u_reclaim.head_known[3]``, inside the
top.

4 Own checks
------------

``make release12-checks`` then passed on this database and sign-off
folder, with these results against the first round's:

=================================== ============================ ============================
Check                               First round                  This round
=================================== ============================ ============================
Placed top floorplan                PASS 10 checks               PASS 10 checks
Flat timing bad inputs              (not run)                    PASS, 7 cases
Chains, partition and top           (top) 982 to 983 flops       409 to 410, 982 to 983 flops
Scan shift, 40 chains               1,239 cycles                 1,239 cycles
Flat timing, setup and hold         -1.0 ps (FAIL), +0.06 ps     +10.7 ps, +5.9 ps
Summed IR drop, VDD and VSS         2.641%, 2.185%               2.641%, 2.185%
SLVT share, top and slice           7.86%, 7.39%                 7.86%, 7.39%
Collar check                        0 misses                     0 misses
MBIST with planted faults           16 of 16 runs                16 of 16 runs
=================================== ============================ ============================

Flat timing's worst paths are now those of sign-off: setup on the reclaim
batch path above and hold on a top scan path, from
``u_xbar.g_return[1].u_return.rd_data[224]`` to
``u_xbar.g_return[2].u_return.rd_data[78]``. The port budgets of the flat
run count from the mean clock arrival of all the slice's registers, and
the earlier partition clocks brought that mean closer to the top
registers' own, which sign-off uses: the path from ``req_page[19]`` that
missed by 1.0 ps now reads +245.7 ps at the fast corner and is not the
worst at the slow one, and the output hold paths of ``rd_data`` that read
+0.06 ps are no longer the worst. The worst path inside a partition, at
the slow corner, runs from ``u_bank0/mbist_run_q`` to a RAM's write data
input, ``wd_in[60]``, as the partition's own worst path does, and reads
+150.4 ps against the partition's +145.8 ps. It does not start at a RAM.
