Global route at 60%
===================

``make LEVEL-grt`` ran on both cts-12 databases side by side at four threads (commit
c128a6e).

mdet_output
-----------

Pin access took 11:57 and the stage 15:26 at 2.2 GB. The extra iterations cleared every
overflow::

  Total          1276480        580422           45.47%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 435690 um

M2 is used to 52%, M3 to 43%, M4 to 34% and M5 to 17%. The database went on to detailed
routing (route-5).

mdet_engine
-----------

The engine overflowed where it had not at 55.6% (grt-6), and its overflow grew with the
extra iterations, so the run was stopped after ten:

================ ========== ==================
after iteration  gcells     total overflow
================ ========== ==================
5                7,667      139,775
10               6,364      159,740
================ ========== ==================

Nearly all of it is vertical, in columns at x = 10 to 30, 60 to 70 and 90 to 100 um, and the
congestion report names the selection's nets and the clock nets of the store's gates and
their region copies::

  violation type: Horizontal congestion
    srcs: net:clknet_0_select\/store\[13\].rest_a_clk_region4 net:clknet_0_select\/store\[18\].rest_a_clk_region3 ...

The selection needs more vertical tracks than the layer adjustments of the flat design
leave it (0.40 on M3 and 0.15 on M5), and each gated tree's root net takes double spacing.
Global routes of a copy of the cts-12 database, without pin access, showed the effect of
each:

==================================================== ========================== ==============
setting                                              after ten iterations       after twenty
==================================================== ========================== ==============
0.40 on M3, 0.15 on M5 (grt-7)                       6,364 gcells, 159,740      \-
0.25 on M3, 0.10 on M5                               151 gcells, 163            53 gcells, 67
0.25 on M3, 0.10 on M5, gated trees single spacing   17 gcells, 18              \-
==================================================== ========================== ==============

The second trial left 53 gcells over after thirty iterations, when the router began to take
the double spacing off single nets itself (GRT-0273). ``flow/mdet_engine_grt.tcl`` now sets
the engine's adjustments and takes the double spacing off the 680 or so nets of gated
trees, keeping it on the trees that clk_core drives through buffers alone (grt-8).

Not checked
-----------

Timing on the global routes was not taken. The trials route without pin access, so their
counts may differ from the flow's.
