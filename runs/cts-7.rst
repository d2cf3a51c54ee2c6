Clock tree on the RTL of 2aa262b
================================

The first clock tree that ran to the end. The flow of commit ba81d31 rebuilt the RTL of 2aa262b from synthesis at
twelve threads (place-6: WNS -7.4 ps, TNS -57.9 ps at SS, 17 chain endpoints), and the tree stage took 17 minutes.

::

  clk_core period_min = 1087.00 fmax = 919.97
  [INFO RSZ-0094] Found 583 endpoints with setup violations.
      final |       3 |     311 |      127 |      4 |    18 |    +0.0% |    0.269 |  -149221.5 |        0.0 |      0 | ...
  [INFO RSZ-0046] Found 31370 endpoints with hold violations.
      final |       0 |    4494 |            0 |    +1.2% | -74.989 | -83220.430 | engine/seq/next_constants[104]$_DFF_P_/SI
  [INFO RSZ-0032] Inserted 4494 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  cts: hold repair stopped at its buffer cap

Setup was met after the tree at SS with placement parasitics (+0.269 ps, from -87 ps and 583 endpoints, mostly
clock-gate enables and the chain). The hold repair stopped at its cap of 3% of the instances with 4,494 buffers, and
left WNS -75.0 ps and TNS -83.2 ns at FF against its 20 ps margin, so the cap ended it before its first sweep was
through. The setup skew report still pairs a register at 550 ps with a clock gate's pin at 191 ps: the gates sit on
their own branch of the tree, and their enables lose the depth of the gated branch below them.

This database goes on to global routing. Hold is the main open item of the pass. A tree in which the gated branches
arrive together, or a hold ECO on the routed database, must close it, and the buffer cap set here is a stopgap.

================================ ============ ============
figure                           place-6      cts-7
================================ ============ ============
setup WNS at SS (ps)             -7.4         +0.269
setup TNS at SS (ps)             -57.9        0
hold WNS at FF (ps)              -11.4 ideal  -75.0 (20 ps margin)
hold TNS at FF (ns)              not read     -83.2 (20 ps margin)
hold buffers                     0            4,494
cell and macro area (um2)        26,328       not read
================================ ============ ============
