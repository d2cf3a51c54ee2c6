First placement
===============

The netlist of synth-2 (RTL of commit 4ecd35a, LANES = 8) was placed on the outline
derived there (die 302.94 x 151.47 um) with the hooks of ``flow/`` as they stood: scan
flops swapped in at the floorplan, chains stitched after global placement, no setup
repair before the clock tree. Eight threads. Timing is from ``scripts/placed_timing.tcl``
on ``3_place.odb`` (SS, ideal clocks, placement parasitics, 30 ps uncertainty).

Result
------

::

  scan: 25521 flops replaced by SDFH, 231 clock gates on scan_en
  scan: 25445 clk_core flops in chains 0 to 14, 76 pclk flops in chain 15
  [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
  [WARNING GPL-0999] Revert to iter: 3598 overflow: 0.194 HPWL: 712835609
  Design area 25887 um^2 58% utilization.
  setup at slow: WNS -66.4 ps, TNS -45477.6 ps
  hold at fast: WNS -11.4 ps

============== ========== ==========
unit           worst (ps) failing
============== ========== ==========
chain          -66.4      276
llr            -63.5      1,224
input_stage    44.3       0
engine         69.2       0
chain_consts   124.7      0
============== ========== ==========

Global placement took 38 minutes. Its 30 routability rounds brought the weighted
congestion from 1.64 to 1.08, and the last timing-driven round diverged, so it kept the
snapshot at a density overflow of 0.194. Legalization then moved cells by 0.2 um on
average and 18.9 um at most.

Diagnosis
---------

Every failing path lies inside the chain or the LLR unit and is unrepaired logic. The
worst LLR path starts at ``llr/capture0_par``, an SDFHx1 whose QN drives 22 fF with a
282 ps slew (172 ps of delay), and the chain paths start at SDFHx1 outputs of 80 ps slew.
The stock placement step runs only design repair, and setup repair comes after the
clock tree, so a path that a resize would mend counts here at its unrepaired delay.

Fix
---

``flow/place_repair.tcl`` repairs setup on the global placement, ahead of legalization
(PRE_DETAIL_PLACE_TCL), with sizing, buffering and Vt swap and no margin. Hold waits for
the tree.

Not checked
-----------

Routing congestion was judged only by the placer's own estimate. Hold at FF rests on
ideal clocks. Figures rest on a typical-only SRAM model, derated 10%.
