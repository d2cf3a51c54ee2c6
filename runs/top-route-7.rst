One reference for the port budgets, and the top laid out again for flat hold (top-route-7)
=========================================================================================

Cause
-----

The top's sign-off and the flow count every port budget from the register whose clock arrives nearest the mean over
the registers that the session sees. There the partitions are blocks, so the mean is taken over the top's own
registers. The flat timing of the three levels (``make check-flat-timing``) read the same constraint files and took
the mean over every register of the three levels, 228.5 ps at FF after signoff-17, where the top's own mean was 276.4
ps. It then read hold at the top's inputs up to 74 ps short: -17.3 ps over 197 endpoints after signoff-17, -12.6 ps
over 45 after signoff-15.

Two further causes came out once both sessions counted from one register:

- The top's flow timed the partitions with their slow views at the fast corner too (``FAST_LIB_FILES`` held the slow
  views through ``ADDITIONAL_LIBS``), so its hold repair at FF saw each partition's slow clock-to-output.
- The partitions' views carry no on-chip variation: the top derates a view's delay arcs but not its setup and hold
  arcs. mdet_engine's s2_metric[25] into mdet_output read +22.5 ps of hold at FF through the views in the top's own
  session and -1.1 ps flat: 7.2 ps in the earliest clock-to-output and 16.4 ps in the hold arc of mdet_output's pin.

Changes
-------

- The hand-off constraints of both modes (``scripts/views/top_sdc.tcl``) are written with the slow and the fast
  corner loaded and the routed parasitics read, so that ``at_mean_arrival`` picks the register nearest the mean over
  the top's registers at both corners. The flat sessions of the layout checks read these files (``TOP_FUNC_SDC``,
  ``TOP_SCAN_SDC`` in ``mk/layout_checks.mk``); the planted fault of the flat check edits them.
- The top's fast corner reads the partitions' fast views (``FAST_LIB_FILES`` in ``flow/config.mk``).
- The extra hold margin of 60 ps on the scan inputs, which stood in for the earlier reference, is gone.
- A hold repair on the flat timing of the three levels can end the top's routed steps (``flow/eco_flat_hold.tcl``,
  ``flow/eco_flat_measure.tcl``, ``ECO_FLAT_HOLD``): after the slack recovery it extracts the routed top, writes the
  hand-off constraints from it, times the top's netlist with the partitions' hand-off netlists and parasitics at FF in
  both modes, and puts a hold cell (HB1xp67 to HB4xp67, RVT) ahead of the last pin of the top on each path under the
  margin, where the setup slack at SS through the pins that it delays takes the cell's delay at SS with 20 ps to
  spare. Only the new cells are placed and only the changed nets routed again, and a route that ends with violations
  stops the step. It is off in the layout delivered (below).

Attempts at flat hold
---------------------

=========================================== ========================================================================
attempt                                     flat hold at FF
=========================================== ========================================================================
one reference, top-route-6's layout         -1.7 ps over 4 endpoints in scan (scan_out[13] and [12], heads_metric[25]
                                            and [24] of mdet_output), -1.1 ps over 2 in func (heads_metric[25] and
                                            [24]), on sign-off's parasitics of signoff-17
fast views at the fast corner (top-route-7  -0.7 ps over 2 endpoints in both modes (heads_metric[25] and [24]), on
before the flat hold repair)                the flow's extraction; the scan outputs pass
the flat hold repair on top-route-7's        not delivered: 53 hold cells with a margin of 5 ps (eco-8) and 5 cells
routed database                             with 1 ps (eco-9) ahead of mdet_output's s2_metric pins (and two scan
                                            port buffers in eco-8); each incremental route hit DRT-1231 on the SE
                                            pins of input_stage/vector_context/ctx_prod1[145] and ctx_gval1[355],
                                            and after both retries ended with 163 and 151 spacing violations of
                                            clock nets against the rails on M1 and M2 in the input stage
=========================================== ========================================================================

A trial of the flat hold repair on top-route-6's routed database (eco-7) put 58 hold cells ahead of 56 s2_metric pins
of mdet_output and two scan port buffers, and routed them clean after one DRT-1231 retry; on that database the flow's
extraction and sign-off's parasitics gave the same flat slack on the four failing endpoints. eco-8 first wrote its
database with the 163 violations, since the router ends at its last iteration whatever remains; the step now reads
the router's report and stops, which eco-9 did. The layout delivered is top-route-7 without the repair
(``ECO_FLAT_HOLD = 0``), the best of the three: -0.7 ps over 2 endpoints.

Run
---

The top ran from the floorplan through the final stage at the flow of commit eb9a29d, with mdet_engine's route-10 views
and mdet_output's route-12 views. The detailed route shared the machine with eco-7, an eight-thread trial, which
lengthened its wall time. The constraints' comments changed while it ran, and the ECO scripts' shared steps moved into
procedures after it without a change in what they do; the stage stamps were rewritten without running the stages
again.

========================= ==========================================================================================
step                      top-route-7
========================= ==========================================================================================
tree stage                six root buffers, partitions within 9.1 ps of the top's mean of 443.8 ps at SS on
                          placement parasitics, core_reset_sync/stage2 165.4 ps before it; 740 hold buffers
global route              no overflow, 424.4 mm; 54 hold buffers in its repair; load split of 169 nets; setup +7.9 ps,
                          hold +6.2 ps (estimates)
detailed route            no violations after 35:48 at fourteen threads (16,001, 2,473, 2,077, 74, 7, 3, 3 and 0
                          violations); 18,880 MB peak
routed ECO                -21.1 ps setup and +2.6 ps hold on its extraction; 13 swaps for setup, 14 for hold and 4 for
                          slew, then +7.1 ps and +3.5 ps; the load split found no net over its limits
flat hold repair          off; measured before it (eco-8): 51 endpoints in func and 53 in scan under 5 ps, worst
                          -0.7 ps
========================= ==========================================================================================

Sign-off (signoff-18) and the project's checks
----------------------------------------------

SIGNOFF OPEN, 28 checks passed, the 19 planted faults among them. Open are IR (1.81% on VDD and 1.73% on VSS, under
its 'tool:' row) and levels (mdet_engine, signoff-11). Setup +23.6 ps at SS (scan +327.7 ps), hold +6.1 ps at FF, the
scan outputs +15.8 ps, worst data slew 307.7 ps at SS, clock slew 28.1 ps at TT, port registers within 20.8 ps of the
mean, 67.70 mW. The mean clock arrival at the top's registers is 446.2, 334.9 and 272.4 ps at SS, TT and FF.

============================== ===================================== =====================================
layout check                   after signoff-17 (top-route-6)        after signoff-18 (top-route-7)
============================== ===================================== =====================================
flat hold at FF                FAIL: -17.3 ps over 197 endpoints     FAIL: -0.7 ps over 2 endpoints
flat setup, func / scan        +4.7 ps / +359.2 ps                   +4.7 ps / +321.7 ps
flop fanout                    PASS: 23 at most                      PASS: 23 at most
stage slack spread             PASS: 79.3 ps                         PASS: 79.3 ps
SLVT share                     18.0%                                 18.0%
starting utilization           FAIL: 57.8%                           FAIL: 57.8%
IR with the current on straps  0.69% / 0.67%                         0.67% / 0.67%
============================== ===================================== =====================================

``make sim-checks`` passes: 16 chains shift 4,116 cycles, no control output is unknown after reset, and the
workload, qpsk, qam16 and pass2 runs keep a period of 225 and a latency of 274 cycles on the final netlists. ``make
layout-faults``, ``make sim-faults`` and ``make LEVEL=mdet check-views-fault`` catch every planted fault, and the top's
floorplan check passes. The flat check after signoff-17 counted from every register of the three levels, so its two
columns differ in reference as well as in layout.
