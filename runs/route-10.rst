Both partitions laid out again on the repaired RTL (route-10)
=============================================================

The RTL of commit c023a85 takes mdet_output's reset synchronizer out: its LLR unit now takes the top's synchronized
reset from a new pin, reset_core_n, through gates into its clock-gate enables. mdet_engine's RTL is unchanged.
The build folder was empty, so both partitions were built from synthesis. mdet_engine ran at four threads and
routed at seven; mdet_output's stages ran at four threads, and its last detailed route at fourteen.

mdet_engine
-----------

The flow of route-9 repeated route-9 to the figure: the global route stage repaired the same 140 nets with 313
buffers and then 21 with 39, and the detailed route had 44,519 violations after its first iteration and none after
1:54:46 (route-9: 1:53:33). The router peaked at 25,359 MB and the process at 25,968 MB, over the 24 GB that a level
may take. Sign-off (signoff-11) gives the figures of signoff-6: setup +11.0 ps, hold +7.0 ps, 75 slew pins over
320 ps at SS, worst 369.9 ps, and 4 clock pins at 72.6 ps at TT. Before that, a load split at the tree stage was tried
and dropped (grt-18).

mdet_output
-----------

=================================== =========================== =========================== ===========================
figure                              first try                   second try                  route-10
=================================== =========================== =========================== ===========================
reset_core_n outside, outline       570 ps, 92.448 um (60%)     300 ps, 92.448 um (60%)     300 ps, 92.880 um (59.7%)
global route                        no overflow after 12 extra  no overflow after 30 and    no overflow after 10 extra
                                    iterations                  more extra iterations, the  iterations, 427 mm
                                                                non-default rule taken off
                                                                12 clock nets
design repair at global route       28 s                        1,704 s                     39 s, 176 buffers
setup before and after repair       -117.7 ps, -84.3 ps         -353.7 ps, stopped          -77.4 ps, every endpoint met
                                                                                            (+0.6 ps against the 15 ps
                                                                                            margin's reckoning)
outcome                             stopped in detailed route   stopped                     routed (below)
=================================== =========================== =========================== ===========================

The worst paths of the first try, on its global route, ended at the LLR unit's clock-gate enables, whose gates sit
near the root and are clocked about 160 ps before the registers:

::

   Startpoint: reset_core_n (input port clocked by clk_core)
   Endpoint: llr/minimum[41].gate/gate (rising clock gating-check end-point clocked by clk_core)
    570.0  926.0 ^ input external delay
   ...
          1187.6   data arrival time
          1109.5   data required time
           -78.1   slack (VIOLATED)

The pin's budget went to 300 ps outside, which leaves the top's synchronizer and wire 300 ps. With the outline one
grid step narrower than route-9's, because the RTL lost two flops, the second try's LLR region needed over 30 extra
global-route iterations, and design repair with the incremental global route took 28 minutes. The outline is drawn
at 59.7% since, which keeps route-9's 92.880 um and the top's floorplan.

The third try's first detailed route, at seven threads, was killed by the kernel for memory after 1:15:36, in its
fourth iteration with 67 violations (15,921, 2,296, 1,508 and 97 after the first four), while mdet_engine's sign-off
run and the routed split trial of eco-6 shared the machine. It was routed again alone at fourteen threads.

At fourteen threads the detailed route ended without violations after 1:00:35 (pin access 1:48, iterations of 9:06,
15:47, 13:04 and 7:51 with 15,921, 2,296, 1,508 and 97 violations, the same counts as at seven threads, then 7:38 and
short iterations to none), with the router's peak at 21,814 MB.

Sign-off
--------

======================== ============================== ==============================
figure                   mdet_engine (signoff-11)       mdet_output (signoff-12)
======================== ============================== ==============================
verdict                  SIGNOFF OPEN, 24 checks pass   SIGNOFF FAIL, 24 checks pass
setup at SS, hold at FF  +11.0 ps, +7.0 ps              +5.4 ps, +6.2 ps
slew                     75 pins over 320 ps at SS,     2 clock pins at 361.8 ps at SS
                         worst 369.9 ps
clock slew at TT         4 of 12,088 pins, 72.6 ps      9 of 9,538 pins, 355.9 ps
power at TT              24.33 mW                       15.10 mW
======================== ============================== ==============================

::

   fail slew/func/TT: 355.91 ps (at most 60), chains[0].present.completion/pos3_stage4_path[16]$_DFF_P_/CLK; 9 of 9538 pins over

mdet_output's nine pins share one clock net of the completion chain; signoff-7 on route-9 read 44.7 ps at worst.
Which driver that net has after the repaired RTL's tree was not examined before the session ended. The views of both
partitions were checked against their flat timing (``make LEVEL-check-view-timing``): setup and hold agree to 0.0 ps
and the latest clock-to-output to 2.5 ps, but the earliest clock-to-output of the views is up to 22.5 ps (mdet_engine)
and 29.6 ps (mdet_output, scan_out[2]) late at SS. The check also fails on mdet_output's dist_data[255], an input that
nothing reads, which has no arc in the view; the check does not yet know the inputs that sign-off allows unread.
