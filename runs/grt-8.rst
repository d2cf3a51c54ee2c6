Engine global route with its own layer adjustments
==================================================

``make mdet_engine-grt`` ran at four threads with
``flow/mdet_engine_grt.tcl`` (commit 0dfca93): 0.25 on M3, 0.10 on M5, and double spacing
taken off the gated clock trees::

  grt: double spacing taken off 692 gated clock nets

make first redid the engine's floorplan, placement and tree, because a blank line that the
new route section added to the floorplan section of ``flow/mdet_engine.mk`` changed that
stage's stamp. The repeated stages gave exactly the figures of place-10 and cts-12 (final
HPWL 357,941 um, 193 gate copies, 1,475 hold buffers, setup +0.892 ps before hold repair).

Pin access took 13:47 and the stage 20:54 at 3.0 GB. The overflow was gone after 13 extra
iterations:

====== ========= ========= ======
layer  capacity  demand    usage
====== ========= ========= ======
M2     251,923   167,386   66.4%
M3     572,833   363,055   63.4%
M4     392,399   228,819   58.3%
M5     476,831   192,570   40.4%
M6     306,200   102,072   33.3%
====== ========= ========= ======

The route is 755 mm long. The flow's estimate on the global routes puts the worst setup
slack at -81.5 ps (mdet_output's grt-7: -106.3 ps); both go to the routed ECO, which
repairs on the extracted routed wires.

M2 and M3 carry two thirds of their capacity after the adjustments, so the detailed router
of the engine (route-6) has less room than mdet_output's (M2 52%, M3 43%).
