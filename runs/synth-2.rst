Synthesis at eight lanes
========================

The RTL of commit 4ecd35a (LANES = 8, the engine schedule with four idle cycles a stage)
was synthesized with the settings of ``flow/config.mk`` as in synth-1. Yosys took 9 min
55 s on one thread, most of it in ABC. Cells, flops and area come from
``scripts/unit_report.tcl`` and timing from ``scripts/placed_timing.tcl``, both on
``1_synth.odb``, at SS with ideal clocks and no wires.

Lane count
----------

synth-1 put 209,203 cells on the 16-lane RTL. Both counts lie far above the 50,000 of the
plan, so the smaller lane count, 8, is the nearer one and is kept. The vector period and
the latency bound then follow 1,800/LANES: 225 cycles and 323 cycles.

Size
----

The 4,517 um2 of the four SRAMs (LEF areas) are in the input stage's area.

================= ========= ======== ========= ====== ==========
unit              cells     flops    buf/inv   SLVT   area (um2)
================= ========= ======== ========= ====== ==========
engine            62,770    11,445   11,625    23.8%  8,824
chain (one)       28,184    2,260    5,139     22.4%  3,240
chain_constants   9,284     2,950    5,976     1.6%   1,254
input_stage       30,543    6,911    8,498     14.9%  8,674
llr               17,231    2,279    2,694     33.0%  2,191
registers         707       152      165       35.2%  94
synchronizers     12        6        6         \-     2
top level         22        1        20        \-     2
total             148,753   26,004   34,123    21.4%  24,280
================= ========= ======== ========= ====== ==========

Of the cells, 114,630 are not buffers or inverters.

Timing at synthesis
-------------------

::

  setup at slow: WNS 55.8 ps, TNS 0.0 ps
  hold at fast: WNS -17.8 ps

============== ==========
unit           worst (ps)
============== ==========
chain          55.8
engine         109.3
llr            176.1
input_stage    210.8
chain_consts   656.1
============== ==========

Every endpoint meets the clock without wires. The worst path runs from a cloned
modulation register of the chain constants through the slicer of chain position 3.

Outline
-------

At 54% the 24,280 um2 need a core of 44,963 um2. With a 2:1 die and a 1.08 um margin the
die height h solves (2h - 2.16)(h - 2.16) = 44,963, so h = 151.6 um. Rounded to whole
rows and sites, the core is 553 rows of 0.27 um by 5,570 sites of 0.054 um
(300.78 x 149.31 um), the die is 302.94 x 151.47 um, and the starting utilization is
54.1%.

Not checked
-----------

The figures rest on Liberty timing without wires and on a typical-only SRAM view (derated
10%), so they are estimates. Scan flops are not in this netlist; they are swapped in at
the floorplan.
