Synthesis per level on the revision-1 RTL
=========================================

Each level was synthesized as its own ORFS design with the settings of
``flow/common.mk`` and its own configuration file. The RTL is that of main at 6face9d,
which still has the revision-1 boundary, so these figures are a stand-in until the
revision-2 partitions exist. The outlines below follow from them and are redone then.

The RTL holds no ``mdet_output`` module and its ``mdet_engine`` has neither ``clk_core``
nor scan segment ports. Both partitions were therefore synthesized from a copy of the RTL
in the work folder, with a wrapper that gives ``mdet_engine`` the partition's clock and
scan ports, and a wrapper ``mdet_output`` around the top's chain constants, its one
completion chain and the LLR unit, wired as in ``mdet``. Neither wrapper adds logic.

Size
----

Cells, flops and area are from ``scripts/unit_report.tcl`` on ``1_synth.odb`` for the
partitions. The top's figures come from a Yosys count of ``1_2_yosys.v`` without the
partitions, with the area of each cell from its slow-corner Liberty, and include the four
SRAMs (4,517 um2).

============== ======== ======= ======= ====== ========== ==============
level          cells    flops   buf/inv SLVT   area (um2) Yosys (min:s)
============== ======== ======= ======= ====== ========== ==============
mdet_engine    63,323   11,445  11,658  23.4%  8,891      3:17
mdet_output    54,777   8,322   13,859  18.4%  6,840      3:50
mdet (own)     31,282   7,072   \-      \-     8,673      5:07
============== ======== ======= ======= ====== ========== ==============

Yosys ran on one thread and peaked at 0.6 to 1.0 GB.

Outlines
--------

``flow/partition_outline.tcl`` sizes each partition from its synthesized netlist with
every DFFHQN counted as its SDFH twin, at 56% of the core. The height is fixed at
146.88 um and the width is rounded up to the 0.432 um grid.

============== ============= ================= ================
level          scan area     die (um)          share of core
============== ============= ================= ================
mdet_engine    9,725 um2     122.256 x 146.880 56.0%
mdet_output    7,446 um2     94.176 x 146.880  55.9%
============== ============= ================= ================

Together the two partitions take 216.4 um of the die's 302.94 um. With channels of
about 2.6 um the top keeps some 81 um for its input region, where its own 8,673 um2
would stand at about 72% of 81 x 149.3 um. The top region is therefore the tight one,
and revision 2 must take area out of the top's context copies or widen it at the
partitions' expense.

What failed
-----------

The first synthesis of the top blackboxed ``mdet_engine`` by name, but ``mdet``
instantiates it with ``#(.LANES (LANES))``, so Yosys elaborated a parameterized copy that
the black box did not cover and mapped the engine into the top (94,399 cells). The counts
above leave that copy out. A partition must be instantiated without a parameter override.
``1_synth.odb`` of the top could not be written, because no abstract of either partition
exists yet (ORD-2013).

Not checked
-----------

No timing was taken at synthesis. The ``mdet_output`` stand-in has about 7,700 input
pins, far beyond the 1,200 of the plan, so it was not placed.
