Global routes of cts-13
=======================

``make LEVEL-grt`` ran on both cts-13 databases side by side at four threads (commit
2fc0d4b), with the layer adjustments of grt-7 (mdet_output) and grt-8 (mdet_engine).

mdet_output
-----------

Pin access took 13:44 and the stage 15:57 at 2.3 GB. The overflow was gone after five
extra iterations::

  Total          1276539        570327           44.68%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 427386 um
  [INFO FLW-0009] Clock clk_core slack -53.413

============== ========= =========
figure         grt-7     grt-9
============== ========= =========
wire (mm)      436       427
estimated WNS  -106.3 ps -53.4 ps
============== ========= =========

With the pins at minimum width the estimated setup slack on the global routes halved. The
final congestion report gives M2 58%, M3 61%, M4 34% and M5 31% of their adjusted capacity.

mdet_engine
-----------

Pin access took 15:37 and the stage 21:51 at 3.0 GB, with double spacing taken off 716
gated clock nets. The overflow was gone after 11 extra iterations::

  Total          2000163       1062005           53.10%             0 /  0 /  0
  [INFO FLW-0009] Clock clk_core slack -37.358

The route is 760 mm long, and the estimated setup slack is -37.4 ps, against -81.5 ps in
grt-8 with the wide pins.

Both databases are ready for detailed routing, which was not started in this session.
