Clock tree, first six attempts (stopped)
========================================

Both attempts started from the placed database of commit bf3fc50's flow, which repeated place-4 exactly (WNS -5.3
ps, TNS -23.2 ps, 146,584 instances, 26,008 um2) at twelve threads. The tree itself was the same in both: BUFx12 on
M5 wires, the SRAM clock pins hung on register leaf nets after the builder, 234 clock nets. Each was stopped in its
repair, and the cause went into the next attempt.

cts-1: scan_en timed after the tree
-----------------------------------

::

  Clock clk_core
   530.26 source latency engine/seq/chain_active$_SDFF_PP0_/CLK ^
  -205.91 target latency chains[0].present.completion/gate/gate/CLK ^
  [INFO RSZ-0094] Found 594 endpoints with setup violations.
       0* | ... | -302.043 | -154274.2 |   -34206.8 |    594 | registers/snap_llr_count\[0\]$_SDFFE_PP0P_/SE
     236* | ... | -120.182 | -154092.4 |   -25322.3 |    594 | registers/snap_toggle_sync/stage1$_DFF_P_/SE

The flow leaves scan_en free so that the shift paths between flops get their hold repair. Once the constraints were
read again with propagated clocks, scan_en's own paths to the 25,521 SE pins were timed at 1 GHz against the tree,
and into the pclk flops against the 1 ns crossing bound. Repair stalled on them at -120 ps for over 100 iterations.
These paths are not real: scan_en changes only between shift and capture, and sign-off holds it at 0 in func and at 1
in scan. The post-tree hook now cuts the paths from the scan_en port in the flow alone. The shift paths stay timed.

cts-2: scan ports without buffers
---------------------------------

::

  [INFO RSZ-0046] Found 29828 endpoints with hold violations.
  15300 |       0 |    1786 |            0 |    +4.4% | -102.882 | -22323.293 | chains[0].present.completion/pos6_stage1_path[16]$_DFF_P_/SI

Setup was repaired to -0.5 ps (one crossing endpoint), from -83 ps and 441 endpoints, mostly clock-gate enables in the
LLR unit and the chain. Hold repair then stalled at -102.9 ps and a TNS of -22.3 ns after 15,300 iterations. The
worst endpoint is a chain head whose SI is wired straight to its scan_in port. The chains are stitched after the flow
buffers its ports, so every scan_in drives its head flop with no cell between, and every scan_out hangs on a tail
flop's functional net. The repair had no cell to size or follow on those nets. Sign-off would also fail the missing
port buffers. The pre-tree hook now puts a BUFx2 beside each of the 32 scan ports.

cts-3: hold repair without end
------------------------------

::

  [INFO RSZ-0094] Found 492 endpoints with setup violations.
      final | ... |    0.009 |  -149029.2 |        0.0 |      0 | ...
  [INFO RSZ-0046] Found 30388 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -121.541 | -129206.758 | llr/step[0]$_SDFFE_PP0P_/SI
       8820 |       0 |    3959 |            0 |    +2.7% |  -93.691 |  -29779.604 | llr/step[0]$_SDFFE_PP0P_/SI
      28100 |       0 |     988 |            0 |    +8.1% |  -93.691 |  -24193.387 | llr/step[0]$_SDFFE_PP0P_/SI

With the scan ports buffered, setup was met (+0.009 ps, from -54.7 ps and 492 endpoints). Hold repair at FF with its
20 ps margin took TNS from -129.2 to -29.8 ns in its first pass, with about 4,000 buffers. Every later pass repeated
the endpoint list and gained less than a nanosecond, while the area grew to +8.1%, and the worst endpoint (a shift
path from a lane register into the LLR unit) never moved. The run was stopped after 28,100 iterations. The endpoints
left over need delay on pins that also carry setup-critical paths, or lie between gated branches whose arrivals
differ by up to 120 ps, so more buffers cannot mend them. Hold repair now stops after two passes, and global routing
repairs nothing. What is left goes to the sign-off record.

cts-4 repeated cts-3 with hold repair limited to two passes (``-max_passes 2``). Setup came out the same. The limit
did not end the sweeps: at 17,480 iterations TNS was -25.9 ns and the area +5.3%, and the run was stopped. cts-5 limited
the hold repair to 9,000 iterations (``-max_iterations 9000``), where cts-3 had reached -29.8 ns. That limit did not
end the sweeps either: at 13,750 iterations TNS was -26.8 ns and the area +4.2%, and the run was stopped. The next
attempt, cts-6, capped the hold buffers at 3% of the instances (``-max_buffer_percent 3``), about what the first
sweep inserts. The repair stopped at that cap, but as an error that ended the stage::

  [INFO RSZ-0032] Inserted 4520 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  Error: cts.tcl, 90 RSZ-0060

The hook now catches that one error and goes on to legalization.

The clock arrivals at the registers were read in a separate session from the same tree, at SS with placement
parasitics (``scripts/clock_arrivals.tcl``). The 3,334 chain registers behind one clock gate sat five and six
buffers deep, from 470 to 592 ps, against a mean of 506 ps over all registers. With clusters of 12 sinks within
40 um they sat four and five deep, from 472 to 558 ps, and all registers from 456 to 581 ps. Those settings went into
the next attempt. Levels balanced across gates (``-balance_levels``) changed nothing.

=============================== ============ ============ ============
figure                          cts-1        cts-2        cts-3
=============================== ============ ============ ============
scan_en paths timed             yes          cut          cut
scan port buffers               none         none         32
sink clusters                   automatic    automatic    12 in 40 um
setup WNS after repair (ps)     stopped      -0.5         +0.009
hold WNS at FF, margin 20 (ps)  not reached  -102.9       -93.7
hold TNS at FF (ns)             not reached  -22.3        -24.2
area added by hold repair       not reached  4.4%         8.1%
chain register arrivals (ps)    470 to 592   470 to 592   472 to 558
=============================== ============ ============ ============
