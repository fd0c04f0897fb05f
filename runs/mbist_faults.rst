MBIST fault runs and the two MBIST mutant survivors
===================================================

1 Cause
-------

Two mutants survived the earlier mutant runs with the reason that they show
only with a faulty macro: top mutant 23 (the comparator of span log 2 stuck
at no mismatch) and partition mutant 7 (``'!mbist_done' stuck at 1``, so
``mbist_fail`` keeps loading the collar fail bits after done). No bench
could plant a fault, because the macro models had none.

Mutant 7 needs more than a faulty macro. The collar fail bits change after
done only when the engine starts again, and with a fault that stays in
place a second march sets the same bits as the first. The top raises
``mbist_run`` once per core reset, so the mutant cannot be seen from the
slice ports. It shows when the partition's own ``mbist_run`` falls and
rises again and the second march gives other fail bits.

2 Fix
-----

The four macro models take a fault plusarg matched against their own
hierarchical name (stuck at 0, stuck at 1, or a coupling fault set by a
rising write in another word), and report every read of the faulty word.
Two new benches, ``tb/mbist/pbuf_fault_tb.sv`` for the slice and
``tb/mbist/pbuf_bank_fault_tb.sv`` for the partition, were added to the
sign-off configurations as extra benches. The partition bench checks that
``mbist_done`` and ``mbist_fail`` hold after a second march that is cut
short, which the Apricot-PBUF Specification, section 9.2, now states.
``make mbist-faults`` runs both benches on the RTL and on the final
netlists in Icarus, and ``make mbist-check-tests`` runs its bad inputs.

Icarus 13 crashed with a segmentation fault on the string method ``atoi``
in the first version of the models, so the models parse the plusarg with
``$sscanf``.

3 Runs
------

The mutant checks were run as ``signoff run signoff/pbuf_bank.toml -j 4
--only mutants --out build/mbist/pbuf_bank.mutants`` and the same for
``pbuf_top``. They printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 148 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 105 (control): rtl/pbuf_bank_mbist.sv:31: u_mbist.run_seen stuck at 0

   PASS  mutants      2 of 2 items passed, 454 s
           note: all: set aside by rule, without proof, and redrawn: 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 8 (all): rtl/pbuf_free_list.sv:116: 'fill_address[6:5] == 2'(q)' inverted in ...

The mutant table names the runs that caught the two former survivors:

.. code-block:: text

   7,all,caught,pbuf_bank_fault_tb.run=bank_clean,"rtl/pbuf_bank_mbist.sv:64: '!mbist_done' stuck at 1, ..."
   23,all,caught,"pbuf_fault_tb.run=span_log,fault0=g_span_log_2_.u_span_log.u_mem.u_macro_9_45_sa0",...

Mutant 7 was caught by the fault-free partition run, because its second
march with ``mbist_run`` dropped leaves every collar fail bit at 1
(``mbist_fail changed from 0x00 to 0xff after mbist_done`` in a run of the
bench against a copy of the RTL with the change made by hand). The mutant
results before and after are given in the following table. The runs before
are those recorded in the Apricot-PBUF Specification, section 16.3, before
this change.

============= ============ ============ ============= =============
Level         All, before  All, after   Control,      Control,
                                        before        after
============= ============ ============ ============= =============
``pbuf_top``  27 of 30     28 of 30     17 of 20      17 of 20
``pbuf_bank`` 29 of 30     30 of 30     17 of 20      17 of 20
============= ============ ============ ============= =============

``make mbist-faults`` took 3 min 26 s with four simulations at a time, and
passed all 16 runs (8 on the RTL, 2 on the partition netlist, 6 on the top
netlist). Its log, ``build/mbist/mbist.log``, lists each macro's status for
each run and view. The coupling run on the top netlist printed:

.. code-block:: text

   MBIST fault read in pbuf_fault_tb.dut.u_bank2.u_array.g_row[1].g_slice[3].u_mem.u_macro: word 100 bit 7 read 0 fault-free 0 order up at edge 704
   MBIST fault read in pbuf_fault_tb.dut.u_bank2.u_array.g_row[1].g_slice[3].u_mem.u_macro: word 100 bit 7 read 1 fault-free 1 order up at edge 1216
   MBIST fault read in pbuf_fault_tb.dut.u_bank2.u_array.g_row[1].g_slice[3].u_mem.u_macro: word 100 bit 7 read 1 fault-free 0 order down at edge 1838
   MBIST fault read in pbuf_fault_tb.dut.u_bank2.u_array.g_row[1].g_slice[3].u_mem.u_macro: word 100 bit 7 read 1 fault-free 1 order down at edge 2350
   MBIST fault read in pbuf_fault_tb.dut.u_bank2.u_array.g_row[1].g_slice[3].u_mem.u_macro: word 100 bit 7 read 0 fault-free 0 order up at edge 2652
   run coupling on top_netlist: PASS, done after 2640 cycles
     fault u_bank2.u_array.g_row[1].g_slice[3].u_mem.u_macro: word 100 bit 7 set by a rise in word 180, shows in element 4, caught by element 4 (down, read 0 write 1)

With the new models and no fault plusarg, ``signoff run signoff/pbuf_top.toml
-j 4 --only bench --out build/mbist/pbuf_top.bench`` passed its 16 items
with the figures of before (``bench_mbist_cycles=2640``).

``make mbist-check-tests`` failed the check on each of its three bad inputs:

.. code-block:: text

   ok   mbist_fault_not_expected: problem: g_span_log[1].u_span_log.u_mem.u_macro reads fail, expected pass
   ok   mbist_runs_garbled: FAIL mbist faults: .../tests/cases/mbist_runs_garbled.txt:6: unparsed line '...'
   ok   mbist_netlist_missing: FAIL mbist faults: no netlist /work/main/build/mbist/cases/none.v

4 Not checked
-------------

The sign-off bench and gate-simulation checks run only the top-level
testbench, whose configuration already lists twelve runs, so the fault
runs reach sign-off only through its mutant and coverage checks. Coverage
was not run again. The netlist simulations have no delays. Only stuck-at
bits and one idempotent coupling fault were planted, each in one bit of one
word, with the background solid as the collars write it.
