mdet_engine's slew on routed wires, and a load split at global route (grt-17, stopped)
=====================================================================================

What route-9 showed
-------------------

Each net of mdet_engine was timed twice: on the global route of grt-16 (its stored guides, the flow's
global-route parasitics, worst over the slow and fast corners) and at SS on sign-off's extraction of
route-9 (signoff-6), 64,513 nets in both. The 13 nets with pins over the 320 ps limit at sign-off are all
in the selection; 12 of them are placement buffers (BUFx5 and BUFx6f) driving 18 inputs whose pins span
65 to 70 um (half the perimeter of their box), and one is an OR4x1 driving 6 inputs over 47 um.

================================ ============ ============ ======
net                              global route sign-off, SS ratio
================================ ============ ============ ======
select/net7527                   254.2 ps     369.9 ps     1.46
select/net7099                   237.3 ps     355.5 ps     1.50
select/net7421                   209.8 ps     346.7 ps     1.65
select/net7429                   194.8 ps     333.4 ps     1.71
select/_24757_ (OR4x1, 6 inputs) 294.3 ps     323.8 ps     1.10
================================ ============ ============ ======

Over all nets with an estimate above 200 ps the median ratio is 1.12 and the largest 1.68; the ratio
grows with the pins' span. The 56 nets over 290 ps at sign-off all read over 176 ps on the global route
and spanned over 40 um. Design repair at a 20% margin (a 256 ps target) did not take the twelve buffer
nets, whose estimates lay below it; a target low enough to take them (190 ps) would take 477 nets.

The rule tried
--------------

``flow/grt_slew_split.tcl`` ends global route by splitting loads: on each data net over 240 ps, or over
170 ps with six inputs or more spanning over 40 um, a new BUFx6f among the half of the loads that lies
farther from the driver takes that half; on a clock net over 50 ps a copy of the leaf buffer, fed by the
same net, takes it. On grt-16's database the rule takes 300 nets, every net that sign-off found over
320 ps among them, and misses one net that read over 300 ps.

A side run on grt-16's stored guides (``openroad`` on a copy of 5_1_grt.odb at four threads, with the
platform's layer adjustments, not the engine's) split 306 nets in its first pass and 48 in its second
in about four minutes: the global-route worst fell from 294.3 to 255.2 ps, no clock pin stayed over
60 ps (worst 44.5 ps), and setup stayed at +14.5 ps. Hold read -0.4 ps at the end of that session and +9.1 ps
on the database it wrote, read again; the difference was not traced.

In the flow (``make mdet_engine-grt`` with the rule as the engine's hook after global route, at four
threads) the first pass split the same 306 nets, legalized them, and the incremental global route after
it stayed in FastRoute's maze routing for 58 minutes (a stack sample showed
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``). The engine's own layer
adjustments leave the selection's tracks nearly full, and grt-16 needed its congestion iterations to end
without overflow. The run was stopped; the engine's settings went back to those of route-9, whose
results stand. The top uses the rule (top-route-4), where no level's adjustments are that tight.

Open
----

mdet_engine's slew (75 pins at SS) and clock slew (4 pins) stay open under their pending rows. The next
attempt should split those nets without an incremental global route in the engine's crowded rows: at the
tree stage on placement estimates with the same fanout and span rule, before the first global route.
