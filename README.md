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
| `doc/design_review.rst` | review findings, their fixes and the tests and runs that cover them |
| `doc/verification.rst` | the reference model, the testbench and its runs, mutants |
| `runs/` | one row per run in `runs/runs.csv`, and a record of each run that decided something |

## Targets and results

The slice is placed, not yet routed, and is not signed off. Figures come from the runs named in the last column,
recorded in `runs/`, at the commit given there.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup at SS, 0.63 V, 100 C, placed, with scan flops | within 5% of 1.0 ns (WNS no worse than -50 ps) | WNS -5.3 ps, TNS -23.2 ps | place-4 (clean checkout of 8834e29) |
| hold at FF | met after the clock tree | -11.7 ps on ideal clocks before the tree | place-4 |
| cells | about 50,000 planned; the size check allows 150,000 | 149,194 at synthesis, 146,584 placed | synth-3, place-4 |
| lane count | nearest 50,000 cells, 8 or 16 | 8 (16 lanes gave 209,203 cells) | synth-1, synth-2 |
| outline | 2:1, 54% starting utilization | 302.94 x 151.47 um, 54.5%, 57.9% placed | synth-2, place-4 |
| SLVT share | at most 32% of cells | 16.3% | place-4 |
| vector period (64-QAM) | 1,800/LANES = 225 cycles at 8 lanes | 225 cycles | bench at 8834e29 |
| latency | the same for every run, at most period + 98 = 323 cycles | 270 cycles in every run | bench at 8834e29 |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 18 of 20 | mutants at 8834e29 |
| routing on M1 to M7, IR drop within 3%, DRC, LVS | sign-off | not run yet | |

## Open items

Closed: the specification, interface and review table; the reference model and its cases; the full RTL at eight
lanes, which passes all twelve bench runs and the mutant bars; constraints for both modes; synthesis, floorplan, scan
flops and placement within 5% of the period at SS; the early sign-off and the floorplan check on the placed design;
`make ci` from a clean checkout.

Open:

- The locked period and latency goals (112.5 and 210.5 cycles) were written for 16 lanes. The cell count set LANES to
  8, so the goals follow 1,800/LANES (225 and 323 cycles), which the bench meets. Both goal items stay in
  `signoff/pending`.
- Clock tree, routing, GDS and the whole sign-off run have not been run. Hold, port skew, IR drop, DRC, LVS, gate-level
  simulation, equivalence, coverage and crossings are therefore not judged yet.
- Global placement diverges after the design repair of its second timing-driven round and keeps a snapshot at a
  density overflow of about 0.19 (place-1, place-2, place-4). With those repairs kept virtual it converged, but the scan_en
  tree was then left unbuffered for timing and the run was stopped (place-3).
- The flow times scan_en at 1.0 GHz, so that the shift paths get their hold repair, while sign-off holds it at 0 in
  func. Its tree to the 25,521 SE pins therefore sets part of the placed timing that sign-off will not see.
- The size check passes with 149,200 synthesized cells against its bar of 150,000 (1.5 times the locked 100,000), so
  the RTL has almost no room to grow. 34,162 of the cells are buffers and inverters (synth-3).
- The figures rest on the SRAMs' typical-only timing view, derated 10%, so they are estimates.

## Building and testing

The project needs the installed `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it counts as
signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator and Python 3 with pytest
and NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants, the model's tests, the flow through placement with its checks, the early sign-off on the placed design, the floorplan check and the planted faults |
| `make bench` | `signoff run signoff/mdet.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flops, grid and placement in `build/flow` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan rules |
| `make signoff` | the whole flow to GDS and the whole sign-off run |
| `python3 model/gen_cases.py` | writes the test cases from the reference model |

`.ci/run` installs what CI needs and runs `make -k ci`. A stage of the flow is redone when the content of its inputs
changes. From a clean checkout `make ci` took 79 minutes at six threads (place-4), well over the 20 minutes aimed at,
most of it in global placement.
