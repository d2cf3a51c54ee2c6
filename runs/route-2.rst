Detailed route of grt-4, stopped
================================

Detailed routing of the grt-4 database (cts-9, RTL of 2aa262b, flow of 2a316cb) through ORFS at ten threads, with the
layer adjustments of ``flow/grt_layers.tcl`` in the global route. It was stopped 36 minutes into its second
iteration, with the machine's memory full and the router on swap; no routed database was written.

::

  #stdCellPinNoAp        = 0
  #macroNoAp             = 0
  [INFO DRT-0166] Complete pin access.
  [INFO DRT-0267] cpu time = 02:06:46, elapsed time = 00:12:45, memory = 2242.73 (MB), peak = 2377.73 (MB)
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 39128 violations.
      elapsed time = 01:29:29, memory = 45754.14 (MB).
  [INFO DRT-0199]   Number of violations = 56911.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing      354   1144      0   3107      0   1200      0    602      0    106      0      8
  Recheck             40   9519      0   6071      0   1685      0    383      0     70      0     15
  Short                0   3457    129   1030     51   1000     82    621      9    141      7     13
  eolKeepOut           0  16476      0   1732      0   2187      0    456      0     51      0      9
  [INFO DRT-0267] cpu time = 13:50:00, elapsed time = 01:29:40, memory = 45253.75 (MB), peak = 47485.63 (MB)
  Total wire length = 1146649 um.
  Total number of vias = 1806146.
  [INFO DRT-0195] Start 1st optimization iteration.
      Completing 30% with 43071 violations.
      elapsed time = 00:35:45, memory = 46929.75 (MB).

(Four of the eight rows of the violation table are shown; the others are EOL, cut spacing, corner spacing and
rectangle-only rows with 5,156 violations together.)

The layer adjustments helped the first iteration but did not shorten it. Against route-1, the setup before the first
iteration took 15 minutes in place of 26 (13 of them in pin access, which again found an access point for every pin),
the first iteration left 56,911 violations in place of 76,558, and M2 carried 199 mm of wire in place of 243 mm; the
first iteration still took 90 minutes, at ten threads in place of twelve. Its memory grew with the
routed wire, from 14 GB at 10% to 45.8 GB at 100%, and reached 47.5 GB at its peak, the same as route-1 at twelve
threads: the memory does not follow the thread count. The second iteration began with 0.3 GB free, wrote 3 GB to swap,
and 32 minutes in (one reading of top) used about four of its ten threads.

Diagnosis: the router's schedule rips up and reroutes every net in each of its first three iterations, so each of
them costs about as much as the first (90 minutes here), and later iterations that rip up everything come back at
iterations 17, 25 and on. With the machine's memory full, the second iteration would have taken longer. Detailed
routing at this size does not fit in one working session with the ECO, fill and the sign-off run after it.

Fix for the next run (route-3): the router writes its whole database after every iteration
(``flow/drt_snapshots.tcl``), and ``make route-resume`` goes on from the last one, where the router treats the routed
nets as its starting point and its first three iterations reroute only what is unrouted or in violation. The router
runs with four malloc arenas (``MALLOC_ARENA_MAX``) in place of one for each thread, in case freed memory piling up
per thread is part of the 47.5 GB; route-3 shows whether it is.

================================ ============ ============
figure                           route-1      route-2
================================ ============ ============
global route                     grt-2        grt-4
threads                          12           10
setup before iteration 0 (min)   26           15
pin access (min)                 11           13
first iteration (minutes)        91           90
violations after it              76,558       56,911
wire after it (mm)               1,142        1,147
of it on M2 (mm)                 243          199
peak memory (GB)                 47.8         47.5
second iteration                 60% in 58    30% in 36
                                 minutes      minutes
routed database                  none         none
================================ ============ ============
