Clock trees of both partitions
==============================

``make mdet_engine-cts`` and ``make mdet_output-cts`` ran side by side at four threads on
the place-7 databases, with the settings that the flat design used (BUFx12 on M5-class
wires, clusters of 12 within 40 um, setup then hold repair after the tree in
``flow/cts_repair.tcl``). The tree took 4:34 (engine) and 5:57 (output), each at 1.7 GB.

Timing after the tree is from the flow's databases with placement parasitics and
propagated clocks, setup at SS and hold at FF, scan_en held at 0.

============== ====== ======= ======== ========== ======== ========= ===========
level          cells  util    WNS (ps) TNS (ps)   hold WNS hold TNS  hold bufs
============== ====== ======= ======== ========== ======== ========= ===========
mdet_engine    60,940 58.4%   -8.6     -77.8      -38.0    -3,745    922
mdet_output    57,603 58.0%   -63.9    -5,393     -26.7    -3,565    1,600
============== ====== ======= ======== ========== ======== ========= ===========

Cause
-----

Both levels miss hold at their input registers, and in mdet_output the hold buffers on
those inputs then break setup::

  dist_data[188] (in)                             1073.5
  hold10899/Y (HB4xp67_ASAP7_75t_R)     125.1     1198.6
  hold9841/Y (HB4xp67_ASAP7_75t_R)      141.7     1340.3
  input291/Y (BUFx2_ASAP7_75t_L)         45.9     1386.3
  load_data[188]$_DFF_P_/D                        1388.8   slack -63.9

The input budget counts from the mean clock arrival with a minimum of 0 ps. The input
registers beside the west pins are the far end of the tree from the north clock pin, so
at FF they are clocked 77 ps after the mean (285 ps against 208 ps for
constants_in[60] in the engine), and hold repair then has to fill 77 ps plus the hold
uncertainty and margin with HB4 cells, which are two to three times slower at SS. A
minimum of 0 also leaves out the launching level's own register and pin buffer, which
take at least 45 ps at FF (clock to QN 28.7 ps, INVx1 6.5 ps and BUFx2 15.6 ps on the
engine's s2_metric[146]).

Fix
---

The partitions' input minimum is now 40 ps, the launching register's clock to QN and
its output buffer at FF less the 5% early derate. The port registers' spread from the
mean is also a sign-off item (registers on port paths within 5% of the period), so the
tree must bring them closer to the mean as well, which is not done yet. The grt-5
databases are these, and the next run carries the new minimum.
