Top placement with stand-in partition views
===========================================

``make mdet-synth mdet-floorplan mdet-place`` ran at four threads on the top's own logic,
with mdet_engine and mdet_output as blocks. The partitions were not yet routed, so their
views were stand-ins, written for this run only and never committed:

- abstract LEF and slow-corner Liberty from each partition's placed database
  (``3_place.odb`` of the flow of c3e36e9), with ideal clocks and placement parasitics, in
  one session a corner and from an SDC without a driving cell on clk_core, as
  ``flow/views.tcl`` does on the routed database
- for the timing figures below, a second Liberty pair from each partition's
  ``4_cts.odb`` with its tree propagated
- each partition's chain report from its own stitching, copied beside its views

Every figure that touches a partition pin rests on these stand-ins and is an estimate.

Floorplan
---------

``flow/floorplan.tcl`` puts mdet_output against the core's east edge on the 0.432 um
grid and mdet_engine one 3.888 um channel west of it, both at y = 2.16 um::

  partitions: mdet_engine at x = 91.584 um, mdet_output at x = 208.656 um, top region to x = 90.504 um

mdet_output came out 92.880 um wide in that build (92.448 um before), so the top's
region moved 0.432 um east. The llr ports sit on the M4 tracks of mdet_output's llr pins
and each scan_out port of chains 0 to 14 straight north of mdet_output's pin.
``flow/top_pdn.tcl`` lays the M5 pitch from the channel, so one pair runs down the
channel's rows. The grid check passed, and the floorplan check counted on each net 270
V6 cuts onto the engine's M6 pins and 459 V5 cuts onto mdet_output's M5 pins, with no
top strap on M1 to M6 over the engine or on M1 to M5 over mdet_output.

Placement
---------

The first three attempts failed in detailed placement:

========= ==================================================== ===========================================
attempt   change                                               result
========= ==================================================== ===========================================
1         routability-driven, target density 0.72              387 cells over the partitions after global
                                                               placement, 63 left unplaced (DPL-0036)
2         routability off, density 0.80, no port buffer on a   no setup violation in repair, 2 unplaced
          port wired to a partition pin alone
3         a window in the hard blockage north of the engine    51 taps and end caps under the hard
                                                               blockages (DPL-0004)
4         soft blockages over the rows above and below the     placed, every check of the flow clean
          partitions, main merged (views of c3e36e9)
========= ==================================================== ===========================================

In attempt 1 the top's cells took 76% of the area that the global placer may use, and
routability-driven placement inflated them by 27%::

  [INFO GPL-1012] Total routability artificial inflation: 1703.33 (+27.38%)
  [INFO GPL-1004] Minimum Feasible Density        0.7600 (cell_area / free_area)

The overflow stood on the partitions, so square terms of the vector context were
placed over mdet_output, up to 160 um from their logic, and repair started from -106 ps.
The 154 llr port buffers stood there too, with no row within the legalizer's reach of
their ports. Routability-driven placement is now off for the top and the density is
0.80. A port wired to a partition pin alone loses its buffer, since the partition's own
pin buffer serves it (183 ports). In attempt 2 the buffers of scan_en and rst_core_n,
whose pins are at the middle of the north edge over the engine, found no row, because
hard blockages covered the rows above the partitions. Hard blockages also reject the tap
cells in those rows, so they are soft now, which leaves the rows to the legalizer alone.

Results
-------

====================================== ==========================================================
figure                                 attempt 4
====================================== ==========================================================
cells of the top (taps and ports too)  44,841, of which 41,517 logic cells, SLVT 15.9%
area                                   5,997 um2 of cells and 4,517 um2 of SRAMs
utilization of the top's rows          66.5% of 9,012 um2 (72.8% of the 8,236 um2 open to the
                                       global placer), 68.5% at synthesis with scan twins
setup at SS, func, scan_en at 0        WNS +50.0 ps, TNS 0 (vector context, square_residual[60])
paths into mdet_engine                 worst +587.7 ps (595 paths)
paths out of mdet_engine               worst +617.6 ps (540 paths)
paths into mdet_output                 worst +325.1 ps (541 paths)
paths out of mdet_output               worst +131.8 ps (llr_valid, 185 paths)
global route trial, M2 to M7           0 overflow after 4 extra iterations, 391 mm, M2 45.6%,
                                       M3 49.8%, M7 9.2%
chains 0 to 14 with partition segments 1,917 to 1,919 flops (0.10% apart), chain 15 of 76
====================================== ==========================================================

Timing was read in a session of its own on ``3_place.odb`` with the Liberty from the
partitions' clock-tree databases and ideal clocks in the top, so each partition's own
insertion delay stands unbalanced against the top's registers. The flow's placement
repair, which read the Liberty from the placed databases, found no setup violation. The
flow's checks after detailed placement printed::

  place check: supplies, macros, constraints and endpoints clean

``make mdet-check-floorplan`` passed. ``make mdet-check-floorplan-fault`` failed the
check as expected on each planted fault, among them mdet_output one grid step west
(``mdet_output ends 0.756 um short of the core's east edge`` and 15 scan_out ports
0.432 um off), a VDD strap over the engine on M5 and chains 0 and 1 swapped at the
engine (``chain 0 enters mdet_engine at scan_in[1]``).

Not checked
-----------

- The Liberty from the placed databases gives clk_core a clock tree path of 4,365 ps,
  the delay of a clock net without a tree, and the timer takes it off every partition
  output (dist_data_out[108] of the engine arrives 4,083 ps before the edge). Paths from
  partition pins in the flow's own repair were therefore never binding.
- Hold, the clock tree and the top's scan port buffers were not run. The tree must
  drive each partition's clock pin early by that partition's insertion delay, about 290
  to 400 ps in the stand-ins.
- llr_valid also feeds the top's LLR counter, so its port keeps the buffer, whose
  placement leaves 26.9 fF on the partition pin.
