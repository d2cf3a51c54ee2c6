Detailed routing of grt-13 (route-8)
====================================

``make LEVEL-views`` on both grt-13 databases (repair at global route, commit fb363ab's
settings), side by side at seven threads each (``ROUTE_CORES``), mdet_output started
28 minutes before mdet_engine. The router's own figures:

=================== ======================== ========================
figure              mdet_output              mdet_engine
=================== ======================== ========================
pin access          3:17                     3:29
iteration 0         16:02, 15,271 violations 13:18, 38,798 violations
iteration 1         21:28, 2,275             15:46, 12,626
iteration 2         16:39, 1,694             14:50, 12,697
iteration 3         10:43, 84                8:44, 2,200
iteration 4         6:26, 12                 2:46, 799
later               2:17 (12), then 16:08    short iterations down to one
                    of stubborn tiles to     violation, which iterations 13
                    none                     to 32 cleared
whole stage         1:33:58, no violations   1:19:14, no violations
peak memory         19,039 MB                23,383 MB
=================== ======================== ========================

Against route-7 (the grt-9 databases without repair at global route, on the previous
machine) the violations after the first iteration are alike (14,986 and 37,254 there), and
the whole routes took 1:34 and 1:19 in place of 4:54 and 3:15: this machine runs the
router about 2.3 times as fast (mdet_output's first iteration 16:02 against 37:29), and
mdet_output's last violations took one 16-minute iteration of stubborn tiles where
route-7 took 2:06. Both first iterations are well inside the 45 minutes that a level may
take. mdet_engine's peak, 23,383 MB, is again close to the 24 GB that a level may take
(route-7: 23.8 GB).

Setup on the routed wires, from the routed ECO's own extraction before its swaps (worst
over the slow and fast corners): mdet_output -6.3 ps (+3.5 ps at global route), mdet_engine
-28.4 ps (+12.9 ps at global route); hold -0.012 ps and -14.8 ps. The fall from global
route to routed setup was 9.8 ps in mdet_output and 41.3 ps in mdet_engine.

``runs/route-8-engine.png``: mdet_engine's final GDS after eco-4, M2 to M7 and the die
area, drawn by ``scripts/gds_image.py`` at 600 pixels wide (M6, which the engine routes on
and which carries its supply pins, covers most of the picture).
