Clock tree with the scan_in ports on their own nets
===================================================

cts-8 repeated by ``make grt`` in the main build folder at twelve threads (flow of commit 8380c10), after the scan
port hook was changed to keep each scan_in port on its own net (``runs/cts-8.rst``, last paragraph). The stage took
16 minutes. Every figure the stage prints equals cts-8's: the same SRAM leaf nets and distances, the same reordering
(24,088 scan inputs relinked, 22,299 shift links on one leaf net), period_min 1,146.10 ps before repair, setup
+0.159 ps after it, 5,786 hold endpoints and +9.701 ps at the end of the hold repair.

::

  scan: 24088 scan inputs relinked, shift links on one leaf net 4717 before and 22299 after, 0 buffers left without loads removed
  clk_core period_min = 1146.10 fmax = 872.53
      final |       3 |     336 |      150 |      3 |    27 |    +0.1% |    0.159 |  -149221.5 |        0.0 |      0 | ...
  [INFO RSZ-0046] Found 5786 endpoints with hold violations.
      final |       6 |       1 |            0 |    +1.8% |   9.701 |   0.000 | chains[0].present.completion/pos6_stage1_res[105]$_DFF_P_/D

The change of thread count (four for cts-8, twelve here) did not change the tree.
