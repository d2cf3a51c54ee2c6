Detailed routing of mdet_output
===============================

``make mdet_output-route`` ran on the grt-7 database at seven threads (``ROUTE_CORES``)
with the router's full schedule, from 15:24, beside mdet_engine's route-6.

========== ============ ============ ==========
iteration  elapsed      violations   peak (GB)
========== ============ ============ ==========
pin access 6:15         \-           1.3
0          39:58        16,930       17.2
1          53:28        3,066        19.2
2          46:15        2,517        19.2
3          30:52        399          19.2
4          14:02        248          19.2
5          6:57         226          19.2
6          2:40         214          19.2
7          7:38         202          19.2
8          3:20         192          19.2
========== ============ ============ ==========

The first iteration stayed inside the 45 minutes and 24 GB that a level may take. The
second and third each rerouted every net again and took longer than the first, so the
route needed about four hours to reach its repair iterations.

Cause of the last violations
----------------------------

From the fourth iteration on the count fell by about ten an iteration. The router's
report after its fifth iteration places all but one of the 226 markers at x = 0 to 0.2 um,
on M4, at mdet_output's west pins::

  violation type: Metal Spacing
    srcs: net:chain_res[13]
    bbox = (0.1330, 41.0160) - (0.1920, 41.0760) on Layer M4
  violation type: Metal Spacing
    srcs: net:rst_core_n net:chain_res[14]
    bbox = (0.0000, 41.4120) - (0.1920, 41.4720) on Layer M4

====================== ======= ================================
type                   layer   markers
====================== ======= ================================
Metal Spacing          M4      216
Lef58CutSpacingTable   V4      8
Metal Spacing          M3      1
Short                  M5      1
====================== ======= ================================

The facing pins of place-10 were drawn 0.048 um wide on M4 (0.192 um long), and the north
pins 0.048 um wide on M5. 0.048 um is not among the widths that the layers' width table
allows (0.024, 0.12, ...), and a shape wider than 0.025 um needs 72 nm to its neighbours
by the layers' spacing table, where a minimum-width wire needs 24 nm. A wire on the track
next to such a pin, or the pin's own wire joining it, breaks that rule, and the router
cannot move a pin. The pins that the pin placer draws itself are 0.024 um wide and 0.084
um long (rst_core_n: 0.084 x 0.024 um) and had no such marker.

Fix
---

``flow/partition_pins.tcl`` and the top's ``flow/floorplan.tcl`` now draw every pin at its
layer's minimum width and the length of its minimum area: 0.084 x 0.024 um on M4,
0.024 x 0.084 um on M5 and 0.032 x 0.084 um for the top's M7 clock pin (0.064 um before,
also outside M7's width table). This changes the floorplans of both partitions, so both
are placed and routed again from their floorplan in the next run.

Not checked
-----------

The route had not ended when this record was written, so no routed database, ECO, final
database or sign-off run exists for it, and the fix has not yet been routed.
