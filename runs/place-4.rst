Placement of the restructured chain, from a clean checkout
==========================================================

``make -k ci`` ran in a fresh clone of commit 8834e29 with an empty build folder and an
empty HOME, at NUM_CORES = 6. Its flow placed the RTL of fdf9208 (chain constants and
priors selected a stage early, LLR capture decoded ahead; the netlist of synth-3) with
the settings of place-2. Timing is from ``scripts/placed_timing.tcl`` on its
``3_place.odb``.

Result
------

::

  [WARNING GPL-0999] Revert to iter: 2555 overflow: 0.194 HPWL: 727607980
  place check: supplies, macros, constraints and endpoints clean
  setup at slow: WNS -5.3 ps, TNS -23.2 ps
  hold at fast: WNS -11.7 ps
  floorplan check: passed

=========================== ============ ============
figure                      place-2      place-4
=========================== ============ ============
setup WNS at SS (ps)        -6.9         -5.3
setup TNS at SS (ps)        -151         -23.2
failing endpoints           43           12
worst chain stage (ps)      -6.9         -5.3
worst LLR stage (ps)        -6.7         19.9
hold WNS at FF, ideal (ps)  -11.2        -11.7
cell area (um2)             25,893       26,008
instances                   147,644      146,584
utilization                 57.7%        57.9%
SLVT share                  16.4%        16.3%
=========================== ============ ============

All 12 failing endpoints lie in the chain, the worst at ``pos1_stage2_error_low``. The
LLR unit gained 27 ps. Every CI step passed: the bench and mutants (27 of 30 and 18 of
20), the model's tests, the placement checks, the early sign-off on ``3_place.odb``,
the floorplan check (chains 0 to 14 of 1,751 to 1,753 flops, chain 15 of 76) and both
planted faults. The whole of ``make ci`` took 79 minutes: synthesis 9, floorplan 6,
placement 45 (global placement 26), the function checks 6 and the sign-off runs 12.

Not checked
-----------

Global placement diverged as in place-1 and place-2 and kept its snapshot at an
overflow of 0.194. Hold at FF rests on ideal clocks. Routing congestion was judged only
by the placer's estimate. Figures rest on a typical-only SRAM model, derated 10%.
