Partition clock tree and hold
=============================

1 Runs
------

Three runs of pbuf_bank went on from placement into the clock tree step,
with ``SKIP_CTS_REPAIR_TIMING`` set and the repair in the POST_CTS hook
after the SDC was read again. The clock tree is outside the flow that CI
runs, and these runs were made to see what the placement leaves for it.
The following table gives the hold state that repair started from, at
the fast corner with a 20 ps margin, and how each run ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold WNS at start (ps)
     - Hold TNS at start (ps)
     - Endpoints under margin
     - End
   * - 1
     - chains by location only
     - -163.2, at an SI pin
     - -79,852
     - 4,082
     - hold not repaired, 9 buffers
   * - 2
     - chains by clock net, 32 lockup latches
     - -106.5, at a D pin
     - -60,797
     - 4,126
     - setup -28.3 ps at clock-gate SE pins
   * - 3
     - as 2, scan ports without outside delay in the flow SDC
     - -103.5, at a D pin
     - -57,301
     - 3,889
     - RSZ-0060 after 2,870 hold buffers, -27.3 ps left

Run 3 stopped with:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2870 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

2 Cause
-------

In run 1 the chains crossed freely between the free clock and the five
gated branches, so neighbouring flops on different branches gave the
worst hold. The stitch script now takes each clock net in turn inside
a chain's stripe and puts a lockup latch between nets.

Runs 2 and 3 show the remaining cause. A probe of the tree without
repair reported the skew and the worst hold path, from the free write
input register wr_data_q[86] into the holding-buffer entry 0:

.. code-block:: text

    362.59 source latency u_hold.g_entry[2].cell_data[170]$_DFF_P_/CLK ^
   -480.37 target latency u_hold.g_entry[2].cell_data[187]$_DFF_P_/CLK ^
   -185.77 hold skew

           192.3  192.3   clock network delay (propagated)
             0.0  192.3 ^ wr_data_q[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           331.2  331.2   clock network delay (propagated)
                 -103.5   slack (VIOLATED)

The tree builder gives each holding-buffer gate (256 sinks) its own tree
behind the ICG and clocks those flops about 140 ps after the free ones at
the fast corner. Every path from the write input register into an entry
then needs about 100 ps of hold delay. The endpoints at negative slack
were 955 D pins, 294 macro pins (50 ps hold), 146 SE pins and 33 SI pins.

In run 2, setup at the clock-gate SE pins failed because the flow SDC
gave scan_en a 600 ps outside delay at the functional clock. The flow SDC
now gives the scan ports none, since the sign-off modes time them.

3 Next
------

The gated branches must be balanced against the free tree in the clock
tree step. The ``-balance_levels`` option of the tree builder is
obsolete in this OpenROAD and changed nothing. The options left are an
own trunk with the gates' clock nets listed, or insertion delay on the
free branch. No RTL change is needed for this.
