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

**The slice is not signed off.** No level of the three-level slice has a final database or has been run
through the sign-off tool whole, so no level is signed off and every sign-off item of every level stands in
`signoff/pending`. What was reached:

- mdet_engine and mdet_output are placed at 60%, have their clock trees with setup and hold met at the flow's margins
  (mdet_output 0.2 ps short in cts-13), and route globally without overflow (grt-9). Their stage slack spread is
  92.9 ps at placement, inside the 100 ps rule (place-11, with the pins drawn at minimum width; 97.4 ps in place-10).
- mdet_output's detailed route (route-7, seven threads) ended with no violations after 4:53:36: 37 minutes for its
  first iteration (14,986 violations) at a 19.6 GB peak, 92 violations after the fourth, then one-thread iterations
  of 14 minutes to 1:10 for the last few. With the pins at minimum width, route-5's M4 spacing markers did not come
  back. Its routed ECO found setup at -68.1 ps and hold at +1.7 ps on the routed wires' extraction and repaired them in
  the resizer's own figures, but its detailed route went over the whole partition again, much as the first route
  had, and had not ended at this commit, so mdet_output has no final database or sign-off run yet.
- mdet_engine's detailed route (route-7) ended with no violations after 3:15:23 (router 3:00:59): 30 minutes for its
  first iteration (37,254 violations), about 11,500 over its second and third, then 1,815, 618, 200, 168, 133 and 49
  in the fourth to ninth and none after its tile iterations. Its memory reached 23.8 GB, at the 24 GB that a level may
  take. Its routed ECO started at this commit.
- The routed ECO (`flow/routed_eco.tcl`) stopped in setup repair with RSZ-0074 on a routed database; it now loads the
  global routes from the stored guides, and on a small routed trial block it took hold from -22.9 to +8.7 ps and
  routed its changes clean (eco-trial-1). No partition's ECO has finished yet.
- The top is floorplanned, placed and has its tree, but only on stand-in views of the partitions written from their
  placed and clock-tree databases (top-place-1, top-cts-1). Its region is at 69.9% of its rows after the tree, at the
  limit of its floorplan rule.

The causes are time and density. At 60% the partitions' detailed routes take three to five hours each at seven
threads, most of mdet_output's in its last one-thread iterations, so a route, its ECO and a sign-off run do not fit in
one working session. The die is locked, and the partitions cannot grow without pushing the
top's own logic and SRAMs past its density rule.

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
| final-netlist period and latency | as on the RTL | not measured: no level has a final netlist yet | |

### Levels

| target | specification | mdet_engine | mdet_output | mdet (top) |
|---|---|---|---|---|
| own synthesized cells | 130,000 / 110,000 / 63,000 | 59,660 cells, 12,094 flops | 57,141 cells, 9,541 flops | 43,505 cells, 7,705 flops (synth-5; partitions black-boxed) |
| signal pins | at most 1,200 a partition | 1,139 | 713 | 614 |
| outline | partitions from synthesis at no more than 60% placed; die 302.94 x 151.47 um | 113.184 x 146.880 um, 59.8% at the start, 59.3% placed (place-10) | 92.448 x 146.880 um, 60.0% at the start, 58.7% placed (place-10) | region west of x = 90.5 um: 66.5% of its rows placed, 69.9% after the tree (top-place-1, top-cts-1, stand-in views) |
| setup at SS, placement parasitics | met before routing | +0.7 ps (place-11; place-10 +0.9 ps) | +0.8 ps (place-11; place-10 +0.6 ps) | +50.0 ps (top-place-1, estimate) |
| setup and hold after the tree, placement parasitics | met at the flow's margins | +0.9 ps before hold repair, hold +10.0 ps against the 10 ps margin, 1,475 hold buffers (cts-12) | +0.05 ps, hold +10.0 ps, 870 hold buffers (cts-12) | -9.4 ps at two pri_word inputs, hold +19.5 ps at SS (top-cts-1, estimate) |
| global route | no overflow | none after 11 extra iterations on M2 to M6, 760 mm, estimated slack -37.4 ps with the narrow pins (grt-9); -81.5 ps with the wide pins (grt-8); 6,364 gcells over with the flat design's layer adjustments (grt-7) | none, 427 mm, estimated slack -53.4 ps with the narrow pins (grt-9); -106.3 ps with the wide pins (grt-7) | none in a trial on M2 to M7, 422 mm (top-cts-1, estimate) |
| sign-off logic checks before routing | equiv, structure, crossings, rtl and gatesim pass | all pass on the cts-12 netlist, 193 gate copies proved (logic-cts-12) | all pass on the cts-12 netlist after two configuration fixes (logic-cts-12) | not run |
| detailed route in one session, 7 threads, at most 24 GB | first iteration within about 45 minutes | no violations after 3:15:23: pin access 10:56, iterations of 31:09, 45:32, 40:25 and 22:47 with 37,254, 11,497, 11,888 and 1,815 violations, then 618, 200, 168, 133, 49 and tile iterations to none, 23.8 GB peak (route-7); a first attempt was ended by the kernel at 23.96 GB when a trial session beside it took 6.7 GB | no violations after 4:53:36: pin access 7:29, iterations of 37:29, 1:09:45, 45:21 and 27:17 with 14,986, 2,257, 1,646 and 92 violations, then one-thread iterations of 19:05 to 1:10:22 down to none, 19.6 GB peak (route-7) | not run |
| whole sign-off run | SIGNOFF PASS at every level | not run: no final database | not run: no final database | not run: the top has no routed database |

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
- CI runs its four parts side by side within eight threads. From a clean clone with an empty HOME it passed in 24:46
  at 2d0adc7 and in 29:52 at 2fc0d4b, with flow runs sharing the machine, in place of 79 minutes one part after another.

Open:

- No level has a final database, so no view, sign-off run, flat timing, final-netlist period and latency, IR drop
  or power exists for the three-level slice. Every sign-off item is listed in `signoff/pending` for that reason.
  Both partitions routed clean (route-7: mdet_output in 4:53, most of it in the router's last one-thread
  iterations, mdet_engine in 3:15), and their routed ECOs were running at this commit.
- mdet_engine routes close to its limits at its 60% outline: its violations stood at about 11,500 after its second
  and third iterations (mdet_output 1,646), mostly end-of-line keep-outs and shorts on M2 and M3, before they fell to
  none, and its router reached 23.8 GB, at the 24 GB that a level may take (route-7). A wider engine takes its width from the
  top's region, which is at its density rule already.
- The kernel's out-of-memory killer ended the engine's first route-7 attempt after 2:12 when a trial session took
  6.7 GB beside the two routers, which left the machine about 5 GB. Trials beside the routes now run under a memory
  cap (`scripts/eco_trial/run.sh`).
- The top's region is at 69.9% of its rows after the tree on stand-in views, against its floorplan rule's 70%, so
  repair after routing will pass it (top-cts-1). The die is locked and the partitions are at the plan's 60%, so the
  rule or the top's own logic (mainly the vector context) has to give.
- mdet_engine needs more vertical tracks at 60% than the partitions' layer adjustments leave: it routes globally only
  with its own adjustments (0.25 on M3, 0.10 on M5) and with single spacing on its gated clock trees (grt-8), which
  leaves M2 and M3 at 63 to 66% for the detailed router.
- The routed ECO's detailed route reruns pin access and an iteration over the whole partition (route-7), so one ECO
  round costs the better part of a full route; an ECO that keeps the unchanged nets' wires is not yet found.
- The estimated setup slack at global route is -37.4 ps in mdet_engine and -53.4 ps in mdet_output (grt-9); the routed
  ECO has finished only on the trial block, where setup repair on routed wires gained 4.8 of 69.6 ps, since the resizer
  times the nets it touches on its own estimates, and where `repair_design` ran out of a 3 GB cap at a 60 ps slew
  limit on every net (eco-trial-1). Its time and memory on a routed partition are not known.
- The stage slack spread holds at placement with 7.1 ps to spare (92.9 ps, place-11); routing may move it past the rule.
- The top's clock tree balances each partition's clock pin against the insertion delay of a stand-in view; it must be
  redone on the partitions' routed views. Hold at FF was repaired against the partitions' slow view. Two pri_word
  inputs miss setup by 9.4 ps after the top's tree (top-cts-1).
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
| `make LEVEL-check-floorplan`, `make check-floorplan-all` | the floorplan and scan rules of a placed level |
| `make stage-slack-placed` | the stage slack spread over both placed partitions |
| `make views` | every level's abstract LEF, Liberty at SS, TT and FF, GDS, netlist and SPEF, the top's SDC of both modes, and the check that none is missing or empty (run so far only on stand-in files) |
| `make slice-picture` | the picture above, from the final databases unless `PICTURE_TOP_STAGE` and `PICTURE_BLOCK_STAGE` name other stages |
| `make signoff` | both partitions to their views and whole sign-off runs, then the top, then the project's own checks and their planted faults; it takes hours and stays out of CI, and has not yet been run on the three levels |
| `python3 model/gen_cases.py` | writes the test cases from the reference model |

A stage of the flow is redone when the content of its inputs changes: its input files, and the lines of each settings
file above the first section and in the sections named for the stage.
