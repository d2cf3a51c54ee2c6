Synthesis per level on the revision-2 RTL
=========================================

The revision-2 RTL (rtl branch at d496f93, merged) gives each partition its own module
with registered ports, and the top instantiates both without a parameter override. Each
level was synthesized as its own ORFS design with ``make LEVEL-synth`` at four threads,
the three side by side. The top is mapped with ``mdet_engine`` and ``mdet_output`` as
black boxes.

Size
----

Cells, flops and area come from ``scripts/unit_report.tcl`` on ``1_synth.odb`` for the
partitions and from Yosys's own count (``synth_stat.txt``) for the top, whose database
needs the partitions' abstracts. The top's area includes the four SRAMs (4,517 um2).

============== ======== ======= ======= ====== ========== =============
level          cells    flops   buf/inv SLVT   area (um2) Yosys (min:s)
============== ======== ======= ======= ====== ========== =============
mdet_engine    59,660   11,794  11,379  24.8%  8,539      2:54
mdet_output    57,141   9,797   15,069  20.4%  7,303      3:50
mdet (own)     43,505   7,705   10,847  20.2%  9,980      2:42
============== ======== ======= ======= ====== ========== =============

The engine's selection holds 49,271 of its cells and 10,199 of its flops. In the top,
``mdet_context`` keeps 26,253 cells, and the new feed and distribution units add 12,102.

Outlines
--------

``flow/partition_outline.tcl`` sizes each partition from ``1_synth.odb`` with every
DFFHQN counted as its SDFH twin, at 56% of the core, 146.88 um tall and on the 0.432 um
grid.

============== ============= ================= ========= ===========
level          scan area     die (um)          of core   signal pins
============== ============= ================= ========= ===========
mdet_engine    9,399 um2     118.368 x 146.880 55.9%     743
mdet_output    8,018 um2     101.520 x 146.880 55.8%     841
============== ============= ================= ========= ===========

The two partitions take 219.9 um of the die's 302.94 um. With a channel of about 2 um
on each side of the engine, the top keeps some 79 um, or 11,800 um2 of core, for
9,980 um2 of cells and SRAMs before its own scan twins, which is over 85%. The three
levels hold about 28,000 um2 with scan twins, 62% of the 45,000 um2 core, so they fit the
die only near 62% each. At the 60% that the plan allows the partitions, the top still
stands near 78%. The die is a locked goal, so the top's own logic (mainly
``mdet_context``) must shrink, or the partition density rule must give way, before the
top is floorplanned.

Not checked
-----------

No timing was taken at synthesis.
