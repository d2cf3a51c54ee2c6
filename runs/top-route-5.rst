The top laid out on the repaired RTL (top-route-5) and signed off (signoff-15)
=============================================================================

The detailed route of top-grt-7's global route (runs/top-grt-5.rst), with mdet_engine's route-10 views and
mdet_output's route-11 views, the flow of commits c6a7169 to 5ed6328, detailed route at fourteen threads.

Detailed route
--------------

=========================== ==========================================================================
figure                      top-route-5
=========================== ==========================================================================
pin access                  2:05
violations after iterations 16,407 (6:26), 2,632 (8:03), 2,269 (6:32), 85 (4:14), 14, 14, 0 (4:02)
router                      30:28; the step 33:25 (top-route-4: 21:35)
peak                        18,947 MB (top-route-4: 19,073 MB)
=========================== ==========================================================================

Routed ECO
----------

On its routed extraction setup read +5.3 ps and hold +0.6 ps before the swaps. It swapped 6 cells for hold and 6
drivers for slew, none for setup, and ended with hold at +6.1 ps and setup at +5.3 ps. The routed load split's
first run stopped with a segmentation fault in its measuring session, which had read no view of the SRAMs or of
the partitions; with those views read, it found no clock pin over 55 ps at TT and two data nets over 300 ps at SS,
input_stage/vector_context/_05209_ at 312.7 ps and registers/ctrl_req_sync/_1_ at 303.5 ps. The top takes data nets
only over 320 ps, so it split none and wrote no new route.

Sign-off (signoff-15)
---------------------

SIGNOFF OPEN: 28 checks pass, the 19 planted faults among them; ir and levels are open under pending rows.

=================== ============================================================================
figure              signoff-15
=================== ============================================================================
setup at SS         +15.5 ps (func), +332.0 ps (scan); TT +155.4 ps, FF +228.4 ps
hold at FF          +6.1 ps; SS +21.7 ps, TT +14.0 ps
slew                worst 312.7 ps at SS (input_stage/vec_y[26]/SI), none over 320 ps
clocks              clock slew 29.8 ps at TT; port registers within 21.7 ps of the mean arrival,
                    437.5 ps at SS, 328.3 ps at TT, 267.0 ps at FF (pclk 64.1, 47.1, 37.5 ps)
IR                  1.81% VDD, 1.73% VSS at mdet_output's centre (the 'tool:' row; signoff 1.6d
                    gives the figures of signoff-10)
power at TT         67.73 mW with the partitions
DRC, LVS            pass, no router violation
levels              mdet_output passes (signoff-14); mdet_engine is OPEN (signoff-11)
=================== ============================================================================

The project's checks after it: ``make sim-checks`` passes (16 chains shift 4,116 cycles; no control output unknown
after reset; workload, qpsk, qam16 and pass2 at 225 and 274 cycles on the final netlists). ``make layout-checks``
passes SLVT (18.3%), check-ir-spread (0.67% VDD, 0.66% VSS) and setup on the flat timing (+4.7 ps at SS, +371.0 ps
in scan), and fails flat hold (-12.6 ps at FF over 45 endpoints, from rst_core_n and the west data ports), the
starting utilization (57.8%), flop fanout (one output with 25 sinks) and the stage slack spread (104.8 ps); each
has a row in ``signoff/pending``. The views of all three levels are present (``make LEVEL=mdet check-views``).
