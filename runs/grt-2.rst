Global route of cts-8
=====================

Global routing of the cts-8 database (chains in clock order, RTL of 2aa262b) on M2 to M7, with no repair at this
stage, took 17 minutes at twelve threads and ended with no overflow on any layer and no antenna violation.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              975322        509293           52.22%             0 /  0 /  0
  M3             1423731        707213           49.67%             0 /  0 /  0
  M4             1095886        416236           37.98%             0 /  0 /  0
  M5             1100037        195784           17.80%             0 /  0 /  0
  M6              747744         96376           12.89%             0 /  0 /  0
  M7              751506         25833            3.44%             0 /  0 /  0
  Total          6094226       1950735           32.01%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1414127 um
  [INFO ANT-0002] Found 0 net violations.

Against grt-1 (cts-7) the wire grew by 5.4% (1.341 to 1.414 m) and M3's use from 46% to 50%. The chains in clock
order cross their slice once for each clock branch, where the placement order ran through it once. Timing on the
global-route parasitics was not read.
