Global route grt-11: design repair after the tree at a 40 um cluster diameter
==============================================================================

``make LEVEL-grt-slew`` on both partitions side by side at seven threads, with the tree
stage of commit 9960aaa (cluster diameter 40 um, design repair after the clock-gate
split), on the placements that grt-10's rebuild made. Figures are on global-route
parasitics, worst over the flow's slow and fast corners, with the flow's SDC; estimates,
not sign-off's.

============================ ===================== ===================== =====================
figure                       grt-9 (40 um, no      grt-10 (20 um,        grt-11 (40 um,
                             repair after tree)    repair)               repair)
============================ ===================== ===================== =====================
**mdet_engine**
data input pins over 320 ps 710, worst 601.9      223, worst 1,241.5    140, worst 653.1
clock pins over 60 ps        359, worst 125.3      439, worst 140.6      392, worst 150.2
setup, worst                 -37.4 ps (flow log)   -82.2 ps, 214 endp.   -38.2 ps, 211 endp.
hold, worst                  not measured          -22.1 ps, 35 endp.    -16.5 ps, 30 endp.
hold buffers of the tree     1,511 (cts-13)        1,232                 1,511
global route wire / time     760 mm                764.1 mm / 22:33      764.6 mm / 19:09
**mdet_output**
data input pins over 320 ps 172, worst 547.4      0, worst 309.3        23, worst 431.0
clock pins over 60 ps        0, worst 37.9         1, 65.1 (llr_valid)   0, worst 49.9
setup, worst                 -53.4 ps (flow log)   -52.3 ps, 807 endp.   -97.9 ps, 994 endp.
hold, worst                  not measured          +4.1 ps, none         -3.3 ps, 8 endp.
hold buffers of the tree     954 in all (cts-13)   36                    42
global route wire / time     427.4 mm              427.3 mm              430.1 mm / 11:30
============================ ===================== ===================== =====================

Both global routes have no overflow. The design repair after the tree took 78 slew nets
(120 buffers) in mdet_engine and 13 (32 buffers) in mdet_output in both runs.

Reading: the repair after the tree lowers the slew misses at both diameters. The diameter
acts differently in the two partitions: mdet_engine is better at 40 um in every figure but
the worst clock pin, mdet_output at 20 um in every figure but one clock pin 5.1 ps over at
llr_valid's register. Each figure comes from a single run, and a tree change moves
placement through the repairs, so differences of a few tens of picoseconds in setup may be
of that kind rather than of the diameter. The flow keeps 40 um for mdet_engine and sets
20 um for mdet_output. The engine's clock slew (392 pins over 60 ps) is not fixed by the
diameter in either direction; its leaves are the gated nets of the selection's stores.
