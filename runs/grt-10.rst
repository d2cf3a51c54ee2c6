Global route grt-10: both partitions rebuilt from synthesis with cts-14's settings
===================================================================================

The machine was replaced, so its build folder was empty. ``make LEVEL-grt-slew`` rebuilt
mdet_engine and mdet_output side by side from synthesis through the tree and global route
at seven threads each (flow content of commit d940f9f with cts-14's two changes: cluster
diameter 20 um, design repair after the tree), then ran ``scripts/grt_slew.tcl`` on each
global route. Figures are on global-route parasitics, worst over the flow's slow and fast
corners, with the flow's SDC (scan enable free); estimates, not sign-off's.

============================ ============================= =============================
figure                       mdet_engine                   mdet_output
============================ ============================= =============================
design repair after the tree 78 slew nets, 120 buffers     13 slew nets and 1 cap, 32
                                                           buffers
hold buffers of the tree     1,232                         36
stage
data input pins over 320 ps  223, worst 1,241.5            0, worst 309.3
(grt-9 on the old tree)      (710, worst 601.9)            (172, worst 547.4)
clock pins over 60 ps        439, worst 140.6 at           1, 65.1 at llr/llr_valid's
(grt-9 on the old tree)      select/store[18].a0[1]        register
                             (359, worst 125.3)            (0, worst 37.9)
setup, worst                 -82.2 ps, 214 endpoints       -52.3 ps, 807 endpoints
hold, worst                  -22.1 ps, 35 endpoints        +4.1 ps, none
tree / global route time     7:20 / 22:33                  not read
============================ ============================= =============================

mdet_output repeats cts-14's trial exactly. In mdet_engine the design repair after the tree
cleared most slew pins, but two causes remain, read from the global route by a probe
script (not committed):

- The worst data pins, all 82 of the worst ``D`` pins among them, are the ``a2[3]`` and
  ``b2[3]`` registers of the selection's 32 stores on one net, ``net6987``: a BUFx6f that
  placement's repair inserted drives 64 register inputs across the partition, 1,241 ps at
  the far pins. Placement parasitics underrate this net; it needs a buffer tree from a
  repair that sees global-route wires.
- The worst clock pin hangs on ``clknet_1_0__leaf_select/store[18].rest_a_clk``: one
  BUFx12 driving 13 gated registers over 36.9 x 24.6 um. The 20 um cluster diameter did not
  bound the leaves of the gated nets, and clock slew rose from 359 to 439 pins over 60 ps.

The design repair after the tree stays; grt-11 compares the 40 um diameter with it.
Setup and hold were not measured on grt-9's global route by this script, so the slack
rows have no before figure here; grt-9's flow log read -37.4 ps (engine) and -53.4 ps
(output) at setup.
