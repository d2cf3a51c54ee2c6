Top placement and tree on the partitions' final views
=====================================================

``make mdet-cts`` at four threads, at commit 85f3e18, after ``make LEVEL-views`` had
written both partitions' views from their eco-1 final databases (abstract LEF; Liberty at
SS, TT and FF, each in a session of its own; check-views passing). The top's synthesis,
floorplan and placement were redone on them, since its floorplan reads the abstracts.

Placement (``make mdet-check-floorplan`` on the placed database, all rules pass): outline
302.94 x 151.47 um; top rows 9,012 um2, 68.5% of them in synthesized cells; placed
utilization 66.5% (72.7% of the placer's share); SLVT 16.0% of 41,450 cells; SRAMs in
their orientations; mdet_engine at x = 91.584 um and mdet_output at x = 208.656 um with a
3.888 um channel; signal routing M2 to M7; the top's M6 and M7 straps land on
mdet_engine's M6 supply pins with 270 vias a net and on mdet_output's M5 supply pins with
459; chains 0 to 14 of 1,917 to 1,919 flops, chain 15 of 76.

Tree. The partitions' final Liberty gives their insertion delays as 366.5 ps
(mdet_engine) and 324.8 ps (mdet_output), against 359.9 and 336.9 ps in top-cts-1's
stand-in views. With both partition pins on the root, their registers arrived 137.3 and
150.7 ps after the top's mean of 312.5 ps; five buffers at the root of the top's own tree
brought them to within +3.2 and +13.6 ps of its mean of 406.5 ps::

  cts: 5 buffers at the root of the top's tree, mean 406.5 ps, partitions engine +3.2 output_stage +13.6 ps
  cts: partition registers at most 13.6 ps from the top's mean, 5 buffers hold the top's tree back

Setup repair after the tree found no violation on placement parasitics; hold repair with
its 10 ps margin found 1,227 endpoints and inserted 872 buffers, and legalization moved
cells by at most 10.0 um (HPWL +1%). The density of the top's region after the tree and
the slack figures after hold repair were not reported by this run.

Global route (top-grt-1)
------------------------

``make mdet-grt`` at six threads on this tree: no overflow on any layer after four extra
iterations; 44,787 nets, 421.5 mm of wire, 422,377 vias; usage M2 48.6%, M3 52.5%, M4
38.7%, M5 35.7%, M6 16.2%, M7 11.2%; 7:47 for the stage. Its detailed route started at
commit d940f9f's flow content at seven threads, beside the partitions' tree trials: after
21 minutes it was 70% through the first iteration with 7,991 violations at 14.5 GB, and it
ended there when the machine was shut down. The database and logs were lost with the
machine, so the top's route is to be run again on the partitions' next final views.
