Dulcimer-MDET integration
=========================

The slice is handed to the chip as the hard macro ``mdet``. It is built in three levels: the top ``mdet``, which holds
the input stage, the four SRAM macros, the registers and the synchronizers, and the hardened blocks ``mdet_engine``
and ``mdet_output``, which the top places east of its input region in that order. The chip sees only the top's outline,
pins and supply straps. The slice sits in the slice row of the baseband floorplan with its data flowing from west to
east. The channel processor abuts the west edge, the LLRs leave on the east edge, and the APB port, the clocks, the
core reset and the scan ports are on the north edge. The function, the ports and the registers are given in the
specification (Dulcimer-MDET detector slice) and in the interface description (Dulcimer-MDET interface).

The slice is not signed off. The layout delivered is ``mdet_engine``'s route-10 (signoff-11), ``mdet_output``'s
route-12 (signoff-16) and the top's top-route-7 (signoff-18), all routed without violations on the RTL of commit
c023a85. ``mdet_output`` signs off, ``mdet_engine`` has slew and clock-slew misses open, and the top passes every check
of its own except IR drop, which the sign-off tool models with each partition's current on one node a strap (README,
Open items).
The sizes, pins and budgets below are those of the flow's settings, the constraints and the sign-off configuration.

Outline and orientation
-----------------------

=================== =====================================================================
item                value
=================== =====================================================================
outline             302.94 x 151.47 um
origin              lower-left corner of the outline
core                x = 1.08 to 301.86 um, y = 1.08 to 150.39 um
signal routing      M2 to M7
supply pins         VDD and VSS straps on M7
free for the chip   M8 and M9
orientations        R0, R180, MX, MY
=================== =====================================================================

Every coordinate in this note is measured from the origin with the macro in R0.

The slice may use every layer up to M7 anywhere in its outline, for its cells, its SRAMs, its partitions, its own power
grid and its signal routes. The chip must keep its cells out of the outline and its wires on M1 to M7 off it. M8 and
M9 are left to the chip, which runs its power grid over the slice on them (Power).

The macro may be placed in R0, R180, MX or MY. It must not be turned by 90 degrees, because the devices inside it, the
SRAMs included, cannot be turned in this FinFET process. A mirrored instance takes its pin edges and supply straps with
it, so in MY the west ports face east, and the chip grid positions under Power are mirrored with it.

The two partitions are blocks of the top and do not concern the chip, but their sizes set the top's floorplan.

=============== ============================== ============= ===================
level           outline                        signal layers supply pins
=============== ============================== ============= ===================
``mdet``        302.94 x 151.47 um             M2 to M7      M7 straps
``mdet_engine`` its pin table below, 146.88 um M2 to M6      M6 straps
                high
``mdet_output`` its pin table below, 146.88 um M2 to M5      M5 straps
                high
=============== ============================== ============= ===================

A partition is 146.88 um high, 68 times the 2.16 um that is common to the 0.27 um row and the M4 pitch, so that placed
at y = 2.16 um in the top it stays on the top's rows and tracks and leaves 1.08 um and 1.35 um of the top's core below
and above it. Its width is the smallest multiple of 0.432 um (sites, M3 and M5 pitches) whose core, 1.08 um inside
the outline, holds the synthesized cells with their scan twins at ``MDET_OUTLINE_UTILIZATION`` (``flow/partition.mk``),
as ``flow/partition_outline.tcl`` computes it. The engine takes M6 as well because its global route on M2 to M5
overflowed over the selection (grt-5), so nothing of the top crosses it on M6 (Dulcimer-MDET detector slice, Levels).

``mdet_output`` ends 2.916 um short of the core's east edge (``MDET_EAST_STRIP``, 2.592 um, rounded to the 0.432 um
grid), and ``mdet_engine`` stands 1.296 um west of it (``MDET_PARTITION_CHANNEL``), at x = 91.584 and 206.064 um. The
channel between them is narrower than the rows' 1.08 um halo on each side, so it holds no row, and only the straight
wires between facing pins cross it. The strip east of ``mdet_output`` holds 1.836 um of rows for the buffers of the
llr_* ports, with one VDD and VSS pair of M5 straps down its middle from which the top's M5 pitch is laid out. Sign-off
wants a buffer at each port that switches and counts a partition pin as logic; before the strip the llr_* ports met
``mdet_output``'s pins with no row within reach (signoff-8).

Pins
----

The chip connects to the top's pins only. Every signal pin lies on the die edge, and the south edge has none.

=================== ============================================ ===== ====== =====
group               ports                                        edge  layers count
=================== ============================================ ===== ====== =====
channel load        ch_valid, ch_ready, ch_data[63:0]            west  M4, M6 66
priors              pri_valid, pri_ready, pri_data[143:0]        west  M4, M6 146
vectors             vec_valid, vec_ready, vec_data[127:0]        west  M4, M6 130
LLRs                llr_valid, llr_data[143:0], llr_tag[8:0]     east  M4, M6 154
core clock          clk_core                                     north M7     1
core reset          rst_core_n                                   north M5     1
scan enable         scan_en                                      north M5     1
APB and chain 15    pclk, presetn, psel, penable, pwrite,        north M5, M7 85
                    paddr[11:0], pwdata[31:0], prdata[31:0],
                    pready, pslverr, scan_in[15], scan_out[15]
scan chains 0 to 14 scan_in[14:0], scan_out[14:0]                north M5     30
=================== ============================================ ===== ====== =====

The top's floorplan script (``flow/floorplan.tcl``) places the west ports between the two coefficient SRAMs, shared out
by pin count from north to south in the order of the table, and the LLR ports in the middle 60% of the east edge.
clk_core enters at the middle of the north edge on M7, with rst_core_n 1.2 um east and scan_en 1.2 um west of it. The
heads and tails of chains 0 to 14 sit in order in fifteen equal slices of the north edge east of the vector SRAMs, at
least 3.6 um from clk_core, and the APB ports and chain 15 take the western 30% of that span.

The exact positions are written from each level's placed database by ``scripts/pin_table.tcl``, which lists the signal
pins of a level by side, with their layers and the range of their centres. For a level LEVEL::

    PIN_ODB=build/flow/results/asap7/LEVEL/base/3_place.odb PIN_OUT=doc/pins/LEVEL.rst \
      openroad -no_init -no_splash -exit scripts/pin_table.tcl

The script stops with an error on a database in which a signal pin is not placed or lies off every edge.

Top
~~~

.. include:: pins/mdet.rst

mdet_engine
~~~~~~~~~~~

.. include:: pins/mdet_engine.rst

mdet_output
~~~~~~~~~~~

.. include:: pins/mdet_output.rst

The tables were written from the placed databases of place-10 (partitions) and top-place-1 (top); the top's placed
database of top-route-7 gives the same table. Pins do not move after the floorplan. The 526 pins of the buses from ``mdet_engine`` to ``mdet_output`` are placed by the floorplan
script in one order on the same M4 tracks of both facing edges, so the top's wires between them run straight across
the channel. The other west and east pins are placed by the pin placer along the whole edge, among them
``mdet_output``'s reset_core_n, which the top's core reset synchronizer drives.

Clocks and resets
-----------------

======== =========================== ============ ============
clock    registers                   period, func period, scan
======== =========================== ============ ============
clk_core every unit except the APB   1.0 ns       10 ns
         registers, chains 0 to 14
pclk     APB registers, chain 15     10 ns        10 ns
======== =========================== ============ ============

clk_core enters at the middle of the north edge, where the top's clock tree has its root. That tree drives the top's
registers and the clk_core pin of each partition, which sits at the middle of the partition's north edge (pin tables),
and each partition has a tree of its own behind that pin. pclk exists in the top alone. It is asynchronous to clk_core,
and every path between the two clocks is bounded to 1 ns and passes a two-flop synchronizer (Dulcimer-MDET detector
slice, Crossings), so the chip may run the two clocks from unrelated sources.

The insertion delay from clk_core and pclk to the slice's registers at each corner is given by the slice's timing
views (``make views``). Inside the partitions, from the partition pin to the registers, the views of mdet_engine's
route-10 and mdet_output's route-12 give:

=============== ==================== ==================== ====================
partition       SS, min / max (ps)   TT, min / max (ps)   FF, min / max (ps)
=============== ==================== ==================== ====================
``mdet_engine`` 261.4 / 385.8        197.5 / 289.3        161.0 / 234.5
``mdet_output`` 224.9 / 306.4        167.7 / 230.4        135.5 / 187.6
=============== ==================== ==================== ====================

The top's tree drives each partition's pin early by that amount, so that the registers of all three levels lie
within 9.1 ps of the top's mean arrival of 443.8 ps at SS on placement parasitics (top-route-7's tree stage). On the
routed top, sign-off gives the mean arrival of clk_core and pclk at the top's own registers, the reference of every
port budget (Boundary timing), in signoff-18:

======== ============ ============ ============
clock    SS (ps)      TT (ps)      FF (ps)
======== ============ ============ ============
clk_core 446.2        334.9        272.4
pclk     64.5         47.4         37.8
======== ============ ============ ============

The port registers of clk_core lie within 20.8 ps of that mean (signoff-18).

rst_core_n and presetn are active low and asynchronous at their pins. Both must be low at power-up and may then be
released in either order. Each is synchronized by two flip-flops in its own clock domain and acts as a synchronous
reset, so the clock of its domain must run while it is asserted. presetn must stay low for at least four pclk cycles
each time it is asserted. rst_core_n must stay low for at least two clk_core cycles, and a shorter pulse may or may not
reset the core. clk_core must also run while presetn is low at power-up, because the core's copy of the port enables
takes its reset from presetn. Otherwise clk_core and pclk may each stop outside their own reset, and every bound then
counts from the restart. Inside the slice rst_core_n has one synchronizer in clk_core, and all three levels enter and
leave reset at the same clk_core edge (Dulcimer-MDET detector slice, Resets). What each reset does at the ports, and
the order of events after it ends, is given in the interface description (Dulcimer-MDET interface, Resets). A core
reset keeps the port enables that the core last received, so a port disabled through CTRL stays disabled across it.
Only an APB reset returns them to the CTRL reset value.

Scan
----

====== ======= ===================================== ===========================
mode   scan_en clocks                                resets
====== ======= ===================================== ===========================
func   0       clk_core at 1.0 GHz, pclk at 100 MHz  from the chip
scan   1       clk_core and pclk at 100 MHz at most  held high (inactive)
====== ======= ===================================== ===========================

The slice has sixteen chains, each from scan_in[k] to scan_out[k] and shifting on the rising edge. Chain 15 holds the
pclk flip-flops and stays in the top. Chains 0 to 14 hold the clk_core flip-flops, balanced within 1%, and each passes
through a segment in each of the three levels on its way from the top's scan_in[k] to its scan_out[k]. scan_en high selects every scan input and opens every clock gate. Capture
runs in functional mode. The chains invert, because the scan flip-flops have only an inverted output.

In the layout delivered the engine's segments hold 805 to 806 flops and the output stage's 633 to 639. With the top's
segments (top-route-7) chains 0 to 14 hold 1,915 to 1,922 flops and chain 15 holds 76. Each level's flow writes the length and inversion count
of each of its segments to ``scan_chains.txt`` among its results.

In shift the synchronizer flip-flops are links of their chains, so both resets must be held inactive while scan_en is
high. scan_en must be low in functional operation.

Boundary timing
---------------

Both clocks are timed with 30 ps setup and 10 ps hold uncertainty and 5% on-chip variation on cells and nets, early and
late. Setup and hold are checked at SS (0.63 V, 100 C), and hold also at FF. The SRAMs have only a typical timing view,
which is derated 10% at every corner, so every timing figure of a path through an SRAM is an estimate.

Each port's input or output delay is the share of the cycle that lies outside the slice. The minimum delay is 0 on
every top-level port. The budgets come from ``constraints/func.sdc`` and ``constraints/scan.sdc`` and are held by the
sign-off limits of the top.

================================================== ======== =============== ===============
ports of ``mdet``                                  clock    func, max (ns)  scan, max (ns)
================================================== ======== =============== ===============
ch_valid, ch_data, vec_valid, vec_data (in)        clk_core 0.40            4.0
ch_ready, vec_ready (out)                          clk_core 0.40            4.0
pri_valid, pri_data (in), pri_ready (out)          clk_core 0.55            4.0
llr_valid, llr_data, llr_tag (out)                 clk_core 0.45            4.0
rst_core_n (in)                                    clk_core 0.40            4.0
scan_en, scan_in[14:0] (in), scan_out[14:0] (out)  clk_core 0.40            4.0
presetn, psel, penable, pwrite, paddr, pwdata (in) pclk     4.0             4.0
prdata, pready, pslverr (out)                      pclk     4.0             4.0
scan_in[15] (in), scan_out[15] (out)               pclk     4.0             4.0
================================================== ======== =============== ===============

Ports without a budget of their own get 40% of their clock's period, which gives the rows of rst_core_n and the scan
ports. The priors have 150 ps more than the other west ports, because they come across the baseband from the
decoder's feedback buffer. scan_en is held at 0 in func and at 1 in scan, so its change between shift and capture is
not timed at sign-off.

Every delay counts from the mean arrival of its clock at the top's own registers, which the table under Clocks and
resets gives at each corner, not from the clock pin. The registers inside the partitions are not part of that mean.
The constraints take the register whose clock arrives nearest it as the reference of every budget; the hand-off
constraints of both modes (``mdet_func.sdc`` and ``mdet_scan.sdc`` from ``make views``) name that register, and the
top's sign-off and the flat timing of the three levels count from it. An input with 0.40 ns must thus settle no later
than 0.40 ns after the top's registers see the launching edge, and the chip's paths to and from the slice are timed
with the slice's insertion delay. Every input, the clock pins included, is timed as
driven by BUFx4_ASAP7_75t_R, and every output as loaded with 5 fF. A weaker driver or a larger load at the chip must be
timed with the views.

The partitions' pins face other levels of the slice alone. Every path between levels runs from a register through
pin buffers and the top's wire to a register. Of the 970 ps that the period leaves after setup uncertainty, each
partition keeps 300 ps for its own register and buffers, so a partition pin sees 670 ps outside it
(``constraints/partition.sdc``).

=================================== ======== ====================== ====================== ===============
ports                               clock    func, input max / min  func, output max / min scan, max
=================================== ======== ====================== ====================== ===============
every signal pin of either          clk_core 0.67 / 0.04 ns         0.67 / 0 ns            4.0 ns
partition, unless below
scan_en of either partition         clk_core 0.40 / 0 ns                                   4.0 ns
llr_* of ``mdet_output``            clk_core                        0.50 / 0 ns            4.0 ns
reset_core_n of ``mdet_output``     clk_core 0.30 / 0.04 ns                                4.0 ns
=================================== ======== ====================== ====================== ===============

The llr_* pins of ``mdet_output`` face the top's east ports across about a micron, so they keep the top's 450 ps plus
50 ps for its port buffers. ``mdet_output``'s reset_core_n feeds its reset register and, through gates, the reset of
its LLR unit and the enables of its clock gates, which are clocked about 160 ps before the registers. It therefore
keeps 670 ps inside and leaves 300 ps to the top's synchronizer and wire. That wire crosses ``mdet_engine``, so the
top clocks the synchronizer's last stage on a buffer of its own, 150 ps before the mean of its registers (165.4 ps on
placement parasitics in top-route-7). The 40 ps
input minimum is the launching level's register and pin buffer at FF (clock to QN 28.7 ps, INVx1 6.5 ps and BUFx2
15.6 ps, less the 5% early derate). The partitions' sign-off configurations
(``signoff/mdet_engine.toml``, ``signoff/mdet_output.toml``) judge the inputs with a minimum of 0, not 40 ps.

Power
-----

The top's grid has M1 and M2 rails along the rows and straps on M5, M6 and M7 (``flow/pdn.tcl``). The M7 straps are
the slice's supply pins. A partition's grid ends on the straps of its top routing layer, which are its supply pins and
on which the top's grid lands: M6 straps (0.288 um wide, 5.4 um pitch) in the engine and M5 straps (0.12 um wide,
5.4 um pitch) in the output stage.

=================== ============================================================
M7 straps           value
=================== ============================================================
direction           vertical
width               0.544 um
pair                VSS, then VDD 0.128 um to its east (edge to edge)
pitch of the pairs  10.8 um
first VSS centre    x = 3.08 um (2.0 um from the core edge)
first VDD centre    x = 3.752 um
count               28 VDD and 28 VSS
length              y = 1.071 to 150.399 um
=================== ============================================================

The centres, the width and the length are those of the top's database in top-route-7, whose grid is built by
``flow/top_pdn.tcl``. The VSS strap of each pair is the western one.

The IR analysis of the slice assumes the chip grid below. M8 and M9 are the chip's, and only its M8 straps over the
slice enter the analysis. ``scripts/layout/power_sources.tcl`` writes the crossings from the top's final database into
``signoff/power_sources.toml``, which the top's sign-off configuration includes.

=================== ============================================================
chip M8 straps      value
=================== ============================================================
direction           horizontal
order               VDD and VSS alternating, one pair every 21.6 um
VDD centres         y = 5.4 + 21.6k um, k = 0 to 6
VSS centres         y = 16.2 + 21.6k um, k = 0 to 6
connection          V7 at every crossing with a slice M7 strap of the same net
=================== ============================================================

The analysis feeds each rail only at these crossings, 7 x 28 = 196 for each net, and takes every crossing at the full
supply voltage. A chip grid with fewer M8 straps over the slice, or with straps at other positions, is not covered by
the analysis, which must then be run again with the chip's crossings.

The static drops of the levels add, so the 3% limit on each rail is shared out. The top may drop at most 1.5% from its
M7 pins to its own cells and to the partitions' supply pins, and each partition at most 1.5% from its pins to its
cells (``ir_drop_pct`` in each level's limits). Each SRAM counts as 3 mW. The chip's own drop, from its bumps through M9
and M8 to the V7 cuts on the slice's straps, comes on top of the slice's 3% and must fit in the chip's share.

=========================================== =====================================
IR drop                                     value
=========================================== =====================================
limit, static, on each of VDD and VSS       3% of the supply, 1.5% in the top and
                                            1.5% in each partition
power counted for each SRAM macro           3 mW
measured on three levels                    partitions: 0.25% / 0.26% (mdet_engine, signoff-11),
                                            0.36% (mdet_output, signoff-16); top: 0.67% / 0.67%
                                            with the partitions' current along their straps
                                            (check-ir-spread after signoff-18), 1.81% / 1.73% with
                                            it on one node a strap (sign-off, signoff-18)
=========================================== =====================================

What the chip provides
----------------------

- The M8 and M9 grid, with M8 straps over the slice at the positions above, or a new IR analysis of the slice with the
  chip's own crossings.
- Decoupling. The slice has no decoupling of its own beyond the DECAP cells that the flow's fill puts into free row
  space, and its dynamic drop has not been analysed.
- A keep-out over the outline for cells and for wires on M1 to M7, and routing to the pins on their edges and layers.
- clk_core at 1.0 GHz and pclk at up to 100 MHz from unrelated sources, both at 100 MHz at most in scan, running
  while their own reset is asserted, and clk_core also while presetn is low at power-up. Either may stop outside its
  own reset, and every bound then counts from the restart.
- rst_core_n and presetn low at power-up, presetn for at least four pclk cycles and rst_core_n for at least two
  clk_core cycles each time they are asserted, and both inactive while scan_en is high.
- Drivers and loads no weaker or larger than those of the budgets, or a timing run of the chip with the slice's views.

Open items
----------

=============================================== ========================================================
item                                            state
=============================================== ========================================================
views of each level                             mdet_engine's from route-10, mdet_output's from
                                                route-12, the top's from top-route-7;
                                                check-views: 23 views present
IR drop at the top                              sign-off reads 1.81%, with each partition's
                                                current on one node a strap; 0.67% with it
                                                along the straps (check-ir-spread)
mdet_engine's slew and clock slew               open (signoff-11)
flat hold across the levels                     -0.7 ps at FF over 2 endpoints, mdet_engine's
                                                s2_metric[25] and [24] into mdet_output, where
                                                the top's own sign-off passes hold; every port
                                                path meets setup and hold
the partitions' views                           no on-chip variation in their setup and hold
                                                arcs, and the latest clock-to-output given for
                                                the earliest, so the top's sign-off reads hold
                                                at the partitions' edges optimistic
=============================================== ========================================================

Every timing figure rests on the SRAMs' typical-only timing view, derated 10%, and is an estimate.
