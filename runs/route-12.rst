Slack recovery on mdet_output's routed database (route-12)
==========================================================

Cause
-----

After signoff-15 the stage slacks of the lanes and the chain spread over 104.8 ps against 100 ps: chain position 1,
stage 1 read +115.8 ps on the flat timing, where every other stage lay between +11.0 ps (lane stage 1) and +77.2 ps.
The stage's logic is the same at every position, and it was timed at each step of route-10's flow with the same
stage table as the layout check (``scripts/layout/stages.tcl``), at SS:

=========================================== =========== ======================== ==================
step                                        pos1 stage1 other positions, stage 1 chain stages
=========================================== =========== ======================== ==================
placed, ideal clock                         +6.8 ps     +2.3 to +40.3 ps         -7.7 to +80.3 ps
after the tree, placement parasitics        -12.8 ps    -16.3 to +3.5 ps         -16.3 to +41.4 ps
after global route's repair, its parasitics +69.9 ps    +7.6 to +35.0 ps         -1.3 to +69.9 ps
routed, before the routed ECO, extracted    +115.2 ps   +20.5 to +54.1 ps        +15.5 to +115.2 ps
=========================================== =========== ======================== ==================

Global route's timing repair (setup margin 15 ps, 1,918 cells resized, 1,671 of them to a faster flavour) took the
worst path of the stage from -12.8 to +69.9 ps. It had started with the stage among the worst endpoints
(pos1_stage1_neighbour[0] at -15.6 ps in its iteration 380, 925 endpoints failing) and sped up the nearest-symbol
logic that the stage's 111 registers share, by 69 ps on the worst path (895 to 826 ps from clock to D). On the
routed wires the worst path took 790 ps and gained 12.6 ps more of reconvergence credit, where most stages gained 15
to 25 ps from global route to the routed wires. The routed ECO and the load split of route-11 left the stage at
+115.8 ps.

Fix
---

A slack recovery step now ends the routed ECO, after the load split and before fill (``flow/eco_recover.tcl``,
``make`` target ``5_route.odb``, which now starts from the kept ``5_2_route_split.odb``). Where
``ECO_RECOVER_SLACK`` is set (mdet_output: 80 ps, step 15 ps, six passes), each register-to-register endpoint with
more setup slack than that gives the cell of its worst path with the most slack above 95 ps a slower flavour, if
the cell's output slew is under 155 ps. Slowed cells whose output then reads under 80 ps go back one flavour and are
not chosen again. The swaps are chosen on an extraction of the split database and applied without a router, as the
routed ECO's are. The other levels do not set it, and the step leaves their databases as they are.

Run
---

::

   eco recovery: before, setup 4.7 ps, hold 7.2 ps, 0 slew misses
   eco recovery: pass 1, 19189 register endpoints over 80.0 ps, 1152 cells one flavour slower, 30 of them back
   eco recovery: pass 2, 19189 register endpoints over 80.0 ps, 531 cells one flavour slower, 20 of them back
   eco recovery: pass 3, 19189 register endpoints over 80.0 ps, 122 cells one flavour slower, 14 of them back
   eco recovery: pass 4, 19189 register endpoints over 80.0 ps, 63 cells one flavour slower, 8 of them back
   eco recovery: pass 5, 19189 register endpoints over 80.0 ps, 21 cells one flavour slower, 0 of them back
   eco recovery: pass 6, 19189 register endpoints over 80.0 ps, 12 cells one flavour slower, 0 of them back
   eco recovery: after 1829 swaps, setup 4.7 ps, hold 7.2 ps, 0 slew misses
   eco swaps: 1355 cells swapped, the wires of all 56898 nets kept

1,355 cells changed flavour, 1,212 of them to RVT and 143 to LVT. On the same extraction the chain's stages then
read +15.4 to +90.2 ps (position 1, stage 1 at +90.2 ps). The views moved by at most 0.21 ps in any arc at SS, 0.16
ps at TT and 0.09 ps at FF, and the abstract LEF is unchanged.

A first try without the step back left chain position 5, stage 2 at +9.1 ps from +35.7 ps, since endpoints that
share one path each slowed a different cell of it in the same pass; position 1, stage 1 fell to +62.5 ps. The step
back was added before the run of record.

Sign-off (signoff-16)
---------------------

SIGNOFF PASS, 26 checks passed. Setup +4.7 ps at SS and hold +7.2 ps at FF, as in signoff-14; worst data slew
291.6 ps at SS, clock slew 51.1 ps at TT, IR 0.36%, 15.07 mW (15.09 mW in signoff-14).

On the flat timing of the slice (``make layout-checks`` after signoff-17, with top-route-6 and mdet_engine's
route-10) the stages spread over 79.3 ps, from +11.0 ps at lane stage 1 to +90.2 ps at chain position 1, stage 1.
``make mdet_output-check-view-timing`` on route-12's views reads as on route-11's: setup and hold agree to 0.0 ps and
the latest clock-to-output to 2.5 ps, and the earliest clock-to-output is up to 29.7 ps late at SS (scan_out[2]),
which stays under its pending row.
