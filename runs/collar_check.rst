Collar structure on the final netlists
======================================

1 Run
-----

``make collar-check`` runs ``flow/scripts/check_collar.py`` on the final
netlists of both levels: the partition of ``bank_route_1``
(``build/flow/pbuf_bank/results/asap7/pbuf_bank/base/6_final.v``) and the
top after its ECO stage, ``pbuf_top_eco_1``
(``build/flow/pbuf_top/results/asap7/pbuf_top/eco/6_final.v``). Cell
functions come from the ASAP7 NLDM Liberty of the typical corner (RVT, LVT
and SLVT) and macro pins from the four macros' Liberty files in the
platform. The run took 9.8 s and 212 MB on one thread. The rule and the
capture registers it uses are those of the Apricot-PBUF Specification,
section 9.1.

The check counted 8 macros in the partition netlist, 4 instances of
``pbuf_bank`` and 7 macros of the top's own, 39 in all. The partition
netlist is checked once and its result stands for ``u_bank0`` to
``u_bank3``. The report ends:

.. code-block:: text

   level      type                macros max gates   read bits   captured  depth  result
   pbuf_bank  fakeram_256x64          32         2        2048       2048      1  pass
   pbuf_top   fakeram7_256x32          2         2          64         40     12  pass
   pbuf_top   fakeregfile_128x64       1         2          64         36      0  pass
   pbuf_top   fakeregfile_32x46        4         2         184         72      1  pass

   macros: pbuf_bank 8 x 4 placements + pbuf_top 7 = 39, expected 39
   COLLAR CHECK PASS: 0 misses

2 Result
--------

Every macro meets the rule. The results by macro type are given in the
following table. Gates are the collar gate levels on the worst functional
path into the macro, against a limit of 2. Held pins are constant in
``func``. Depth is the largest number of logic cells between a read data
bit and its capture register.

====================== ========= ====== ===== ========== ========== ====== =====
Macro                  Level     Macros Gates Held pins  Read bits  Unused Depth
====================== ========= ====== ===== ========== ========== ====== =====
``fakeram_256x64``     partition 32     2     0 of 74    64 of 64   0      1
``fakeram7_256x32``    top       2      2     12 of 42   20 of 32   12     12
``fakeregfile_128x64`` top       1      2     92 of 144  36 of 64   28     0
``fakeregfile_32x46``  top       4      2     74 of 104  18 of 46   28     1
====================== ========= ====== ===== ========== ========== ====== =====

In the partition, address, chip enable and write enable pass one AO21 or
OA21 cell each (``_24488_``, ``_24464_``), two gate levels, and write data
one NOR2 per bit. In row 1 the chip enable select is merged into the AO32
``_24458_``, which also ANDs two functional terms, so the check counts it as
functional logic. The same happens on the chip and write enable of
page-table macro 0 (AO32 ``_74697_`` and OA21 ``_74700_``). At the top the
worst pins pass one AO21, OA21 or AOI21 cell, and pins at one gate level
pass a single NOR2, NAND2 or AND2. Held pins are the write masks, tied in
the RTL, and the write data bits above each entry, slot or record, which the
RTL writes as 0.

Every read data bit reaches its collar's fail register without a register
between. Each bank bit passes one logic cell, the row and forwarding select,
into ``rd_data``. Free-list bits go straight into ``half_slot``, span-log bits
through one cell into ``out_record``, and page-table bits through the
reclaim lane's sum and compare logic, up to 12 cells, into the lane's
registers. No collar select or test port joins any of these paths. The
unused bits reach the comparator only.

3 Bad inputs
------------

``make collar-check-tests`` copies both netlists into ``build/collar/cases``,
edits each copy with its script in ``tests/cases``, and requires the check
to fail with the line given. The unedited copies passed first, and the nine
runs took 1 min 17 s. Every case failed as required, as listed in the
following table.

============================= ===================================================================
Case                          Line printed
============================= ===================================================================
collar_address_second_mux     ``addr_in[3]: 4 collar gates, over 2, through _14253_ (AO21x2...),
                              collar_second_mux (AO22x1...)``
collar_top_second_nand        ``waddr_in[2]: 4 collar gates, over 2, through _49522_ (AOI21x1...),
                              collar_second_functional (NAND2xp5...), collar_second_nand (NAND2xp5...)``
collar_address_bypass         ``addr_in[5]: no BIST select in its fan-in, so no collar``
collar_read_register          ``rd_out[17]: reaches no capture register rd_data[N]
                              (reaches collar_read_stage)``
collar_read_mux               ``rd_out[40]: select or test port joins before the capture register
                              at collar_read_mux (AO22x1...)``
collar_macro_removed          ``MISS macro count 35, expected 39``
collar_garbled_netlist        ``pbuf_top.v:100000: unparsed line``
collar_missing_netlist        ``netlist missing``
============================= ===================================================================

The register case also printed that the bit reaches no comparator
register. The read mux case also flagged bit 40 of the row 0 macro, because
the added mux feeds the row select ``_16193_`` (AO221x1) that both rows'
bits share, so the select joins that path there.

4 Not checked
-------------

A second select driven by a functional signal, neither the collar select nor
a test port, counts as functional logic. Where synthesis merges the select
into a gate that still combines functional signals, that gate is not
counted, so the figure for such pins (bank row 1 chip enable, page-table
macro 0 enables and five of its data bits) is a lower bound. The check is
structural and times nothing. The collar's delay is left to sign-off timing
in ``func`` and ``mbist``, which this record does not cover. Capture
registers are matched by name, so a capture register that loses its name
fails the check. Macro clock pins, the ``shift`` mode and the test side of
the collars (march address and data to the macro in ``mbist``) are not
checked. The check is not yet part of ``make signoff``.
