Placement without kept placer repairs (stopped)
===============================================

The RTL of commit fdf9208 (chain constants and priors selected a stage early, LLR
capture decoded ahead) was placed with one flow change against place-2:
GPL_KEEP_OVERFLOW = 0, so that the design repair inside the placer's timing-driven
rounds stayed virtual. The aim was to stop the divergence that place-1 and place-2
showed right after the second round's repair. Eight threads, in ``build/flow3``.

Result
------

Global placement converged without divergence, to the target overflow and a shorter
wire length:

::

  [INFO GPL-0101]    Iter: 2417, overflow: 0.194, keep resizer changes at: 0, HPWL: 611396980
       2467 |   0.0996 |  6.072964e+05 |          |  5.71e-05 |
  [INFO GPL-1014] Final placement area: 23477.70 (+4.01%)

The setup repair ahead of legalization then found almost every flop failing, all
through scan_en:

::

  [INFO RSZ-0094] Found 27413 endpoints with setup violations.
         0* | ... | -1543.180 |  -207832.2 | -16859560.0 |  27413 | engine/select/store\[20\].a3\[8\]$_DFF_P_/SE
       872* | ... |  -853.229 |  -207142.3 | -11099945.0 |  27413 | engine/select/store\[20\].a3\[8\]$_DFF_P_/SE

The run was stopped there, 25 minutes into the repair.

=========================== ============ ============
figure                      place-2      place-3
=========================== ============ ============
final density overflow      0.193        0.0996
wire length after gpl (um)  716,193      607,296
WNS at repair start (ps)    -49 to 0     -1,543
failing endpoints           1,383        27,413
=========================== ============ ============

Diagnosis
---------

The flow times scan_en at 1.0 GHz with a 400 ps input delay, because it leaves the pin
free for hold repair of the shift paths. Its net reaches the SE pin of all 25,521 scan
flops. In place-1 and place-2 the kept timing-driven repair built that tree for
timing. Without it, the design repair after placement buffers the net for slew and
capacitance only, and setup repair then works through the tree one endpoint at a time.
Sign-off holds scan_en at 0 in func, so these paths count only in the flow.

Fix
---

The setting was taken back. The divergence stays, with its snapshot at an overflow of
about 0.19, which legalization resolves with moves of 0.2 um on average (place-2).
