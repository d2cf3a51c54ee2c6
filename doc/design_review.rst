Design review
=============

The plan was reviewed before design work against the requirements alone, and a second review of the plan followed.
Each finding is a failing case worked through the plan. The table gives the fix now in the specification and the test or
run that covers it. Bench runs are named by their plusargs (``+test=NAME``) and are described in the verification plan.

First review
------------

==== ======== ============================================================ ============================================================ ==========================================
id   severity failing case                                                 fix                                                          covered by
==== ======== ============================================================ ============================================================ ==========================================
R1   high     A second-pass vector accepted while pri_valid is low starts  One-word holding register on the vector and priors ports,     pass2, reset (word held at a core reset)
              without priors, and every later second pass takes the       readies from registered state. A second pass starts a fixed
              previous vector's priors. A same-cycle join would need       lead after the later of its two words, which may come in
              vec_ready to follow pri_valid within 20 ps.                  either order.
R2   high     With an 11-cycle lead the 32 layer-8 paths collide in the    Lead of at least 20 cycles to stage 7. The layer-8 paths     workload at full rate, RTL assertion in
              chains with stage 7's outgoing paths, and lists are          enter the chains in the 16 cycles before stage 7's first     the selection that no chain entry is
              overwritten while draining.                                  outgoing paths. Two vector contexts by parity.               dropped or overwritten
R3   medium   Back-to-back second passes: vector B's context is built      The LLR unit keeps node minima and its per-detection values  pass2 (back-to-back second passes with
              while A's LLR word is formed, so A leaves with B's priors,   for two detections by parity.                                different tones, priors, stream orders)
              noise scale, order and tag.
R4   high     Behind a closed clock gate a synchronous reset never acts,   Every gate enable includes the synchronized core reset.      reset, gate-level runs from random
              so llr_valid can start high and stale paths join the first   Readies, llr_valid, beat assembly, holding registers and     starts, four-state simulation after reset
              minima.                                                      SRAM clock pins on the ungated clock.
R5   high     A core reset after beat 1 makes the next beat 2 count as     Beat index in every header, entry written only after beats   framing (resets after beat 1 and beat 3,
              beat 0, and every later entry is two beats off.              0 to 3 in order, framing error flag.                         detection of that tone, ERROR.FRAMING)
R6   medium   An APB reset after an even number of CTRL writes leaves the  Control word sent again after either reset. The core's copy  apb (each reset alone at both toggle
              toggles equal, so the core keeps the old value. A core       resets to the CTRL reset value. Status reads never wait.     parities, access in the first cycle after
              reset mid-handshake can hang a status read.                                                                               each reset)
R7   medium   40% of the shift period on the scan ports fails by 3.4 ns    Scan port budgets per mode: in func 40% of the chain's own   signoff --early in both modes, port timing
              in func, where chain heads and tails are clk_core paths.     clock, in scan 40% of 10 ns. Heads and tails on ungated      at sign-off
                                                                           registers near the north ports.
R8   medium   A run that prints only its largest latency hides a           A run fails if any latency differs from its first. Each      every run, and a planted fault that
              modulation whose latency differs by one cycle.               modulation and pass has a run of its own.                    delays QPSK by one cycle
R9   high     7,000 um2 of cells cannot hold the plan's 20,000 flops.      Register budget per unit, outline from the first synthesis.  first synthesis record in runs/
R10  high     Keeping every candidate's residuals costs 16,640 flops.      Only the 32 source paths are stored, in two banks. A         first synthesis flop count of the
                                                                           winner's residuals are formed at pickup.                     selection
R11  high     Turned by 90 degrees, the coefficient SRAMs' M4 pins (0.048  Coefficient SRAMs are never turned. They sit at the          floorplan check in CI, first placement's
              um apart) leave no room for a via landing.                   north-west and south-west corners, mirrored to face east.    pin access and global route
==== ======== ============================================================ ============================================================ ==========================================

Findings not acted on: the locked cell figure (100,000) is a ceiling, and the outline follows the first synthesis, not
the ceiling. At 8 lanes the locked period and latency goals cannot be met, and they follow 1,800/LANES.

Second review
-------------

==== ======== ============================================================ ============================================================ ==========================================
id   severity failing case                                                 fix                                                          covered by
==== ======== ============================================================ ============================================================ ==========================================
S1   high     A second-pass vector waits for late priors while the         The coefficient entry is read in the cycle after the vector  bankswitch (entry rewritten after the
              channel processor, seeing the packet's words accepted,       word is accepted and held beside it. The interface states    vector word, late priors)
              rewrites the tone's entry in the same bank. Reading the      from which cycle an entry may be rewritten.
              entry only at the completing word gives the new packet's
              coefficients.
S2   high     A merge that compares metrics alone cannot keep the tie      Lists are ordered by a total key: valid, metric, symbol      qpsk, qam16, workload, unit runs of the
              rule both for (path 0, symbol 3) against (path 1, symbol 0)  index, path index, with both indices defined for each list   selection with equal metrics
              and for the reverse, and a 65,535 code for an empty entry    type. Validity is a flag, not a metric code.
              ties with a saturated valid path.
S3   high     After a lost beat (A0 A1 B0 B1 B2 B3) an entry mixed from    Beat 0 always starts a new entry. Any out-of-order beat      framing
              A0, A1, B2 and B3 is written, possibly at a third tone.      discards the partial entry, and later beats are dropped
                                                                           until the next beat 0.
S4   medium   Residual width, squarer shift and the units of the noise     Number formats and arithmetic of the specification: 18-bit   model unit tests, every bench run against
              scale were undefined, so lanes, chains and model could       residuals that cannot overflow, one square-to-metric rule,   the model
              each pick their own.                                         prior scaling and rescale with stated units.
S5   high     Turning the vector SRAMs by 90 degrees cannot be             Only R0, R180, MX and MY for all four macros. The vector     floorplan check in CI
              manufactured in a FinFET process, although abstracts pass    SRAMs face west toward the input stage.
              every check.
S6   medium   A 5 ns core reset between two pclk edges after an even       The core sets a flag on reset that only a newly received     apb (short core reset after two CTRL
              number of CTRL writes leaves both toggles at 0, so the core  control word clears. It is synchronized to pclk, and the     writes)
              stays on default control while APB reads the programmed      APB side resends the control word while it is set.
              value.
==== ======== ============================================================ ============================================================ ==========================================
