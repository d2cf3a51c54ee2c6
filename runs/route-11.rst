The routed load split as the last step of the routed ECO (route-11)
===================================================================

route-10's detailed routes of both partitions are kept (5_2_route_pre_eco.odb). The routed ECO stage now ends with
a routed load split (`flow/eco_split.tcl`, settings `ECO_SPLIT_*` in `flow/common.mk`): after the threshold-voltage
swaps, each corner is measured in a session of its own on the ECO's routed extraction
(`flow/eco_split_measure.tcl`), data pins over 300 ps at SS and clock pins over 55 ps at TT. A data net gets a
BUFx6f for its far half; a clock leaf gets a copy of its buffer, on the same input, for the registers more than
15 um from it (or its far half). Only the new cells are legalized, every other cell is checked not to have moved,
the nets whose pins changed lose their wires, and the ECO's detailed route runs with its retry on DRT-1231. The
stage, the split and fill ran from commit aef0cf0's flow with these files added.

mdet_output
-----------

The clock net of signoff-12's misses, clknet_1_1__leaf_chains[0].present.completion/gated_clk_region8, had 210.3 um
of wire for a BUFx12 and 13 loads inside a box of 4 x 36 um: global route had taken it west to x = 38 um and north to
y = 105 um around the LLR region, and the two registers 25 um south of the buffer read 355.9 ps at TT. The
extraction of the ECO read the same 355.9 ps. Its wire was 4.7 times its half-perimeter plus 5 um; the next of the
1,454 clock nets by that measure had 2.5 times.

::

   split measure: 0 data pins over 300 ps at SS on 0 nets
   split measure: 14 clock pins over 55 ps at TT on 4 nets
   eco split: clock net clknet_1_1__leaf_chains\[0\].present.completion\/gated_clk_region8 at 355.9 ps: BUFx12_ASAP7_75t_L ... drives 2 loads beyond the radius
   eco split: clock net clknet_1_1__leaf_llr\/minimum\[65\].entry_clk at 61.0 ps: ... drives 4 loads beyond the radius
   eco split: clock net clknet_1_0__leaf_llr\/minimum\[12\].entry_clk at 106.0 ps: ... drives 5 loads beyond the radius
   eco split: clock net clknet_1_1__leaf_llr\/minimum\[59\].entry_clk at 58.4 ps: ... drives 3 loads beyond the radius
   eco split: 4 nets split, 12 nets to route again

The router took 41:26 at fourteen threads with 1,541, 1,364, 1,336, 148, 3 and 0 violations after its iterations
and a peak of 23,273 MB; no DRT-1231 came. The whole stage, swaps (11 for setup, 1 for hold) and split, took 54
minutes. The slow view's insertion delay fell from 405.2 to 306.4 ps, since the two registers on the detoured leaf
had been the latest; every other arc of the views moved by about 1 ps.

signoff-13 on route-11: clocks and electrical pass (clock slew 51.1 ps at TT, worst data slew 291.6 ps at SS), setup
+4.7 ps, hold +7.2 ps, 15.09 mW, IR 0.36%. It failed only because the two pending rows of signoff-12 no longer
named a failure; with them removed, signoff-14 is the whole run of record.

mdet_engine (stopped)
---------------------

The stage repeated route-10's 33 swaps (1 for setup, 8 for hold, 24 for slew) and measured 214 data pins over 300
ps at SS on 34 nets and 6 clock pins over 55 ps at TT on 3 leaves (select/store[3].rest_a_clk at 72.6 ps among them).
It split all 37 and had 77 nets to route again. The router, at seven threads, then stopped with DRT-1231 in its
first iteration three times, each time on pins of registers that the split had not touched, and each retry began
with 4 to 5 minutes of pin access:

============ ================================================ =================================================
try          pins without access point                        first iteration when it stopped
============ ================================================ =================================================
1            select/store[4].a1[13]/D (the pin of eco-6)      3 minutes in, 18.9 GB
2            select/store[6].a0[14]/SE, select/store[28].a4[3]/SE  about 7 minutes in, 23.0 GB
3            groups[1].group/lanes[0].lane/stage1_negated[16]/SE   50% after 7:50 with 44,677 violations, 23.5 GB
============ ================================================ =================================================

The retry strips the named pins' nets, two of them scan-enable trees, and the third try's first iteration was
rerouting much of the partition (44,677 violations at half way, against 1,541 at the end of mdet_output's). The third
try was stopped by hand after its error, to free the machine for the top's detailed route; the stage would have
failed on it. mdet_engine's flow now sets ECO_SPLIT = 0, and its results stay route-10's (signoff-11).
