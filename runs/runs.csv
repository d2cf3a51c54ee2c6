run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
synth-1,synthesis,-0.560,-807.9,-0.019,,,31496,209203
synth-2,synthesis,0.056,0.0,-0.018,,,24280,148753
place-1,placement,-0.066,-45.5,-0.011,0.194,,25887,147669
synth-3,synthesis,0.083,0.0,-0.018,,,24460,149194
place-2,placement,-0.007,-0.151,-0.011,0.193,,25893,147644
place-3,placement (stopped in repair),-1.543,-16860,,0.0996,,,
place-4,placement,-0.005,-0.023,-0.012,0.194,,26008,146584
place-5,placement (place-4 repeated at 12 threads),-0.005,-0.023,-0.012,0.194,,26008,146584
cts-1,clock tree (stopped in setup repair),-0.120,,,,,,
cts-2,clock tree (stopped in hold repair),-0.0005,,-0.103,,,,
cts-3,clock tree (stopped in hold repair),0.000,0.0,-0.094,,,,
cts-4,clock tree (stopped in hold repair),0.000,0.0,-0.094,,,,
cts-5,clock tree (stopped in hold repair),0.000,0.0,-0.094,,,,
cts-6,clock tree (stopped by the hold buffer cap's error),0.000,0.0,,,,,
place-6,placement (RTL of 2aa262b),-0.007,-0.058,-0.011,0.193,,26328,
cts-7,clock tree (RTL of 2aa262b),0.000,0.0,-0.075,,,,
grt-1,global route of cts-7,,,,0,,,
cts-8,clock tree (chains in clock order; RTL of 2aa262b),0.000,0.0,0.010,,,27286,154667
grt-2,global route of cts-8,,,,0,,,
route-1,detailed route of grt-2 (stopped in its second iteration),,,,,76558,,
cts-9,clock tree (cts-8 with scan_in ports on their own nets),0.000,0.0,0.010,,,27286,
grt-3,global route of cts-8 with layer adjustments (trial),,,,0,,,
grt-4,global route of cts-9 with layer adjustments,,,,0,,,
route-2,detailed route of grt-4 (stopped in its second iteration),,,,,56911,,
route-3,detailed route of grt-4 (first iteration kept; stopped at the second),,,,,56911,,
route-3r,detailed route resumed from route-3's first iteration (stopped at 20% of its first),,,,,,,
route-3 i0,timing on route-3's first-iteration wires (estimate; SS setup and FF hold),-0.111,-4.025,-0.0145,,56911,,
route-4,detailed route bounded to its first iteration (route-3's database) then fill and GDS; routed ECO trial stopped in its routing,-0.111,-4.025,-0.0145,,56911,27152,150087
signoff-1,whole sign-off run of route-4 (make signoff; FAIL: routing drc lvs slack clocks electrical),-0.111,-4.02,-0.0145,,1059,27152,150087
synth-4 mdet_engine,synthesis (revision-1 RTL with a port wrapper),,,,,,8891,63323
synth-4 mdet_output,synthesis (revision-1 chain constants chain and llr in a wrapper),,,,,,6840,54777
synth-4 mdet,synthesis of the top's own logic (revision-1 RTL; partitions left out),,,,,,8673,31282
synth-5 mdet_engine,synthesis (revision-2 RTL),,,,,,8539,59660
synth-5 mdet_output,synthesis (revision-2 RTL),,,,,,7303,57141
synth-5 mdet,synthesis of the top's own logic with the partitions as black boxes (revision-2 RTL),,,,,,9980,43505
place-7 mdet_engine,placement (revision-2 RTL),0.0347,0.0,,0.194,,9351,57696
place-7 mdet_output,placement (revision-2 RTL),-0.0106,-0.160,,0.193,,7937,54578
cts-10 mdet_engine,clock tree (input minimum 0 ps),-0.0086,-0.078,-0.038,,,9815,60940
cts-10 mdet_output,clock tree (input minimum 0 ps),-0.0639,-5.393,-0.0267,,,8339,57603
grt-5 mdet_output,global route of cts-10 on M2 to M5,-0.1528,,,0,,,
grt-5 mdet_engine,global route of cts-10 on M2 to M5 (stopped; overflow in 11840 gcells),,,,159061,,,
place-8 mdet_engine,placement with M6 and a 40 ps input minimum,0.0275,0.0,,0.194,,9351,57671
cts-11 mdet_engine,clock tree with a 40 ps input minimum,-0.0065,-0.040,-0.0228,,,9788,60673
grt-6 mdet_engine,global route of cts-11 on M2 to M6 (stopped; overflow in 1547 gcells),,,,56620,,,
place-8 mdet_output,placement with a 40 ps input minimum,-0.0106,-0.160,,0.193,,7937,54578
cts-11 mdet_output,clock tree with a 40 ps input minimum,-0.0073,-0.057,-0.0267,,,8287,57087
grt-6 mdet_output,global route of cts-11 on M2 to M5,-0.0538,,,0,,,
place-9 mdet_engine,placement at 60% (second lane cut),0.0016,0.0,,,,,
place-9 mdet_output,placement at 60%,-0.0157,-0.742,,,,,
place-10 mdet_engine,placement at 60% with facing pins,0.0009,0.0,,,,9521,59711
place-10 mdet_output,placement at 60% with facing pins,0.0006,0.0,,,,7704,53281
cts-12 mdet_engine,clock tree with region copies of the clock gates,0.0009,0.0,0.0100,,,10190,63822
cts-12 mdet_output,clock tree with region copies of the clock gates,0.00005,0.0,0.0100,,,8169,56121
grt-7 mdet_output,global route of cts-12 on M2 to M5,-0.1063,,,0,,,
grt-7 mdet_engine,global route of cts-12 on M2 to M6 (stopped; overflow in 6364 gcells),,,,159740,,,
grt-8 mdet_engine,global route of cts-12 with the engine's layer adjustments,-0.0815,,,0,,,
top-place-1 mdet,placement of the top with stand-in partition views (estimate),0.0500,0.0,,0,,10514,44841
top-cts-1 mdet,clock tree of top-place-1 with partition pins balanced (stand-in views; estimate),-0.0094,-0.0139,0.0100,0,,10817,46789
route-6 mdet_engine,detailed route of grt-8 (stopped in the second iteration; 37173 violations after the first),,,,,37173,,
logic-cts-12 mdet_engine,logic checks on the cts-12 netlist (equiv structure crossings rtl gatesim pass),,,,,,,
logic-cts-12 mdet_output,logic checks on the cts-12 netlist (equiv structure crossings rtl gatesim pass after two configuration fixes),,,,,,,
route-5 mdet_output,detailed route of grt-7 (192 violations after the ninth iteration; spacing at the 0.048 um pins),,,,,192,,
place-11 mdet_engine,placement with pins at minimum width,0.0007,0.0,,,,9520,59680
place-11 mdet_output,placement with pins at minimum width,0.0008,0.0,,,,7702,53271
cts-13 mdet_engine,clock tree of place-11,0.0026,0.0,0.0100,,,10213,63873
cts-13 mdet_output,clock tree of place-11,-0.0002,,0.0100,,,8183,56257
grt-9 mdet_output,global route of cts-13 on M2 to M5,-0.0534,,,0,,,
grt-9 mdet_engine,global route of cts-13 with the engine's layer adjustments,-0.0374,,,0,,,
eco-trial-1 gcd,routed ECO on the flow's gcd example (setup -69.6 to -64.8 ps; hold -22.9 to +8.7 ps; 0 violations after its route),-0.0648,,0.0087,,0,,
route-7 mdet_output,detailed route of grt-9 (no violations after 4:53:36; 19.6 GB peak),,,,,0,,
route-7 mdet_engine,detailed route of grt-9 (no violations after 3:15:23; 23.8 GB peak; a first attempt ended by the kernel at 23.96 GB),,,,,0,,
eco-1 mdet_engine,routed ECO of route-7: 44 threshold-voltage swaps and no wire changed; buffer repairs' routes stopped with DRT-1231 in every try (resizer setup -52.0 to +0.10 ps; hold -29.4 ps not repaired),0.0001,,-0.0294,,0,,
eco-1 mdet_output,routed ECO of route-7: 136 threshold-voltage swaps and no wire changed; buffer repairs' routes stopped with DRT-1231 (resizer setup -68.1 to -5.7 ps; hold +1.7 ps),-0.0057,-0.0881,0.0017,,0,,
signoff-2 mdet_engine,whole sign-off run on the eco-1 final database: SIGNOFF FAIL; open setup (SS func) hold (FF) slew capacitance clock slew,-0.0105,-0.0486,-0.0294,,0,10212.9,61236
signoff-2 mdet_output,whole sign-off run on the eco-1 final database: SIGNOFF FAIL; open setup (SS func) and slew,-0.0211,-2.34,0.0017,,0,8182.75,55794
top-grt-1 mdet,global route of top-cts-2 on the partitions final views (no overflow; 421.5 mm),,,,0,,,
cts-14 mdet_engine,tree trial on place-11 copies: cluster diameter 20 um and design repair after the tree (78 slew nets; 1232 hold buffers),0.0007,,0.0100,,,,
cts-14 mdet_output,tree trial on place-11 copies: cluster diameter 20 um and design repair after the tree (14 nets; 36 hold buffers),-0.0003,,0.0100,,,,
grt-10 mdet_engine,global route rebuilt from synthesis with cts-14 settings (223 data pins over 320 ps; 439 clock pins over 60 ps worst 140.6 ps),-0.0822,,-0.0221,0,,,
grt-10 mdet_output,global route rebuilt from synthesis with cts-14 settings (0 data pins over 320 ps; 1 clock pin over 60 ps at 65.1 ps),-0.0523,,0.0041,0,,,
grt-11 mdet_engine,global route with design repair after the tree at 40 um (140 data pins over 320 ps worst 653.1; 392 clock pins over 60 ps worst 150.2),-0.0382,,-0.0165,0,,,
grt-11 mdet_output,global route with design repair after the tree at 40 um (23 data pins over 320 ps worst 431.0; 0 clock pins),-0.0979,,-0.0033,0,,,
grt-12 mdet_engine,global route with the flow's incremental repair at a setup margin of 0 (6 data pins over 320 ps; 392 clock pins over 60 ps worst 150.2 ps),0.0005,,0.0098,0,,,
grt-12 mdet_output,global route with the flow's incremental repair at a setup margin of 0 (0 data pins over 320 ps; 1 clock pin over 60 ps at 65.1 ps),-0.0074,,0.0100,0,,,
grt-13 mdet_engine,global route with incremental repair at a setup margin of 15 ps (6 data pins over 320 ps; 392 clock pins over 60 ps worst 150.2 ps),0.0129,,0.0098,0,,,
grt-13 mdet_output,global route with incremental repair at a setup margin of 15 ps (0 data pins over 320 ps; 1 clock pin over 60 ps at 65.1 ps),0.0035,,0.0100,0,,,
grt-14 mdet_engine,trial: leaf nets over 30 um cut after the tree (3 clock pins over 60 ps worst 73.6 ps; tree left unbalanced),-0.1172,,-0.1864,0,,,
route-8 mdet_output,detailed route of grt-13 (no violations after 1:33:58; 19039 MB peak; first iteration 16:02),,,,,0,,
route-8 mdet_engine,detailed route of grt-13 (no violations after 1:19:14; 23383 MB peak; first iteration 13:18),,,,,0,,
signoff-3 mdet_output,whole sign-off run on route-8 with eco-2 swaps: SIGNOFF OPEN; open setup (SS func) hold (FF) and slew at FF,-0.0031,-0.0123,0.0000,,0,8235.5,55794
signoff-3 mdet_engine,whole sign-off run on route-8 with eco-2 swaps: setup and hold met; open slew (181 pins at SS) and clock slew (354 pins 165.5 ps),0.0007,,0.0030,,0,10275,61236
signoff-4 mdet_output,whole sign-off run on route-8 with eco-3 swaps (resizer repair to 10 ps): setup -0.8 ps; open slew at FF,-0.0008,-0.0019,0.0045,,0,8235.5,55794
signoff-5 mdet_output,whole sign-off run on route-8 with eco-4 swaps on the routed extraction: setup and hold met; open slew at FF (7 pins 327.8 ps),0.0067,,0.0045,,0,8235.5,55794
signoff-5 mdet_engine,whole sign-off run on route-8 with eco-4 swaps on the routed extraction: setup and hold met; open slew (64 pins at SS) and clock slew (354 pins 165.5 ps),0.0142,,0.0030,,0,10275,61236
top-grt-2 mdet,global route of the top on route-8's partition views (no overflow; 422.4 mm; 16 clock pins over 60 ps worst 230.7 ps at output_stage/clk_core),0.0173,,0.0079,0,,,
top-grt-3 mdet,global route of the top with repeaters on mdet_output's clock wire and SRAM clock buffers (no overflow; 423.0 mm; 0 clock pins over 60 ps worst 50.1 ps),0.0018,,0.0099,0,,,
top-route-1 mdet,detailed route of top-grt-3 on route-8's views (no violations after 46:56; 16543 MB peak; first iteration 9:41 with 15274),,,,,0,,
grt-15 mdet_engine,trial: tree built to a fanout limit of 8 with the old global route repair (13 data pins over 320 ps worst 719.0; 6 clock pins over 60 ps worst 63.7),0.0139,,0.0100,0,,,
grt-16 mdet_engine,tree built to a fanout limit of 8; slew repaired at 20% and again after timing repair (0 data pins over 320 ps worst 294.3; 6 clock pins over 60 ps worst 63.7),0.0145,,0.0098,0,,,
grt-16 mdet_output,slew repaired at 20% and again after timing repair (0 data pins over 320 ps worst 254.8; 1 clock pin at 65.1 ps),0.0041,,0.0100,0,,,
route-9 mdet_output,detailed route of grt-16 (no violations after 1:41:06; 19923 MB peak; first iteration 15:55),,,,,0,,
route-9 mdet_engine,detailed route of grt-16 (no violations after 1:53:33; 25575 MB peak; first iteration 16:41),,,,,0,,
signoff-6 mdet_engine,whole sign-off run on route-9: setup and hold met; open slew (75 pins at SS worst 369.9 ps) and clock slew (4 pins 72.6 ps),0.0110,,0.0070,,0,,55548
signoff-7 mdet_output,whole sign-off run on route-9: SIGNOFF PASS,0.0060,,0.0075,,0,,49567
top-route-2 mdet,tree route ECO and final of the top on route-9's views (no violations after 29:50 at 14 threads; 19581 MB peak),,,,,0,,
signoff-8 mdet,whole sign-off run of the top: routing DRC LVS setup hold slew clocks pass; netlist name clash blocks equiv rtl structure crossings gatesim power ir,0.0204,,0.0065,,0,,40428
grt-17 mdet_engine,global route with the load split at its end (306 nets split in the first pass; the incremental global route after it ran 58 minutes in maze routing and was stopped),,,,,,,
top-route-3 mdet,the top with a strip of rows for the llr port buffers and the channel narrowed to 1.296 um (no violations after 28:41 at 14 threads; 18689 MB peak),,,,0,0,,
signoff-9 mdet,whole sign-off run of the top: netlist checks power and IR run; fails electrical (57 slew pins at 350.6 ps; scan_out[15] port buffer) crossings equiv rtl ir (1.81% tool: one node a strap),0.0100,,0.0063,,0,,40428
top-route-4 mdet,the top with every port buffered and the load split at global route (156 nets); no violations after 21:35 at 14 threads; 19073 MB peak,,,,0,0,,
signoff-10 mdet,whole sign-off run of the top: SIGNOFF OPEN on ir (tool: one node a strap; 0.67% in check-ir-spread) and levels (mdet_engine),0.0212,,0.0062,,0,,40428
grt-18 mdet_engine,tree stage with a load split of 917 slow or wide nets; global route overflowed in 3296 gcells after 60 extra iterations (GRT-0116),0.0008,,0.0048,3296,,,
eco-6 mdet_engine,routed split of 36 slow nets on route-10 (trial outside the flow): DRT-1231 in the first iteration; stopped in the retry for memory,,,,,,,
route-10 mdet_engine,rebuilt on the repaired RTL's flow (RTL unchanged): no violations after 1:54:46 at 7 threads; 25968 MB process peak,,,,0,0,,
signoff-11 mdet_engine,whole sign-off run on route-10: SIGNOFF OPEN on slew (75 pins at 369.9 ps) and clock slew (4 pins at 72.6 ps) as signoff-6,0.0110,,0.0070,,0,,
route-10 mdet_output,repaired RTL with reset_core_n at 300 ps and the outline at 59.7%: no violations after 1:00:35 at 14 threads; 21814 MB router peak,,,,0,0,,
signoff-12 mdet_output,whole sign-off run on route-10: SIGNOFF FAIL on clock slew (9 pins at 355.9 ps) and slew (2 clock pins at 361.8 ps),0.0054,,0.0062,,0,,
top-grt-5 mdet,first top on the repaired RTL and route-10's views: reset_core_n into mdet_output -128.3 ps and rst_core_n into pclk -84.0 ps at global route (estimates),-0.0899,,0.0051,0,,,
top-grt-6 mdet,core reset's last stage clocked 157.4 ps before the mean and rst_core_n bounded from the port: no overflow; 430.5 mm (estimates),0.0108,,0.0055,0,,,
top-grt-7 mdet,tree stage again on mdet_output's route-11 views (insertion 306.4 ps for 405.2): six root buffers; no overflow (estimates),0.0154,,0.0100,0,,,
route-11 mdet_output,routed load split after the swaps: 4 clock leaves split; 12 nets rerouted in 41:26 at 14 threads; 23273 MB router peak,,,,,0,,
signoff-13 mdet_output,whole sign-off run on route-11: clocks and electrical pass; fails only on the two pending rows that no longer name a failure,0.0047,,0.0072,,0,,
signoff-14 mdet_output,whole sign-off run on route-11 with those rows removed: SIGNOFF PASS,0.0047,,0.0072,,0,,
route-11 mdet_engine,routed load split of 37 nets: DRT-1231 in the first iteration of three tries; stopped; the split is off for this level,,,,,,,
top-route-5 mdet,detailed route of top-grt-7: no violations after 33:25 at 14 threads; 18947 MB peak; routed ECO 6 hold and 6 slew swaps; split none (two nets at 312.7 and 303.5 ps under 320),,,,0,0,,
signoff-15 mdet,whole sign-off run on top-route-5: SIGNOFF OPEN only on IR (tool row; 1.81%) and levels (mdet_engine),0.0155,,0.0061,,0,,
route-12 mdet_output,slack recovery after route-11's load split: 1355 cells to slower flavours (1829 swaps in six passes; 72 stepped back); setup and hold unchanged on its extraction; chain stages +15.4 to +90.2 ps,0.0047,,0.0072,,,,
signoff-16 mdet_output,whole sign-off run on route-12: SIGNOFF PASS; 15.07 mW,0.0047,,0.0072,,0,,
top-route-6 mdet,placement to final stage with scan links from scan_link_net (no tap buffer needed); global route no overflow 430.2 mm and 183 nets split; detailed route no violations after 25:47 at 14 threads and 20776 MB; routed ECO 5 setup 20 hold 1 slew swaps,0.0058,,0.0057,0,0,,
signoff-17 mdet,whole sign-off run on top-route-6: SIGNOFF OPEN only on IR (tool row; 1.81%) and levels (mdet_engine),0.0173,,0.0057,,0,,
eco-7 mdet,flat hold repair trial on top-route-6's routed database (outside the flow's build): 58 HB1 cells ahead of 56 s2_metric pins and 2 scan port buffers; one DRT-1231 retry then no violations,,,,,0,,
top-route-7 mdet,floorplan to final stage with the partitions' fast views at the fast corner and no scan-input hold margin: 740 hold buffers at the tree; global route no overflow 424.4 mm and 169 nets split; detailed route no violations after 35:48 at 14 threads and 18880 MB; routed ECO 13 setup 14 hold 4 slew swaps; flat hold ECO off,0.0071,,0.0035,0,0,,
eco-8 mdet,flat hold repair on top-route-7's routed database at a 5 ps margin: 53 HB1 cells; two DRT-1231 retries then 163 spacing violations (not delivered),,,,,163,,
eco-9 mdet,flat hold repair on top-route-7's routed database at a 1 ps margin: 5 HB1 cells; two DRT-1231 retries then 151 spacing violations; the step stopped on its route report (not delivered),,,,,151,,
signoff-18 mdet,whole sign-off run on top-route-7: SIGNOFF OPEN only on IR (tool row; 1.81%) and levels (mdet_engine); flat hold -0.7 ps over 2 endpoints in make layout-checks,0.0236,,0.0061,,0,,
