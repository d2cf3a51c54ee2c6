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

**The slice is not signed off.** The layout delivered is mdet_engine's route-10, mdet_output's route-12 and the top's
top-route-7, on the RTL of commit c023a85; the top is built at the flow of commit eb9a29d.

- mdet_output: SIGNOFF PASS (signoff-16).
- mdet_engine: SIGNOFF OPEN (signoff-11) on slew (75 pins over 320 ps at SS, worst 369.9 ps) and clock slew (4 of
  12,088 clock pins at 72.6 ps against 60), both under `signoff/pending`.
- mdet (top): SIGNOFF OPEN (signoff-18) on IR, a pending row whose reason starts with 'tool:', and on the
  partitions' runs (mdet_engine); every other check of the top passes.
- The project's own checks after signoff-18: flop fanout (23 at most), the stage slack spread (79.3 ps), the SLVT
  share and the IR stand-in pass; flat hold misses by 0.7 ps at two endpoints and the starting utilization reads
  57.8%, both under pending rows.

![The assembled slice, routed](runs/slice-routed.png)

The routed slice, drawn by `make slice-picture` (`scripts/layout_image.py`) from the final databases of top-route-7,
mdet_engine's route-10 and mdet_output's route-12: the top's cells with each partition's own cells drawn in its
outline (red frames). Top: input stage dark blue, feed and distribution units light blue, registers teal, SRAM macros
dark. mdet_engine: lanes light green, selection green, sequencer dark green. mdet_output: completion chain yellow,
chain constants orange, LLR unit purple.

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

Each figure names its run, recorded in `runs/`. The runs up to top-route-4 (place-10, place-11, cts-12, logic-cts-12
and grt-16 among them) are built from the RTL of commit eb2761e, route-10 and every later run from commit c023a85,
which repairs two crossings. Figures that rest on the SRAMs' typical-only timing view are estimates.

### Function, whole slice

| target | specification | measured | run |
|---|---|---|---|
| vector period (64-QAM) | 1,800/LANES = 225 cycles at 8 lanes | 225 cycles in every run that offers words at once | signoff-18 |
| latency | the same in every run, at most period + 98 = 323 cycles | 274 cycles in every run | signoff-18 |
| testbench | every run passes | 12 of 12 runs (16 of 16 bench items) | signoff-18 |
| mutants | 85% of 30 over all modules, 70% of 20 in control | 28 of 30 and 18 of 20; the four survivors are described in the verification plan | signoff-18 |
| coverage | 90% of lines and branches | 100% of 1,533 lines and 548 branch points, three exclusions in the LLR unit | signoff-18 |
| planted faults of the sign-off configuration | each fails the check it plants | 19 of 19, four of them on the crossings | signoff-18 |
| final-netlist period and latency | as on the RTL | 225 and 274 cycles in the workload, qpsk, qam16 and pass2 runs on the final netlists of top-route-7 with route-10 and route-12 (pass) | `make sim-checks` after top-route-7 |

### Levels

| target | specification | mdet_engine | mdet_output | mdet (top) |
|---|---|---|---|---|
| own synthesized cells | 130,000 / 110,000 / 63,000 | 59,660 cells, 12,094 flops | 57,141 cells, 9,541 flops | 43,791 cells, 7,705 flops, the partitions black-boxed |
| signal pins | at most 1,200 a partition | 1,139 | 713 | 614 |
| outline | partitions from synthesis at no more than 60% placed; die 302.94 x 151.47 um | 113.184 x 146.880 um, 59.8% at the start, 59.3% placed (place-10) | 92.880 x 146.880 um, 59.5% of the core at the start, drawn at 59.7% since the repaired RTL lost two flops (route-10) | region west of x = 90.5 um, mdet_output 2.916 um short of the core's east edge, a strip of rows for the llr port buffers, a 1.296 um channel without rows; floorplan and scan rules pass (top-route-7) |
| setup at SS, placement parasitics | met before routing | +0.7 ps (place-11) | +0.8 ps (place-11) | not measured at placement |
| setup and hold after the tree, placement parasitics | met at the flow's margins | +0.9 ps before hold repair, hold +10.0 ps against the 10 ps margin, 1,475 hold buffers (cts-12) | +0.05 ps, hold +10.0 ps, 870 hold buffers (cts-12) | 740 hold buffers; six root buffers, partitions within 9.1 ps of the top's mean, the reset's last stage 165.4 ps before it (top-route-7) |
| global route | no overflow | none after 10 extra iterations, setup met at every endpoint after repair from -77.4 ps (route-10) | none, 427.3 mm; setup +4.1 ps, hold +10.0 ps, no data pin over 320 ps, one clock pin at 65.1 ps (grt-16, estimates) | none, 424.4 mm, then the load split of 169 nets: setup +7.9 ps, hold +6.2 ps (top-route-7, estimates) |
| sign-off logic checks before routing | equiv, structure, crossings, rtl and gatesim pass | all pass on the cts-12 netlist, 193 gate copies proved (logic-cts-12) | all pass on the cts-12 netlist (logic-cts-12) | not run before routing; equiv, RTL, structure, crossings and gatesim pass after routing (signoff-18) |
| detailed route in one session, 7 threads, at most 24 GB | first iteration within about 45 minutes | no violations after 1:54:46: pin access 4:15, first iteration 15:39 with 44,519 violations, 25,968 MB peak, over the 24 GB (route-10) | no violations after 1:00:35 at fourteen threads: pin access 1:48, first iteration 9:06 with 15,921 violations, 21,814 MB peak (route-10) | no violations after 35:48 at fourteen threads beside an eight-thread trial: first iteration with 16,001 violations, 18,880 MB peak (top-route-7) |
| routed ECO, one scripted stage | setup, hold, slew, capacitance and fanout on the routed wires | threshold-voltage swaps on the routed extraction: 1 for setup, 8 for hold (to 6 ps), 24 for slew; the routed load split is off, since its router stopped with DRT-1231 in three tries (route-10, route-11) | 11 swaps for setup and 1 for hold, the routed load split of 4 clock leaves routed in 41:26 (route-11), the slack recovery of 1,355 cells (route-12) | 13 swaps for setup, 14 for hold and 4 for slew; no net for the load split; the flat hold ECO is off (eco-8, eco-9) (top-route-7) |
| setup at SS, func / scan | met | +11.0 ps / +5.73 ns (signoff-11) | +4.7 ps / +5.35 ns (signoff-16) | +23.6 ps / +327.7 ps (signoff-18) |
| hold at FF, func and scan | met | +7.0 ps, +13.2 ps at SS (signoff-11) | +7.2 ps (signoff-16) | +6.1 ps, +28.1 ps at SS; the scan outputs +15.8 ps (signoff-18) |
| slew, capacitance, clock slew | 320 ps, Liberty's capacitance, 60 ps on clocks | 75 pins over 320 ps at SS (worst 369.9 ps), 40 at TT, 33 at FF; capacitance met; clock slew 72.6 ps at 4 of 12,088 clock pins at TT (signoff-11) | met: worst 291.6 ps at SS, clock slew 51.1 ps at TT (signoff-16) | met: worst 307.7 ps at SS; capacitance met; clock slew 28.1 ps at TT; port registers within 20.8 ps of the mean; every port buffered (signoff-18) |
| DRC, LVS, router violations | clean | pass (signoff-11) | pass (signoff-16) | pass (signoff-18) |
| IR drop, power at TT | IR share 1.5% a level | 0.26% VSS, 0.25% VDD; 24.33 mW (signoff-11) | 0.36%; 15.07 mW (signoff-16) | open under a 'tool:' row: 1.81% VDD, 1.73% VSS with each partition's current on one node a strap; 0.67% with it along the straps (`make check-ir-spread`); 67.70 mW with the partitions (signoff-18) |
| whole sign-off run | SIGNOFF PASS at every level | SIGNOFF OPEN, slew and clock slew under pending rows (signoff-11) | SIGNOFF PASS (signoff-16) | SIGNOFF OPEN on IR (tool) and levels (mdet_engine); 28 checks pass (signoff-18) |

### Project's own checks

The checks of the assembled slice ran on top-route-7 with mdet_engine's route-10 and mdet_output's route-12, after
signoff-18, unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| flat timing across the levels | met, every endpoint constrained, the port budgets counted from the register that the hand-off constraints name | fails: hold -0.7 ps at FF over 2 endpoints in both modes, mdet_engine's s2_metric[25] and [24] into mdet_output's heads_metric registers; setup +4.7 ps at SS and +321.7 ps in scan (pass); every endpoint constrained and every net extracted | `make layout-checks` after signoff-18 |
| stage slack spread in the lanes and the chain | within 100 ps | 79.3 ps over 26 stages on the flat timing of the final netlists, from +11.0 ps (lane stage 1) to +90.2 ps (chain position 1, stage 1) (pass) | `make layout-checks` after signoff-18 |
| flop fanout | at most 24 | 23 at most, at mdet_engine's select/top_y[27] (pass) | `make layout-checks` after signoff-18 |
| SLVT share | at most 32% | 18.0% of 166,641 cells over the three levels (pass) | `make layout-checks` after signoff-18 |
| starting utilization against the locked outline | 54% within 2 points | fails: 57.8% of the locked die's core, which synth-2's smaller netlists filled to 54% | `make layout-checks` after signoff-18 |
| IR drop of the top with the partitions' current along their straps, standing in for sign-off's IR | the top's 1.5% | 0.67% on VDD (4.69 mV) and 0.67% on VSS (pass); sign-off, which puts each partition's current on one node a strap, reads 1.81% and 1.73% | `make check-ir-spread` after signoff-18 |
| floorplan and scan rules | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | pass on mdet_engine and mdet_output (place-10, place-11) and on the top (top-route-7): chains 0 to 14 of 1,915 to 1,922 flops, chain 15 of 76 | `make LEVEL-check-floorplan`, `make check-floorplan-sync-fault` |
| scan shift, four-state run, final-netlist bench | every chain, no unknown control output, period and latency | pass: 16 chains shift 4,116 cycles with the databases' lengths and inversions; no control output unknown after 400 clk_core and 40 pclk edges; workload, qpsk, qam16 and pass2 at a period of 225 and a latency of 274 cycles | `make sim-checks` after top-route-7 |
| Liberty views against flat timing, per corner | within 5 ps, pin by pin | fails: setup and hold agree to 0.0 ps and the latest clock-to-output to 2.8 ps in both partitions at SS, TT and FF; the earliest clock-to-output is up to 22.5 ps (mdet_engine, route-10) and 29.7 ps (mdet_output, route-11; route-12 changes no arc by more than 0.21 ps) late at SS | `make LEVEL-check-view-timing` on route-10 and route-11 |
| views present | every view of every level, none empty | 23 views present (pass) | `make LEVEL=mdet check-views` after top-route-7 |
| synchronizers resolving a cycle apart, handshake words held | every run passes | 8 runs pass with 1,013 changes taken one edge late | `make check-crossings` at c023a85 |
| planted faults of the project's checks | each check fails on its fault | every planted fault caught: flat timing, SLVT, outline (three), fanout, stage slack, power sources, IR spread, scan (two), four-state, netlist bench and views | `make layout-faults`, `make sim-faults`, `make LEVEL=mdet check-views-fault` after top-route-7 |

## Open items

RTL freeze: the RTL of commit c023a85 is frozen for the three-level revision. A later RTL change needs a reason from a
report, a review finding or a failing test, stated in its commit.

Closed:

- One reference for the port budgets: every budget counts from the register whose clock arrives nearest the mean
  over the top's own registers, in the flow, in sign-off, in the hand-off constraints of both modes and in the flat
  timing of the three levels, which reads those hand-off constraints (`scripts/views/top_sdc.tcl`,
  `mk/layout_checks.mk`). Every input and output port meets setup and hold at it on the flat timing, as in the
  top's sign-off (`make layout-checks` after signoff-18).
- The top's fast corner times the partitions with their fast views (`FAST_LIB_FILES` in `flow/config.mk`).
- mdet_output signs off: SIGNOFF PASS (signoff-16 on route-12).
- The top passes every check of its own but IR (signoff-18): setup, hold, slew, clocks, every port buffered,
  equivalence, RTL, structure, crossings, the final netlist's gate-level bench, power, routing, DRC, LVS and the
  planted faults.
- Flop fanout and the stage slack spread meet the specification (`make layout-checks` after signoff-18).
- The final netlists of the three levels pass scan shift, the four-state run and the workload, qpsk, qam16 and pass2
  runs (`make sim-checks` after top-route-7).
- The views are written each corner in a session of its own, from SDCs without drivers: the top's from top-route-7,
  mdet_engine's from route-10 and mdet_output's from route-12.
- One synchronizer of rst_core_n in clk_core resets all three levels at the same edge, and no reset reloads the
  status snapshot while pclk may capture it (commit c023a85, `make check-crossings`).

Open:

- IR drop at the top, a pending row whose reason starts with 'tool:': sign-off gives each hardened partition's whole
  current to one node of each of its supply-pin straps, on the partition's centre line (shown by write_pg_spice),
  and reads 1.81% on VDD and 1.73% on VSS at mdet_output's centre against the top's 1.5% (signoff-18, signoff
  1.6d). The project's `make check-ir-spread` stands in: the same analysis with each block's supply pins cut into
  5.4 um pieces reads 0.67% on each rail (after signoff-18), and with the pins whole it gives the tool's figures.
- mdet_engine: 75 slew pins at SS (worst 369.9 ps) and 4 clock pins at 72.6 ps (signoff-11), after six repairs that
  `signoff/pending` lists; the routed load split, which would take those nets, stops its router with DRT-1231 in
  this level and is off (`ECO_SPLIT = 0`). Its router took 25.97 GB in route-10, over the 24 GB a level may take.
- The partitions' views: `write_timing_model` gives each output the clock-to-output of its latest arrival, up to
  22.5 ps (mdet_engine) and 29.7 ps (mdet_output) late for the earliest at SS (`make LEVEL-check-view-timing`, a
  pending row), and the views carry no on-chip variation in their setup and hold arcs. The top's sign-off thus reads
  hold at the partitions' edges optimistic: mdet_engine's s2_metric[25] into mdet_output read +22.5 ps at FF through
  the views and -1.1 ps on the flat timing (top-route-6). The flat timing after sign-off judges those paths.
- Flat hold at FF misses by 0.7 ps at two endpoints, mdet_engine's s2_metric[25] and [24] into mdet_output's
  heads_metric registers (`make layout-checks` after signoff-18; a pending row), which the top's sign-off passes
  through the views. The flat hold ECO (`flow/eco_flat_hold.tcl`, off by `ECO_FLAT_HOLD = 0`) puts hold cells on the
  top's wire ahead of mdet_output's pins; on top-route-7 its incremental route ended with 163 (eco-8) and 151 (eco-9)
  spacing violations after two DRT-1231 retries, and the step refuses to write such a database. A trial on
  top-route-6 routed clean (eco-7). The script runs at commit eb9a29d once `ECO_FLAT_HOLD` is set to 1.
- The starting utilization of the whole slice is 57.8% against the outline's 54% within 2 points (`make
  layout-checks` after signoff-18, a pending row). The die was sized at synth-2, whose 24,280 um2 of cells and SRAMs
  gave 54%; the three levels' netlists that meet 1 GHz hold about 26,000 um2 at synthesis. The die is locked.
- The sign-off comparison holds mdet_engine's scan_in pins at 0 with scan_en (`[[inserted]]`), because the chains
  reach them from the top's tails while the RTL ties them to the scan_in ports.
- The router of an ECO on a routed database stops with DRT-1231 on register pins that the ECO did not touch (both
  partitions in eco-1, mdet_engine in eco-6 and route-11, the top in eco-8). The retry strips the named pins' nets;
  the cause inside the router is not known.
- The routed ECO's extraction reads mdet_engine about 29 ps worse in setup and 18 ps worse in hold than sign-off's
  (eco-4, eco-5); the cause is not known. For mdet_output the two agree within about 4 ps.
- find_timing_paths' path expansion stopped the tool with an assertion in Path::prevArc on mdet_output's routed
  database, so the routed ECO walks each worst path back by pin slacks; that walk has not been compared with the
  tool's paths.
- The wire check in `flow/eco_apply_swaps.tcl` has not been run on a bad database.
- `make signoff` has not been run as one command; its steps were run one by one, and CI covers the early checks.
- The figures rest on the SRAMs' typical-only timing view, derated 10%, so they are estimates.
- The stage stamps take blank lines of the settings files into account, so a blank line added to a section redoes
  the stages that read it.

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
| `make views` | every level's abstract LEF, Liberty at SS, TT and FF, GDS, netlist and SPEF, the top's hand-off SDC of both modes, which names the register that every port budget counts from, and the check that none is missing or empty (in place: mdet_engine's of route-10, mdet_output's of route-12, the top's of top-route-7) |
| `make LEVEL-check-view-timing` | a partition's Liberty views at SS, TT and FF against the flat timing of its own netlist and SPEF, pin by pin (`scripts/views/view_timing.tcl`), within 5 ps |
| `make LEVEL-check-view-timing-fault` | the same check on a copy of the slow view with one clock-to-output arc 20 ps late, which it must name |
| `make layout-checks`, `make layout-faults` | the project's checks of the assembled slice after sign-off (flat timing in both modes with the top's hand-off SDC, SLVT share, starting utilization, flop fanout, stage slack spread, `check-ir-spread`), and their planted faults |
| `make sim-checks`, `make sim-faults` | scan shift, the four-state run and the testbench's workload, qpsk, qam16 and pass2 runs on the final netlists of the three levels, and their planted faults |
| `make check-crossings` | the testbench on the RTL with every synchronizer taking a change near a clock edge one edge late at random, and assertions on the two handshake words (`tb/mdet_crossings.sv`); part of CI |
| `make slice-picture` | the picture above, from the final databases unless `PICTURE_TOP_STAGE` and `PICTURE_BLOCK_STAGE` name other stages |
| `make signoff` | both partitions to their views and whole sign-off runs, then the top, then the project's own checks and their planted faults; it takes hours and stays out of CI, and has not been run as one command: its steps were run one by one |
| `python3 model/gen_cases.py` | writes the test cases from the reference model |

A stage of the flow is redone when the content of its inputs changes: its input files, and the lines of each settings
file above the first section and in the sections named for the stage.
