Global route with layer adjustments (trial)
===========================================

A trial of ``flow/grt_layers.tcl`` on the cts-8 database in a separate variant folder at eight threads, to judge at
global route whether less demand can be left on M2 and M3 for the detailed router (route-1). Adjustments: 0.50 on
M2, 0.40 on M3, 0.30 on M4 and 0.15 on M5 to M7, against the platform's 0.25 on every layer. The stage took 24
minutes, ten extra iterations included, and ended with no overflow.

::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [INFO GRT-0102] Start extra iteration 10/30
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              646933        382753           59.16%             0 /  0 /  0
  M3             1091228        600211           55.00%             0 /  0 /  0
  M4              980338        468355           47.77%             0 /  0 /  0
  M5             1233169        309982           25.14%             0 /  0 /  0
  M6              849888        165343           19.45%             0 /  0 /  0
  M7              861462         45866            5.32%             0 /  0 /  0
  Total          5663018       1972510           34.83%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1432896 um

================ ============ ============
demand           grt-2        grt-3
================ ============ ============
M2               509,293      382,753
M3               707,213      600,211
M4               416,236      468,355
M5               195,784      309,982
M6               96,376       165,343
M7               25,833       45,866
wire (m)         1.414        1.433
overflow         0            0
================ ============ ============

M2's demand fell by a quarter and M3's by 15%, and M5 to M7 took the difference, for 1.3% more wire. The trial's
database is not used further: cts-8 left the scan_in ports unconnected in the written netlist. The same settings go
into the flow for the global route of cts-9 (grt-4). Whether detailed routing is faster with them is not known yet.
