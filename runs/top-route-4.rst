The top with every port buffered and the load split: top-route-4 and signoff-10
===============================================================================

``make mdet-final NUM_CORES=8`` on route-9's partition views with the flow of commit 2c29e76 (from placement), then the
top's views, each corner in a session of its own, ``signoff run signoff/mdet.toml --record -j 8`` (36 minutes),
``make -k -j3 sim-checks``, ``make mdet-check-floorplan`` and ``make slice-picture``.

A first try wired each chain's partition segments ahead of the top's flops; its global route overflowed M6 north of the
partitions (runs/top-route-3.rst) and the chains went back to their order.

Flow
----

- Placement: 32 scan ports buffered after the chains were wired; chains 0 to 14 of 1,917 to 1,919 flops with the
  partition segments (0.10% apart), chain 15 of 76. The floorplan and scan rules pass on the placed top, with the
  partitions at x = 91.584 and 206.064 um, the channel at 1.296 um and 169 ports in line with ``mdet_output``'s pins.
- Tree: ``mdet_output``'s clock pin 101.9 um from its driver, three repeaters; seven root hold buffers; the partitions'
  registers within 6.2 ps of the top's mean of 459.1 ps (mdet_engine -6.2 ps, mdet_output +5.1 ps).
- Global route: no overflow, 425.0 mm; design repair 30 nets (57 buffers), 57 hold buffers; then the load split, in
  two passes, split 120 and 36 nets, leaving 15 over its thresholds; setup +16.5 ps and hold +10.0 ps on its own
  parasitics after it. The hook after global route, design repair and both split passes, took 58 seconds, and the
  whole stage 4:53.
- Detailed route: no violations after 21:35 at fourteen threads (pin access 1:16; iterations of 4:29, 6:00, 4:49 and
  2:53 with 15,878, 2,526, 2,110 and 79 violations, then three short ones), 19,073 MB peak in the router.
- Routed ECO on its extraction: no setup swap (+18.0 ps), 7 hold swaps, 5 slew swaps; no pin left over 310 ps.

Sign-off (signoff-10)
---------------------

SIGNOFF OPEN: 28 checks pass, and the two open ones are under their pending rows.

================== =================================================================================================
check              result
================== =================================================================================================
slack              setup at SS +21.2 ps (ch_data[57] to input_stage/entry_data[102]), scan +424.9 ps; hold at FF
                   +6.2 ps (input_stage/stored_y[1] to vector_context/ctx_y1[1]), +29.0 ps at SS
electrical         no slew pin over 320 ps (worst 303.3 ps at SS), capacitance met, every port buffered
clocks             clock slew 26.9 ps at TT; port registers within 23.6 ps of the mean arrival (457.9 ps at SS)
equiv, rtl         pass, with mdet_engine's scan_in pins held at 0 with scan_en
crossings          pass; rst_core_n into ``mdet_output``'s pin taken on its reason
structure, gatesim pass on the final netlist
routing, DRC, LVS  pass: no router violation, no DRC marker in the judged rules, no short
power              67.78 mW at TT (the partitions' own 24.33 and 15.12 mW, 3 mW for each SRAM)
ir                 open, 'tool:' row: 1.81% on VDD and 1.73% on VSS at ``mdet_output``'s centre; check-ir-spread below
levels             open: ``mdet_engine`` is SIGNOFF OPEN (signoff-6); ``mdet_output`` passes (signoff-7)
================== =================================================================================================

Figures: 40,428 logic cells, 43,967 placed, 91.6% of the core with the partitions and SRAMs, 346.5 mm of signal wire.

Simulation of the final netlists (make sim-checks)
--------------------------------------------------

================== =================================================================================================
check              result
================== =================================================================================================
scan shift         pass: 16 chains shift 4,110 cycles through mdet, mdet_engine and mdet_output with the databases'
                   lengths and inversions
four-state run     pass: no control output unknown after reset in 400 clk_core and 40 pclk edges
netlist bench      pass: the workload at a vector period of 225 cycles and a latency of 274 cycles
================== =================================================================================================

Layout checks (make -k layout-checks after signoff-10)
------------------------------------------------------

================================== ===================================================================================
check                              result
================================== ===================================================================================
flat timing, func and scan         FAIL: setup +6.0 ps at SS (+472.9 ps in scan); hold -24.0 ps at FF over 262
                                   endpoints, worst scan_in[7] through hold5396 and its port buffer to
                                   input_stage/vector_context/ctx_nbr1[105]/SI. The flat session launched the input at
                                   231.2 ps, the mean arrival that the SDC's at_mean_arrival gave it, where sign-off
                                   gives the top's port registers a mean of 281.1 ps at FF. No SPEF warning and every
                                   driver extracted.
SLVT share                         PASS: 17.7% of 166,572 cells
starting utilization               FAIL: 57.9% against 54% within 2 points
flop fanout                        PASS: 23 at most
stage slack spread                 PASS: 58.7 ps over 26 stages
IR with the current along straps   PASS: 0.67% on VDD (4.69 mV) and VSS (4.71 mV)
================================== ===================================================================================

``make mdet-check-floorplan`` passes on the placed top, and ``make LEVEL=mdet check-views`` finds all 23 views.
