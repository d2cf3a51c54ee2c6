mdet_engine's slow nets split on the routed database (eco-6, stopped)
=====================================================================

A trial of the repair that grt-18 left: split the loads of the nets that break the slew limit on the routed
wires, then route only those nets again. It ran on a copy of route-10's routed database of mdet_engine after the
routed ECO's swaps (5_2_route.odb), at four threads, in a work folder outside the build, with a script that is not
part of the flow. Steps: the routed extraction in a session of its own, every data net with an input over 300 ps
and every clock net with a pin over 75 ps at SS split by the load split of ``flow/grt_slew_split.tcl``, only the
new cells legalized (every other cell locked), the wires of the split nets and the new nets destroyed, the global
route ended incrementally and the detailed router run with the routed ECO's retry on DRT-1231.

The routed extraction gave the same figures as sign-off: select/net7527 at 369.9 ps, select/net7099 at 355.5 ps,
select/_24757_ at 323.8 ps. The rule took 36 nets: 35 data nets (the selection's buffers of 9 inputs, two port
buffers of 32 inputs, some gates of 1 to 8 inputs) and the clock leaf of select/store[3].rest_a_clk at 78.3 ps,
whose copy took two of its registers.

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin select/store\[4\].a1\[13\]$_DFF_P_/D does not have access point
       elapsed time = 00:04:51, memory = 18760.29 (MB).
   split: net6716 loses its wires after DRT-1231

Pin access took 7:06. Within five minutes of the first iteration the router stopped with DRT-1231 on a register's
D pin that the split had not touched, at 18.8 GB. The retry stripped that net and started again. It was stopped
during the retry's pin access, because mdet_output's detailed route (route-10, about 18 GB then) had been killed by the
kernel for lack of memory while this router, mdet_engine's sign-off run and that route shared the machine.

Not known: whether the retry routes clean, how long the router's iterations over the whole partition take for 37
changed nets, and the slew, setup and hold that sign-off would read afterwards. The next trial runs alone.
