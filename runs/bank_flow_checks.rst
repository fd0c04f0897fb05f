Flow checks on bad inputs
=========================

1 Whole flow
------------

``make bank-gp`` was run once with ``PBUF_SDC_EXTRA`` naming the bad
constraint file ``tests/cases/bank_unmatched_port.sdc``, which budgets a
misspelt port. The hook after synthesis read every mode and stopped the
flow, with make ending on status 2 after 50 s:

.. code-block:: text

   check_constraints: FAIL func: [WARNING STA-0366] port 'wr_crdit' not found.
   check_constraints: FAIL shift: [WARNING STA-0366] port 'wr_crdit' not found.
   check_constraints: FAIL mbist: [WARNING STA-0366] port 'wr_crdit' not found.
   check_constraints: FAIL flow: [WARNING STA-0366] port 'wr_crdit' not found.
   [ERROR FLW-0761] Constraint check failed after synth in modes: func shift mbist flow

2 Each check
------------

``make flow-check-tests`` runs every check on the placed database, where
each must pass, and then on its bad input from tests/cases, where each
must fail with its own message. It took 28 s and closed with
``10 passed, 0 failed``. The following table gives what each bad input
made the check print.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Failure
   * - bank_unmatched_port.sdc
     - constraints
     - ``FAIL func: [WARNING STA-0366] port 'wr_crdit' not found.``
   * - bank_unconstrained_output.sdc
     - constraints
     - ``FAIL func: 1 ports on no constrained path: rd_valid``
   * - bank_macro_overlap.tcl
     - macros
     - ``[ERROR FLW-0741] Illegal macro placement: 2 problems``
   * - bank_supply_open.tcl
     - supply
     - ``[ERROR FLW-0751] Unconnected supply: 2 problems``
   * - bank_pin_north.tcl
     - floorplan
     - ``FAIL pin side``
   * - bank_chain_break.tcl
     - floorplan
     - ``FAIL scan chains``

3 What changed
--------------

The first version of the constraint check relied on ``check_setup``
alone, and the output case passed it. OpenSTA does not count an output
port without an output delay as an unconstrained endpoint, so rd_valid
simply dropped out of timing. The check now also requires every port to
start or end a constrained path. Clock sources, ports held constant by
case analysis and inputs that drive nothing are exempt.

In shift mode OpenSTA passes no clock edge through an ICG whose SE is
held at 1, so the 1,536 endpoints behind the five clock gates read as
untimed. The check counts them in a note and fails on any other
untimed endpoint. Sign-off times those registers itself.

A misspelt bus pattern such as ``wr_dta[*]`` makes OpenSTA stop with a
bare ``stoi`` error. The check fails on it too, naming the file and the
command, but the message does not say which name was wrong.
