Global routing of both partitions on M2 to M5
=============================================

``make LEVEL-grt`` ran side by side at four threads on the cts-10 databases, with the
layer adjustments of ``flow/grt_layers.tcl`` (M2 0.50, M3 0.40, M4 0.30, M5 0.15).

mdet_output
-----------

Pin access took 828 s and global routing 127 s, 17:48 in all at 2.4 GB. The router
needed extra iterations and ended without overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              231036        121639           52.65%             0 /  0 /  0
  M3              393819        229687           58.32%             0 /  0 /  0
  M4              352561        107667           30.54%             0 /  0 /  0
  M5              423019        116230           27.48%             0 /  0 /  0

The wire is 433,918 um over 58,225 nets. Slack on the global routes was -152.8 ps
(``FLW-0009``), about 90 ps worse than after the tree, on top of the hold buffers that
cts-10 put on the input registers.

mdet_engine
-----------

Pin access took 889 s. Global routing then ran its 30 extra iterations, took the
non-default rule off the clock nets (``GRT-0273``) and started over, and was stopped
after 24 minutes. The congestion report after 25 iterations names 11,840 gcells, 7,415
of them horizontal and 4,425 vertical, with 159,061 tracks of overflow in all::

  violation type: Horizontal congestion
    srcs: net:select/_00546_ net:select/net7280 net:select/net7258 ...
    comment: capacity:13 usage:25 overflow:12
    bbox = (69.5400, 41.0400) - (70.1100, 41.6100) on Layer -

Nearly all lie in x = 40 to 90 um, where the placer put the selection's sort and merge
networks. The placer's own estimate had been mild (weighted congestion 1.07, 325 tiles
over), because the adjustments above are set only for global routing. Congestion in
both directions at 55.6% placed means the selection needs more tracks than M2 to M5 give
at that width. A wider engine would take room that the top does not have (synth-5), so
the engine takes M6 as well, as the plan provides when a partition cannot close on M2 to
M5. Its supply pins move to M6 straps, and nothing of the top may then cross it on M6.

Both levels were taken back to the floorplan for the next run, which also carries the
40 ps input minimum of cts-10.

Not checked
-----------

Timing on the engine's global routes was not taken, since routing did not finish.
