release13_rates
===============

This record covers the rate runs of release 1.3's RTL, before its layout:
the new bench run ``five_skew`` on the RTL of releases 1.2 and 1.3, the
rate sweep of full-rate packets and the one-cell sweep. Every run is a
Verilator build of the release 1.3 testbench (``make release13-src``).

1 Cause
-------

Release 1.2 took each page on the row opposite to the page taken before,
so the four-cell first pages of five-cell packets all lay on one row and
the one-cell second pages on the other. Four of every five writes and
reads of each bank then used one row. A held write drains only to the row
that the cycle's read leaves free, and reads always go first, so a run of
reads on that row held the writes until the bank's four credits ran out.
A scratch build of ``five_skew`` seed 1 on release 1.2's RTL, with
displays added in the writer and the holding buffer, showed bank 2 read on
row 0 in every cycle from cycle 3,363 to 3,378. Its row 0 writes held grew
from one to four, and the writer waited for bank 2's credit in cycles
3,380 and 3,381.

2 Fix
-----

The writer keeps the row of the last cell written to each bank
(``bank_row``) and takes each page on the row opposite to that of the bank
that takes its cell 0. Every bank's writes alternate rows at any packet
length, and the reads of a bank, which follow its writes, alternate with
them. Four-cell packets take the same pages as before.

A change of the crossbar scheduler was tried first in simulation and not
kept. It skipped a bank's grant while the writer held three or more of its
credits out, to give the holding buffer a cycle without a read. It may
skip only grants of requests that already wait in the bank's queue,
because a request alone must return in six cycles, and a skipped grant
lengthens the wait of section 5.2 of the interface specification beyond
three cycles. With release 1.2's row rule it still lost cells with copies
read out of order, at skew 0 in 5 of 100 seeds. With the new row rule,
runs with and without it gave the same counts, so the scheduler is
unchanged.

3 Results
---------

``five_skew`` on the bench of ``make release13-bench-tests`` (release 1.2's
RTL) and of ``make release13-rate-sweep`` (release 1.3's), seeds 1 to 24,
five-cell packets at skew 64, counted over 20,000 cycles from cycle 3,000
and from 3,000 cycles after the second window's start:

=========================== ====================== ======================
Cells accepted              Release 1.2            Release 1.3
=========================== ====================== ======================
Copies read in order        19,959 to 19,990,      20,000 in every seed
                            below 20,000 in 24
Copies read out of order    19,994 to 20,000,      20,000 in every seed
                            below 20,000 in 19
=========================== ====================== ======================

``make release13-rate-sweep`` (eight jobs) ran ``five_skew`` over packet
lengths of 3, 4, 5, 6, 7, 8, 9, 12 and 16 cells and of 4 to 16 cells, skews
of 0, 16, 32, 48, 56 and 64 cycles and seeds 1 to 8, with the free list in
reset order and ordered by row:

.. code-block:: text

       960 pass

Each run holds both its windows to 20,000 cells accepted, so all 1,920
windows accepted 20,000 cells, and every read of them came within 400
cycles.

``make release13-short-sweep`` (eight jobs) ran ``short_skew``, one-cell
packets with three copies, over skews of 0 to 64 cycles:

.. code-block:: text

   skew 0: 40 runs, 464 to 472 written, 0 below 400
   skew 8: 40 runs, 467 to 475 written, 0 below 400
   skew 16: 40 runs, 468 to 475 written, 0 below 400
   skew 24: 40 runs, 467 to 473 written, 0 below 400
   skew 32: 40 runs, 420 to 475 written, 0 below 400
   skew 40: 240 runs, 308 to 478 written, 11 below 400
   skew 48: 240 runs, 318 to 476 written, 30 below 400
   skew 56: 240 runs, 306 to 477 written, 48 below 400
   skew 64: 240 runs, 293 to 478 written, 73 below 400

All 1,160 runs met the floor of 280 cells per 1,000 cycles. The lowest,
293 at skew 64, lies below the budget model's 310, so section 6.2 no
longer calls the model's one-cell rates a lower bound.

The bench's ``short_skew`` (seed 1, skew 64) writes 472 cells per 1,000
cycles, and the sign-off bench with all its runs passed (``make
release13-bench``).

4 Not checked
-------------

The sweeps show no credit wait, but they do not bound one. Two-cell
packets, 10, 11 and 13 to 15 cells alone, and skews between the swept ones
were not run. The crossbar trial of section 2 was a patch of a scratch copy
and is not kept in the tree, so its figures cannot be repeated from it.
