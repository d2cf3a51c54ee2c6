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

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | number formats and arithmetic, schedule, units, size, clocks and resets, floorplan |
| `doc/interface.rst` | ports, word layouts, transfers, registers and resets, as seen at the pins |
| `doc/integration.rst` | the hard macro as the chip sees it: outline, pins, clocks, supply straps, the chip grid that the IR analysis assumes, port budgets |
| `doc/design_review.rst` | review findings, their fixes and the tests and runs that cover them |
| `doc/verification.rst` | the reference model, the testbench and its runs, mutants |
| `runs/` | one row per run in `runs/runs.csv`, and a record of each run that decided something |

## Targets and results

The slice is placed, has a clock tree with setup and hold met at the flow's margins on placement parasitics, and is
globally routed with no overflow (grt-4). Detailed routing has not ended (route-3 kept its first iteration), and the
slice is not signed off yet. Figures come from the runs named in the
last column, recorded in `runs/`, at the commit given there. The placed design from place-6 on is built from the RTL
of commit 2aa262b (the APB reset held off the control word); place-4 and place-5 and the netlist checks marked so
come from the RTL of 8834e29.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, placed, with scan flops | within 5% of 1.0 ns (WNS no worse than -50 ps) | WNS -5.3 ps, TNS -23.2 ps | place-4 (clean checkout of 8834e29), repeated exactly by place-5 |
| the same on the RTL of 2aa262b | within 5% of 1.0 ns | WNS -7.4 ps, TNS -57.9 ps (17 chain endpoints), hold at FF on ideal clocks -11.4 ps, 26,328 um2 of cells and macros | place-6 (made at ba81d31, 12 threads, read by `scripts/placed_timing.tcl`) |
| clk_core setup after the clock tree, placement parasitics | met before routing | +0.159 ps after repair | cts-8 (RTL of 2aa262b, flow of 313b6c6), repeated with equal figures by cts-9 (flow of 8380c10) |
| hold at FF | met at sign-off | after the tree: +9.7 ps against the flow's 10 ps margin, TNS 0, 1,169 hold buffers, placement parasitics; on routed wires not read yet | cts-8 and cts-9 (cts-7 had stopped at its buffer cap at -75.0 ps) |
| port registers against the mean clock arrival | within 50 ps at every corner | ch_, vec_ and pri_ registers -0.7 to +36.4 ps at SS and -2.3 to +18.1 ps at FF; llr_ registers -3.1 to +47.1 ps at SS (llr_valid, 2.9 ps inside the bar) and -2.7 to +38.3 ps at FF, from means of 504 and 297 ps, placement parasitics | the cts-8 database, read by `scripts/port_arrivals.tcl` |
| cells | about 50,000 planned; the size check allows 150,000 | 134,759 logic cells (149,197 with buffers and ties) at synthesis, 146,584 instances placed | size check on synth of 8834e29, place-5 |
| lane count | nearest 50,000 cells, 8 or 16 | 8 (16 lanes gave 209,203 cells) | synth-1, synth-2 |
| outline | 2:1, 54% starting utilization | 302.94 x 151.47 um, 54.5%, 57.9% placed, 60.8% after the tree | synth-2, place-4, check-outline on place-5 and on cts-9 |
| SLVT share | at most 32% of cells | 15.6% of 150,087 cells | check-slvt on cts-9 (place-5: 16.3%) |
| flop fanout | at most 24 sinks, routed design | 21 at most | check-fanout on cts-9 (not yet on the routed design) |
| stage slack spread in the lanes and the chain | within 100 ps | 406.8 ps over 27 stages, from -17.4 ps (chain position 5, stage 2, on the check's own placement estimate of the wires, where the tree stage's repair read +0.159 ps as its worst) to +389.4 ps (lane stage 3) (miss) | check-stage-slack on cts-9 (place-5: 468 ps) |
| scan chains | 16 chains, 0 to 14 within 1% | 1,749 to 1,755 flops on clk_core, 76 on pclk, each shifts its pattern in clock order | check-scan on the cts-9 netlist (place-5 netlist: 1,751 to 1,753) |
| no unknown control output after reset | four-state simulation | none unknown in 400 clk_core and 40 pclk edges | check-xprop on the cts-9 netlist (RTL of 2aa262b); the place-5 netlist (8834e29) had the readies unknown from edge 25 to 90 |
| vector period (64-QAM) | 1,800/LANES = 225 cycles at 8 lanes | 225 cycles on the RTL and on the netlist after the tree | bench at 2aa262b, check-netlist-bench on the cts-9 netlist (225 and 270) |
| latency | the same for every run, at most period + 98 = 323 cycles | 270 cycles in every run | bench at 2aa262b |
| coverage | 90% of lines and branches | 100% of 1,360 lines and 471 branch points (99.85% and 99.37% without the three exclusions) | coverage at 0b180d3 |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 18 of 20 | mutants at 2aa262b (in a copy) |
| global route on M2 to M7 | no overflow | no overflow, 1.41 m of wire, M2 52% and M3 50% used | grt-2 (grt-1: 1.34 m) |
| the same with layer adjustments for detailed routing | no overflow | no overflow after ten extra iterations, 1.43 m of wire, M2 demand 383k against grt-2's 509k, M3 600k against 707k | grt-4 on cts-9 (flow of a892de2), equal to the grt-3 trial on cts-8 |
| logic checks ahead of routing | sign-off's size, equiv, rtl, structure, crossings and gatesim | size and equiv pass; gatesim passes 24 of 24 runs (three random starts and all ones); structure (7 of 7) and crossings (9 of 9) pass after two mends of the configuration: the unused and fixed ports that the interface names are listed under [[allow]], and an entry for scan mode, which the check does not search, is gone; rtl passes 7 of 7 (140 of 81,024 compare points rest on 20,000 random cycles, not on the proof) | partial sign-off runs on the cts-9 netlist (`--only`, database of 4_cts in place of the final one) |
| detailed route | no violation | not completed: 76,558 violations after the first iteration (91 minutes, twelve threads, 47.8 GB), stopped at 60% of the second with 46,209 | route-1 |
| timing on the first routing iteration's wires (an estimate: 56,911 violations, shorts among them) | met at sign-off | setup at SS WNS -110.9 ps, TNS -4,024.8 ps (worst in the engine's selection, behind a tree-stage hold buffer and a 26 fF, 425 ps-slew last net); hold at FF WNS -14.5 ps, TNS -100.6 ps (input SRAM address pins); setup at FF and hold at SS met; llr_valid's register +46.7 ps at SS and +38.9 ps at FF from the mean | route-3, first iteration (`scripts/extract_spef.tcl`, `scripts/corner_timing.tcl`, `scripts/port_arrivals.tcl`) |
| the same on grt-4 | no violation | not completed: 56,911 violations after the first iteration (90 minutes at ten threads, 84 at fourteen, 47.5 and 47.7 GB); route-3 kept that iteration's database | route-2, route-3 |
| IR drop within 3%, DRC, LVS, whole sign-off | sign-off | not run yet | |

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
the control word while presetn is low, and its cts-9 netlist passes.

Open:

- The whole sign-off run has not been made, because detailed routing has not ended. Each of the router's first three
  iterations reroutes every net, and at this size each takes 84 to 91 minutes; the router's memory grows with the
  routed wire to the machine's 47 GB at any thread count, so its second iteration runs on swap. route-1 (grt-2,
  twelve threads) and route-2 (grt-4, ten threads) were stopped in their second iteration with nothing kept; the
  layer adjustments of grt-4 took the first iteration's violations from 76,558 to 56,911 but not its time. The
  router now writes its database after every iteration, and route-3 (fourteen threads) kept its first iteration's
  (56,911 violations, equal to route-2's). `make route-resume` goes on from that database; its first run, route-3r, showed that a resumed router
  repeats the cost of its first three iterations (20% of the first in 9.3 minutes against 6.1 fresh, 39.7 GB against
  27.9) before it reaches the iterations that repair only violations, so it is no shortcut as written. The router's
  single-step mode could start a resumed run at those repair iterations; its one trial stopped on the trial script's
  own error before the first step, so it is untried in effect.
  Routing, the setup and hold ECO on the routed wires, fill, GDS, IR drop, DRC, LVS, gate-level simulation, equivalence, power
  and crossings on the layout are therefore not judged yet.
- Hold at FF is met after the tree only at the flow's own estimate: +9.7 ps against a 10 ps margin over the
  constraints' 10 ps uncertainty, on placement parasitics (cts-8). The chains are put in clock order after the tree,
  which raised the shift links within one leaf net from 4,717 to 22,299 of 26,301; before that the repair stopped at
  its cap at -75 ps (cts-7) or never ended (cts-3). The routed wires' setup and hold are left to the ECO
  stage (`flow/eco_hold.tcl`). Its first version ran as a trial on a global-route database up to incremental global
  routing; the current one, which extracts the routed wires in a session of its own, repairs setup before hold and
  routes again after DRT-1231, has not run on a routed database yet.
- llr_valid's register is clocked 47.1 ps after the mean arrival at SS in cts-8 (placement parasitics) and 46.7 ps
  on the first routing iteration's wires (route-3), inside the 50 ps allowed to port registers; in the tree of cts-3
  it was 78.5 ps. The final wires may still move it past the bar.
- On the first routing iteration's wires setup misses by 110.9 ps at SS (TNS -4.0 ns) and hold by 14.5 ps at FF
  (route-3). Those wires still hold detours and shorts, so the figure is an estimate; the ECO stage repairs what
  the final wires leave, and how much that is, and whether the ECO closes it, is not known.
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
- The figures rest on the SRAMs' typical-only timing view, derated 10%, so they are estimates.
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
| `make cts`, `make grt`, `make route`, `make final` | the clock tree with its repair and the chains put in clock order, global routing, detailed routing at `ROUTE_CORES` threads (14) with a database after every iteration, the setup and hold ECO on the routed wires and fill, and the final database with its GDS |
| `make route-resume` | detailed routing from the last iteration's database of a routing run cut short, then the ECO and fill |
| `make signoff` | the whole flow to GDS, the whole sign-off run, then the project's own checks and their planted faults |
| `make sim-checks`, `make layout-checks` | the project's own checks on the final netlist and database (`SIM_STAGE=3_place` or `LAYOUT_ODB=...` for an earlier stage) |
| `python3 model/gen_cases.py` | writes the test cases from the reference model |

`.ci/run` installs what CI needs and runs `make -k ci`. A stage of the flow is redone when the content of its inputs
changes. From a clean checkout `make ci` took 79 minutes at six threads (place-4), well over the 20 minutes aimed at,
most of it in global placement.
