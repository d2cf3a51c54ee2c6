Global routing of mdet_engine with M6
=====================================

The engine went back to its floorplan with M6 straps as supply pins and
MAX_ROUTING_LAYER = M6, and with the 40 ps input minimum of cts-10. Placement and the
tree then gave, at SS with placement parasitics (hold at FF):

============== ======== ========= ======== ======== ======== =========
stage          WNS (ps) TNS (ps)  hold WNS hold TNS util     hold bufs
============== ======== ========= ======== ======== ======== =========
placement      +27.5    0.0       \-       \-       55.6%    \-
clock tree     -6.5     -40.3     -22.8    -2,512   58.2%    699
============== ======== ========= ======== ======== ======== =========

The new input minimum took the hold buffers from 922 to 699. The worst hold paths now
run between registers of gated and ungated branches, about 70 ps apart at FF.

M6 added 320,168 horizontal tracks, and the horizontal overflow of grt-5 mostly went.
Pin access took 923 s. After 15 extra iterations the router still reported 1,547
congested gcells, 1,315 of them vertical and 1,294 of those in x = 50 to 80 um, and the total overflow
stood still (56,750 after 10 iterations, 56,620 after 15), so the run was stopped. The
worst gcells carry the clock nets of the selection's source store::

  violation type: Vertical congestion
    srcs: net:select/_07771_ net:clknet_0_select\/store\[5\].rest_a_clk
          net:clknet_0_select\/store\[3\].rest_b_clk net:clknet_0_select\/store\[26\].rest_a_clk ...
    comment: capacity:19 usage:211 overflow:192

Cause
-----

Each of the 32 store entries has its own clock gates (rest_a, rest_b, next, tag), and
each gate's registers are spread over the whole selection, since every entry is sliced
bit by bit across the datapath. On the placed database the 84 registers of
``store[0].rest_a_gate`` span x = 41 to 88 um and y = 3.5 to 144.7 um, and the gate sits
at (43.5, 4.9). Every gate thus builds a tree over the full height of the selection, and
64 such trees (rest_a and rest_b) overlap in the same columns, with their roots on the
double-spaced rule of the tree's root nets.

Moving a gate to the centre of its registers does not shorten those trees. What would:
clock gates cloned per region of the selection, so that each copy clocks only the
registers of one region, or a gate per region of the datapath in the RTL. Neither was
tried in this session, so the engine has not reached detailed routing.
