Sign-off of route-8 and the routed ECO's swaps (signoff-3 to signoff-5)
=====================================================================

``signoff run signoff/LEVEL.toml --record -j 5`` (signoff 1.6d) on the final databases of
route-8 (the grt-13 databases, repaired at global route). Func and scan modes at SS, TT
and FF. Each run took 15 to 20 minutes. Three forms of the routed ECO were judged; none
adds a cell or changes a wire.

- eco-2, the ECO of commit fb363ab: the resizer's setup repair by threshold-voltage swaps
  to 0 ps. mdet_output: 3 swaps, mdet_engine: 8.
- eco-3, mdet_output only: the same repair to 10 ps, then hold and slew passes by swaps.
  13 swaps. Its own closing figure, +10.1 ps of setup, was read by sign-off as -0.8 ps:
  the resizer's repair had left the nets it worked on with estimated parasitics.
- eco-4, the ECO of commit dabbf21 (``flow/eco_vt_repair.tcl``): setup to 5 ps,
  hold to 2 ps and slew under 310 ps, all by swaps chosen on the routed extraction, read
  again before every pass. mdet_output: 19 setup swaps, 1 hold swap, 0 slew swaps (its 14
  pins over 310 ps had no faster flavour), own figures +6.7 ps and +4.5 ps. mdet_engine: 9
  setup, 18 hold and 46 slew swaps, own figures -10.2 ps and -3.2 ps (the ECO's extraction
  reads the engine 29 ps worse in setup and 18 ps worse in hold than sign-off's does:
  before any swap it read -28.4 ps and -14.8 ps where sign-off, after eco-2's 8 swaps,
  read +0.7 ps and +3.0 ps).

In find_timing_paths' path expansion the tool stopped with an assertion in
``Path::prevArc`` on mdet_output's routed database; eco-4 therefore walks each
endpoint's worst path back by pin slacks.

================================ ======================= ======================= =======================
figure (sign-off's)              mdet_output eco-2       mdet_output eco-4       mdet_engine eco-2 /
                                 (signoff-3)             (signoff-5)             eco-4 (signoff-3 / -5)
================================ ======================= ======================= =======================
setup at SS, func                -3.1 ps, 10 endpoints,  +6.7 ps                 +0.7 ps / +14.2 ps
                                 -12.3 ps in all
setup, scan mode                 met                     met (+5.73 ns)          met / met
hold at FF, func and scan        -0.012 ps, 1 endpoint   +4.5 ps                 +3.0 ps / +3.0 ps
                                 (s2_pair[71] to
                                 llr_active/SI)
slew over 320 ps (SS / TT / FF)  0 / 0 / 7, worst 328.0  0 / 0 / 7, worst 327.8  181 / 51 / 46, worst
                                 ps at FF                ps at FF                400.8 ps / 64 / 46 /
                                                                                 39, worst 389.0 ps
capacitance                      met                     met                     met / met
clock slew over 60 ps at TT      met                     met (worst 44.3 ps at   354 of 12,088 pins,
                                                         llr_valid's register)   worst 165.5 ps / same
port-register clock arrival      met                     24.7 ps at SS           48.2 ps at SS against
                                                         against 50              50 / same
DRC (judged windows), LVS,       pass                    pass (12,580 markers    pass (24,594 markers
routing, IR, power                                       in 12 rules that stock  in 13 such rules); IR
                                                         blocks break too, not   0.31%; 21.66 mW
                                                         judged); IR 0.28%;
                                                         15.12 mW
verdict                          SIGNOFF OPEN: slack,    open: slew at FF only   open: slew, clock slew
                                 electrical              (the tool's SIGNOFF     (SIGNOFF FAIL for the
                                                         FAIL is for the stale   stale pending row)
                                                         pending row)
================================ ======================= ======================= =======================

Against signoff-2 (route-7, no repair at global route): mdet_output's setup went from
-21.1 ps at 303 endpoints to +6.7 ps and its slew pins at SS from 179 to 0; mdet_engine's
setup from -10.5 ps to +14.2 ps, its hold at FF from -29.4 ps at 32 endpoints to +3.0 ps, its slew
pins at SS from 1,157 to 64 and its capacitance miss is gone. mdet_engine's clock slew is
worse (354 pins and 165.5 ps against 292 and 123.1 ps) and has the cause found in grt-12.

What stays open, by class:

- mdet_output: 7 pins at FF over 320 ps, up to 327.8 ps, the loads of two placement
  buffers of the LLR unit (a BUFx10 in SLVT driving 48 inputs over 21 x 42 um, a BUFx6f
  driving 33). Neither driver has a faster flavour; the nets need splitting before detailed
  routing. SS and TT pass.
- mdet_engine: slew at 64 pins at SS, worst 389.0 ps at select/_51382_/A2; clock slew on
  the gated leaf nets of the selection's stores (runs/grt-12.rst).

The tool lists slack as failed at both levels only because the pending rows still named
it; those rows are removed with this record.
