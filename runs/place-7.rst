Placement of both partitions
============================

``make mdet_engine-place`` and ``make mdet_output-place`` ran side by side at four
threads each on the synth-5 netlists, with the outlines and pins of
``flow/partition_outline.tcl`` and ``flow/partition_pins.tcl``. Each stage was judged
on its own timing and pin reports before the next one started.

Runs that were stopped
----------------------

The first run on each level was stopped in detailed placement. Repair was working on
10,820 (engine) and 8,923 (output) violating endpoints, and the worst were SE pins::

  319* | 1 | 209 | 13 | 0 | 0 | +0.1% | -35.965 | -36.0 | -149253.8 | 10820 | select/store\[24\].a2\[14\]$_DFF_P_/SE

The flow leaves scan_en free in functional mode so that shift paths get their hold
repair, and the partition SDC gave scan_en the 670 ps of a registered boundary port, so
every SE pin behind its buffer tree missed the clock. scan_en now keeps the 400 ps of the
top's own scan_en port (40% of the clock), and the same database then met setup from the
registers' view (engine +27.2 ps, output -57.0 ps in the chain before repair).

The east pins of mdet_output first came out south to north (llr_valid at y = 98.0 um,
llr_tag[0] at 112.7 um), because the pin placer lays an ordered group out
counter-clockwise. The list now goes in reversed, and the floorplan check passes.

Results
-------

Timing is at SS with placement parasitics and ideal clocks (scan_en held at 0).

============== ======== ========= ======== ======= ======== =========== ==============
level          cells    placed    WNS (ps) TNS (ps) pins    gp (min:s)  peak (GB)
============== ======== ========= ======== ======= ======== =========== ==============
mdet_engine    57,696   55.6%     +34.7    0.0      743     6:24        1.6
mdet_output    54,578   55.2%     -10.6    -159.8   841     4:16        1.4
============== ======== ========= ======== ======= ======== =========== ==============

The whole place step took 12:23 (engine) and 11:42 (output) including the floorplan, of
which global placement is the largest part. Both global placements stopped at the
placer's overflow target of 0.19. The flow's own checks after detailed placement found
every supply connected, no unmatched constraint and no unconstrained endpoint.
``make LEVEL-check-floorplan`` passed on both: outlines on the grid, placed utilization
under 60%, pins on their edges and layers (engine 320 west, 391 east, 32 north; output
655 west, 154 east, 32 north), the llr_* ports in order, supply pins on M5, and the 15
chain segments of 785 to 786 (engine) and 651 to 655 (output) flops. The planted fault
(``make mdet_engine-check-floorplan-fault``, lane_constants[0] moved east) failed the check
as expected.

Stage slack
-----------

``make mdet_engine-stage-slack`` runs ``scripts/layout/stage_slack.tcl`` and stops on the
engine alone, since that script needs lane and chain stages in one database::

  FAIL check-stage-slack: cannot run: fewer than two chain stages found by register name

The figures below come from a copy of that script without that condition, run outside
the repository on each placed partition.

============== ========= ==========
stage          endpoints worst (ps)
============== ========= ==========
lane stage1    544       +34.7
lane stage2    136       +337.1
chain, worst   176       -10.3 (pos6 stage4)
chain, best    94        +58.1 (pos2 stage4)
============== ========= ==========

The chain's 24 stages lie within 68.4 ps. The lane re-cut left stage 2 with 302 ps more
slack than stage 1, so lane stage 2 still carries too little logic, and across lanes and
chain the spread is 347 ps against the specification's 100 ps.

Not checked
-----------

``signoff run --early`` was not run: signoff/ holds no configuration for either
partition yet.
