Engine global route with its own layer adjustments
==================================================

``make mdet_engine-grt`` ran on the cts-12 database at four threads with
``flow/mdet_engine_grt.tcl`` (commit 0dfca93): 0.25 on M3, 0.10 on M5, and double spacing
taken off the gated clock trees::

  grt: double spacing taken off 692 gated clock nets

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
