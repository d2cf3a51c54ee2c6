The top with port buffers on the llr ports: top-route-3 and signoff-9
=====================================================================

``make mdet-final NUM_CORES=8`` on route-9's partition views, with the tree stage's clock nets named apart from their
buffers (commit b4feddf) and a strip of rows east of ``mdet_output`` for the llr ports' buffers, then the top's views
(each corner in a session of its own) and ``signoff run signoff/mdet.toml --record -j 8`` (39 minutes).

Floorplan
---------

The first try kept the channel between the partitions at 3.888 um and moved both partitions 2.592 um west. The top's
region west of ``mdet_engine`` lost 2.592 x 146.88 um, placement rose from 76.8% to 78.2% of the placeable area, the
legalizer found no site for six BUFx16f wire repeaters in the two rows under the partitions (DPL-0036), and with its
reach tripled it pushed 834 cells, 273 of them logic, into the rows above and below the partitions (67 in top-route-2)
and failed again in the tree stage. The strip was then taken from the channel instead: 1.296 um between the partitions
holds no row (its rows held two cells in top-route-2), ``mdet_engine`` stays at x = 91.584 um and ``mdet_output`` stands
at x = 206.064 um, 2.916 um short of the core's east edge. The strip's 1.836 um of rows get one VDD and VSS pair of M5
straps, from which the top's M5 pitch is laid out (``flow/top_pdn.tcl``).

Flow
----

- Placement: the llr ports keep the buffers of the flow's port buffering (154); the scan ports' buffers on partition
  pins are still removed before the chains are wired.
- Tree: seven root hold buffers, partitions' registers at most 13.4 ps from the top's mean (mdet_engine -13.4 ps,
  mdet_output -2.0 ps).
- Global route: no overflow, 426.2 mm; design repair 31 nets (56 buffers), 333 hold buffers; setup +14.2 ps, hold
  +9.7 ps on its own parasitics.
- Detailed route: no violations after 28:41 at fourteen threads (pin access 1:54; iterations of 6:42, 7:38, 5:28 and
  3:51 with 15,915, 2,344, 2,064 and 65 violations, then three short ones), 18,689 MB peak.
- Routed ECO on its extraction: 4 setup, 1 hold and 3 slew swaps; 76 pins stayed over its 310 ps slew target.

Sign-off (signoff-9)
--------------------

SIGNOFF FAIL. The netlist checks, power and IR ran at the top for the first time, since the name clash of signoff-8 is
gone. Passing: routing, DRC deck, LVS, placement, grid, macros, structure, parasitics (every net), slack (setup at SS
+10.0 ps, hold at FF +6.3 ps, scan setup +435.7 ps), clocks (slew 31.0 ps, port registers within 24.0 ps of the mean),
gate-level bench of the final netlist, power (67.78 mW at TT with the partitions' own 24.33 and 15.12 mW and 3 mW on
each SRAM), bench, coverage, mutants, goals. Failing:

================ ======================================================================================================
check            items
================ ======================================================================================================
electrical       slew: 57 pins over 320 ps at SS, worst 350.6 ps (380.5 ps at FF), all loads of input_stage/net4517, a
                 BUFx10 driving 136 inputs over 25 um that global route estimated at 180.8 ps; port buffers:
                 scan_out[15] meets its tail flop with no buffer
crossings        rst_core_n reaches ``mdet_output``'s pin, which is no flip-flop
equiv, rtl       the 15 ``mdet_engine`` scan_in pins differ from the synthesized netlist and the RTL, since each chain
                 entered the engine after the top's tail; rtl also left 8 registers undecided
                 (input_stage.vector_context.square_high[24] to [31])
ir               1.81% on VDD, 1.73% on VSS at ``mdet_output``'s centre, against the top's 1.5%
levels           ``mdet_engine`` is OPEN (signoff-6)
================ ======================================================================================================

IR
--

``write_pg_spice`` on signoff-9's database shows how the tool's analysis takes a hardened partition's current: one node
for the partition's supply pin, joined to one point of each of its supply-pin straps, all on the partition's centre
line (17 points at y = 75.6 um on ``mdet_output``'s M5 straps, 27 at x = 148.176 um on ``mdet_engine``'s M6 straps).
Each partition's whole current thus enters the top's grid through one via array a strap, where the partition draws it
along the straps' whole length, through 459 via arrays a net in ``mdet_output``'s case. The average drop over the die
was 0.86 mV (0.12%).

``scripts/layout/ir_spread.tcl`` (``make check-ir-spread``) repeats the analysis on the same database with the same
power, feed points and resistances: with each block's supply pins kept whole it gives the tool's 1.81% and 1.73%; with
the pins cut into pieces of 5.4 um, so that the current enters along the straps, it reads 0.67% on both nets (worst at
the north vector SRAM). Its planted fault removes VSS's M7 straps and pins, and the check fails on it.

What changed after it
---------------------

- Each scan port gets a buffer of its own after the chains are wired.
- A first try of top-route-4 wired each chain's two partition segments ahead of the top's own flops, so that
  ``mdet_engine``'s scan_in pins would stay on the scan_in ports as in the RTL. Each chain then had to come back west
  from ``mdet_output``'s north edge over ``mdet_engine``, which blocks every horizontal layer up to M6, and the 15
  wires overflowed M6 in 325 gcells of the rows north of the partitions at global route. The chains keep their order,
  and sign-off's comparison holds ``mdet_engine``'s scan_in pins at 0 with scan_en (``[[inserted]]``), since the engine
  reads them only in shift: on signoff-9's netlist ``signoff run --only equiv`` then passes 6 of 6 items.
- The top's global route ends with the load split of ``flow/grt_slew_split.tcl``.
- The crossing of rst_core_n into ``mdet_output``'s pin is listed, with its reason, as synchronized inside that
  partition, whose own run judges the synchronizer.
- IR at the top is pending with a reason that starts with 'tool:', with ``check-ir-spread`` standing in.
