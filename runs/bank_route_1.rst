Partition route, GDS, views and sign-off
========================================

1 Runs
------

pbuf_bank went from its placed database (``REQ_QUEUE_DEPTH`` 24) through
the clock tree of ``bank_cts_1``, global and detailed routing, fill, the
final report, GDS and the partition views with ``make bank-abstract``,
on eight threads. Run 1 took about 29 min from the placed database. Its
full sign-off run failed on the scan outputs, so run 2 went again from
the clock tree with the fix and took 24 min 37 s, of which 18 min 40 s
was detailed routing.

Global routing needed three extra iterations and ended without overflow.
Its repair added 4 buffers for slew and 249 hold buffers, from -2.2 ps at
a holding-buffer entry to +10.0 ps. The following table gives the
router's final use of each layer in run 2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 38.7%
     - 0
   * - M3
     - 54.4%
     - 0
   * - M4
     - 16.9%
     - 0
   * - M5
     - 26.9%
     - 0
   * - M6
     - 2.2%
     - 0

Detailed routing converged in six iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8513.
   [INFO DRT-0199]   Number of violations = 1930.
   [INFO DRT-0199]   Number of violations = 1609.
   [INFO DRT-0199]   Number of violations = 103.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The GDS merge left the RAMs empty, as the platform's ``GDS_ALLOW_EMPTY``
allows (``LEF Cell 'fakeram_256x64' ignored``).

2 Scan outputs
--------------

The first full sign-off run failed three checks:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 23 s
           fail latch: 28 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  electrical   18 of 19 items passed, 92 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pbuf_bank (not signed off): 25 passed; failed: structure, electrical, record

The scan stitch connects each ``scan_out`` to its chain's last flop after
the port buffers were placed, and that flop's output also feeds logic.
``flow/scripts/post_cts.tcl`` now puts a ``BUFx2`` at each ``scan_out``
pin before hold repair. The lockup latches and ``test_mode`` have since
been listed under ``[[allow]]`` in the partition's sign-off configuration.

3 Results
---------

The following table gives sign-off's figures for both runs. Slack is from
extracted parasitics with 5% OCV, worst over the three modes. Paths that
touch the RAMs rest on their typical-only model and are estimates, as are
power and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack, slow / typical / fast (ps)
     - +140.2 / +218.7 / +257.3
     - +145.8 / +222.7 / +262.0
   * - Hold slack, slow / typical / fast (ps)
     - +30.3 / +14.7 / +7.0
     - +30.2 / +15.6 / +7.6
   * - Register clock latency, slow (ps)
     - 241.4
     - 242.2
   * - Clock skew / port register skew (ps)
     - 56.1 / 21.9
     - 57.1 / 24.1
   * - Worst clock slew (ps)
     - 37.7
     - 37.9
   * - Cell area without taps (um2)
     - 2,578.9
     - 2,579.5
   * - Utilization with macros
     - 74.4%
     - 74.4%
   * - Wire length (um), vias
     - 129,808, 200,902
     - 130,011, 200,894
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - IR drop, limit 0.5%
     - 0.22%
     - 0.22%
   * - Power (mW), of which RAMs
     - 54.4, 46.6
     - 54.4, 46.6
   * - Checks failed
     - structure, electrical, record
     - record (open)

A second full run on the run-2 database, with the ``[[allow]]`` entries in
place, passed every check but ``structure`` and ``record``. ``structure``
failed only because the pending list still held rows for the two items
that now pass (``nothing fails under the pending row``). With those rows
removed, ``structure`` passed in a run of ``--only structure,record``.
``record`` has no row for pbuf_bank in ``runs/signoff.csv`` and stands
in ``signoff/pending`` as the partition's only open item.

The extracted clock tree (``make bank-clock-report BANK_CLOCK_STAGE=6_final``)
reads as follows:

.. code-block:: text

   free                             2003    7-7  slow      246.5    256.6    266.6     28.4
   free                             2003    7-7  fast      129.2    137.2    145.6
   macros                              8    4-4  slow      202.4    209.7    217.3     63.1
   macros                              8    4-4  fast      101.5    106.3    111.4
   u_hold.g_entry[1]                 261    6-6  fast      137.8    147.6    158.4
   u_read_data_gate                  261    6-6  fast      118.0    122.0    125.3
   slow   registers: insertion mean   261.6 ps, min   236.3, max   294.0, skew   57.7 ps
   fast   registers: insertion mean   138.5 ps, min   118.0, max   158.4, skew   40.4 ps

The RAMs stay 32 ps ahead of the register mean at the fast corner and
52 ps at the slow one. The read data branch is 16 ps early and the
holding-buffer entry 1 branch 9 ps late at the fast corner.

4 Views
-------

The views were written from ``6_final.odb`` and ``6_final.spef``, each
corner in its own openroad run, with the partition's driving cells left
out and its global derates at 1.0. The following table lists them.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/flow/pbuf_bank``
   * - LEF
     - ``abstract/pbuf_bank.lef``, copied to ``results/asap7/pbuf_bank/base/pbuf_bank.lef``
   * - Liberty, slow, fast, typical
     - ``abstract/pbuf_bank_slow.lib``, ``_fast.lib``, ``_typical.lib``
   * - Netlist
     - ``abstract/pbuf_bank.v``
   * - GDS
     - ``results/asap7/pbuf_bank/base/6_final.gds``

5 Not checked
-------------

The kit's DRC deck ran on 36 of the die's 130 windows, and 31,103 markers
in 12 rules that stock blocks also break were not judged. ASAP7 has no
LVS deck, so LVS traced the metal to the cells' pins without extracting
devices. The views have not yet been read by the top, and flat timing
across both levels has not been run.
