Routed ECO on the route-7 databases
===================================

``make LEVEL-route`` on both partitions side by side at seven threads each, from the
routed databases of route-7 (5_2_route_pre_eco.odb, no violations), with the routed ECO
of commit 975e34d: setup repair, hold repair with a 10 ps setup margin, up to three passes
of slew, capacitance and fanout repair, then setup and hold once more, all on the routed
wires' extraction, then legalization of the new and resized cells and a detailed route
that keeps the wires of every net it does not have to route again.

Repair
------

Figures are the resizer's, on one extraction of the routed wires annotated to both
corners.

================================ ======================== ========================
step                             mdet_engine              mdet_output
================================ ======================== ========================
on the routed wires              setup -52.0 ps (92       setup -68.1 ps (712
                                 endpoints), hold -29.4   endpoints), hold +1.7 ps
                                 ps, TNS -207.3 ps
setup repair                     44 threshold-voltage     102 resized (80
                                 swaps; +0.1 ps           threshold-voltage swaps),
                                                          4 cloned, 1 buffer;
                                                          +0.2 ps
hold repair, 10 ps margin        267 buffers; +2.5 ps,    44 buffers; +10.0 ps
                                 short of the margin
design repair, pass 1            195 slew and 1           17 slew misses: 35
                                 capacitance misses: 234  buffers, 5 resized
                                 buffers, 123 resized
design repair, pass 2            73 slew: 97 buffers      4 slew: 4 buffers
design repair, pass 3            5 slew: 5 buffers        not needed
setup after design repair        -137.7 ps                +0.2 ps
setup repair again               22 resized (20           not needed
                                 threshold-voltage); +0.16
                                 ps
nets to route again              1,386 (168 cells moved   601 (97 cells moved or
                                 or resized)              resized)
================================ ======================== ========================

A single pass of design repair (commit 00213ce) left ten pins of mdet_output over the
320 ps slew limit, all on the enable net of chain position 0's completion clock gate
behind the pass's own buffers (route-7); the second pass cleared them. In mdet_engine the
slew buffers took setup from +0.1 to -137.7 ps, which the setup repair after them undid
with 22 resizes.

Route
-----

The router keeps the loaded wires in its first three iterations (they are its
incremental iterations) and routes only the nets that lost theirs, but each of these
iterations still walks every tile of the partition.

- mdet_output: pin access again, then iteration 0 of 50 minutes with 4,478 violations,
  iteration 1 with 1,435; iteration 2 stopped the router with DRT-1231 on two register
  pins (chains[0].present.completion/pos5_stage3_res[57]$_DFF_P_/D and
  chain_constants/halves[0].prior5[81]$_DFF_P_/SE). The stage's retry strips the named
  pins' nets and routes again from pin access, another two hours; it was ended.
- mdet_engine: DRT-1231 in iteration 0 on select/store[29].a1[11]$_DFF_P_/SE; the retry
  without that pin's net stopped in its iteration 0 on select/store[16].a1[15]$_DFF_P_/SE;
  the third try had 15,293 violations at 10% of iteration 0 (the two stripped scan enable
  nets unrouted) and was ended. Memory reached 24.9 GB beside mdet_output's 20 GB, above the
  24 GB a level may take, with 2 GB of the machine left.
- A trial on a side branch gave the new and resized cells one free site on each side when
  legalized, in case the new cells had closed the register pins' access: mdet_engine
  stopped on the same pin, select/store[29].a1[11]$_DFF_P_/SE, in its iteration 0. The
  padding did not go into the flow.

The router raises DRT-1231 when none of a pin's access points lies inside the routing
tile that takes the pin; the pins named were routed in route-7, and route-4 had met the
same error when a router went on from a kept database. The cause inside the router is not
known. The three tries cost 3:40 of both partitions' time and no ECO route ended.

Outcome
-------

The routed ECO now changes no wire unless ECO_REROUTE is set: setup is repaired by
threshold-voltage swaps alone, the stage checks that every cell kept its place, its size
and its pin shapes and that every net kept its pins, and hold, slew, capacitance and
fanout misses are reported and left for sign-off to measure. Setup repair on both
partitions was mostly or wholly swaps (mdet_engine 44 of 44 moves, mdet_output 80 of 102
resizes).

The stage without new wires (commit ea849ae): the resizer crashed in its first swap
(signal 11 in the global router's dirty-net callback) until the global routes were loaded
as in the full stage; with them:

================================ ======================== ========================
figure (resizer, one extraction) mdet_engine              mdet_output
================================ ======================== ========================
setup before                     -52.0 ps, 92 endpoints   -68.1 ps, 712 endpoints
threshold-voltage swaps          44                       136
setup after                      +0.10 ps, TNS 0          -5.69 ps, TNS -88.1 ps
                                                          (RSZ-0062: not all
                                                          repaired)
hold, not repaired               -29.4 ps, TNS -210.0 ps  +1.7 ps
slew, not repaired               misses up to 706 ps on   misses up to 514 ps on
                                 the scan enable pins of  the scan enable pins of
                                 the selection's region   the chain's and the chain
                                 clock-gate copies        constants' clock gates
================================ ======================== ========================

Those databases were not fit to sign: the first sign-off run on mdet_output's found 402 of
56,287 nets open in its LVS trace (for example pos6_stage4_path[21]'s QN on M1 not reaching
the hold buffer hold9793) and the same 402 nets without parasitics. They are the nets of
the 136 swapped cells: the resizer's global-route updates during the swaps take the wires
off the nets they mark. A check that every net keeps its wire entries was added to the
stage and failed at once in both partitions (mdet_output on net8845, mdet_engine on
_0766_). The stage now writes the chosen swaps to a list and applies them in a session of
its own without a router (``flow/eco_apply_swaps.tcl``), which checks every net's wire
again before it writes the database.

The worst slew misses are on scan enable: the clock-gate copies per region
(``flow/clock_gate_split.tcl``) join the scan enable net in the tree stage, after
placement's design repair has buffered it. Both partitions then went on to fill and the
final stage, and these databases are what the sign-off runs read.
