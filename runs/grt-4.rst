Global route of cts-9 with layer adjustments
============================================

``make grt`` in the main build folder at twelve threads (flow of commit a892de2): the cts-9 database with the layer
adjustments of ``flow/grt_layers.tcl`` (0.50 on M2, 0.40 on M3, 0.30 on M4, 0.15 on M5 to M7). The stage took 21
minutes and gave the grt-3 trial's figures exactly: no overflow after ten extra iterations, no antenna violation.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              646933        382753           59.16%             0 /  0 /  0
  M3             1091228        600211           55.00%             0 /  0 /  0
  M4              980338        468355           47.77%             0 /  0 /  0
  M5             1233169        309982           25.14%             0 /  0 /  0
  M6              849888        165343           19.45%             0 /  0 /  0
  M7              861462         45866            5.32%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1432896 um
  [INFO ANT-0002] Found 0 net violations.

This database is the start of the next detailed route. Checks on the cts-9 netlist beside it, through sign-off in
partial runs of their own (the database of 4_cts in place of the final one): size, equivalence with the synthesized
netlist (scan_en held at 0) and gatesim (24 of 24 runs) pass. Structure failed on eleven constant outputs (pready
and ten prdata bits that are zero in every register) and 52 unread inputs (paddr[1:0], pwdata[31:2],
vec_data[127:108]), all of which the interface leaves unused or fixed; crossings failed only on an entry for scan
mode, which the check does not search. With those ports listed under [[allow]] and the entry gone, structure passes
7 of 7 items and crossings 9 of 9. The rtl check passes 7 of 7 items; 140 of its 81,024 compare points rest on
20,000 random cycles rather than on the proof.
