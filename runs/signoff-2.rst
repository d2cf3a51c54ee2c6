Whole sign-off runs of both partitions
======================================

``signoff run signoff/LEVEL.toml --record -j 5`` (signoff 1.6d) on mdet_engine and
mdet_output side by side, at commit 85f3e18, on the final databases of eco-1: route-7's
routed wires, the routed ECO's threshold-voltage swaps (44 in mdet_engine, 136 in
mdet_output), fill, and the final stage. Func and scan modes at SS, TT and FF. Each run
took about 30 minutes. The figures below are the tool's; the rest of its reports stay in
the build folder.

Verdict: SIGNOFF FAIL at both levels. Apart from the open items below, every other check
that applies measured a pass; the tool lists them as failed only because the project's
pending rows still named them for every level (``nothing fails under the pending row``),
and those rows now name the top alone.

================================== =========================== ===========================
figure                             mdet_engine                 mdet_output
================================== =========================== ===========================
synthesized cells (tool's count)   61,236                      55,794
cell area / core area              10,212.9 / 16,067.4 um2     8,182.8 / 13,129.0 um2
wire length                        625,190 um                  326,877 um
setup at SS, func                  -10.5 ps, 10 of 24,534      -21.1 ps, 303 of 19,188
                                   endpoints, -48.6 ps in all  endpoints, -2.34 ns in all
setup, scan mode                   met                         met
hold at FF (worst corner)          -29.4 ps, 32 endpoints,     met (+1.7 ps, recorded
                                   -193.7 ps in all; -21.4 ps  figure)
                                   at TT, -12.8 ps at SS
slew over 320 ps (SS / TT / FF)    1,157 / 364 / 245 pins,     179 / 36 / 26 pins, worst
                                   worst 706 ps                514 ps
capacitance                        1 pin, 24.06 fF against     met
                                   23.04
clock slew over 60 ps              292 of 12,088 clock pins at met
                                   TT, worst 123.1 ps
router violations and routing      pass                        pass
DRC (judged windows)               pass on 36 of 180 windows;  pass on 36 of 150 windows;
                                   23,845 markers in 13 rules  12,509 markers in 12 rules
                                   that stock blocks break     that stock blocks break
                                   too, not judged             too, not judged
LVS (metal and vias traced to      pass                        pass
cell pins; no device deck)
IR drop, static                    0.30% VDD (2.13 mV), 0.28%  0.28% VDD (1.94 mV), 0.28%
                                   VSS                         VSS
power at TT (workload activity)    21.62 mW                    15.02 mW
equivalence, RTL, structure,       pass                        pass
crossings, gate-level bench,
bench, coverage, mutants
================================== =========================== ===========================

The worst setup paths: mdet_engine select/sources[1].hot[6] to the stage-1 prior metric
of lane 2 in group 1; mdet_output llr/capture1_group[11] to the clock-gate enable of
llr/minimum[6]. The hold misses of mdet_engine are scan-in paths between neighbouring
registers of the selection's stores (select/store[23].next[13] to
select/store[23].a0[6]/SI). The worst slew pins of both are scan enable inputs of the
per-region clock-gate copies.

A first run on mdet_output's database before commit 85f3e18 found 402 nets open and
without parasitics; that database had lost the wires of its swapped cells' nets (eco-1)
and was replaced.

What remains, by class: setup at SS in func mode in both partitions, hold at FF in
mdet_engine, slew on the scan enable nets and one capacitance pin, and clock slew in
mdet_engine. All but the clock slew need new cells on routed wires, which the flow's
router does not yet take (eco-1).
