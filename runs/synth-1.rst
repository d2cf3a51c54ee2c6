First synthesis
===============

The first complete RTL (all units, LANES = 16) was synthesized with the settings of
``flow/config.mk``: hierarchical Yosys at the slow corner, speed script, no adder map,
LVT, RVT and SLVT. Yosys took 9 minutes, 71% of it in ABC. Timing was then read from the
synthesized netlist with ``constraints/func.sdc`` at SS, with ideal clocks and no wires
(``scripts/placed_timing.tcl`` on ``1_synth.odb``).

Size
----

The netlist is about twice the plan in cells, area and registers. The 4,520 um2 of the
four SRAMs are included in the area.

================= ========= ======== ========= ====== ==========
unit              cells     flops    buf/inv   SLVT   area (um2)
================= ========= ======== ========= ====== ==========
engine            84,106    12,951   15,299    26.2%  11,615
chains (two)      55,762    4,520    10,242    30.3%  6,407
chain_constants   9,284     2,950    5,976     1.6%   1,254
input_stage       31,359    6,821    8,742     17.5%  8,741
llr               27,906    2,258    5,098     14.8%  3,378
registers         752       152      187       27.9%  98
synchronizers     12        6        6         \-     2
top level         22        1        20        \-     2
total             209,203   29,659   45,570    23.4%  31,496
================= ========= ======== ========= ====== ==========

================================ ============ ===========
figure                           plan         synthesis
================================ ============ ===========
registers                        about 21,700 29,659
standard cell area (um2)         about 12,000 26,976
cells                            about 50,000 209,203
outline (um)                     248 x 124    344.5 x 172.3
================================ ============ ===========

The input stage holds 6,821 flops against 2,000 planned, mostly the two contexts' prior
terms and products (``ctx_prior*`` 1,920, ``ctx_prod*`` 1,600). The cell count is more
than twice the locked ceiling of 100,000, and above the 150,000 logic cells that the
size check allows, so the size check will fail on this netlist.

Outline
-------

The outline was derived from this synthesis, as the plan asks. The cells and SRAMs take
31,496 um2 (LEF areas), which at 54% needs a core of 58,327 um2. With a 2:1 die and a
1.08 um margin the die height h solves (2h - 2.16)(h - 2.16) = 58,327, so h = 172.4 um.
Rounded to whole rows and sites, the core is 630 rows of 0.27 um by 6,340 sites of
0.054 um (342.36 x 170.10 um), the die is 344.52 x 172.26 um, and the starting
utilization is 54.1%.

Timing at synthesis
-------------------

::

  setup at slow: WNS -560.4 ps, TNS -807928.3 ps
  hold at fast: WNS -19.3 ps
    -560.4  llr /group_layer12
    -481.4  llr /result
    -343.1  engine select/incoming[].list/lists.entry
    -343.1  engine select/outgoing[].list/lists.entry

With no wires, 1,498 endpoints in the LLR unit and 1,392 in the best-four lists fail. The
lists are the one-cycle merge loop of the plan. Both are RTL matters and were passed on.

A trial run of the floorplan on this netlist (without the LLR unit) first showed a worst
path of -3,208 ps ending at ``chain_constants/gate/gate/SE``. scan_en had an input delay
on pclk as well as on clk_core, so its 4 ns pclk budget reached every clk_core clock gate
through the 1 ns crossing bound. scan_en is now timed on clk_core alone, which the port
limits allow, and its paths to pclk flops are bounded as a crossing.

================================ ============ ===========
worst setup path, no wires       before       after
================================ ============ ===========
chain_constants/gate/gate/SE     -3,208 ps    met
engine select lists              -217 ps      -217 ps
================================ ============ ===========

Not checked
-----------

The figures rest on Liberty timing without wires and on a typical-only SRAM view (derated
10%), so they are estimates. The fast RVT library of the platform lacks some arcs of
HAxp5, XOR2 and XNOR2 that its slow library has (STA-1111), so hold at FF misses those
arcs. The netlist of this run was not placed: the RTL changed during the run, and the
first placement uses the next synthesis.
