Global route of cts-7
=====================

Global routing of the cts-7 database (RTL of 2aa262b, flow of ba81d31) on M2 to M7, with no repair at this stage,
took 18 minutes at twelve threads and ended with no overflow on any layer.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              975322        509427           52.23%             0 /  0 /  0
  M3             1423731        658599           46.26%             0 /  0 /  0
  M4             1095886        409661           37.38%             0 /  0 /  0
  M5             1100037        156203           14.20%             0 /  0 /  0
  M6              747744         87897           11.75%             0 /  0 /  0
  M7              751506         15890            2.11%             0 /  0 /  0
  Total          6094226       1837677           30.15%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1341460 um

The platform's adjustment of 0.25 on every layer served, and M5 to M7 have room for the chain's long wires.
Timing on the global-route parasitics was not read, and detailed routing has not been run.
