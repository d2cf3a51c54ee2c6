# Dulcimer-MDET detector slice

Dulcimer-MDET is one soft-output MIMO detector slice for a Wi-Fi access-point baseband. It detects four spatial
streams (QPSK, 16-QAM or 64-QAM), taken as eight real layers, against the sorted triangular channel factor that the
channel processor supplies. It keeps four paths into and out of each symbol node per layer, completes each path by
interference cancellation, and forms 6-bit extrinsic max-log LLRs in stream order. The top module is `mdet`, a flat
ASAP7 hard macro at 1.0 GHz with four SRAM macros, built with OpenROAD-flow-scripts and the hooks in `flow/`.

The slice has eight metric lanes and one completion chain (the lane count follows the cell count, as the specification
explains), so it takes one 64-QAM vector every 225 cycles.

![Placed slice, place-4](runs/place-4.png)

The placed slice (run place-4): input stage blue, stage engine green, chain constants orange, completion chain yellow,
LLR unit purple, registers teal, SRAM macros dark. West ports enter between the two coefficient SRAMs, the LLR
ports leave on the east edge.

![Routed slice, M5 to M7, route-4](runs/route-4-upper.png)

The first full pass (run route-4, drawn from its GDS by `scripts/gds_image.py`): M5 to M7 over the die, densest over
the east half (completion chain and LLR unit) and along the input stage; the SRAMs are the dark blocks at the west.
Its routing is the router's first iteration only, with its violations.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | number formats and arithmetic, schedule, units, size, clocks and resets, floorplan |
| `doc/interface.rst` | ports, word layouts, transfers, registers and resets, as seen at the pins |
| `doc/integration.rst` | the hard macro as the chip sees it: outline, pins, clocks, supply straps, the chip grid that the IR analysis assumes, port budgets |
| `doc/design_review.rst` | review findings, their fixes and the tests and runs that cover them |
| `doc/verification.rst` | the reference model, the testbench and its runs, mutants |
| `runs/` | one row per run in `runs/runs.csv`, and a record of each run that decided something; `runs/signoff.csv` holds the figures of the last whole sign-off run, written by `signoff run --record` (`make signoff`) |

## Targets and results

The slice is placed, has a clock tree with setup and hold met at the flow's margins on placement parasitics, and is
globally routed with no overflow (grt-4). A first full pass took it to a filled GDS with the detailed router stopped
after its first iteration (route-4), and the sign-off tool's whole run on it, in both modes at SS, TT and FF, fails
(signoff-1): routing, DRC and LVS on the first iteration's violations and shorts, setup at SS and hold at FF, one
clock pin's slew and the slew and capacitance limits. The slice is not signed off. Figures come from the runs named in
the last column, recorded in `runs/`, at the commit given there. The placed design from place-6 on is built from the RTL
of commit 2aa262b (the APB reset held off the control word); place-4 and place-5 and the netlist checks marked so
come from the RTL of 8834e29.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, placed, with scan flops | within 5% of 1.0 ns (WNS no worse than -50 ps) | WNS -5.3 ps, TNS -23.2 ps | place-4 (clean checkout of 8834e29), repeated exactly by place-5 |
| the same on the RTL of 2aa262b | within 5% of 1.0 ns | WNS -7.4 ps, TNS -57.9 ps (17 chain endpoints), hold at FF on ideal clocks -11.4 ps, 26,328 um2 of cells and macros | place-6 (made at ba81d31, 12 threads, read by `scripts/placed_timing.tcl`) |
| clk_core setup after the clock tree, placement parasitics | met before routing | +0.159 ps after repair | cts-8 (RTL of 2aa262b, flow of 313b6c6), repeated with equal figures by cts-9 (flow of 8380c10) |
| hold at FF | met at sign-off | after the tree: +9.7 ps against the flow's 10 ps margin, TNS 0, 1,169 hold buffers, placement parasitics; at sign-off -14.5 ps in func and scan, 31 endpoints, TNS -100.6 ps, at the input SRAM's address pins (miss; no routed ECO in this pass, whose trial read +5.1 ps after 83 hold buffers) | cts-8 and cts-9; signoff-1 on route-4 (made at 52497e3) |
| setup and hold at each corner, routed | met at sign-off | func: setup -110.9 ps at SS (miss, 298 endpoints, TNS -4.02 ns; the ECO trial read +0.3 ps), +101.6 at TT, +157.9 at FF; hold +3.2, +0.4 and -14.5 ps (miss). scan: setup +440.2, +587.4, +668.2 ps; hold +3.2, +0.4 and -14.5 ps (miss) | signoff-1 |
| port registers against the mean clock arrival | within 50 ps at every corner | routed: at most 47.6 ps at SS, 42.0 at TT and 38.3 at FF (llr_valid's register at each), from means of 447.5, 331.1 and 266.5 ps; all 682 clk_core and 25 pclk port registers within the bar. After the tree: llr_ registers -3.1 to +47.1 ps at SS, placement parasitics | signoff-1; cts-8 (`scripts/port_arrivals.tcl`) |
| cells | about 50,000 planned; the size check allows 150,000 | 134,388 logic cells (148,818 with buffers and ties, 26,839 registers) at synthesis of 2aa262b, 150,087 cells placed at the end | size and placement checks in signoff-1 (8834e29: 134,759 and 149,197) |
| lane count | nearest 50,000 cells, 8 or 16 | 8 (16 lanes gave 209,203 cells) | synth-1, synth-2 |
| outline | 2:1, 54% starting utilization | 302.94 x 151.47 um (die 45,886 um2, core 300.78 x 149.31 um, 44,909 um2), 54.5%, 57.9% placed, 60.8% after the tree and at the end (cell density at most 56.4%) | synth-2, place-4, check-outline on place-5, cts-9 and the final database (signoff-1) |
| SLVT share | at most 32% of cells | 15.6% of 150,087 cells on the final database | check-slvt in signoff-1's `make signoff` (cts-9: 15.6%, place-5: 16.3%) |
| flop fanout | at most 24 sinks, routed design | 21 at most on the routed database (`pos2_stage4_path[23]`) | check-fanout in signoff-1's `make signoff` |
| stage slack spread in the lanes and the chain | within 100 ps | 433.0 ps over 27 stages on the final database with its SPEF, from -21.0 ps (chain position 5, stage 4) to +411.9 ps (lane stage 3) (miss); 406.8 ps after the tree | check-stage-slack in signoff-1's `make signoff`; cts-9 (place-5: 468 ps) |
| scan chains | 16 chains, 0 to 14 within 1% | 1,749 to 1,755 flops on clk_core, 76 on pclk; on the final netlist all 16 chains shift their pattern through 3,782 cycles with the database's lengths and inversions | check-scan on the final netlist in signoff-1's `make signoff` (cts-9 netlist: the same) |
| no unknown control output after reset | four-state simulation | none unknown in 400 clk_core and 40 pclk edges on the final netlist | check-xprop in signoff-1's `make signoff` and on the cts-9 netlist (RTL of 2aa262b); the place-5 netlist (8834e29) had the readies unknown from edge 25 to 90 |
| vector period (64-QAM) | 1,800/LANES = 225 cycles at 8 lanes | 225 cycles on the RTL, after the tree and on the final netlist | bench at 2aa262b and in signoff-1; check-netlist-bench on the final netlist (225 and 270) |
| latency | the same for every run, at most period + 98 = 323 cycles | 270 cycles in every run, on the RTL and on the final netlist | bench in signoff-1, check-netlist-bench on the final netlist |
| coverage | 90% of lines and branches | 100% of lines and branches with the three exclusions (at 0b180d3: 99.85% and 99.37% of 1,360 lines and 471 branch points without them) | coverage in signoff-1, coverage at 0b180d3 |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 90% and 90% (27 of 30, 18 of 20); the five survivors are described in the verification plan | mutants in signoff-1, mutants at 2aa262b (in a copy) |
| global route on M2 to M7 | no overflow | no overflow, 1.41 m of wire, M2 52% and M3 50% used | grt-2 (grt-1: 1.34 m) |
| the same with layer adjustments for detailed routing | no overflow | no overflow after ten extra iterations, 1.43 m of wire, M2 demand 383k against grt-2's 509k, M3 600k against 707k | grt-4 on cts-9 (flow of a892de2), equal to the grt-3 trial on cts-8 |
| logic checks ahead of routing | sign-off's size, equiv, rtl, structure, crossings and gatesim | size and equiv pass; gatesim passes 24 of 24 runs (three random starts and all ones); structure (7 of 7) and crossings (9 of 9) pass after two mends of the configuration: the unused and fixed ports that the interface names are listed under [[allow]], and an entry for scan mode, which the check does not search, is gone; rtl passes 7 of 7 (140 of 81,024 compare points rest on 20,000 random cycles, not on the proof) | partial sign-off runs on the cts-9 netlist (`--only`, database of 4_cts in place of the final one) |
| logic checks on the final netlist | sign-off's size, equiv, rtl, structure, crossings and gatesim | all pass: gatesim 24 of 24 runs, rtl 7 of 7 (140 of 81,024 compare points rest on 20,000 random cycles), structure 7 of 7, crossings 9 of 9, equiv 6 of 6 (scan_en at 0) | signoff-1 |
| detailed route | no violation | the first full pass stops the router after its first iteration: 56,911 router violations (route-3's first iteration, taken as the router's result), 0 opens; the sign-off tool counts 36,442 violations in 41 of its 45 routing items and 5,197 shorts (miss). route-1 on grt-2: 76,558 after the first iteration | route-4, signoff-1; route-1 |
| timing on the first routing iteration's wires (an estimate: 56,911 violations, shorts among them) | met at sign-off | setup at SS WNS -110.9 ps, TNS -4,024.8 ps (worst in the engine's selection, behind a tree-stage hold buffer and a 26 fF, 425 ps-slew last net); hold at FF WNS -14.5 ps, TNS -100.6 ps (input SRAM address pins); setup at FF and hold at SS met; llr_valid's register +46.7 ps at SS and +38.9 ps at FF from the mean | route-3, first iteration (`scripts/extract_spef.tcl`, `scripts/corner_timing.tcl`, `scripts/port_arrivals.tcl`) |
| the same on grt-4 | no violation | not completed: 56,911 violations after the first iteration (90 minutes at ten threads, 84 at fourteen, 47.5 and 47.7 GB); route-3 kept that iteration's database | route-2, route-3 |
| DRC | clean | 1,059 violations in 20 judged rules over 100 of 496 windows, and 56,199 markers in 17 rules that stock blocks break too (miss: the first iteration's wires) | signoff-1 |
| LVS | clean | 2,504 shorts (miss, same cause), 0 opens of 150,542 nets; GDS, cells, wells, device layers and port labels pass | signoff-1 |
| clock and electrical rules | sign-off limits | clock slew 95.2 ps against 60 at one of 26,356 clock pins (a nine-register leaf net 135 um wide); 181 pins over the slew limit at SS (worst 699.5 ps against 320) and 6 drivers over the capacitance limit (27.4 fF against 23.04) (misses) | signoff-1 |
| IR drop | within 3% | 0.82% on VDD (5.77 mV) and 0.81% on VSS, fed at the 196 crossings of the chip's M8 straps with the slice's M7 straps | signoff-1 |
| power | from the workload on the final netlist | 66.05 mW at TT: 39.6 internal, 13.5 switching, 0.90 leakage; 23.3 in the SRAMs, 14.4 in the clock | signoff-1 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; routing, drc, lvs, slack, clocks and electrical fail; goals open; every failing item is in `signoff/pending` | signoff-1 (`make signoff` at 52497e3, 2 hours 2 minutes for the sign-off run) |

## Open items

RTL freeze: the RTL of commit 2aa262b is frozen, the RTL that the clock tree, global route and detailed routing
runs are built from. A later RTL change needs a reason from a report, a review finding or a failing test, stated in
its commit.

Closed: the specification, interface and review table; the reference model and its cases; the full RTL at eight
lanes, which passes all twelve bench runs, the mutant bars and coverage; constraints for both modes; synthesis,
floorplan, scan flops and placement within 5% of the period at SS; the early sign-off and the floorplan check on the
placed design; `make ci` from a clean checkout; the project's own checks (scan shift, four-state run, workload on the
netlist, SLVT share, outline, flop fanout, stage slack spread), each seen failing on a planted fault; the clock tree
with setup and hold met at the flow's margins (cts-9), and its netlist, with the chains in clock order, through the
scan shift, the four-state run, the workload and the sign-off's gate-level runs. The scan port buffers of cts-7 and
cts-8 had left each scan_in port unconnected in the written netlist (the database was connected), which Verilator
refused; the hook keeps the port on its own net since commit 8380c10. The four-state run had found the readies unknown
after a power-up in which the core reset ends before the APB reset has acted; the RTL of 2aa262b holds the core off
the control word while presetn is low, and its cts-9 netlist passes. A first full pass to a routed, filled GDS
(route-4) and the sign-off tool's whole run on it in both modes (signoff-1, by `make signoff`): on the final netlist
and layout the logic checks, port timing in both modes, IR drop, power, grid, placement and macros pass.

Open:

- Detailed routing does not converge within a working session. Each of the router's first three iterations reroutes
  every net, and at this size each takes 84 to 91 minutes; the router's memory grows with the routed wire to the
  machine's 47 GB at any thread count, so its second iteration runs on swap (route-1, route-2). The layer adjustments
  of grt-4 took the first iteration's violations from 76,558 to 56,911 but not its time. The first full pass therefore
  stops the router after its first iteration (`DETAILED_ROUTE_END_ITERATION = 1` in `flow/config.mk`), and its result
  fails routing (36,442 violations, 5,197 shorts), DRC (1,059 judged) and LVS (2,504 shorts) in signoff-1. Its
  violations lie all over the die, densest in the east half (chain and LLR unit) and around (260, 40) um in the
  stage engine's selection. A resumed router repeats the cost of its first three iterations (route-3r). In its single-step
  mode (a scratch trial, route-4) the loaded wires carry no markers until an incremental pass has checked them, and
  that pass stopped on DRT-1231 at five register pins that the ECO's routing had also stopped on, without any ECO
  change. With those five nets stripped a second trial stopped at four other pins at 40% of the pass, and with the
  database's own access points (`-no_pin_access`) a third stopped at the first pins again, so going on from a kept
  database does not work yet and its cause is not known. Until it does, routing to the end needs one uninterrupted run.
- The routed ECO (`flow/eco_hold.tcl`) is left out of this pass (`SKIP_ROUTED_ECO = 1`). On the first iteration's
  wires its repair read setup +0.3 ps at SS and hold +5.1 ps at FF (from -110.9 and -14.5), but its routing reworks
  every violation on the die, at the pace of the router's own first iteration, and it had met pins without an access
  point on nets it had not touched (route-4). So setup misses by 110.9 ps at SS and hold by 14.5 ps at FF in both
  modes at sign-off (signoff-1).
- 181 pins break the slew limit at SS (worst 699.5 ps against 320, at the D pins of ``engine/select/store[*].a0[8]``
  and ``b0[8]`` behind one repair buffer) and 6 drivers the capacitance limit (27.4 fF against 23.04). The flow's
  design repair saw only estimated wires, and the routed ECO has no design repair step yet.
- One clock pin's slew is 95.2 ps at TT against 60: the tree builder left nine registers of the gated stream_clk0
  branch, placed 135 um apart, on one leaf net.
- The south-west coefficient SRAM has 70 routing violations within 2 um of its pin edge on the first iteration's wires
  (design review R11); whether the later iterations clear them is not known.
- llr_valid's register is clocked 47.6 ps after the mean arrival at SS on the first iteration's wires (signoff-1),
  inside the 50 ps allowed to port registers by 2.4 ps; in the tree of cts-3 it was 78.5 ps. Final wires may move it
  past the bar.
- The stage slack spread check fails: 406.8 ps after the tree (cts-9), 468 ps at placement (place-5), with the lanes
  far ahead of the chain.
  The spread only shrinks by moving work between the lanes and the chain, which is an architecture change. The check
  stays in `signoff/pending`.
- The locked period and latency goals (112.5 and 210.5 cycles) were written for 16 lanes. The cell count set LANES to
  8, so the goals follow 1,800/LANES (225 and 323 cycles), which the bench meets. Both goal items stay in
  `signoff/pending`.
- The flow times scan_en at 1.0 GHz through placement, so that the shift paths get their hold repair, while sign-off
  holds it at 0 in func. After the tree the flow cuts the paths from the scan_en port and keeps the shift paths.
- Global placement diverges after the design repair of its second timing-driven round and keeps a snapshot at a
  density overflow of about 0.19 (place-1, place-2, place-4, place-5).
- The figures rest on the SRAMs' typical-only timing view, derated 10%, so they are estimates. The SRAMs have no
  layout in the GDS; DRC and LVS take them as their LEF pins.
- route-4's router result is route-3's database after the first iteration, taken by `make route-resume` with an
  iteration record written for it by hand from route-3's log; a `make` from an empty build folder runs that iteration
  itself (84 minutes). The router's schedule does not depend on where it ends, and two runs at ten and fourteen threads
  gave that iteration to the violation, so the result is taken as equal, but that equality was not rerun here.
- A snapshot is written while the router runs; a run stopped during that write would leave a cut-short file as the
  newest, which `make route-resume` would take. No check of the file guards against that.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as
signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and Python 3 with pytest
and NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage, the model's tests, the flow through placement with its checks, the early sign-off on the placed design, the floorplan check and the planted faults |
| `make bench` | `signoff run signoff/mdet.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flops, grid and placement in `build/flow` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan rules |
| `make cts`, `make grt`, `make route`, `make final` | the clock tree with its repair and the chains put in clock order, global routing, detailed routing at `ROUTE_CORES` threads (14) with a database after every iteration and up to `DETAILED_ROUTE_END_ITERATION` (1 in this pass), the setup and hold ECO on the routed wires (left out in this pass, `SKIP_ROUTED_ECO`) and fill, and the final database with its GDS |
| `make route-resume` | detailed routing from the last iteration's database of a routing run cut short (taken as it stands when it already holds the last iteration allowed), then the ECO and fill |
| `make signoff` | the whole flow to GDS, the whole sign-off run (which writes its figures to `runs/signoff.csv`), then the project's own checks and their planted faults; it takes hours and stays out of CI |
| `make sim-checks`, `make layout-checks` | the project's own checks on the final netlist and database (`SIM_STAGE=3_place` or `LAYOUT_ODB=...` for an earlier stage) |
| `make views` | the hand-off views in `build/views/LEVEL`: each level's abstract LEF, Liberty at SS, TT and FF (a session each), GDS (the top's is the merged slice), netlist and SPEF, and the top's func and scan SDC; then `make check-views`, which fails on a missing or empty view, and `make check-views-fault` plants one of each |
| `make stage-slack-placed` | the spread of the lane and chain stage slacks before routing, each partition timed on its placed database with placement parasitics at SS; `LEVEL_RESULTS=...` reads the databases from another results folder, and `make stage-slack-placed-fault` plants a slow chain stage |
| `python3 model/gen_cases.py` | writes the test cases from the reference model |

`.ci/run` installs what CI needs and runs `make -k ci`. A stage of the flow is redone when the content of its inputs
changes. From a clean checkout `make ci` took 79 minutes at six threads (place-4), well over the 20 minutes aimed at,
most of it in global placement.
