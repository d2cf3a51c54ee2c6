Placement with setup repair
===========================

The RTL of commit dae21a2 (the label-minima writes of the LLR unit by case, otherwise
as place-1) was synthesized again and placed on the same outline, with
``flow/place_repair.tcl`` added as PRE_DETAIL_PLACE_TCL, as in commit fdf9208. Six
threads. Timing is from ``scripts/placed_timing.tcl`` on ``3_place.odb``.

Result
------

::

  [INFO RSZ-0094] Found 1383 endpoints with setup violations.
      final |       3 |     228 |       10 |      0 |    17 |    +0.0% |    0.325 | ...
  [INFO RSZ-0051] Resized 228 instances: 118 up, 0 up match, 0 down, 110 VT
  Design area 25893 um^2 58% utilization.
  setup at slow: WNS -6.9 ps, TNS -151.2 ps
  hold at fast: WNS -11.2 ps

=========================== ============ ============
figure                      place-1      place-2
=========================== ============ ============
setup WNS at SS (ps)        -66.4        -6.9
setup TNS at SS (ps)        -45,478      -151
failing endpoints           1,500        43
hold WNS at FF, ideal (ps)  -11.4        -11.2
cell area (um2)             25,887       25,893
instances                   147,669      147,644
utilization                 57.6%        57.7%
SLVT share                  16.9%        16.4%
=========================== ============ ============

Repair met every endpoint on the global placement, and legalization (0.2 um average
and 18.7 um largest move) left 30 endpoints in the chain and 13 in the LLR unit, the
worst at ``pos6_stage2_error_low`` and ``low_extrinsic``. Placed WNS lies within 5% of
the period. The floorplan check passed (``build/flow2``), with the four macros in MY,
R180, R0 and MX and chains 0 to 14 of 1,694 to 1,699 flops.

Global placement diverged again after the design repair of its second timing-driven
round and kept the snapshot at a density overflow of 0.193. It took 30 minutes, and
the placement stages 54.

Not checked
-----------

Hold at FF rests on ideal clocks and is repaired after the tree. Routing congestion was
judged only by the placer's estimate. Figures rest on a typical-only SRAM model,
derated 10%.
