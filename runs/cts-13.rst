Clock trees of place-11
=======================

``make LEVEL-cts`` ran on both place-11 databases side by side at four threads (commit
2fc0d4b), with the same settings as cts-12.

============== ====== ======= ============= ============= ========== ========= ==========
level          cells  util    gate copies   setup after   hold after HB cells  tree
                                            repair (ps)   repair     in the    (min:s)
                                                          (ps)       database
============== ====== ======= ============= ============= ========== ========= ==========
mdet_engine    63,873 63.6%   205 (70 of    +2.6          +10.0      1,511     7:06
                              153 gates)
mdet_output    56,257 62.3%   47 (16 of 93  -0.2          +10.0      954       6:59
                              gates)
============== ====== ======= ============= ============= ========== ========= ==========

Timing is the flow's own, at SS for setup and FF for hold, on placement parasitics, with
the hold figure against the repair's 10 ps margin. mdet_output's setup repair stopped
0.2 ps short. The global routes of both were running when the session's work stopped.
