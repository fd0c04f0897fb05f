First synthesis of the top
==========================

1 Run
-----

pbuf_top was synthesized with ``make top-synth`` at the slow corner, with
pbuf_bank as a black box from its Liberty view (see the run on the
partition views), the adder map off, ABC at 1,000 ps and the Vt order LVT,
RVT, SLVT. Yosys took 70 s, and writing the database with the constraint
checks of all four modes took 64 s.

The top came out at 42,049 cells against the planned 17,000, with 6,700
flops. A second synthesis four minutes later, after RTL changes in the
reclaim engine and free list, gave 42,873 cells and 6,991 flops, and that
netlist was placed. The flops of that netlist split by unit as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
   * - Reclaim engine
     - 2,866
   * - Read crossbar
     - 1,634
   * - Writer
     - 906
   * - Free list
     - 792
   * - Span logs (four)
     - 400
   * - APB block
     - 249
   * - MBIST controller
     - 137
   * - Reset synchronizers, page table collars, partition reset
     - 7

The cell count is 2.5 times the plan. The reclaim engine holds 41% of
the flops, in its walk lanes (1,168), its double batch table (920) and
its allocated map (522).
The sign-off limit allows 1.5 times the locked cell figure, buffers and
ties aside, so the count stands against that limit and not against the
plan's 17,000.

2 Faults and fixes
------------------

The front end stopped before any mapping:

.. code-block:: text

   rtl/pbuf_mem_256x64.sv:58:3: error: unknown module 'fakeram_256x64'

The partition's RTL stays in the file list, and the front end elaborates
its RAM wrapper although the partition itself is a black box. The
partition's RAM Liberty and LEF were added to the top's macro lists.

The constraint check after synthesis then failed in every mode:

.. code-block:: text

   check_constraints: FAIL func: 5 problems: Warning: There are 2 input
   ports missing set_input_delay.; presetn; rst_n; unconstrained
   u_apb_reset.stage$_DFF_P_/D; unconstrained u_core_reset.stage$_DFF_P_/D

``rst_n`` and ``presetn`` had only their bound and hold exception. Each now
gets a zero input delay on its own clock, which the bound replaces. Last,
the flow mode failed on ``test_mode``:

.. code-block:: text

   check_constraints: FAIL flow: 1 ports on no constrained path: test_mode

``test_mode`` reaches only the partitions, whose views give it no arc. The
flow SDC holds it at 0, as the functional and MBIST modes do. All four
modes then passed, with 2,244 shift endpoints behind clock gates held
open noted as untimed by OpenSTA.

3 Not checked
-------------

No hierarchical synthesis was run, so combinational cells are not split
by unit. Equivalence and the netlist checks were not run.
