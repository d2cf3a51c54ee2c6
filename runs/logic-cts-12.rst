Logic checks on the partitions' clock-tree netlists
===================================================

The region copies of the clock gates (cts-12) change the netlist after synthesis, so the
sign-off tool's logic checks were run on each partition's ``4_cts.odb`` before routing,
with a copy of the partition's configuration, outside the repository, whose ``odb``
names that database in place of the final one (``signoff run COPY --only ...``, commits
c55fb60 and 5305593 for the configurations).

============== ================= ================= ================= ================= =================
level          equiv             structure         crossings         rtl               gatesim
============== ================= ================= ================= ================= =================
mdet_engine    pass, 5 of 5      pass, 6 of 6      pass, 2 of 2      pass, 5 of 5      pass, 24 of 24
mdet_output    pass, 5 of 5      pass after fix    pass, 2 of 2      pass, 6 of 6      pass after fix
============== ================= ================= ================= ================= =================

Equivalence compares with scan_en at 0, and the 193 (engine) and 47 (mdet_output) gate
copies are proved with it. In mdet_output, 212 of 28,869 compare points of the rtl check
rest on 20,000 random cycles, not on the proof.

Two failures were mended in the configurations, not in the design:

- structure failed on mdet_output::

    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": dist_data[255]

  No field of the distribution bus uses bit 255, and the top drives it low. It is now
  listed under ``[[allow]]`` with that reason.

- gatesim could not build the top bench around a partition::

    error synth/build: the bench does not build: %Error-MODMISSING: rtl/mdet_sram_vec.v:10:3: Cannot find file containing module: 'fakeram_256x64'

  The partitions' configurations now name the top's SRAMs and their models. The early runs
  of both partitions still pass with them (5 and 4 checks).

Not checked
-----------

These runs time nothing and read no routed wire. The final netlists, after the routed ECO,
are still to be checked by the whole runs.
