Design review
=============

The plan was reviewed before design work against the requirements alone, and a second review of the plan followed.
Revision 2 of the plan, which splits the slice into three levels, was reviewed again.
Each finding is a failing case worked through the plan. The tables give the fix now in the specification, the bench or
flow run that covers it, and its result. Bench runs are named by their plusargs (``+test=NAME``) and are described in
the verification plan, and flow runs by their records in ``runs/``. The results come from the bench runs and the
model's unit tests on the eight-lane RTL and from those records. A run that has not been made yet is marked so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 30 18 11

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R1
     - high
     - A second-pass vector accepted while pri_valid is low starts without priors, and every later second pass takes
       the previous vector's priors. A same-cycle join would need vec_ready to follow pri_valid within 20 ps.
     - One-word holding register on the vector and priors ports, readies from registered state. A second pass starts a
       fixed lead after the later of its two words, which may come in either order.
     - pass2, gaps with pass2, reset (word held at a core reset)
     - pass
   * - R2
     - high
     - With an 11-cycle lead the 32 layer-8 paths collide in the chains with stage 7's outgoing paths, and lists are
       overwritten while draining.
     - A fixed lead long enough for the layer-8 paths to enter the chain before stage 7's first outgoing paths. Two
       vector contexts by parity.
     - workload at the full rate, with the RTL assertions in the selection that no list is rewritten before it is
       drained or picked up; the sign-off's gate-level runs on the final netlist
     - pass on the RTL; the workload also passes on the placed netlist of place-5 and on the netlist after the tree
       of cts-9, at 225 and 270 cycles (``check-netlist-bench``); the sign-off's gate-level runs pass on the cts-9
       netlist (24 of 24, from three random starts and from all ones, in a partial run). On the final netlist of
       route-4 the sign-off's gate-level runs pass 24 of 24 (signoff-1) and the workload passes at 225 and 270 cycles
       (``check-netlist-bench`` in ``make signoff``)
   * - R3
     - medium
     - Back-to-back second passes. Vector B's context is built while A's LLR word is formed, so A leaves with B's
       priors, noise scale, order and tag.
     - The LLR unit keeps node minima and its per-detection values for two detections by parity.
     - pass2 (back-to-back second passes with different tones, priors and stream orders)
     - pass
   * - R4
     - high
     - Behind a closed clock gate a synchronous reset never acts, so llr_valid can start high and stale paths join the
       first minima.
     - Every gate enable includes the synchronized core reset. Readies, llr_valid, beat assembly, holding registers and
       SRAM clock pins on the ungated clock.
     - reset, the sign-off's gate-level runs from random starts, the four-state simulation after reset
       (``check-xprop``), the workload on the netlist (``check-netlist-bench``)
     - reset pass. On the placed netlist of 8834e29 llr_valid is known after reset, but the readies were unknown
       after a core reset that ended before the APB reset had acted; the RTL of 2aa262b passes the four-state run in
       six reset orders at synthesis and on its netlist after the tree (cts-9), where the workload also passes
       (225/270) and the sign-off's gate-level runs pass (24 of 24, partial run). On the final netlist of route-4
       the four-state run shows no unknown control output in 400 clk_core and 40 pclk edges, the workload passes
       (225/270) and the gate-level runs pass 24 of 24 (signoff-1, ``make signoff``)
   * - R5
     - high
     - A core reset after beat 1 makes the next beat 2 count as beat 0, and every later entry is two beats off.
     - Beat index in every header, entry written only after beats 0 to 3 in order, framing error flag.
     - framing, gaps with framing (resets after beat 1 and beat 3, detection of that tone, ERROR.FRAMING)
     - pass
   * - R6
     - medium
     - An APB reset after an even number of CTRL writes leaves the toggles equal, so the core keeps the old value. A
       core reset mid-handshake can hang a status read.
     - Control word sent again after either reset, the core's copy of the port enables reset to the CTRL reset value
       by an APB reset (R15), status reads that never wait.
     - apb (each reset alone at both write parities, an access in the first cycle after each reset)
     - pass
   * - R7
     - medium
     - 40% of the shift period on the scan ports fails by 3.4 ns in func, where chain heads and tails are clk_core
       paths.
     - Scan port budgets per mode, in func 40% of the chain's own clock and in scan 40% of 10 ns. Heads and tails on
       ungated registers near the north ports.
     - ``signoff run --early`` in both modes, port timing at sign-off
     - early run on place-1 passes (sdc, constrained, exceptions in both modes). In the whole run signoff-1 on the
       routed database of route-4 the port timing passes in func and scan: every output setup and output hold item
       at SS, TT and FF, the port register skew (at most 47.6 ps, bar 50), and sdc, constrained and exceptions; the
       one setup miss (func, SS) is inside the stage engine
   * - R8
     - medium
     - A run that prints only its largest latency hides a modulation whose latency differs by one cycle.
     - A run fails if any latency differs from its first. Each modulation and pass has a run of its own.
     - every run, and the planted fault that delays the LLR words of QPSK detections by one cycle
     - runs pass, and the sign-off's fault check catches the planted fault (qpsk_latency)
   * - R9
     - high
     - 7,000 um2 of cells cannot hold the plan's 20,000 flops.
     - Register budget per unit, outline derived from synthesis.
     - synthesis runs synth-1 and synth-2, floorplan check of the starting utilization
     - synth-1 29,659 and synth-2 26,004 flops against about 21,700 planned, outline from synth-2, floorplan check
       passes on place-1 (starting utilization 54.1%)
   * - R10
     - high
     - Keeping every candidate's residuals costs 16,640 flops.
     - Only the 32 source paths are stored, in two banks. A winner's residuals are formed at pickup.
     - flop count of the stage engine in synth-1 and synth-2
     - pass (12,951 and 11,445 flops for the whole engine)
   * - R11
     - high
     - Turned by 90 degrees, the coefficient SRAMs' M4 pins (0.048 um apart) leave no room for a via landing.
     - Coefficient SRAMs are never turned. They sit at the north-west and south-west corners, mirrored to face east.
     - floorplan check in CI, pin access and global route of the first placement
     - floorplan check passes on place-1, place-2 and place-4 (MY and R180), its planted fault is caught; global
       route has no overflow (grt-1, grt-2, grt-4); the detailed router's pin access leaves no macro pin and no
       standard-cell pin without an access point (route-1, route-2). Not met yet: on the router's first iteration
       (route-4, signoff-1) 70 routing violations lie within 2 um of the south-west coefficient SRAM's pin edge
       (shorts between its read data nets on M3 and M4), 5 at the north-west one and 3 and 2 at the vector SRAMs;
       the later iterations have not run

Findings not acted on: the locked cell figure (100,000) is a ceiling, and the outline follows the synthesis, not the
ceiling. At eight lanes the locked period and latency goals, written for 16 lanes, cannot be met. The goals follow
1,800/LANES (225 and 323 cycles at eight lanes), and the two locked goal items stay pending.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 30 18 11

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - S1
     - high
     - A second-pass vector waits for late priors while the channel processor, which has seen the packet's words
       accepted, rewrites that tone's entry in the same bank. If the entry were read only when the detection is
       complete, the detection would use the new packet's coefficients.
     - The entry is read in the cycle after the vector word is accepted and kept with the held vector. A read goes
       before a waiting write of the same bank, and the interface states from which cycle an entry may be rewritten.
     - bankswitch, gaps with bankswitch (entry rewritten after the vector word, late priors)
     - pass
   * - S2
     - high
     - A merge that compares metrics alone cannot follow the tie rule both for (path 0, symbol 3) against (path 1,
       symbol 0) and for the reverse. An empty entry coded as 65,535 ties with a saturated valid path.
     - Every list is ordered by a total key of validity flag, metric and then the two indices that the list type
       defines (symbol then rank for an outgoing list, source node then rank for an incoming one). Validity is a flag,
       not a metric code.
     - qpsk, qam16, workload, each bit-exact against the model
     - pass
   * - S3
     - high
     - After a lost beat (A0 A1 B0 B1 B2 B3) an entry mixed from A0, A1, B2 and B3 is written, possibly at a third tone.
     - Beat 0 always starts a new entry. Any out-of-order beat discards the partial entry, and later beats are dropped
       until the next beat 0.
     - framing, gaps with framing
     - pass
   * - S4
     - medium
     - Residual width, squarer shift and the units of the noise scale were undefined, so lanes, chains and model could
       each pick their own.
     - Number formats and arithmetic of the specification: 18-bit residuals that cannot overflow, one
       square-to-metric rule, prior scaling and rescale with stated units.
     - the model's unit tests, every bench run against the model
     - pass
   * - S5
     - high
     - The plan turned the vector SRAMs by 90 degrees. A turned macro passes every check on its abstract but cannot be
       built in a FinFET process.
     - All four macros take only R0, R180, MX or MY. The vector SRAMs face west toward the input stage.
     - floorplan check in CI (macro orientation)
     - pass on place-1 and place-2 (R0 and MX, pins facing west)
   * - S6
     - medium
     - A 5 ns core reset between two pclk edges, after an even number of CTRL writes, leaves both toggles at 0, so the
       core stays on the default control while the APB side reads the programmed value.
     - The core sets a flag on reset that only a newly received control word clears. The flag is synchronized to pclk,
       and the APB side sends the control word again while it is set.
     - apb (short core reset after two CTRL writes)
     - pass

Revision 2 review
-----------------

Revision 2 of the plan splits the slice into the top ``mdet`` and the hardened partitions ``mdet_engine`` and
``mdet_output``, keeps both vector contexts in the top and feeds the partitions over narrow registered buses. It was
reviewed in the same way. The review recomputed the partition pin budget (1,200 pins on 57.6 um of a 149 um edge at
the M4 pitch), the 342 west ports between the coefficient SRAMs, the unbuffered M6 crossing of the engine (about
13 ps), the split of the IR limit into 1.5% for the top and 1.5% for each partition, the fanout of a bus bit into its
copies and the first access after a registered reset, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 30 18 11

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R12
     - high
     - First-pass vectors A, B and C of parities 0, 1 and 0 are offered back to back. If the holding register frees
       when A starts, C is accepted about 238 cycles after A, and its context is written into the parity-0 copies while
       A's last paths are still in the chain, up to 85 cycles before A's LLR word. A leaves with C's constants, priors
       and stream order, and a check that a context is complete before its first read does not see it.
     - The acceptance rule is stated again. A word is accepted only when its detection can start on the fixed schedule
       at once, so completing words are at least 225 cycles apart, and a parity's context and copies are next written
       450 cycles later, after the older LLR word (at most 323 cycles). An RTL assertion checks that no field of a
       parity's copy is written between the first and the last read of the detection that owns it.
     - pass2 (six first passes and six second passes back to back, each unlike the two before it in tone, noise
       scale, stream order, modulation and priors), the acceptance check at vec_ready and pri_ready in every run, the
       workload at the full rate with alternating parities; planted faults ``period_short``, ``priors_early`` and
       ``context_mod_overwritten``
     - pass on the revision-2 RTL with its assertions (``make bench`` at 41bc5a8) and on the revision-1 RTL
       (b3e2762). Each planted fault is caught on both, and ``context_mod_overwritten`` on revision 2 only in the six
       vectors of pass2 that are unlike their neighbours
   * - R13
     - high
     - If the next vector is accepted as soon as the previous one starts, its context build meets the previous
       transfer on the distribution bus and one context is lost. If it waits in the holding register instead, its
       latency is at least 448 cycles, and holding vec_ready low until the engine is free stretches the period to about
       237 cycles.
     - The same acceptance rule. One detection starts in each period, and its context build and bus transfer run
       inside its own lead, before its first read in each partition. The lead may grow by the transfer's cycles within
       the 323-cycle latency, and the period stays 225 cycles. An RTL assertion checks that the bus is idle when a
       transfer starts.
     - workload (every completing word offered at once must be taken exactly 225 cycles after the start before it,
       95 intervals), the latency check in every run (equal for all, at most 323 cycles); planted faults
       ``period_long`` and ``llr_late``; the workload on the final netlist (``check-netlist-bench``)
     - pass on the revision-2 RTL at 225 and 274 cycles (``make bench`` at 41bc5a8) and on the revision-1 RTL at
       225 and 270, and each planted fault is caught. Not yet run on a revision-2 netlist
   * - R14
     - medium
     - Copies of both contexts in each partition add 4,560 flops to the engine and up to 4,920 to the output stage
       (1,330 to 1,790 um2 each). At the plan's region widths that is 68 to 73% density on M2 to M5, and widening the
       partitions to 60% leaves the top's region narrower than its SRAM row (57 um).
     - The contexts stay in the top. The engine receives the per-layer constants just in time, and ``mdet_output``
       loads only its chain-constant copy and the LLR unit's per-vector fields over the bus. Partition widths are
       derived from a synthesis of the revision-2 RTL at no more than 60% placed density.
     - the revision-2 synthesis of each level (cells, flops, area) and the density figures of the floorplan check
       in ``runs/``
     - pass at placement: outlines at 60% from the synthesis of 81c7330, 59.3% and 58.7% placed, the floorplan
       check passing on both (place-10); the top's region is not yet placed

Later findings
--------------

The finding below came from a simulation of the RTL after the reviews. It is kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 7 30 30 18 11

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - result
   * - R15
     - medium
     - CTRL disables a port, and the core is reset. The core reset sets the core's copy of the port enables to the CTRL
       reset value until the control word sent after the reset arrives, so the disabled port's ready is high for up to
       about 18 clk_core cycles after a short reset, and ch_ready and pri_ready at the fourth edge after a long one. A
       word offered then is accepted on a disabled port.
     - A core reset keeps the core's copy of the port enables. Only the core's synchronized presetn sets it to the
       CTRL reset value, and a received control word sets it as before. The control word is still sent again after a
       core reset.
     - apb (core resets with a port disabled through CTRL, the readies judged in every cycle after the reset), the
       four-state simulation after reset (``check-xprop``)
     - pass: the apb run at 2b19960, which failed on the earlier RTL at the fifth edge after a short reset
       (``port 2 accepted a word with its enable at 0``), and ``check-xprop`` on the RTL with rst_core_n released at
       clk_core edges 3, 5, 20, 60 and 80 (presetn at 60 ns)
