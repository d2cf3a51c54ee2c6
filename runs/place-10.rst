Placement at 60% with facing pins
=================================

Both partitions were placed again side by side at four threads on the synthesis of the RTL
of 81c7330 (the second lane cut), with the outlines at 60% of the core in place of 56%.
place-9 used the pin placer's own pin positions, and place-10 (commit c128a6e) puts the
engine's east outputs and mdet_output's west inputs in one order on the same M4 tracks.

Outlines
--------

``flow/partition_outline.tcl`` on the new synthesis:

============== ========================== ================== ===========
level          cells with scan twins      die (um)           of core
============== ========================== ================== ===========
mdet_engine    9,606 um2 (12,094 flops)   113.184 x 146.880  59.8%
mdet_output    7,838 um2 (9,541 flops)    92.448 x 146.880   60.0%
============== ========================== ================== ===========

The two partitions now take 205.6 um of the die's 302.94 um, 14.3 um less than at 56%.

Pins
----

With the pin placer free, the engine's chain_metric outputs came out at y = 2 to 99 um and
mdet_output's chain_metric inputs at y = 138 to 145 um, so the top would have had to run
some 500 wires up and down the 2 um channel between the partitions. ``MDET_FACING_ORDER``
now lists the 15 buses that cross from the engine to mdet_output, and both partitions place
them most significant bit north over the same M4 tracks::

  pins: 526 facing pins on the east edge, 0.272 um apart on average
  pins: 526 facing pins on the west edge, 0.272 um apart on average

Results
-------

Setup at SS with placement parasitics after the placement repair, scan_en held at 0.

======== ============== ======== ====== ======== ======== ==============
run      level          cells    util   WNS (ps) TNS (ps) place (min:s)
======== ============== ======== ====== ======== ======== ==============
place-9  mdet_engine    \-       60%    +1.6     0.0      \-
place-9  mdet_output    \-       60%    -15.7    -742     \-
place-10 mdet_engine    59,711   59.3%  +0.9     0.0      10:08
place-10 mdet_output    53,281   58.7%  +0.6     0.0      9:17
======== ============== ======== ====== ======== ======== ==============

``make LEVEL-check-floorplan`` passed on both place-10 databases after its scan rule was
corrected (below). Its chains have 805 to 806 flops in the engine and 636 in
mdet_output.

Stage slack
-----------

``make stage-slack-placed`` times each placed partition in its own session and applies
the spread rule over both:

==================== ======== ======== ==========================================
stage                place-9  place-10 worst endpoint in place-10
==================== ======== ======== ==========================================
lane stage 1         -0.8     -0.5     lanes[1].lane/stage1_difference[16]
lane stage 2         -2.9     +6.7     lanes[0].lane/stage2_metric[8]
chain, lowest        -7.7     -6.0     pos2_stage3_metric_low[14]
chain, highest       +75.0    +91.4    pos2_stage4_path[15]
spread               82.7     97.4
==================== ======== ======== ==========================================

::

  PASS stage-slack-placed: stage slacks spread 97.4 ps over 26 stages, from -6.0 ps (chain pos2 stage3) to 91.4 ps (chain pos2 stage4)

The second lane cut brought the lane stages together (from +34.7 and +337.1 ps in place-7),
so the spread is now set by the chain's own stages. Chain position 2's stage 4 has the
most room, and at 97.4 ps the rule holds with 2.6 ps to spare, which the routed timing may
take away.

Scan rule
---------

The first check of place-10 failed the engine::

  FAIL chain 1 ends on groups\[1\].group/lanes\[3\].lane/stage1_negated\[18\]$_DFF_P_, which feeds only the next stage of a synchronizer

The rule took any flop that feeds one D pin alone for a synchronizer's first stage, while
the stitcher may end a chain inside a run of more than four such flops, as the lane
pipelines are. The rule now names a synchronizer by the stages of its wrapper and follows
one inverter, since ``mdet_sync``'s stages are joined by one after mapping. The old rule
would therefore have passed a chain that ends on mdet_output's reset synchronizer. The
planted fault ``make check-floorplan-sync-fault`` builds that chain and the check fails::

  FAIL chain 0 ends on reset_sync/stage1$_DFF_P_, the first stage of a synchronizer

Not checked
-----------

place-9 was judged on its timing and stage slack only, since its pins changed. Its stage
figures come from a timing session that was run by hand outside the repository before the
stage-slack target existed; place-10's come from that target.
