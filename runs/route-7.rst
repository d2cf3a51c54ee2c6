Detailed routing of grt-9
=========================

``make LEVEL-route`` started on both grt-9 databases side by side at seven threads each
(``ROUTE_CORES``), at commit 77d8260, with the router's full schedule. Both partitions
carry the pins drawn at their layers' minimum width (place-11).

mdet_output
-----------

============== ========= ============ ===================
iteration      time      violations   kind
============== ========= ============ ===================
pin access     7:29
0              37:29     14,986       optimization
1              1:09:45   2,257        optimization
2              45:21     1,646        optimization
3              27:17     92           optimization
4              19:05     25           guides tiles
5              13:38     17           guides tiles
6, 7           short     9            guides tiles
8              1:10:22   0            stubborn tiles
all            4:53:36   0
============== ========= ============ ===================

The router's peak was 19.6 GB. The first iteration stayed inside the 45 minutes and the
24 GB that a level may take. The first iteration's violations were mostly M2 end-of-line
keep-outs (4,695) and rechecks at M2 and M3; the M4 spacing markers that route-5 could not
clear at the 0.048 um pins did not come back: route-5 had 2,517 violations after its third
iteration, this run 92.

From the fourth iteration on, the router works only around the violations left, and
those iterations ran on one thread each (CPU time equal to elapsed time): the last
2:06 of the run cleared the last 25 violations.

The routed ECO followed at once (``flow/routed_eco.tcl``). On the routed wires' own
extraction it found setup at -68.1 ps (712 endpoints) and hold at +1.7 ps, short of its
10 ps margin at 116 endpoints. Its repair resized 102 cells (80 of them to a faster
flavour), cloned 4, inserted one setup buffer and 44 hold buffers, and 35 buffers on 17
nets for slew; the resizer's own figures after it were setup +0.2 ps and hold +10.0 ps.
Ten pins stayed over the 320 ps slew limit in its report, all on the enable net of
chain position 0's completion clock gate and its eleven region copies (up to 382 ps).
The ECO then moved or resized 97 cells and marked 597 nets to route again. Its detailed
route did not keep to them: it ran pin access again (9:05) and its first iteration went
over the whole partition, with 1,733 violations at 40% after 14 minutes and 18.3 GB, much
as the first route had. An ECO route on this router costs the better part of a full
route. It had not ended at this record's commit.

mdet_engine
-----------

The first attempt ran for 2:12 and was ended by the kernel's out-of-memory killer in its
fourth iteration, at 23.96 GB, while a trial session of the routed ECO (eco-trial-1,
before it had a memory cap) took 6.7 GB beside the two routers. Its figures:

============== ========= ============
iteration      time      violations
============== ========= ============
pin access     8:36
0              30:04     37,254
1              44:10     11,497
2              36:53     11,888
3              killed    6,600 at 60%
============== ========= ============

The second attempt started at once from the same database and repeated the first
iterations exactly (pin access 10:56 on the busier machine, iteration 0 31:09 with 37,254
violations, iteration 1 45:32 with 11,497, iteration 2 40:25 with 11,888). It then went on:

============== ========= ============
iteration      time      violations
============== ========= ============
3              22:47     1,815
4              5:36      618
5              2:46      200
6              2:25      168
7              2:45      133
8              short     49
9 to 16        tiles     14, 2, then 0
all            3:15:23   0
============== ========= ============

The engine's first iteration is inside the 45 minutes, and its memory reached 23.8 GB
(23.96 GB in the first attempt), at the 24 GB that a level may take. Its violations stood at about 11,500 over its second
and third iterations, where mdet_output's were 1,646, mostly M2 end-of-line keep-outs
(9,684 after the first) and shorts on M2 and M3: the selection needs more of M2 and M3
than its 60% outline leaves (grt-8 left them at 63 to 66% of their adjusted capacity).
It ended with no violations after 3:15:23 (the router 3:00:59), at a peak of 23.8 GB, and
its routed ECO started at this record's commit.

Not checked
-----------

Neither partition had a final database at this record's commit, so neither has views
or a sign-off run, and the routed timing above is the ECO's own report, not sign-off's.
