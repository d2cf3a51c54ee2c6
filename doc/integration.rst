Dulcimer-MDET integration
=========================

The slice is handed to the chip as the hard macro ``mdet``, one flat level that contains its four SRAM macros. It sits
in the slice row of the baseband floorplan with its data flowing from west to east. The channel processor abuts the west
edge, the LLRs leave on the east edge, and the APB port, the clocks, the core reset and the scan ports are on the north
edge. The south edge has no pins. The function, the ports and the registers are given in the specification
(Dulcimer-MDET detector slice) and in the interface description (Dulcimer-MDET interface).

The slice has been taken once through routing to a GDS, with the detailed router stopped after its first iteration,
and it is not signed off: that layout still breaks the routing, DRC and LVS checks (README). The sizes, pins and
budgets below are those of the flow's settings and the sign-off limits. What is not delivered yet is listed under Open
items.

Macro
-----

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

The slice may use every layer up to M7 anywhere in its outline, for its cells, its SRAMs, its own power grid and its
signal routes. The chip must keep its cells out of the outline and its wires on M1 to M7 off it. M8 and M9 are left
to the chip, which runs its power grid over the slice on them (see Power). The placement halos and the hold-buffer
channels beside the SRAMs lie inside the core and do not concern the chip.

The macro may be placed in R0, R180, MX or MY. It must not be turned by 90 degrees, because the devices inside it, the
SRAMs included, cannot be turned in this FinFET process. A mirrored instance takes its pin edges and supply straps with
it, so in MY the west ports face east. The chip grid positions given under Power are then mirrored with it.

Pins
----

The pins lie on the die edge. The west and east pins are on M4 and M6, and the north pins on M5 and M7.

=================== ============================================ ===== ====== ===== ==========================
group               ports                                        edge  layers count position (um)
=================== ============================================ ===== ====== ===== ==========================
channel load        ch_valid, ch_ready, ch_data[63:0]            west  M4, M6 66    y = 92.51 to 103.05
priors              pri_valid, pri_ready, pri_data[143:0]        west  M4, M6 146   y = 69.19 to 92.51
vectors             vec_valid, vec_ready, vec_data[127:0]        west  M4, M6 130   y = 48.42 to 69.19
LLRs                llr_valid, llr_data[143:0], llr_tag[8:0]     east  M4, M6 154   y = 30.29 to 121.18
core clock          clk_core                                     north M7     1     x = 151.44
core reset          rst_core_n                                   north M5     1     x = 152.65
scan enable         scan_en                                      north M5     1     x = 150.25
APB and chain 15    pclk, presetn, psel, penable, pwrite,        north M5, M7 85    x = 68.33 to 138.11
                    paddr[11:0], pwdata[31:0], prdata[31:0],
                    pready, pslverr, scan_in[15], scan_out[15]
scan chains 0 to 14 scan_in[14:0], scan_out[14:0]                north M5     30    x = 75.47 to 293.77
supply              VDD, VSS                                     top   M7     56    see Power
=================== ============================================ ===== ====== ===== ==========================

The 614 signal pins are placed by the flow. clk_core, rst_core_n, scan_en and the heads and tails of chains 0 to 14
have fixed positions, given above at their centres. The other groups are placed by the pin placer inside the ranges
given, so their exact positions follow the final run and will be given by the LEF abstract.

The west ranges lie between the two coefficient SRAMs and are shared out by pin count. The LLR range is the middle 60%
of the east edge. Chain k (0 to 14) has scan_in[k] 0.6 um west and scan_out[k] 0.6 um east of the middle of the k-th of
fifteen equal slices of x = 68.33 to 300.94 um. Chain 5 is moved east to keep 3.6 um from clk_core, which puts its
head at x = 154.45 um.

Clocks and resets
-----------------

======== =========================== ============ ============
clock    registers                   period, func period, scan
======== =========================== ============ ============
clk_core every unit except the APB   1.0 ns       10 ns
         registers, chains 0 to 14
pclk     APB registers, chain 15     10 ns        10 ns
======== =========================== ============ ============

clk_core enters at the middle of the north edge, where the slice's clock tree will have its root. pclk is asynchronous
to clk_core. Every path between the two clocks inside the slice is bounded to 1 ns and passes a two-flop synchronizer,
as the specification (Dulcimer-MDET detector slice, Crossings) describes, so the chip may run the two clocks from
unrelated sources.

rst_core_n and presetn are active low and may be asserted and released at any time. Each is synchronized by two
flip-flops in its own clock domain and then acts as a synchronous reset, so the clock of its domain must run for a
reset to take effect. rst_core_n is also synchronized to pclk for the STATUS register. What each reset does at the
ports is given in the interface description (Dulcimer-MDET interface, Resets).

Scan
----

====== ======= ===================================== ===========================
mode   scan_en clocks                                resets
====== ======= ===================================== ===========================
func   0       clk_core at 1.0 GHz, pclk at 100 MHz  from the chip
scan   1       clk_core and pclk at 100 MHz at most  held high (inactive)
====== ======= ===================================== ===========================

The slice has sixteen chains, each from scan_in[k] to scan_out[k] and shifting on the rising edge. Chain 15 holds the
pclk flip-flops and chains 0 to 14 the clk_core flip-flops. scan_en high selects every scan input and opens every clock
gate. Capture runs in functional mode. The chains invert, because the scan flip-flops have only an inverted output, and
the flow writes the length and inversion count of every chain to ``scan_chains.txt`` among its results.

In shift the synchronizer flip-flops are links of their chains, so both resets must be held inactive while scan_en is
high. scan_en must be low in functional operation.

Power
-----

The slice's grid has M1 and M2 rails along the rows and straps on M5, M6 and M7, as the specification
(Dulcimer-MDET detector slice, Floorplan) describes. The M7 straps are the slice's supply pins.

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

The VSS strap of each pair is the western one. The coordinates are those of the floorplan database.

The IR analysis of the slice assumes the chip grid below. M8 and M9 are the chip's, and only its M8 straps over the
slice enter the analysis.

=================== ============================================================
chip M8 straps      value
=================== ============================================================
direction           horizontal
width               1.6 um
order               VDD and VSS alternating, one pair every 21.6 um
VDD centres         y = 5.4 + 21.6k um, k = 0 to 6
VSS centres         y = 16.2 + 21.6k um, k = 0 to 6
connection          V7 at every crossing with a slice M7 strap of the same net
=================== ============================================================

The analysis feeds each rail only at these crossings, 7 x 28 = 196 for each net, and takes every crossing at the full
supply voltage. The drops of the levels of a hierarchy add, so the slice's limit below is its share of the IR budget.
The chip's own drop, from its bumps through M9 and M8 to the V7 cuts on the slice's straps, comes on top and must fit
in the chip's share. A chip grid with fewer M8 straps over the slice, or with straps at other positions, is not
covered by the analysis, which must then be run again with the chip's crossings.

=========================================== =====================================
IR drop                                     value
=========================================== =====================================
limit, static, on each of VDD and VSS       3% of the supply
power counted for each SRAM macro           3 mW
measured                                    see the README
=========================================== =====================================

Boundary timing
---------------

Both clocks are timed with 30 ps setup and 10 ps hold uncertainty and 5% on-chip variation on cells and nets, early and
late. The SRAMs have only a typical timing view and are derated 10%. Setup and hold are checked at SS (0.63 V, 100 C),
and hold also at FF.

Each port's input or output delay is the share of the cycle that lies outside the slice. The minimum delay is 0 on
every port.

================================================== ======== =============== ===============
ports                                              clock    func, max (ns)  scan, max (ns)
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
decoder's feedback buffer.

Every delay counts from the mean arrival of its clock at the slice's registers, not from the clock pin. An input with
0.40 ns must thus settle no later than 0.40 ns after the slice's registers see the launching edge. The chip's paths to
and from the slice are therefore timed with the slice's clock insertion delay from clk_core and pclk to its registers.
That latency will be given by the slice's timing views, which are not written yet, since the clock tree has not been
built.

Every input, the clock pins included, is timed as driven by BUFx4_ASAP7_75t_R, and every output as loaded with 5 fF.
A weaker driver or a larger load at the chip must be timed with the views.

scan_en is held at 0 in func and at 1 in scan, so its change between shift and capture is not timed at sign-off. The
flow's 0.40 ns on clk_core is the only budget that it has.

Open items
----------

=============================================== ========================================================
item                                            state
=============================================== ========================================================
LEF abstract and GDS                            a GDS of the first full pass exists (route-4), with
                                                routing violations and shorts; no LEF abstract yet
Liberty timing views at SS, TT and FF           not written, so the clock latency is not given yet
netlist, SPEF and the hand-off SDC              written by the first full pass, not for hand-off until
                                                the layout is clean
exact positions of the placed pin groups        follow the final run, and come with the LEF abstract
timing, power and IR drop of the routed slice   measured on the first full pass (signoff-1): IR drop
                                                0.82%, 66.05 mW at TT, timing misses listed in the README
=============================================== ========================================================

``make views`` writes these views from the final databases into ``build/views``, one folder a level, and fails when
one of them is missing or empty. None has been written from a clean routed database yet. Every timing figure rests on the SRAMs'
typical-only timing view, derated 10%, and is an estimate.
