Repair at global route (grt-12, grt-13)
=======================================

Both partitions rebuilt from synthesis on the tree stage of commit a058c63 (mdet_engine
leaf clusters at 40 um, mdet_output at 20 um), at seven threads each, side by side. The
global route stage now runs the flow's incremental repair (``SKIP_INCREMENTAL_REPAIR = 0``,
settings in ``flow/grt_repair.tcl``): slew and capacitance repair with 10% margins, then
setup and hold repair, each followed by legalization and an incremental global route.
The hold buffers (HB1xp67 to HB4xp67) are allowed there, as in the tree stage. grt-12
repaired setup to 0 ps of slack; grt-13 to 15 ps, the fall of the worst setup slack from
global route to the router's wires in both partitions in route-7 (14.6 and 14.7 ps: grt-9
against eco-1's first report). Figures from ``make LEVEL-grt-slew``: global-route
parasitics, worst over the flow's slow and fast corners, estimates.

================================ ================= ================= =================
figure                           before (grt-11,   grt-12 (repair,   grt-13 (repair,
                                 grt-10: none)     setup margin 0)   setup margin 15)
================================ ================= ================= =================
**mdet_engine**
data input pins over 320 ps      140, worst 653.1  6, worst 389.1    6, worst 389.1
clock pins over 60 ps            392, worst 150.2  392, worst 150.2  392, worst 150.2
setup, worst                     -38.2 ps, 211     +0.5 ps           +12.9 ps
                                 endpoints
hold, worst                      -16.5 ps, 30      +9.8 ps           +9.8 ps
                                 endpoints
repair at global route           none              47 slew nets (110 buffers), 1 capacitance pin;
                                                   setup: 161 endpoints, 22 buffers and 66 resized
                                                   (grt-12), 253 endpoints, 34 buffers and 123
                                                   resized (grt-13); hold: 175 endpoints
**mdet_output**
data input pins over 320 ps      0, worst 309.3    0, worst 281.7    0, worst 281.7
clock pins over 60 ps            1, 65.1 ps        1, 65.1 ps        1, 65.1 ps
setup, worst                     -52.3 ps, 807     -7.4 ps, 25       +3.5 ps
                                 endpoints         endpoints
hold, worst                      +4.1 ps           +10.0 ps          +10.0 ps
repair at global route           none              3 slew nets (5 buffers); setup: 807 endpoints,
                                                   220 buffers, 482 resized, 7 clones (grt-12);
                                                   936 endpoints, 410 buffers, 1,065 resized (830
                                                   of them to a faster flavour), 14 clones, and
                                                   the repair stopped at +4.4 ps short of its
                                                   margin (RSZ-0062, grt-13); hold: 60 buffers
================================ ================= ================= =================

No overflow in any run: mdet_engine at 53.3% of its adjusted resources (764.6 mm),
mdet_output at 44.7% (427.3 mm). The whole global route stage took 9:36 and 10:15 for
mdet_engine, 7:56 and 10:10 for mdet_output; this machine ran the stages about twice as
fast as the previous one (global routing of mdet_engine 3:14 here).

The hold repair did not stall, as it had in the tree stage at a 20 ps margin (cts-1): it
took 175 endpoints of mdet_engine and 60 of mdet_output to its 10 ps margin in under a
minute each.

Both grt-13 databases went on to detailed routing (route-8).

mdet_engine's clock slew
------------------------

The repair leaves the clock pins alone. The 392 pins over 60 ps lie on 71 leaf nets, all
of them leaves of the gated clocks of the selection's store entries (``rest_a_clk`` and
``rest_b_clk`` and their region copies). The worst, a leaf of ``store[24].rest_b_clk``,
is a BUFx12 with 17 ps at its input driving 12 registers over 37.5 x 26.7 um; its global
route carries 24.9 fF of wire against 4 to 5.5 fF of pins, and its far registers see
150.2 ps. On placement parasitics no clock pin of the same tree is over 50 ps. The tree
builder's log shows why the cluster diameter does not bound these nets: a gated net of
21 registers is divided once, and the division stops at 15 sinks a region ("Stop
criterion found. Max number of sinks is 15"), whatever the diameter.

A trial with the clock gates copied by 20 um squares (a copy for each square with at
least four registers, in place of 40 um squares with six) gave 754 gate copies in place of
205 and 4,414 clock nets. Global routing of its clock nets ran 30 extra iterations
without clearing overflow and started a second round; the trial was stopped after 22
minutes and not kept.

Trial grt-14: leaf nets cut by span
-----------------------------------

``scripts/cts_trial/clock_leaf_split.tcl`` cuts every leaf net whose registers span more
than a set distance in two at the median of its longer side, with a copy of the leaf
buffer for the far half, driven from the same net. Run after the tree on mdet_engine's
placement of grt-13, at 30 um, in a copy of the build folder: it cut 199 of 1,256 leaf
nets with 200 buffer copies (at 20 um it would cut 337 with 598), and the tree stage's
repairs and the global route followed as in grt-13 (no overflow, 780.2 mm, 2,361 clock
nets against 2,161):

================================ ================= =================
figure                           grt-13            grt-14 (trial)
================================ ================= =================
clock pins over 60 ps            392, worst 150.2  3, worst 73.6
data input pins over 320 ps      6, worst 389.1    48, worst 816.5
setup, worst                     +12.9 ps          -117.2 ps, 8 endpoints
hold, worst                      +9.8 ps           -186.4 ps, 21 endpoints
================================ ================= =================

The cut removes the clock slew, but the copies hang on the tree's last level without
rebalancing it. In the worst hold path the parent of ``store[27].rest_b_clk``'s leaves
drives four leaf buffers over 65.2 fF of wire, and the capture clock reaches its register
255.9 ps later through one of them than the launch clock reaches its neighbour; the worst
setup path ends behind a BUFx5 driving 85.3 fF at 200 ps of slew. The leaves have to be cut
before the tree is built, so that the builder balances them; the 20 um gate split above
does that for the gates themselves and did not route. Neither is in the flow, and
mdet_engine's clock slew stays open.
