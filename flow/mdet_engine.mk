export DESIGN_NAME     = mdet_engine
export DESIGN_NICKNAME = mdet_engine
MDET_SDC_NAME          = mdet_engine.sdc

include $(dir $(lastword $(MAKEFILE_LIST)))partition.mk


# floorplan
# On M2 to M5 the selection's sort and merge networks overflowed global routing in
# 11,840 gcells over x = 40 to 90 um, in both directions, at 55.6% placed (grt-5), and a
# wider engine would leave the top too little room. The engine therefore takes M6 as
# well, with M6 straps as its supply pins, so nothing of the top may cross it on M6. The
# grid is built from this setting, so it belongs to the floorplan.
export MAX_ROUTING_LAYER = M6

# The buses between the two partitions face each other in one order (flow/partition_pins.tcl).
export MDET_FACING_EDGE = east

# clock tree
# The region copies of the selection's store gates drive 10 to 15 registers each over up
# to 40 um, and the tree builder leaves each such net to one leaf buffer (grt-12). With
# the fanout limit at 8 while the tree is built, the builder divides them in two.
export MDET_CTS_MAX_FANOUT = 8

# route
# The selection needs more of M3 and M5 than the partitions' layer adjustments leave, and
# its gated clock trees lose their double spacing (flow/mdet_engine_grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/mdet_engine_grt.tcl
# routed eco
# The routed load split is off here. On route-10's routed database it split 34 data nets
# and 3 clock leaves, and the router then stopped three times in its first iteration with
# DRT-1231 on scan-enable and data pins of untouched registers in the selection and the
# lanes, each time after 5 to 8 minutes of pin access and about 23 GB (route-11). The
# stage keeps the threshold-voltage swaps alone, as in route-10.
export ECO_SPLIT = 0
