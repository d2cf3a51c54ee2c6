# Dulcimer-MDET detector slice

Dulcimer-MDET is one soft-output MIMO detector slice for a Wi-Fi access-point baseband. It detects four spatial
streams (QPSK, 16-QAM or 64-QAM), taken as eight real layers, against the sorted triangular channel factor that the
channel processor supplies. It keeps four paths into and out of each symbol node per layer, completes each path by
interference cancellation, and forms 6-bit extrinsic max-log LLRs in stream order. It has eight metric lanes and one
completion chain, so it takes one 64-QAM vector every 225 cycles at 1.0 GHz.

The slice is an ASAP7 hard macro built with OpenROAD-flow-scripts and the hooks in `flow/`, in three levels placed
west to east: the top `mdet` (input stage with the four SRAM macros, registers, feed and distribution units) and the
hardened partitions `mdet_engine` (sequencer, metric lanes, best-four selection) and `mdet_output` (chain constants,
completion chain, LLR unit). Every path between levels runs from a register to a register.

**The slice is not signed off.** The RTL is that of commit c023a85. Flow of commit 93ee51b: the scan stitch and
the clock-order reordering keep every flop within 24 sinks (`flow/scan_fanout.tcl`), and the routed ECO ends with
a slack recovery after its load split (`flow/eco_recover.tcl`, set for mdet_output).

- mdet_output: SIGNOFF PASS (signoff-16 on route-12: route-10's detailed route, route-11's routed ECO and load
  split, route-12's recovery of 1,355 cells to slower flavours). Setup +4.7 ps at SS, hold +7.2 ps at FF, worst data
  slew 291.6 ps at SS, clock slew 51.1 ps at TT, 15.07 mW, IR 0.36%.
- mdet_engine: SIGNOFF OPEN (signoff-11 on route-10). Setup +11.0 ps at SS, hold +7.0 ps at FF, DRC, LVS, IR and
  the rest pass; open under `signoff/pending` are slew (75 pins over 320 ps at SS, worst 369.9 ps, in the selection)
  and clock slew (4 of 12,088 clock pins at 72.6 ps against 60). Its router took 25.97 GB in route-10 against the
  24 GB a level may take.
- mdet (top): SIGNOFF OPEN (signoff-17 on top-route-6), open only on IR, a pending row starting with 'tool:', and
  on the partitions' runs (mdet_engine). Setup +17.3 ps at SS, hold +5.7 ps at FF, worst slew 306.9 ps, clock slew
  26.7 ps, port registers within 23.8 ps of the mean, equivalence, RTL, crossings, the gate-level bench, DRC, LVS
  and all 19 planted faults pass. Sign-off gives each partition's whole current to one node a strap and reads 1.81%
  against 1.5%; `make check-ir-spread` reads 0.69% with the current along the straps.
- The project's layout checks after signoff-17 pass flop fanout (23 at most), the stage slack spread (79.3 ps), SLVT
  share and the IR stand-in, and miss flat hold (-17.3 ps over 197 top input-port endpoints) and the starting
  utilization (57.8%), both under pending rows.

mdet_engine's slew misses sit on thirteen selection nets, twelve of them placement buffers driving 18 inputs over 65
to 70 um, whose routed slew came out up to 1.7 times the global route's estimate (runs/grt-17.rst). A load split
after global route stalled the engine's incremental global route (grt-17), a split at the tree stage on placement
estimates took 917 nets and overflowed global route (grt-18), and the split on the routed database stops the router
with DRT-1231 on registers it has not touched (eco-6, route-11). The same split runs at the end of the top's global
route, where it split 183 nets in top-route-6.

![The assembled slice, routed](runs/slice-routed.png)

The routed slice, drawn by `make slice-picture` (`scripts/layout_image.py`) from the final databases of top-route-6,
mdet_engine's route-10 and mdet_output's route-12: the top's cells with each partition's own cells drawn in its outline (red frames). Top: input stage dark blue,
feed and distribution units light blue, registers teal, SRAM macros dark. mdet_engine: lanes light green, selection
green, sequencer dark green. mdet_output: completion chain yellow, chain constants orange, LLR unit purple.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | number formats and arithmetic, units and levels, buses between levels, schedule, stages, size, clocks and resets, floorplan, RTL freeze |
| `doc/interface.rst` | ports, word layouts, transfers, registers and resets as seen at the pins, and the outcome wherever requests meet on one resource |
| `doc/integration.rst` | the hard macro as the chip sees it: outline, generated pin tables of every level, clocks, port budgets, supply straps, scan chains, what the chip provides |
| `doc/design_review.rst` | review findings R1 to R15, their fixes and the tests and runs that cover them |
| `doc/verification.rst` | the reference model and its use, the testbench and its runs, the required reset tests, mutants, coverage, planted faults, cases that no run reaches |
| `runs/` | one row per run in `runs/runs.csv` and a record of each run that decided something; `runs/signoff.csv` holds the figures of the last whole sign-off run, written by `signoff run --record` |

## Targets and results

Each figure names its run, recorded in `runs/`, and the commit it was made at. The RTL of runs place-10 to top-route-4
is that of commit eb2761e; route-10, route-11, top-grt-5 to top-grt-7, top-route-5 and signoff-11 to signoff-15 are
built from commit c023a85. Figures that rest on the SRAMs' typical-only timing view or on a partition's
stand-in view are estimates.

### Function, whole slice

| target | specification | measured | run |
|---|---|---|---|
| vector period (64-QAM) | 1,800/LANES = 225 cycles at 8 lanes | 225 cycles in every run that offers words at once | bench in the CI runs of 2d0adc7 and 2fc0d4b (`make bench`) |
| latency | the same in every run, at most period + 98 = 323 cycles | 274 cycles in all twelve runs | bench in the CI runs of 2d0adc7 and 2fc0d4b |
| testbench | every run passes | 12 of 12 runs (16 of 16 bench items) | bench in the CI runs of 2d0adc7 and 2fc0d4b |
| mutants | 85% of 30 over all modules, 70% of 20 in control | 28 of 30 and 18 of 20; the four survivors are described in the verification plan | mutants in the CI runs of 2d0adc7 and 2fc0d4b, and on the RTL of c023a85 with the same survivors |
| coverage | 90% of lines and branches | 100% of 1,533 lines and 548 branch points, three exclusions in the LLR unit; passes on the RTL of c023a85 | coverage in the CI runs of 2d0adc7 and 2fc0d4b; `signoff run --only coverage` at c023a85 |
| planted faults of the sign-off configuration | each fails the check it plants | 19 of 19, four of them on the crossings | signoff-15 (whole run of the top); `signoff run --only faults` at 73aaf2e; 15 of 15 in the CI runs of 2d0adc7 and 2fc0d4b |
| final-netlist period and latency | as on the RTL | 225 and 274 cycles in the workload, qpsk, qam16 and pass2 runs on the final netlists of top-route-6 with route-10 and route-12 (pass) | `make sim-checks` after top-route-6 |

### Levels

| target | specification | mdet_engine | mdet_output | mdet (top) |
|---|---|---|---|---|
| own synthesized cells | 130,000 / 110,000 / 63,000 | 59,660 cells, 12,094 flops | 57,141 cells, 9,541 flops | 43,791 cells, 7,705 flops (partitions black-boxed; the repaired RTL); 43,505 in synth-5 |
| signal pins | at most 1,200 a partition | 1,139 | 713 | 614 |
| outline | partitions from synthesis at no more than 60% placed; die 302.94 x 151.47 um | 113.184 x 146.880 um, 59.8% at the start, 59.3% placed (place-10) | 92.880 x 146.880 um, 59.5% of the core at the start, drawn at 59.7% since the repaired RTL lost two flops (route-10); 60.0% in place-10 | region west of x = 90.5 um; mdet_output 2.916 um short of the core's east edge, a strip of rows for the llr port buffers, and a 1.296 um channel without rows; 91.7% of the core placed with the partitions and SRAMs (signoff-15); floorplan and scan rules pass (top-route-5) |
| setup at SS, placement parasitics | met before routing | +0.7 ps (place-11; place-10 +0.9 ps) | +0.8 ps (place-11; place-10 +0.6 ps) | not measured at placement; +15.5 ps / +332.0 ps at sign-off (signoff-15) |
| setup and hold after the tree, placement parasitics | met at the flow's margins | +0.9 ps before hold repair, hold +10.0 ps against the 10 ps margin, 1,475 hold buffers (cts-12) | +0.05 ps, hold +10.0 ps, 870 hold buffers (cts-12) | +1.6 ps after two endpoints repaired, hold +10.0 ps against the 10 ps margin, 1,051 hold buffers; six root buffers, partitions within 12.3 ps of the top's mean, the reset's last stage 163.7 ps before it (top-grt-7 tree) |
| global route | no overflow | none, 788.8 mm, with the tree built to a fanout limit of 8 and slew repaired at 20% and again after timing repair: setup +14.5 ps, hold +9.8 ps, no data pin over 320 ps, 6 clock pins over 60 ps (grt-16, estimates); none, 764.6 mm; with repair at global route: setup +12.9 ps, hold +9.8 ps, 6 data pins over 320 ps, 392 clock pins over 60 ps (grt-13, estimates); none after 11 extra iterations on M2 to M6, 760 mm, estimated slack -37.4 ps with the narrow pins (grt-9); -81.5 ps with the wide pins (grt-8); 6,364 gcells over with the flat design's layer adjustments (grt-7) | none after 10 extra iterations, setup met at every endpoint after repair from -77.4 ps (route-10); none, 427.3 mm, slew repaired at 20% and again after timing repair: setup +4.1 ps, hold +10.0 ps, no data pin over 320 ps (worst 254.8 ps), one clock pin at 65.1 ps (grt-16, estimates); with repair at 10%: setup +3.5 ps, no data pin over 320 ps (worst 281.7 ps) (grt-13); none, 427 mm, estimated slack -53.4 ps with the narrow pins (grt-9); -106.3 ps with the wide pins (grt-7) | none, 430.4 mm, then the load split of 142 nets: setup +15.4 ps, hold +10.0 ps (top-grt-7, estimates); with the reset's last stage on the balanced tree, reset_core_n into mdet_output -128.3 ps (top-grt-5) |
| sign-off logic checks before routing | equiv, structure, crossings, rtl and gatesim pass | all pass on the cts-12 netlist, 193 gate copies proved (logic-cts-12) | all pass on the cts-12 netlist after two configuration fixes (logic-cts-12) | not run before routing; after routing equiv, RTL, structure, crossings and gatesim pass (signoff-15) |
| detailed route in one session, 7 threads, at most 24 GB | first iteration within about 45 minutes | no violations after 1:54:46: pin access 4:15, first iteration 15:39 with 44,519 violations, 25,968 MB peak, over the 24 GB (route-10); the same in route-9, 1:53:33 and 25,575 MB; route-8 on grt-13: no violations after 1:19:14: pin access 3:29, iterations of 13:18, 15:46, 14:50 and 8:44 with 38,798, 12,626, 12,697 and 2,200 violations, then 799 and short iterations to none, 23,383 MB peak (route-8); route-7 on the previous machine took 3:15:23 at 23.8 GB | no violations after 1:00:35 at fourteen threads: pin access 1:48, first iteration 9:06 with 15,921 violations, 21,814 MB router peak (route-10); no violations after 1:41:06: pin access 4:13, first iteration 15:55 with 14,919 violations, 19,923 MB peak (route-9); route-8: no violations after 1:33:58: pin access 3:17, iterations of 16:02, 21:28, 16:39 and 10:43 with 15,271, 2,275, 1,694 and 84 violations, then 12 and one 16:08 iteration of stubborn tiles to none, 19,039 MB peak (route-8); route-7 took 4:53:36 | no violations after 25:47 at fourteen threads: pin access 1:49, first iteration 5:23 with 16,039 violations, 20,776 MB peak (top-route-6) |
| routed ECO, one scripted stage | setup, hold, slew, capacitance and fanout on the routed wires | threshold-voltage swaps chosen on the routed extraction: 1 for setup, 8 for hold (to 6 ps), 24 for slew (route-10, route-11, eco-5); the routed load split of 34 data nets and 3 clock leaves stopped with DRT-1231 in three tries and is off (route-11); 9, 18 and 46 on route-8 (eco-4); no cell added, no wire changed, since the ECO's buffer routes stopped with DRT-1231 (eco-1) | 11 for setup, 1 for hold, none for slew, then the routed load split of 4 clock leaves over 55 ps at TT, 12 nets routed again in 41:26 at fourteen threads, 23.3 GB (route-11); then the slack recovery of 1,355 cells (route-12); before the split, no data pin over 310 ps (route-10); 6 for setup, 3 for hold, none for slew (eco-5); 19, 1 and none on route-8 (eco-4) | 20 slower flavours for hold, 5 faster for setup and 1 for slew; the routed load split found no net over its limits (top-route-6) |
| setup at SS, func / scan | met | +11.0 ps / +5.73 ns (signoff-11 on route-10) | +4.7 ps / +5.35 ns (signoff-16 on route-12) | +17.3 ps / +313.9 ps (signoff-17) |
| hold at FF, func and scan | met | +7.0 ps, +13.2 ps at SS (signoff-11) | +7.2 ps (signoff-16) | +5.7 ps, +24.2 ps at SS (signoff-17) |
| slew, capacitance, clock slew | 320 ps, Liberty's capacitance, 60 ps on clocks | 75 pins over 320 ps at SS (worst 369.9 ps), 40 at TT, 33 at FF; capacitance met; clock slew 72.6 ps at 4 of 12,088 clock pins at TT (signoff-11) | met: worst 291.6 ps at SS, capacitance met, clock slew 51.1 ps at TT (signoff-16) | met: worst 306.9 ps at SS; capacitance met; clock slew 26.7 ps; port registers within 23.8 ps of the mean; every port buffered (signoff-17) |
| DRC, LVS, router violations | clean | pass (signoff-11) | pass (signoff-16) | pass (signoff-17) |
| IR drop, power at TT | IR share 1.5% a level | 0.26% VSS, 0.25% VDD; 24.33 mW (signoff-11) | 0.36%; 15.07 mW (signoff-16) | open under a 'tool:' row: 1.81% VDD, 1.73% VSS with each partition's current on one node a strap (signoff-17); 0.69% with it along the straps (`make check-ir-spread`); 67.71 mW with the partitions (signoff-17) |
| whole sign-off run | SIGNOFF PASS at every level | not signed off: SIGNOFF OPEN, slew and clock slew under pending rows (signoff-11 on route-10, commit 4d250cc) | SIGNOFF PASS (signoff-16 on route-12, flow of commit 93ee51b) | not signed off: SIGNOFF OPEN (signoff-17 on top-route-6, flow of commit 93ee51b), open IR (tool) and levels (mdet_engine); every other check passes, the 19 planted faults among them |

### Project's own checks

The checks of the assembled slice below ran on the repaired RTL: top-route-6 with mdet_engine's route-10 and
mdet_output's route-12, after signoff-17 (flow of commit 93ee51b), unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| stage slack spread in the lanes and the chain | within 100 ps | 79.3 ps over 26 stages on the flat timing of the final netlists, from +11.0 ps (lane stage 1) to +90.2 ps (chain position 1, stage 1) (pass) | `make layout-checks` after signoff-17 |
| flat timing across the levels | met, every endpoint constrained | fails: setup +4.7 ps at SS and +359.2 ps in scan (pass), hold -17.3 ps at FF over 197 endpoints in both modes, the top's input-port paths into pri_word and entry_data registers, where the top's own sign-off passes hold; every endpoint constrained and every net extracted | `make layout-checks` after signoff-17 |
| SLVT share | at most 32% | 18.0% of 167,013 cells over the three levels (pass) | `make layout-checks` after signoff-17 |
| starting utilization against the locked outline | 54% within 2 points | fails: 57.8% of the locked die's core, which synth-2's smaller netlists filled to 54% | `make layout-checks` after signoff-17 |
| flop fanout | at most 24 | 23 at most, at mdet_engine's select/top_y[27] (pass) | `make layout-checks` after signoff-17 |
| IR drop of the top with the partitions' current along their straps, standing in for sign-off's IR | the top's 1.5% | 0.69% on VDD (4.85 mV) and 0.67% on VSS (pass); sign-off, which puts each partition's current on one node a strap, reads 1.81% and 1.73% | `make check-ir-spread` after signoff-17 |
| floorplan and scan rules | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | pass on mdet_engine and mdet_output (place-10, place-11) and on the top of top-route-5; its planted fault, a chain ending on core_reset_sync/stage1, is named since commit 75b021d | `make LEVEL-check-floorplan`, `make check-floorplan-sync-fault` |
| scan shift, four-state run, final-netlist bench | every chain, no unknown control output, period and latency | pass: 16 chains shift 4,116 cycles with the databases' lengths and inversions; no control output unknown after 400 clk_core and 40 pclk edges; workload, qpsk, qam16 and pass2 at a period of 225 and a latency of 274 cycles | `make sim-checks` after top-route-6 |
| Liberty views against flat timing, per corner | within 5 ps, pin by pin | fails: setup and hold agree to 0.0 ps and the latest clock-to-output to 2.8 ps in both partitions at SS, TT and FF; the earliest clock-to-output is up to 22.5 ps (mdet_engine, route-10) and 29.7 ps (mdet_output, route-11) late at SS; mdet_output's unread dist_data[255] is untimed in both, as the check now requires of an unread input | `make LEVEL-check-view-timing` on route-10 (mdet_engine, commit df173c2) and route-11 (mdet_output, commit c6a7169) |
| synchronizers resolving a cycle apart, handshake words held | every run passes | 8 runs pass with 1,013 changes taken one edge late; on the RTL before commit c023a85 every pulses seed fails and the snapshot assertion fires | `make check-crossings` at c023a85 |

## Open items

RTL freeze: the RTL of commit c023a85 is frozen for the three-level revision; it repairs two crossings of the RTL of
commit eb2761e, from which the runs up to top-route-4 are built. A later RTL change needs a reason from
a report, a review finding or a failing test, stated in its commit.

Closed:

- Flop fanout and the stage slack spread meet the specification on the slice (make layout-checks after
  signoff-17). Every scan link leaves its flop through `scan_link_net`, which hands it to a tap buffer where the
  flop already drives 24 sinks. Chain position 1, stage 1 of mdet_output had gained 82.7 ps in global route's repair
  and 45.3 ps more on the routed wires (runs/route-12.rst); the routed ECO's slack recovery gives register paths over
  80 ps slower flavours and keeps them above 80 ps.
- mdet_output signs off on the repaired RTL: SIGNOFF PASS in a whole run (signoff-16 on route-12, as signoff-14 on route-11). Its clock slew
  miss was one clock leaf that global route had led 210 um round the LLR region; the routed ECO now ends with a
  routed load split (`flow/eco_split.tcl`), which gave that leaf's far registers a copy of its buffer and routed the
  12 changed nets clean in 41:26.
- One synchronizer of rst_core_n in clk_core resets all three levels at the same edge, and no reset reloads the
  status snapshot while pclk may capture it (commit c023a85). The testbench's pulses run and `make check-crossings`
  (every synchronizer taking a change near an edge one edge late at random, and assertions on both handshake words)
  fail on the RTL before the repair and pass after it, and four planted faults cover them.
- The views are written from SDCs without drivers: mdet_engine's setup and hold arcs now agree with its flat timing
  to 0.0 ps at every corner, where the driving cell had put up to 13.4 ps into them (`make
  mdet_engine-check-view-timing`, route-10), and mdet_output's alike.
- mdet_output signed off on the RTL before the repair (signoff-7), after global route repaired slew with a 20% margin
  and again after its timing repair (grt-16).
- The top signs off in everything of its own on the repaired RTL (signoff-17 on top-route-6, SIGNOFF OPEN only on IR
  and the partitions' runs): setup +15.5 ps and hold +6.1 ps, slew, clocks, every port buffered, equivalence, RTL,
  structure, crossings, the final netlist's gate-level bench, power, routing, DRC, LVS and the 19 planted faults. It
  routes without violations in 33:25 at fourteen threads. The core reset synchronizer's last stage hangs on a buffer
  of its own 150 ps before the top's mean (`flow/top_cts_repair.tcl`), and `constraints/func.sdc` bounds rst_core_n
  into pclk from its port; without them reset_core_n into mdet_output missed by 128.3 ps and that bound by 84.0 ps
  at global route (top-grt-5). The llr ports' buffers stand in a strip of rows east of mdet_output; each scan port
  has a buffer of its own; the top's global route ends with the load split of `flow/grt_slew_split.tcl`.
- The final netlists of all three levels pass scan shift (16 chains, 4,116 cycles), the four-state run and the
  workload, qpsk, qam16 and pass2 runs at 225 and 274 cycles (`make sim-checks` after top-route-6).
- The views are written each corner in a session of its own: the top's from top-route-6, mdet_engine's from route-10
  and mdet_output's from route-12 (`make LEVEL=mdet check-views`: 23 views present).
- The floorplan check names a chain that ends on a synchronizer's first stage behind the scan port's own buffer, and
  its planted fault (`make check-floorplan-sync-fault`) is laid through both partitions' segments (commit 75b021d).

- Setup and hold on routed wires in both partitions at every corner in both modes (signoff-5): the global route
  stage repairs slew, capacitance, setup and hold on its own wires (grt-12, grt-13), and the routed ECO swaps
  flavours chosen on the routed extraction (eco-4). The slew misses fell from 1,157 to 64 pins at SS in
  mdet_engine and from 179 to none at SS in mdet_output, and mdet_engine's capacitance miss is gone.
- Both partitions detail-route side by side within a session: 1:34 and 1:19 at seven threads, first iterations of
  16 and 13 minutes, 19.0 and 23.4 GB (route-8).
- The three-level RTL with registered partition boundaries, narrow buses, the engine's feed-through of the
  distribution bus and assertions on every context copy and on the bus; the lane and chain stages re-cut, with the
  lanes in two stages, so that every stage's setup slack lies within 97.4 ps of every other's at placement.
- A core reset alone keeps the port enables of CTRL (review row R15, found by a simulation against the interface
  description): a port disabled through CTRL no longer turns ready for up to 18 cycles after a core reset.
- The testbench follows the interface description's reset edges and covers each reset alone in mid-traffic, an
  access in the first cycle after each reset, a disabled port across a core reset, a core reset during the
  distribution transfer and an ERROR write during a core reset.
- Per-level synthesis from each level's own files, partition outlines at 60%, facing pins of the two partitions on
  shared tracks, per-region copies of wide clock gates, the engine's global route without overflow, the top's
  floorplan, grid, scan splice, placement and clock tree on stand-in views.
- Partition pins at their layers' minimum width: route-5's M4 spacing markers at the 0.048 um pins did not come back
  in mdet_output's route-7, which had 92 violations after four iterations where route-5 had 2,517 after three.
- The routed ECO runs on a routed database: with the global routes loaded from the stored guides, setup repair no
  longer stops with RSZ-0074, and a small routed trial block's hold went from -22.9 to +8.7 ps with its changed nets
  routed clean (eco-trial-1, `scripts/eco_trial/run.sh`).
- Both partitions routed without violations (route-7), went through fill and the final stage, and have their views
  (abstract LEF, Liberty at SS, TT and FF each written in a session of its own, GDS, netlist, SPEF; `make LEVEL-views`,
  check-views passing) and whole sign-off runs (signoff-2), in which DRC, LVS, router violations, IR drop, power,
  equivalence, RTL, structure, crossings, the gate-level bench and mutants pass.
- The routed ECO repairs setup by threshold-voltage swaps without touching a wire, with checks that every cell kept
  its place, size and pin shapes and every net its pins and wire entries; the swaps are applied in a session without
  a router, since the resizer's global-route updates took the wires off the swapped cells' nets and left 402 nets of
  mdet_output open in a first sign-off run (eco-1).
- CI runs its four parts side by side within eight threads. From a clean clone with an empty HOME it passed in 24:46
  at 2d0adc7 and in 29:52 at 2fc0d4b, with flow runs sharing the machine, in place of 79 minutes one part after another.

Open:

- The views' earliest clock-to-output: write_timing_model writes one clock-to-output table a pin, from the latest
  arrival, and the top's hold takes it for the earliest too. mdet_engine's views read up to 22.5 ps late at SS and
  11.7 ps at FF against its flat timing, mdet_output's up to 29.7 ps at SS and 14.9 ps at FF (`make
  LEVEL-check-view-timing`, a row in `signoff/pending`); the flat timing across the levels times those paths.
- IR drop at the top: sign-off gives each hardened partition's whole current to one node of each of its supply-pin
  straps, on the partition's centre line (shown by write_pg_spice), and reads 1.81% on VDD and 1.73% on VSS at
  mdet_output's centre against the top's 1.5% (signoff-9, signoff-10, and signoff-15 with signoff 1.6d). This is a
  pending row whose reason starts with 'tool:'. The project's `make check-ir-spread` stands in: the same analysis with
  the blocks' supply pins cut into 5.4 um pieces reads 0.67% on VDD and 0.66% on VSS (after signoff-15), and with the
  pins whole it gives the tool's figures.
- Flat timing across the levels misses hold by up to 17.3 ps at FF over 197 endpoints, pri_valid into the
  pri_word registers and the west data ports into entry_data, where the top's own sign-off passes hold at +5.7 ps
  (make layout-checks after signoff-17; a row in `signoff/pending`). The flat session counts the input budgets from
  the mean clock arrival over every register, the partitions' too (228.5 ps at FF), 74 ps before these registers'
  clock.
- The sign-off comparison holds mdet_engine's scan_in pins at 0 with scan_en (`[[inserted]]`), because the chains
  reach them from the top's tails while the RTL ties them to the scan_in ports. Wiring the partition segments ahead
  of the top's flops instead would keep the RTL's connection but needs 15 wires back west over mdet_engine, which
  overflowed M6 north of the partitions (top-route-4, first try).
- mdet_engine: 75 slew pins at SS (worst 369.9 ps) and 4 clock pins at 72.6 ps (signoff-11, as signoff-6), after
  six repairs (grt-13, eco-4, grt-16, grt-17, grt-18, route-11): a load split after global route stalled the
  engine's incremental global route, one at the tree stage took 917 nets and overflowed global route, and the routed
  load split of its 34 slow nets and 3 clock leaves stopped the router with DRT-1231 in three tries, each on pins of
  registers it had not touched (route-11); the split is off for this level. Its router took 25.97 GB in route-10,
  over the 24 GB a level may take.
- The starting utilization of the whole slice is 57.8% against the outline's 54% within 2 points (make
  layout-checks after signoff-15). The die was sized at synth-2, whose 24,280 um2 of cells and SRAMs gave 54%; the
  three levels' netlists that meet 1 GHz hold about 26,000 um2 at synthesis. The die is locked, so the figure stays
  until the synthesized area falls by 7% (a row in `signoff/pending`).
- The router of an ECO on a routed database stops with DRT-1231 on register pins that the ECO did not touch: in
  both partitions in eco-1, and in mdet_engine in eco-6 and in each of route-11's three tries. The retry strips the
  named pins' nets, and in mdet_engine each retry met another such pin. mdet_output's routed load split routed clean
  without it (route-11). The cause inside the router is not known.
- The routed ECO's extraction reads mdet_engine about 29 ps worse in setup and 18 ps worse in hold than sign-off's
  (eco-4, eco-5); the cause is not known. For mdet_output the two agree within about 4 ps.
- find_timing_paths' path expansion stopped the tool with an assertion in Path::prevArc on mdet_output's routed
  database, so the ECO walks each worst path back by pin slacks; that walk has not been compared with the tool's paths.
- The flow's wire check in the swap session has been seen failing only in its first form (eco-1); the copy in
  `flow/eco_apply_swaps.tcl` has not been run on a bad database.
- The layout and simulation checks ran on this build after signoff-15 (`make layout-checks`, `make sim-checks`), and
  check-floorplan-sync-fault with them; their other planted faults (`make layout-faults`, `make sim-faults`, `make
  LEVEL=mdet check-views-fault`) last ran after signoff-10, every fault caught. `make signoff` has not been run as one
  command; CI covers the early checks.
- The figures rest on the SRAMs' typical-only timing view, derated 10%, so they are estimates.
- The stage stamps take blank lines of the settings files into account, so a blank line added to a section redoes the
  stages that read it.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as
signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog and
Python 3 with pytest and NumPy.

| command | what it does |
|---|---|
| `make -k -j6 ci NUM_CORES=3` | the test command (`.ci/run`): bench, mutants and coverage, the model's tests, mdet_engine through placement with its floorplan check and its planted fault, the early sign-off of every level (mdet_engine's placed database, the others' synthesized netlists) and the planted faults, in four parts side by side within 8 threads |
| `make bench` | `signoff run signoff/mdet.toml --only lock,design,bench` |
| `make LEVEL-synth`, `LEVEL-place`, `LEVEL-cts`, `LEVEL-grt`, `LEVEL-route`, `LEVEL-final` | one level's stages in `build/flow` (LEVEL is mdet_engine, mdet_output or mdet); the top reads the partitions' views from `build/views` |
| `make LEVEL-grt-slew` | slew, setup and hold of a level's global route on its own parasitics (`scripts/grt_slew.tcl`), to judge a tree-stage change before detailed routing; estimates, not sign-off's |
| `make LEVEL-check-floorplan`, `make check-floorplan-all` | the floorplan and scan rules of a placed level |
| `make stage-slack-placed` | the stage slack spread over both placed partitions |
| `make views` | every level's abstract LEF, Liberty at SS, TT and FF, GDS, netlist and SPEF, the top's SDC of both modes, and the check that none is missing or empty (run on all three levels: mdet_engine's of route-10, mdet_output's of route-11, the top's of top-route-5) |
| `make LEVEL-check-view-timing` | a partition's Liberty views at SS, TT and FF against the flat timing of its own netlist and SPEF, pin by pin (`scripts/views/view_timing.tcl`), within 5 ps |
| `make LEVEL-check-view-timing-fault` | the same check on a copy of the slow view with one clock-to-output arc 20 ps late, which it must name |
| `make layout-checks`, `make layout-faults` | the project's checks of the assembled slice after sign-off (flat timing in both modes, SLVT share, starting utilization, flop fanout, stage slack spread, `check-ir-spread`), and their planted faults |
| `make sim-checks`, `make sim-faults` | scan shift, the four-state run and the testbench's workload, qpsk, qam16 and pass2 runs on the final netlists of the three levels, and their planted faults |
| `make check-crossings` | the testbench on the RTL with every synchronizer taking a change near a clock edge one edge late at random, and assertions on the two handshake words (`tb/mdet_crossings.sv`); part of CI |
| `make slice-picture` | the picture above, from the final databases unless `PICTURE_TOP_STAGE` and `PICTURE_BLOCK_STAGE` name other stages |
| `make signoff` | both partitions to their views and whole sign-off runs, then the top, then the project's own checks and their planted faults; it takes hours and stays out of CI, and has not yet been run whole; its partition steps were run one by one for signoff-2 |
| `python3 model/gen_cases.py` | writes the test cases from the reference model |

A stage of the flow is redone when the content of its inputs changes: its input files, and the lines of each settings
file above the first section and in the sections named for the stage.
