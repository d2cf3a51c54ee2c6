Top clock tree with partition pins balanced
===========================================

``make mdet-cts`` ran at four threads on the placement of top-place-1. The partitions'
slow Liberty was a stand-in written from each partition's ``4_cts.odb`` with its tree
propagated and placement parasitics, in place of the view from the placed database. Its
abstracts were unchanged. Every figure below that touches a partition rests on it and is
an estimate.

Tree
----

``flow/top_cts_prepare.tcl`` takes the four SRAM clock pins and the two partition clock
pins off clk_core before the tree is built. After it, ``flow/top_cts_repair.tcl`` gives
each partition pin a BUFx12 of its own and tries it on one tree net of each depth, then
``flow/cts_repair.tcl`` hangs the SRAMs on leaf nets, puts the chains in clock order and
repairs. The target for a partition pin is the top's mean register arrival less the
partition's insertion delay, which its Liberty gives as the max_clock_tree_path of
clk_core (359.9 ps for the engine, 336.9 ps for mdet_output). Both partition trees are
longer than the top's own, so even the root left their registers late::

  cts: engine hangs on clk_core (depth 0), its registers +115.8 ps from the top's mean of 329.2 ps (insertion 359.9 ps)
  cts: output_stage hangs on clk_core (depth 0), its registers +152.7 ps from the top's mean of 329.2 ps (insertion 336.9 ps)

The script then puts buffers at the root of the top's own tree, one at a time, while each
brings the worse partition nearer the mean:

======== ============ ================ ===================
buffers  mean (ps)    engine (ps)      mdet_output (ps)
======== ============ ================ ===================
0        329.2        +115.8           +152.7
1        334.5        +70.7            +104.6
3        379.0        +26.2            +60.1
5        423.4        -18.2            +15.7
======== ============ ================ ===================

Each buffer moved both partitions by about 22 ps, and a sixth would have left the engine
40 ps early, so the loop stopped at five. mdet_output's pin is
104 um from the clock port, and its wire costs about 60 ps more than the engine's.

Results
-------

The flow's repair found 12 setup endpoints after the tree and mended them by resizing,
and inserted 356 hold buffers for 1,317 hold endpoints, ending at its own 10 ps hold
margin. A session of its own on ``4_cts.odb`` at SS alone, scan_en at 0, clocks
propagated:

================================ ======================================
figure                           after the tree
================================ ======================================
setup at SS                      WNS -9.4 ps, TNS -13.9 ps, 2 endpoints
                                 (input_stage/pri_word[139], from pri_data)
hold at SS                       +19.5 ps
paths into mdet_engine           worst +317.0 ps
paths out of mdet_engine         worst +521.4 ps
paths into mdet_output           worst +147.4 ps
paths out of mdet_output         worst +180.8 ps
global route trial, M2 to M7     0 overflow after 4 extra iterations, 422 mm,
                                 M2 47.7%, M3 52.5%
================================ ======================================

The floorplan check, run by hand on ``4_cts.odb``, first lost every chain at its first
hold buffer, an HB cell that its trace did not follow. It now follows HB cells as it does
buffers, and passes there: chains of 1,917 to 1,919 flops, and 69.9% of the top's rows
in cells (76.5% of the global placer's share), against its ceiling of 70%.

Not checked
-----------

- Hold at FF was repaired against the partitions' slow view, since no fast stand-in was
  written. Flat timing across the levels was not run.
- ``report_clock_skew`` counts the engine's clock pin as a sink 38.4 ps early and reports
  479.5 ps of setup skew. That figure mixes the top's registers with a partition pin
  whose own tree the report does not see, and was not used.
- The two setup misses at pri_word are left for the routed repair.
- Routing repair will take the top's rows over the check's 70% ceiling.
