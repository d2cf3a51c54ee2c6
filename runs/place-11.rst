Placement with pins at minimum width
====================================

Both partitions were placed again from their floorplans side by side at four threads
(commit 2fc0d4b), with every pin drawn at its layer's minimum width (route-5). Nothing else
changed since place-10.

============== ======== ======= ======== ======== ==================================
level          cells    util    WNS (ps) TNS (ps) chains 0 to 14
============== ======== ======= ======== ======== ==================================
mdet_engine    59,680   59.3%   +0.7     0.0      805 to 806 flops
mdet_output    53,271   58.7%   +0.8     0.0      636 flops
============== ======== ======= ======== ======== ==================================

Setup is at SS with placement parasitics after the placement repair, scan_en held at 0.
``make LEVEL-check-floorplan`` passed on both.

``make stage-slack-placed``::

  lane stages: spread 29.3 ps, lane stage1 to lane stage2
  chain stages: spread 92.9 ps, chain pos4 stage2 to chain pos2 stage4
  PASS stage-slack-placed: stage slacks spread 92.9 ps over 26 stages, from -9.9 ps (chain pos4 stage2) to 83.0 ps (chain pos2 stage4)

The lane stages read -2.8 and +26.5 ps. The spread is 4.5 ps narrower than in place-10
and again set by the chain's own stages.

The tree and global route of both partitions were started on these databases before the
session's work stopped, and their figures are not recorded here.
