Routed ECO on a small routed block
==================================

``scripts/eco_trial/run.sh`` ran ``flow/routed_eco.tcl`` at one thread under a 3 GB
memory cap, beside the partitions' detailed routes. The block is the flow's gcd example,
placed at 40% with both corners and routed at a 1,000 ps clock. The ECO then read an SDC at
1,190 ps with 80 ps of hold uncertainty, so that setup and hold both fail on the routed
wires. The trial leaves out the script's cut on scan_en, a port the block does not have.
Each database was timed on its own extraction in a session of its own.

What the trial found
--------------------

The first version of the script stopped in setup repair::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'dpath.a_reg.out\[0\]$_DFFE_PP_/Q' and net 'dpath.a_lt_b$in0\[0\]' at grid (3135, 1995):
  found route to 1 pins, expected 2

The resizer builds its buffer trees from the global router's routes, and those that
``global_route -start_incremental`` leaves on a routed database do not reach every pin.
Without ``-start_incremental`` the first pin swap crashed in the router's change callback.
The script now clears the router's routes after ``-start_incremental`` and has it load the
stored guides of every net (``grt::have_routes`` loads them when it holds none). Repair
then ran. The hold margin went from 5 to 10 ps after the first trial, where the ECO's own
route and extraction took 3.5 ps of the hold that its repair had reported.

Results
-------

================ ================ ================
figure           before the ECO   after the ECO
================ ================ ================
setup, extracted -69.6 ps         -64.8 ps
hold, extracted  -22.9 ps         +8.7 ps
================ ================ ================

The ECO resized one cell, swapped one cell's pins, inserted one setup buffer and two hold
buffers, and routed 102 nets again. The router's violations went from 13 to 0 over its
iterations. The setup miss stays: the block's critical path is its own logic at 1,190 ps.
The resizer's own figure at the end of setup repair was -89.1 ps, 24 ps worse than the
extraction after the ECO, since it times the nets it touches on its own estimates; it
stopped there, so setup repair on routed wires gains less than the miss it starts from.

In a separate session with a 60 ps slew limit on every net, ``repair_design`` went through
473 nets at about two seconds a net and ran out of 3 GB of memory after 140, with or without
the routed parasitics and on the global-route database too. The partitions' repair after
their trees leaves far fewer slew misses, but the stage's time on a routed partition is
not yet known.

A session of this trial run without the memory cap, beside the two detailed routes, took
6.7 GB and the kernel ended mdet_engine's route (route-7).
