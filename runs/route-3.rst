Detailed route of grt-4 with per-iteration databases
=====================================================

Detailed routing of the grt-4 database (cts-9, RTL of 2aa262b) through ORFS at fourteen threads, flow of 9c14870
(fourteen threads, no malloc arena cap), with ``flow/drt_snapshots.tcl`` writing the router's database after every
iteration. Its first iteration was kept as ``drt_iter0.odb``, the run was stopped at the start of its second, and
``make route-resume`` (flow of 8752d09) went on from that database.

A first attempt, route-3a (flow of 0b1390e), capped glibc's malloc at four arenas (``MALLOC_ARENA_MAX=4``) to see whether memory piling
up per thread made up part of the router's 47.5 GB. Pin access ran on about six of its ten threads and had done 40,000
of its 89,358 access groups after 20 minutes, where route-2 had done all of them in 13; it was stopped in pin access,
and the cap was dropped.

::

  #stdCellPinNoAp        = 0
  #macroNoAp             = 0
  [INFO DRT-0267] cpu time = 02:33:11, elapsed time = 00:11:32, memory = 2245.69 (MB), peak = 2378.41 (MB)
  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 56911.
  [INFO DRT-0267] cpu time = 16:31:35, elapsed time = 01:24:00, memory = 43442.79 (MB), peak = 47704.14 (MB)
  Total wire length = 1146649 um.
  Total number of vias = 1806146.

At fourteen threads, pin access took 11.5 minutes (12.8 at ten) and the first iteration 84 minutes (90 at ten). The
first iteration's result is the same to the violation, micron and via as route-2's at ten threads: 56,911 violations,
1,146,649 um of wire and 1,806,146 vias, with the same table by layer and kind. The peak memory was 47.7 GB, against
47.5 GB at ten threads. The database after the first iteration, with its wires, is 259 MB.

Resumed run (route-3r)
----------------------

``make route-resume`` loaded ``drt_iter0.odb`` (kept as ``5_2_route_resume.odb``), ran pin access again (11.8
minutes) and started the router's schedule from its first iteration, which on a database with routed nets reroutes
only unrouted nets in its first three iterations. It was not quicker: 20% of the first iteration took 9.3 minutes
against 6.1 for a fresh start, at 39.7 GB against 27.9 GB, since the loaded wires stay in memory beside each worker's
own. It was stopped there to free the machine for the timing estimate below.

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:02:06, memory = 19721.45 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:09:21, memory = 39678.82 (MB).

So a resumed run repeats the cost of the router's first three iterations before it reaches the iterations that
repair only violations. The router also has a single-step mode (``detailed_route -single_step_dr`` with
``drt::step_dr``), through which a resumed run could start directly with those repair iterations. One trial session
of it on the same database (a scratch script, not part of the flow) ran pin access (12.7 minutes), track assignment
and the router's preparation, and then stopped on its own error: it asked for the violation count before any step
(``[ERROR DRT-0002] Detailed routing has not been run yet.``), so no repair step ran. Its memory after preparation,
5.0 GB, equals a fresh start's, so whether the router takes the loaded wires as its starting point in this mode is
not known yet.

Timing on the first iteration's wires
-------------------------------------

The first iteration's database was extracted with the platform's rules (``scripts/extract_spef.tcl``, one session of
about four minutes, 150,540 nets) and timed at SS and at FF in one session each (``scripts/corner_timing.tcl``, the
constraints after the tree, the flow's cut of the scan_en port paths), and the port registers' clock arrivals were
read by ``scripts/port_arrivals.tcl``. The SS figures came from a session of the same commands in two runs (summary,
then the worst path with slews and loads), which ``scripts/corner_timing.tcl`` now makes in one.
These wires still hold 56,911 violations, shorts among them, so the figures are an estimate of the routed design, not
its result.

::

  corner SS
  setup WNS -110.9 ps TNS -4024.8 ps
  hold WNS 3.2 ps TNS 0.0 ps
  corner FF
  setup WNS 156.8 ps TNS 0.0 ps
  hold WNS -14.5 ps TNS -100.6 ps
  input_stage/buffer_low/macro/addr_in[6] (fakeram_256x64)  359.31  344.81  -14.50 (VIOLATED)
  engine/select/store[12].a0[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  335.19  326.28   -8.91 (VIOLATED)
  clk_core: mean register arrival 479.0 ps over 26284 registers (SS)
    llr_*     -6.3 (llr_tag[5] llr/llr_tag[5]$_DFFE_PP_) to   +46.7 (llr_valid llr/llr_valid$_SDFF_PP0_)

The worst setup path at SS runs inside the stage engine's selection, from ``narrow[0].stage_a_tag[1]`` to
``narrow[0].stage_b_source[8]``:

::

    12    9.6  101.5  108.9  559.9 v engine/select/narrow[0].stage_a_tag[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.9   37.1  140.3  700.2 v engine/select/hold29290/Y (HB4xp67_ASAP7_75t_R)
     ...
     1   26.0  425.5  169.5 1401.9 ^ engine/select/_54047_/Y (AOI21x1_ASAP7_75t_R)
               436.5   39.6 1441.4 ^ engine/select/narrow[0].stage_b_source[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            -110.9   slack (VIOLATED)

Diagnosis: two things make this path, and neither is a logic depth problem. A hold buffer that the tree stage put
on the launch register's output (HB4xp67, 140 ps) now sits on a setup-critical path, and the last gate drives 26 fF
with a 425 ps slew into one flop input, which is a wire of well over 100 um or a short of the first iteration. The
same run reports 181 pins over their slew limit and 6 over their capacitance limit at SS, led by the 615 ps inputs of
``engine/select/store[*].a0[8]`` behind the repair buffer ``place17642``. Hold at FF misses by 14.5 ps at most (TNS
-100.6 ps), led by the input SRAM's address pins; setup at FF and hold at SS are met. llr_valid's
register is 46.7 ps after the mean at SS and 38.9 ps at FF, inside the 50 ps bar. The first iteration's detours and
shorts go away only with the later iterations, so these figures say where the ECO will have work (setup in the
selection, slew on long nets, hold at the SRAM inputs), not how much.

================================ ============ ============ ============
figure                           route-1      route-2      route-3
================================ ============ ============ ============
global route                     grt-2        grt-4        grt-4
threads                          12           10           14
pin access (min)                 11           12.8         11.5
first iteration (minutes)        91           90           84
violations after it              76,558       56,911       56,911
peak memory (GB)                 47.8         47.5         47.7
kept database                    none         none         drt_iter0.odb
setup WNS at SS on its wires     --           --           -110.9 ps
hold WNS at FF on its wires      --           --           -14.5 ps
================================ ============ ============ ============
