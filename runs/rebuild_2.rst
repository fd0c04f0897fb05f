rebuild_2
=========

This record covers one ``make signoff`` of release 1.0 from a clean clone
of commit f4b3eeb into an empty build folder, with the Makefile's pinned
thread counts. It ran from 20:48 UTC on 2026-12-23 to 00:15 UTC on
2026-12-24. During the top's ECO stage, the clone was brought to commit
e53ed95, which adds release 1.1 beside release 1.0 and splits the top's
sign-off configuration into ``signoff/pbuf_top.toml`` and
``signoff/pbuf_top.common.toml`` with the same content. It changes no input
of a flow stage, so every flow stage ran from the content of f4b3eeb, and
the top's sign-off and checks from that of e53ed95. Runs of release 1.1's
benches and ECO went beside it on the same machine, so the wall times are
longer than those of the release record.

1 Stages
--------

The wall time of each stage, from build/signoff/stage_times.tsv, is given
in the following table. The whole run took 207 minutes.

============= ================= ======= ======
Stage         Start (UTC)       Minutes Status
============= ================= ======= ======
bank_flow     20:48:45          31.2    pass
signoff_bank  21:19:55          13.2    pass
top_flow      21:19:55          105.4   pass
top_eco       23:05:18          43.5    pass
signoff_top   23:48:50          17.5    pass
top_check     00:06:21          0.2     pass
scan_checks   00:06:34          4.8     pass
flat_timing   00:11:22          3.1     pass
slice_check   00:14:31          0.1     pass
collar_check  00:14:35          1.1     pass
============= ================= ======= ======

The top's detailed route took 69 minutes of the top flow, against about 50
in the release record, because the release 1.1 runs shared the cores. The
ECO stage repeated the release's route pass by pass:

.. code-block:: text

   [INFO FLW-0820] ECO changed 167 cells and 331 nets
   [INFO FLW-0830] ECO routes 545 nets afresh (211 kept nets across the 167 changed cells, 3 nets of 3 stop pins) and keeps the wires of 53376 nets
   [INFO DRT-0199]   Number of violations = 3196.
   [INFO DRT-0199]   Number of violations = 651.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0834] ECO route changed the wires of 368 of 53376 kept nets
   [INFO FLW-0831] ECO route ended with 0 router markers and 0 unrouted nets in 38.1 minutes, 545 nets routed afresh

The first 20 hexadecimal digits of the SHA-1 checksums of the main
databases are given in the following table, so that a later rebuild can
be compared with this one.

=============================================== ====================
Database                                        SHA-1, first digits
=============================================== ====================
``pbuf_bank`` ``base/6_final.odb``              8ec4d86e1ef1e739a069
``pbuf_top`` ``base/5_route.odb``               9c91a5e50a766877afb4
``pbuf_top`` ``eco/6_final.odb`` (released top) 3dc7156633f4cac93b67
=============================================== ====================

2 Results
---------

Both whole sign-off runs gave SIGNOFF PASS. Every figure of release 1.0
came out again, as given in the following table.

================================ ================== ==================
Figure                           Release 1.0 record This rebuild
================================ ================== ==================
Partition setup, hold            +145.8, +7.6 ps    +145.8, +7.6 ps
Partition power, drop            54.4 mW, 0.22%     54.4 mW, 0.22%
Top setup, hold                  +26.3, +3.7 ps     +26.3, +3.7 ps
Top latency, skew (slow)         389, 83 ps         389, 83 ps
Top power, drop                  284.5 mW, 2.42%    284.5 mW, 2.42%
Flat setup, hold                 +21.3, +3.7 ps     +21.3, +3.7 ps
Summed drop, VDD and VSS         2.641%, 2.184%     2.641%, 2.184%
Scan shift                       40 chains, 1,132   40 chains, 1,132
                                 cycles             cycles
Top chains                       875 to 876 flops   875 to 876 flops
Collar check                     0 misses           0 misses
================================ ================== ==================

The top's figures in runs/signoff.csv were those of an earlier ECO run
(setup +28.8 ps, hold +2.1 ps). They were renewed from this build's
timing check (``signoff run signoff/pbuf_top.toml --only timing
--record``). The partition's rows already held this build's figures.

Nothing failed. The release runs (``--release``) and ``make handoff`` were
not repeated on this build.
