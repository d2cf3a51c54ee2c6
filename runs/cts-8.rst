Clock tree with the chains in clock order
========================================

The clock tree stage of the place-6 database (RTL of 2aa262b) with three changes to the flow, made in a separate
variant folder at four threads. The stage took 21 minutes.

Diagnosis
---------

After cts-7's capped repair the hold misses at FF were not spread over the design. A read of that database at FF
(placement parasitics, func, flow margin of 20 ps) counted 2,438 D pins and 7,248 SI pins below -30 ps, and almost
every other endpoint at +20 ps or more. The worst paths ran from a flop of one clock-gate branch to a flop of another:
for example ``input_stage/vector_context/ctx_gval0[134]`` (stream gate branch, clock at 244.8 ps early) to the scan
input of ``engine/seq/next_constants[104]`` (ungated register tree behind nine latency-balancing buffers, about 300 ps
late). The register arrivals of the 235 branches lie between 281 and 324 ps of mean at FF (466 to 556 ps at SS), and
the 5% derate on the clock cells adds about 15 ps each way wherever two flops share little of their clock path.

The chains were stitched in placement order before the tree existed. Of 26,301 shift links between flops, 4,717 joined two flops of
one leaf net and 16,431 joined flops of different clock-gate branches. Each of those links needed its own hold
buffer. A shift link within one leaf net has +11.5 ps at FF without margin (one pclk example: launch 50.3 ps, capture
60.6 ps, 3.9 ps of common-path credit, hold time 6.5 ps, uncertainty 10 ps), so the 20 ps flow margin made even those
fail.

Changes
-------

- ``flow/scan_reorder.tcl``, run by ``flow/cts_repair.tcl`` after the SRAM clocks are hung on the tree and before any
  repair: each chain keeps its flops, head and tail (so lengths, inversions and the stitch report stay true, and no
  chain ends on a synchronizer's first stage), and its inner flops are ordered by clock branch, then leaf net, then
  height, each branch run in the opposite direction to the one before.
- Hold margin 10 ps, on top of the constraints' 10 ps of hold uncertainty.
- The RVT HB hold buffers (barred by the platform's ``*xp*`` pattern) are allowed for hold repair.

The buffer cap of 3% stays as a stop; it was not reached.

::

  scan: 24088 scan inputs relinked, shift links on one leaf net 4717 before and 22299 after, 0 buffers left without loads removed
  clk_core period_min = 1146.10 fmax = 872.53
  [INFO RSZ-0094] Found 813 endpoints with setup violations.
      final |       3 |     336 |      150 |      3 |    27 |    +0.1% |    0.159 |  -149221.5 |        0.0 |      0 | ...
  [INFO RSZ-0046] Found 5786 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -85.246 | -59274.555 | engine/select/outgoing[1].list/lists[1].entry[38]$_DFF_P_/SI
      final |       6 |       1 |            0 |    +1.8% |   9.701 |   0.000 | chains[0].present.completion/pos6_stage1_res[105]$_DFF_P_/D

The hold repair converged in 274 seconds: no endpoint is below 0 against the 10 ps margin, and the worst lies 0.3 ps
inside it. The database holds 1,169 hold buffers (all HB4xp67 RVT), against 3,885 BUFx2 in cts-7, which had stopped
at its cap. The tree itself came out with a setup period of 1,146 ps before repair (cts-7: 1,087 ps) from the same
placement; repair met setup at +0.159 ps with 150 buffers and 336 resized cells.

================================ ============ ============
figure                           cts-7        cts-8
================================ ============ ============
setup WNS at SS (ps)             +0.269       +0.159
hold endpoints before repair     31,370       5,786
hold WNS at FF (ps)              -75.0        +9.7
hold TNS at FF (ns)              -83.2        0
margin in those figures (ps)     20           10
hold buffers                     3,885        1,169
instances                        154,289      154,667
cell and macro area (um2)        27,116       27,286
================================ ============ ============

Slack here is on placement parasitics with the flow's single pass over both corners; sign-off's figures come from
the routed database.

Found after the run: the scan port buffers of ``flow/cts_prepare.tcl`` moved each scan_in port onto a new net and left
its old net, named after the port, on the buffer's output. The database is connected correctly, but the netlist
written from it names that inner net after the port and leaves the port itself unconnected, so Verilator refused the
grt-2 netlist (``Assigning to input/const variable: 'scan_in'``) in the scan shift and workload checks, while the
four-state run in Icarus passed. The hook now keeps each scan_in port on its own net and moves the loads behind the
buffer; the next tree (cts-9) is built with it.
