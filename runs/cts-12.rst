Clock trees with region copies of the clock gates
=================================================

``make LEVEL-cts`` ran on both place-10 databases side by side at four threads (commit
c128a6e). Before the tree, ``flow/clock_gate_split.tcl`` gives every clock gate whose
registers spread over more than 40 um a copy for each 40 um square that holds at least six
of them, each copy at the centre of its registers. This is the fix for the overlapping
store-entry trees of grt-6, where each of the selection's 64 entry gates clocked registers
over the selection's whole height::

  cts: 70 of 153 clock gates split by 40 um squares into 193 copies     (mdet_engine)
  cts: 18 of 93 clock gates split by 40 um squares into 47 copies       (mdet_output)

Setup is at SS and hold at FF, from the flow's databases with placement parasitics and
propagated clocks, after ``flow/cts_repair.tcl`` (setup repair, then hold repair with a
10 ps margin).

============== ====== ======= ============= ============= ========= ======= ============
level          cells  util    setup before  setup after   hold after HB cells tree (min:s)
                              repair (ps)   repair (ps)   (ps)
============== ====== ======= ============= ============= ========= ======= ============
mdet_engine    63,822 63.4%   -15.7         +0.9          +10.0     1,475   4:36
mdet_output    56,121 62.2%   -22.5         +0.05         +10.0     870     5:12
============== ====== ======= ============= ============= ========= ======= ============

The misses before repair were at the input registers beside the facing pins
(``dist_data_in`` in the engine, ``load_data`` in mdet_output), the far end of the tree
from the north clock pin. Hold needed 1,475 buffers in the engine, against 699 in cts-11,
most of them on shift paths between flops of the 193 new gate branches and on the input
registers. The hold figure is the repair's own, against its 10 ps margin.

Not checked
-----------

Setup after the hold repair was not reported by the stage, so the global route's timing is
the next figure. The gate copies are logically the gates themselves, and the equivalence
check of sign-off has not yet been run on a netlist that holds them.
