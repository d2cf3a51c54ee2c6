The top laid out again with the fanout-aware scan links (top-route-6)
=====================================================================

Cause
-----

After signoff-15, input_stage/vec_bank drove 25 sinks at the top: its QN fed 24 logic inputs and the SI of
input_stage/coef_entry[174]. The count was already 25 in top-route-5's placed database, since the stitch after
global placement hung the next chain link on every flop's QN whatever else it drove, and the clock-order
reordering at the tree stage did the same.

Fix
---

Both now take each link from ``scan_link_net`` (``flow/scan_fanout.tcl``, commit 93ee51b). A flop output with
fewer than 24 other sinks drives the link itself. Otherwise the link takes the net of the flop's earlier link when
that has room, or a new tap buffer (BUFx2) on the output, which takes over the output's nearest loads until the
output has 24 sinks with the buffer. The buffer is marked do-not-touch so that timing repair does not remove it.
With the limit lowered to 6 in a trial session on this run's placed database, three flops got tap buffers and kept
within the limit, and a flop with 11 other sinks, which a buffer could not take within 6 either, stopped the
session with an error.

On the partitions' placed databases no flop output has more than 22 sinks besides its scan input, so their stitch
and reordering take the same nets as before. Their stage stamps were rewritten without running the stages again.

Run
---

The top ran from placement through the final stage at the flow of commit 93ee51b, with mdet_engine's route-10
views and mdet_output's route-11 views. route-12 changes no arc of mdet_output's views by more than 0.21 ps, and
its views were put in place before the top's routed load split, its views and sign-off.

========================= ==========================================================================================
step                      top-route-6
========================= ==========================================================================================
placement                 timing-driven global placement buffered vec_bank's QN, which held 1 other sink at the
                          stitch; no flop output had more than 19 sinks with its link there, and no tap buffer was needed
tree stage                6,312 links relinked, 6,086 of them within one leaf; no tap buffer; six root buffers,
                          partitions within 11.3 ps of the top's mean of 441.5 ps, core_reset_sync/stage2 163.0 ps
                          before it
global route              no overflow, 430.2 mm; load split of 183 nets; setup +6.5 ps, hold +10.0 ps (estimates)
detailed route            no violations after 25:47 at fourteen threads (pin access 1:49; 16,039, 2,782, 2,037, 59,
                          11, 10, 10 and 0 violations); 20,776 MB peak
routed ECO                -4.8 ps setup and -1.8 ps hold on its extraction before the swaps; 5 swaps for setup, 20
                          for hold and 1 for slew, then +5.8 ps and +5.7 ps; the load split found no net over its
                          limits
========================= ==========================================================================================

Sign-off (signoff-17) and the project's checks
----------------------------------------------

SIGNOFF OPEN, 28 checks passed, the 19 planted faults among them. Open are IR (1.81% on VDD and 1.73% on VSS, under
its 'tool:' row) and levels (mdet_engine, signoff-11). Setup +17.3 ps at SS, hold +5.7 ps at FF, worst data slew
306.9 ps at SS, clock slew 26.7 ps at TT, port registers within 23.8 ps of the mean, 67.71 mW.

============================== ===================================== =====================================
layout check                   after signoff-15 (top-route-5)        after signoff-17 (top-route-6)
============================== ===================================== =====================================
flop fanout                    FAIL: 25 (input_stage/vec_bank)       PASS: 23 at most (mdet_engine)
stage slack spread             FAIL: 104.8 ps                        PASS: 79.3 ps
flat setup, func / scan        +4.7 ps / +371.0 ps                   +4.7 ps / +359.2 ps
flat hold at FF                FAIL: -12.6 ps over 45 endpoints      FAIL: -17.3 ps over 197 endpoints
SLVT share                     18.3%                                 18.0%
starting utilization           FAIL: 57.8%                           FAIL: 57.8%
IR with the current on straps  0.67% / 0.66%                         0.69% / 0.67%
============================== ===================================== =====================================

The flat hold misses are the top's input-port paths, pri_valid into the pri_word registers (-17.3 ps) and the west
data ports into entry_data, which the top's own sign-off passes at +5.7 ps. The flat session counts input budgets
from the mean clock arrival over the registers of all three levels (228.5 ps at FF), 74 ps before these registers'
clock (302.6 ps); the row in ``signoff/pending`` stays. ``make sim-checks`` passes: 16 chains shift 4,116 cycles, no
control output is unknown after reset, and the workload, qpsk, qam16 and pass2 runs keep a period of 225 and a
latency of 274 cycles on the final netlists.
