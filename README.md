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

**The slice is not signed off.** Both partitions have final databases from route-8 and whole sign-off runs
(signoff-5, on the flow of commit dabbf21), and neither passes yet; the top has no routed database. Setup and
hold now pass at every corner in both modes in both partitions. What stays open, each in `signoff/pending` with
its figure and cause:

- mdet_engine: 64 pins over the 320 ps slew limit at SS (worst 389.0 ps); clock slew at TT 165.5 ps against 60 at
  354 of 12,088 clock pins, on the leaf nets of the selection stores' gated clocks.
- mdet_output: 7 pins over the slew limit at FF (worst 327.8 ps), loads of two placement buffers of the LLR unit;
  SS and TT pass.
- mdet (top): not routed; every sign-off item stands in `signoff/pending`. Its placement, tree and global route
  were redone on the partitions' new views (top-grt-2: no overflow, setup +17.3 ps and hold +7.9 ps on
  global-route parasitics, but 230.7 ps of slew at mdet_output's clock pin); its detailed route comes next.

Everything else that sign-off judges on the partitions passes in signoff-5: router violations, DRC in the judged
windows, LVS (the GDS's metal and vias traced to the cells' pins), IR drop (0.31% and 0.28%), port-register clock
arrival, equivalence, RTL, structure, crossings, the gate-level bench, the bench, coverage and mutants.

How the setup, hold and most slew misses closed. The routed ECO cannot add cells: every try at routing its
buffers stopped the router with DRT-1231 (eco-1). The global route stage therefore repairs slew, capacitance,
setup (to 15 ps) and hold (to 10 ps) on its own wires (grt-12, grt-13), and the routed ECO swaps threshold-voltage
flavours only, chosen on the routed extraction (eco-4): faster on the worst setup paths, slower on cells with
setup slack to spare on the worst hold paths, faster on the drivers of pins over 310 ps of slew. Both partitions
routed without violations in 1:34 (mdet_output, 19.0 GB) and 1:19 (mdet_engine, 23.4 GB) at seven threads
(route-8).

The engine's clock slew comes from the tree builder, which divides a gated net no further once a region holds 15
registers, whatever the cluster diameter, so a BUFx12 drives up to 15 registers over up to 40 x 27 um (grt-12).
Cutting those leaves after the tree removes the slew on global-route parasitics but leaves the tree unbalanced
(grt-14), and copying the gates by 20 um squares made too many clock nets to route; the leaves have to be cut
before the tree is built.

![The assembled slice, placed](runs/slice-placed.png)

The slice as placed, drawn by `make slice-picture` (`scripts/layout_image.py`): the top's database of top-cts-1 with the placed
partitions of place-10 drawn in their outlines (red frames). Top: input stage dark blue, feed and distribution units
light blue, registers teal, SRAM macros dark. mdet_engine: lanes light green, selection green, sequencer dark green.
mdet_output: completion chain yellow, chain constants orange, LLR unit purple. The top's figures rest on stand-in
views of the partitions.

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

Each figure names its run, recorded in `runs/`, and the commit it was made at. The RTL of every level from place-10 on
is the frozen RTL of commit eb2761e. Figures that rest on the SRAMs' typical-only timing view or on a partition's
stand-in view are estimates.

### Function, whole slice

| target | specification | measured | run |
|---|---|---|---|
| vector period (64-QAM) | 1,800/LANES = 225 cycles at 8 lanes | 225 cycles in every run that offers words at once | bench in the CI runs of 2d0adc7 and 2fc0d4b (`make bench`) |
| latency | the same in every run, at most period + 98 = 323 cycles | 274 cycles in all twelve runs | bench in the CI runs of 2d0adc7 and 2fc0d4b |
| testbench | every run passes | 12 of 12 runs (16 of 16 bench items) | bench in the CI runs of 2d0adc7 and 2fc0d4b |
| mutants | 85% of 30 over all modules, 70% of 20 in control | 28 of 30 and 18 of 20; the four survivors are described in the verification plan | mutants in the CI runs of 2d0adc7 and 2fc0d4b |
| coverage | 90% of lines and branches | 100% of 1,533 lines and 548 branch points, three exclusions in the LLR unit | coverage in the CI runs of 2d0adc7 and 2fc0d4b |
| planted faults of the sign-off configuration | each fails the check it plants | 15 of 15 | faults in the CI runs of 2d0adc7 and 2fc0d4b |
| final-netlist period and latency | as on the RTL | not measured on the assembled final netlist, since the top has none; each partition's final netlist passes sign-off's gate-level bench inside the slice (signoff-5) | |

### Levels

| target | specification | mdet_engine | mdet_output | mdet (top) |
|---|---|---|---|---|
| own synthesized cells | 130,000 / 110,000 / 63,000 | 59,660 cells, 12,094 flops | 57,141 cells, 9,541 flops | 43,505 cells, 7,705 flops (synth-5; partitions black-boxed) |
| signal pins | at most 1,200 a partition | 1,139 | 713 | 614 |
| outline | partitions from synthesis at no more than 60% placed; die 302.94 x 151.47 um | 113.184 x 146.880 um, 59.8% at the start, 59.3% placed (place-10) | 92.448 x 146.880 um, 60.0% at the start, 58.7% placed (place-10) | region west of x = 90.5 um: 66.5% of its rows placed on the partitions' final views, all floorplan rules passing (top-cts-2); 69.9% after the tree on stand-in views (top-cts-1); after top-cts-2's tree not measured |
| setup at SS, placement parasitics | met before routing | +0.7 ps (place-11; place-10 +0.9 ps) | +0.8 ps (place-11; place-10 +0.6 ps) | +50.0 ps (top-place-1, estimate) |
| setup and hold after the tree, placement parasitics | met at the flow's margins | +0.9 ps before hold repair, hold +10.0 ps against the 10 ps margin, 1,475 hold buffers (cts-12) | +0.05 ps, hold +10.0 ps, 870 hold buffers (cts-12) | -9.4 ps at two pri_word inputs, hold +19.5 ps at SS (top-cts-1, estimate) |
| global route | no overflow | none, 764.6 mm; with repair at global route: setup +12.9 ps, hold +9.8 ps, 6 data pins over 320 ps, 392 clock pins over 60 ps (grt-13, estimates); none after 11 extra iterations on M2 to M6, 760 mm, estimated slack -37.4 ps with the narrow pins (grt-9); -81.5 ps with the wide pins (grt-8); 6,364 gcells over with the flat design's layer adjustments (grt-7) | none, 427.3 mm; with repair at global route: setup +3.5 ps, hold +10.0 ps, no data pin over 320 ps, one clock pin at 65.1 ps (grt-13, estimates); none, 427 mm, estimated slack -53.4 ps with the narrow pins (grt-9); -106.3 ps with the wide pins (grt-7) | none, 422.4 mm, setup +17.3 ps, hold +7.9 ps, 16 clock pins over 60 ps (worst 230.7 ps at mdet_output's clock pin) on route-8's partition views (top-grt-2, estimates); none in a trial on M2 to M7, 422 mm (top-cts-1) |
| sign-off logic checks before routing | equiv, structure, crossings, rtl and gatesim pass | all pass on the cts-12 netlist, 193 gate copies proved (logic-cts-12) | all pass on the cts-12 netlist after two configuration fixes (logic-cts-12) | not run |
| detailed route in one session, 7 threads, at most 24 GB | first iteration within about 45 minutes | no violations after 1:19:14: pin access 3:29, iterations of 13:18, 15:46, 14:50 and 8:44 with 38,798, 12,626, 12,697 and 2,200 violations, then 799 and short iterations to none, 23,383 MB peak (route-8); route-7 on the previous machine took 3:15:23 at 23.8 GB | no violations after 1:33:58: pin access 3:17, iterations of 16:02, 21:28, 16:39 and 10:43 with 15,271, 2,275, 1,694 and 84 violations, then 12 and one 16:08 iteration of stubborn tiles to none, 19,039 MB peak (route-8); route-7 took 4:53:36 | not run |
| routed ECO, one scripted stage | setup, hold, slew, capacitance and fanout on the routed wires | threshold-voltage swaps chosen on the routed extraction: 9 for setup, 18 for hold, 46 for slew (eco-4); no cell added, no wire changed, since the ECO's buffer routes stopped with DRT-1231 (eco-1) | 19 for setup, 1 for hold, none for slew (no faster flavour for the 14 drivers over 310 ps) (eco-4) | not run |
| setup at SS, func / scan | met | +14.2 ps / met (signoff-5; +0.7 ps with eco-2 in signoff-3) | +6.7 ps / met (signoff-5) | not run |
| hold at FF, func and scan | met | +3.0 ps at FF, the same path as with eco-2 (signoff-5, signoff-3) | +4.5 ps (signoff-5) | not run |
| slew, capacitance, clock slew | 320 ps, Liberty's capacitance, 60 ps on clocks | 64 pins over 320 ps at SS (worst 389.0 ps), 46 at TT, 39 at FF; capacitance met; clock slew 165.5 ps at 354 of 12,088 clock pins at TT (signoff-5) | 7 pins over 320 ps at FF (worst 327.8 ps), none at SS and TT; capacitance met; clock slew met, worst 44.3 ps (signoff-5) | not run |
| DRC, LVS, router violations | clean | pass (DRC on 36 of 180 windows; 24,594 markers in 13 rules that stock blocks break too, not judged) (signoff-5) | pass (36 of 150 windows; 12,580 markers in 12 such rules) (signoff-5) | not run |
| IR drop, power at TT | IR share 1.5% a level | 0.31% VSS, 0.29% VDD; 21.66 mW (signoff-5) | 0.28% VDD and VSS; 15.12 mW (signoff-5) | not run |
| whole sign-off run | SIGNOFF PASS at every level | not signed off: slew and clock slew open (signoff-5) | not signed off: slew at FF open (signoff-5) | not run: the top has no routed database |

### Project's own checks

| target | specification | measured | run |
|---|---|---|---|
| stage slack spread in the lanes and the chain | within 100 ps | 92.9 ps at placement over 26 stages, from -9.9 ps (chain position 4, stage 2) to +83.0 ps (chain position 2, stage 4), lanes -2.8 and +26.5 ps (pass); 97.4 ps in place-10; on the flat timing of the final netlists not measured | place-11, place-10 (`make stage-slack-placed`) |
| floorplan and scan rules | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | pass on mdet_engine and mdet_output (place-10, place-11) and on the top (top-place-1, top-cts-1); chains 0 to 14 of 1,917 to 1,919 flops through both partitions' segments, chain 15 of 76 | `make LEVEL-check-floorplan` |
| flat timing, SLVT share, outline, fanout, scan shift, four-state run on the assembled final netlists | as in the specification | not run: no level has a final netlist | |

## Open items

RTL freeze: the RTL of commit eb2761e is frozen for the three-level revision. A later RTL change needs a reason from
a report, a review finding or a failing test, stated in its commit.

Closed:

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

- Neither partition is signed off (signoff-5): slew at 64 pins at SS in mdet_engine (worst 389.0 ps) and at 7 pins
  at FF in mdet_output (worst 327.8 ps), and clock slew in mdet_engine (165.5 ps against 60 at 354 pins). The slew
  misses need repair before detailed routing, since the routed ECO can only swap flavours and had no faster one
  for their drivers; the clock slew needs the selection stores' gated leaves cut before the tree is built (grt-12,
  grt-14), then a new tree and new routes.
- The routed ECO's buffers cannot be routed: in eco-1 the router stopped with DRT-1231 on register pins in both
  partitions (mdet_output in its third iteration after 2:20, mdet_engine in its first, three times, once with one free
  site beside every new cell), each try costing about as much as a full route, since its incremental iterations walk
  every tile. The cause inside the router is not known; route-4 met the same error.
- The top is not routed. Rebuilt on route-8's partition views, its tree holds both partitions' registers within
  9.0 ps of the top's mean with five root buffers, and its global route has no overflow (top-grt-2, 422.4 mm); the
  net to mdet_output's clock pin reaches it at 230.7 ps of slew and needs a buffer near the pin first. An earlier
  detailed route on top-cts-2 reached 70% of its first iteration with 7,991 violations at 14.5 GB in 21 minutes
  and was ended by the machine's shutdown. Its detailed route, ECO, final database and sign-off run remain, then
  flat timing across the levels and the final-netlist period and latency.
- mdet_engine routes close to its limits at its 60% outline: its violations stood at about 11,500 after its second
  and third iterations (mdet_output 1,646), mostly end-of-line keep-outs and shorts on M2 and M3, before they fell to
  none, and its router reached 23.8 GB, at the 24 GB that a level may take (route-7). A wider engine takes its width from the
  top's region, which is at its density rule already.
- The kernel's out-of-memory killer ended the engine's first route-7 attempt after 2:12 when a trial session took
  6.7 GB beside the two routers, which left the machine about 5 GB. Trials beside the routes now run under a memory
  cap (`scripts/eco_trial/run.sh`).
- The top's region was at 69.9% of its rows after the tree on stand-in views, against its floorplan rule's 70%, so
  repair after routing may pass it (top-cts-1); after top-cts-2's tree, with 872 hold buffers, it was not measured. The die is locked and the partitions are at the plan's 60%, so the
  rule or the top's own logic (mainly the vector context) has to give.
- mdet_engine needs more vertical tracks at 60% than the partitions' layer adjustments leave: it routes globally only
  with its own adjustments (0.25 on M3, 0.10 on M5) and with single spacing on its gated clock trees (grt-8), which
  leaves M2 and M3 at 63 to 66% for the detailed router.
- The routed ECO's extraction and sign-off's disagree: before any swap the ECO read mdet_engine at -28.4 ps of
  setup and -14.8 ps of hold where sign-off, after 8 swaps, read +0.7 and +3.0 ps, so the ECO's 18 hold swaps in
  mdet_engine were made against misses that sign-off does not see (eco-4, signoff-3, signoff-5). For mdet_output
  the two agree within about 4 ps. The cause is not known.
- find_timing_paths' path expansion stopped the tool with an assertion in Path::prevArc on mdet_output's routed
  database, so the ECO walks each worst path back by pin slacks; the walk follows the worst input at each cell and
  has not been compared with the tool's own paths.
- The flow's wire check in the swap session has been seen failing only in its first form, inside the ECO's session
  (eco-1); the copy in `flow/eco_apply_swaps.tcl` has not been run on a bad database.
- The stage slack spread holds at placement with 7.1 ps to spare (92.9 ps, place-11); routing may move it past the rule.
- The figures rest on the SRAMs' typical-only timing view, derated 10%, so they are estimates, and the top's on stand-in
  partition views as well.
- The stage stamps take blank lines of the settings files into account, so a blank line added to a section redoes the
  stages that read it (grt-8 redid the engine's floorplan, placement and tree, with the same results).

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
| `make views` | every level's abstract LEF, Liberty at SS, TT and FF, GDS, netlist and SPEF, the top's SDC of both modes, and the check that none is missing or empty (run on both partitions from their eco-1 final databases; the top's not yet) |
| `make slice-picture` | the picture above, from the final databases unless `PICTURE_TOP_STAGE` and `PICTURE_BLOCK_STAGE` name other stages |
| `make signoff` | both partitions to their views and whole sign-off runs, then the top, then the project's own checks and their planted faults; it takes hours and stays out of CI, and has not yet been run whole; its partition steps were run one by one for signoff-2 |
| `python3 model/gen_cases.py` | writes the test cases from the reference model |

A stage of the flow is redone when the content of its inputs changes: its input files, and the lines of each settings
file above the first section and in the sections named for the stage.
