Detailed routing of mdet_engine
===============================

``make mdet_engine-route`` ran on the grt-8 database at seven threads (``ROUTE_CORES``),
beside mdet_output's route-5, with the router's full schedule.

============================ ============================
figure                       mdet_engine
============================ ============================
pin access                   8:08
first iteration              28:53, 37,173 violations
router memory                21.1 GB peak (22.5 GB resident, sampled every 20 s)
============================ ============================

The first iteration stayed inside the 45 minutes and 24 GB that the level may take, so
the level can be expected to finish. The run was stopped at the start of its second
iteration to give the machine to mdet_output's route, ECO and sign-off run. mdet_output's
second iteration had taken 53:28, and an engine iteration of that length or more could
not have ended, with the ECO, fill and sign-off run after it, inside the working session.
The two routers together also left the machine only 7 GB of its 47.

The violations of the first iteration are about twice mdet_output's (16,930), in line
with the 63% use of M2 and M3 that the engine's own layer adjustments leave it (grt-8).

Not checked
-----------

No routed database was kept, so the engine has no ECO, final database, views or sign-off
run. Routing the engine to its end is the next run of this level.
