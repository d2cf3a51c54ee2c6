Clock-tree trial cts-14: smaller leaf clusters and design repair after the tree
================================================================================

Two causes of signoff-2's misses lie in the tree stage:

- Clock slew in mdet_engine (123.1 ps at TT against 60): the leaf net
  ``clknet_1_0__leaf_select/store[1].rest_b_clk`` is one BUFx12 driving 12 gated registers
  spread over 39 x 21 um, which the 40 um cluster diameter allows.
- Slew on the scan enable (706 ps in mdet_engine, 514 ps in mdet_output, against 320): the
  per-region clock-gate copies join the scan enable net in the tree stage's first step,
  after placement's design repair has buffered it, so their SE pins hang on long wires.

The trial set ``CTS_CLUSTER_DIAMETER`` from 40 to 20 um and ran ``repair_design -slew_margin
10 -cap_margin 10`` in the tree stage's hook after ``estimate_parasitics -placement``. It ran
the tree and global route of both partitions at seven threads in a scratch work folder on
copies of place-11's databases (flow content of commit d940f9f plus these two changes),
and ``scripts/grt_slew.tcl`` on each global route. That folder and its logs were lost when
the machine was shut down, so the figures below are those read from the logs during the
run; the rebuild from synthesis (grt-10) measures the same settings again.

============== =============== =============== ============== ================= ============
level          setup after     hold after      hold buffers   slew nets fixed   global route
               repair (ps)     repair (ps)     (cts-13)       after the tree    wire
============== =============== =============== ============== ================= ============
mdet_engine    +0.73 (+2.56)   +10.0           1,232 (1,511)  78 (120 buffers)  764.1 mm,
                                                                                no overflow
mdet_output    -0.30 (-0.20)   +10.0           36 (42)        13 and 1 cap      427.3 mm,
                                                              (32 buffers)      no overflow
============== =============== =============== ============== ================= ============

Setup is the flow's own at SS and hold at FF on placement parasitics (cts-13's figures in
brackets); the hold figure is against the repair's 10 ps margin. The hold buffer counts
are the repair's insertions in this run (cts-13's database held 1,511 and 954 HB cells in
all, tree-stage and earlier together, so the output's counts compare insertion with
insertion only). Global-route usage in mdet_engine: M2 66.4%, M3 64.2% (grt-9: 760 mm).

Slew on global-route parasitics (``make LEVEL-grt-slew``), worst over the flow's corners:

============== ========================== ============================================
level          before (grt-9, old tree)   trial
============== ========================== ============================================
mdet_engine    710 data pins over 320 ps, not read before the machine was shut down;
               worst 601.9; 359 clock     grt-10 has the figures of the same settings
               pins over 60 ps, worst
               125.3 at select/store[1].b1[3]
mdet_output    172 data pins, worst 547.4; 0 data pins over 320 ps (worst 309.3);
               0 clock pins (worst 37.9)  1 clock pin over 60 ps, 65.1 ps at
                                          llr/llr_valid's register clock pin
============== ========================== ============================================

The old tree's worst clock pin on global-route parasitics (125.3 ps) is the pin signoff-2
found worst on the routed wires (123.1 ps), so the estimate ranks the same cause. The
rebuild from synthesis with both changes (grt-10) gave mdet_output's figures again to the
tenth of a picosecond, and mdet_engine's: the smaller diameter made its clock slew worse,
so the engine keeps 40 um and the repair after the tree stays (grt-11).
