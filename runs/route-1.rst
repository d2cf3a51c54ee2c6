Detailed route of grt-2, stopped
================================

Detailed routing of the grt-2 database (cts-8, RTL of 2aa262b) through ORFS at twelve threads, with the platform's
global-route adjustment of 0.25 on every layer. It was stopped during its second iteration, because it could not end
within the session; no routed database was written.

::

  #stdCellPinNoAp        = 0
  #macroNoAp             = 0
  [INFO DRT-0166] Complete pin access.
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 58400 violations.
      elapsed time = 01:31:09, memory = 44849.14 (MB).
  [INFO DRT-0199]   Number of violations = 76558.
  [INFO DRT-0267] cpu time = 16:31:50, elapsed time = 01:31:20, memory = 43556.71 (MB), peak = 47773.33 (MB)
  Total wire length = 1142185 um.
  Total number of vias = 1876600.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 60% with 46209 violations.
      elapsed time = 00:57:46, memory = 47306.94 (MB).

The stage spent 26 minutes before its first iteration, 11 of them in pin access, which found an access point for every
standard-cell and macro pin. The first
iteration took 91 minutes and left 76,558 violations; wire lay mostly on M3 (426 mm) and M4 (288 mm), M2 held 243 mm,
and M5 to M7 184 mm together. The router's memory reached the machine's 47 GB during the first iteration, and the
second iteration ran on swap (up to 9 GB used), at 58 minutes for 60% of its work.

Diagnosis: the run is long for two reasons that can be acted on. Twelve threads need more memory than the machine
has, so the router swapped; and global routing left 52% of M2 and 50% of M3 to signal wires while M5 to M7 stayed
below 18%, so the detailed router meets dense lower layers near the pins. A cleaner first iteration shortens every
later one.

Fix for the next run: detailed routing at ten threads (``ROUTE_CORES`` in the Makefile), and layer adjustments for
global routing of 0.50 on M2, 0.40 on M3, 0.30 on M4 and 0.15 on M5 to M7 (``flow/grt_layers.tcl``, read only by the
global-route stage), judged first at global route.

================================ ============
figure                           route-1
================================ ============
threads                          12
setup before iteration 0 (min)   26
first iteration (minutes)        91
violations after it              76,558
second iteration at 60%          46,209 after 58 minutes
peak memory (GB)                 47.8, then swap
routed database                  none (stopped)
================================ ============
