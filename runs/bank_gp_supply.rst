Partition global placement stopped by the supply check
======================================================

1 Cause
-------

The first run of pbuf_bank through global placement stopped in the hook
after placement. The supply check ran ``check_power_grid`` on both nets,
and the tool reported every standard cell of the overlapping global
placement as a separate shape:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (0.540um, 17.467um) - (1.890um, 17.485um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.
   [ERROR PSM-0069] Check connectivity failed on VSS.
   [ERROR FLW-0751] Unconnected supply: 2 problems

Global placement leaves cells off the rows, so their M1 supply pins do
not touch the rails. The grid itself was whole. The same check had passed
after the power grid step, where only macros, taps and end caps are
placed.

2 Fix
-----

The grid check now runs where placement is legal: after the power grid
step and after detailed placement. After global placement the hook checks
the supply nets only, which means that every supply pin of every cell,
port buffers included, is on VDD or VSS, and that both nets have their
M6 pins.

3 Result
--------

The following table compares the two runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Hook after global placement
     - Outcome
   * - before
     - nets and grid
     - stopped, PSM-0069 on VDD and VSS
   * - after
     - nets only
     - ``[INFO FLW-0752] Supplies connected``, placement went on

The grid check after detailed placement passed on the next run.
