mdet_engine's load split at the tree stage (grt-18, global route overflowed)
===========================================================================

The attempt that grt-17 left: split the selection's slow and wide nets at the end of the tree stage, on
placement estimates, so that no incremental global route is needed. The hook ran after the tree stage's own
repairs, with the load split of ``flow/grt_slew_split.tcl`` (a BUFx6f at the centre of the farther half of the
loads) and these rules:

- the slew rule of grt-17, 40 ps lower because placement estimates read lower than the global route: a data
  net over 200 ps, or over 150 ps with six inputs or more spanning over 40 um, and a clock net over 45 ps;
- every data net with 12 inputs or more over more than 55 um, since the twelve placement buffers that broke the
  limit at sign-off (18 inputs over 65 to 70 um) read too low on placement estimates to be told apart.

Tree stage and global route
---------------------------

==================================== ============================== ==============================
figure                               grt-16 (route-9's tree)        grt-18
==================================== ============================== ==============================
nets split                           none                           917 (409 by slew, 508 by
                                                                    fanout and span), no clock net
slew-rule nets left on placement     ..                             119
setup, hold after the tree stage     ..                             +0.8 ps, +4.8 ps
HPWL through the split's legalization ..                            503,049 to 526,155 um
global route                         no overflow after 27 extra     3,296 gcells over after 60 extra
                                     iterations, 788.8 mm           iterations, 866.3 mm (GRT-0116)
==================================== ============================== ==============================

::

   M2              251900        176349           70.01%             3 /  1 / 151
   M3              572833        404265           70.57%             1 /  3 / 541
   M4              392399        263378           67.12%             4 /  1 / 622
   M5              476831        218679           45.86%             1 /  7 / 1640
   M6              306200        122079           39.87%             3 /  1 / 342
   Total          2000163       1184750           59.23%            12 / 13 / 3296
   [ERROR GRT-0116] Global routing finished with congestion.

The overflowed gcells lie in the selection, among the new ``*_split0`` nets and the store gates' leaf clock
nets. Legalizing 917 new buffers in rows at about 60% moved their neighbours, and the wire grew by 10%.

On the placed database of this run, 364 nets drive 16 inputs or more over more than 60 um, 327 of them
BUFx5 and BUFx6f placement buffers, most with 18 inputs, at 80 to 200 ps on placement estimates (median
113 ps). Only twelve of that kind broke the limit after routing in route-9, in the most crowded rows, and
nothing before global route tells them apart, so a rule that takes them takes hundreds of nets with them.

Outcome
-------

The hook was taken out and the engine was built again from its tree stage with route-9's settings. Its slew
and clock slew stay open under their pending rows. The nets that break the limit are known only after
routing, so the remaining repair is a routed ECO that splits those few nets on the routed database.
