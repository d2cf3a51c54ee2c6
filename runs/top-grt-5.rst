The top on the repaired RTL, to global route (top-grt-5 to top-grt-7)
=====================================================================

The first layout of the top on the RTL of commit c023a85, whose one core-reset synchronizer now also drives
mdet_output's new reset_core_n pin. Each run went through global route at four threads; figures are the flow's own
estimates on global-route parasitics at SS, not sign-off's.

top-grt-5: route-10's views, the flow of commit aef0cf0
-------------------------------------------------------

The tree held the top back by eleven root buffers (top-route-4: seven), to a mean register arrival of 551.5 ps at
the tree stage, since mdet_output's slow view gave its clock pin an insertion delay of 405.2 ps. Two setup misses
were left after the global route's repair:

- reset_core_n into mdet_output, -128.3 ps. The synchronizer's last stage, core_reset_sync/stage2, was clocked on
  the top's tree at 625.1 ps, its output crossed mdet_engine to mdet_output's west edge and reached the pin at
  935.4 ps, where the view requires 807.2 ps (290.7 ps of setup at the pin, from the LLR unit's clock-gate enables).
  The pin's budget in mdet_output's SDC is 300 ps after the mean clock arrival; clock-to-output and the wire across
  mdet_engine take 310 ps from the register's own clock.
- rst_core_n into the pclk synchronizer of the status bit, -84.0 ps. The port's 400 ps budget counts from the core
  clock's mean arrival (604.4 ps), so the path starts at 1,004.4 ps against the 1 ns bound of clk_core into pclk,
  which `-ignore_clock_latency` does not take the reference pin's latency out of.

The worst of the top's own endpoints were pri_word registers behind pri_valid, -89.9 ps: hold repair at the tree
stage had put an HB4xp67 cell (148.9 ps at SS) on pri_valid ahead of all its loads, for a register clocked 57 ps
after the mean at FF. The tree stage's hold repair found 1,438 endpoints and stopped at its buffer cap.

top-grt-6: the reset's last stage clocked early, and a bound from the port
------------------------------------------------------------------------

- The tree stage hangs core_reset_sync/stage2 on a buffer of its own on the tree net of its leaf's chain that
  brings its clock nearest 150 ps before the top's mean (`MDET_RESET_REGISTER`, `MDET_RESET_EARLY`,
  `flow/top_cts_repair.tcl`): 394.2 ps, 157.4 ps before the mean of 551.5 ps, where its leaf gave 605.6 ps.
- `constraints/func.sdc` bounds rst_core_n into pclk from the port: 400 ps outside and 1 ns inside, as the scan
  mode's SDC already did with its 4 ns budget.

Setup before the hold repair at the tree stage was +1.6 ps after two endpoints were repaired; hold repair took
1,448 endpoints from -175.5 ps to -25.2 ps (a scan input of the distribution unit) without reaching the cap.
Global route: no overflow after 12 extra iterations, 430.5 mm; the repair took reset_core_n from -55.8 ps to met and
ended with a pri_word register as its worst endpoint at +16.1 ps, and after the load split of 154 nets setup was
+10.8 ps and hold +5.5 ps.

top-grt-7: mdet_output's views after its routed load split
----------------------------------------------------------

route-11 took mdet_output's detoured clock leaf apart, and its slow view's insertion delay fell from 405.2 ps to
306.4 ps: the latest registers had been the two on that leaf. The top's tree balances each partition's registers
against the top's mean by that figure, so the tree stage ran again on the placement of top-grt-6.

The tree stage hung mdet_engine's pin on the root with five delay buffers and mdet_output's behind three repeaters,
and held the top's tree back by six root buffers (top-grt-6: eleven), to a mean of 440.6 ps with both partitions'
registers within 12.3 ps of it. The reset's last stage hangs on the root's delay net at 276.9 ps, 163.7 ps before
the mean (488.3 ps on its leaf). Hold repair took 1,314 endpoints to +10.0 ps with 1,051 buffers, below its cap.
Global route: no overflow, 430.4 mm; after the load split of 142 nets setup +15.4 ps and hold +10.0 ps. The detailed
route of this global route is top-route-5.
