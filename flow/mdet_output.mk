export DESIGN_NAME     = mdet_output
export DESIGN_NICKNAME = mdet_output
MDET_SDC_NAME          = mdet_output.sdc

include $(dir $(lastword $(MAKEFILE_LIST)))partition.mk

# floorplan
# The engine's outputs and the distribution bus arrive on the west edge, and the llr_*
# outputs leave on the east edge in the order of the top's llr ports.
export MDET_EAST_ORDER = llr_valid llr_data llr_tag

# The buses between the two partitions face each other in one order (flow/partition_pins.tcl).
export MDET_FACING_EDGE = west

# clock tree
# With the design repair after the tree, leaf clusters at most 20 um across gave this
# partition no data pin over 320 ps, setup -52.3 ps and hold +4.1 ps on global-route
# parasitics (grt-10), where 40 um gave 23 pins, -97.9 ps and -3.3 ps (grt-11).
export CTS_CLUSTER_DIAMETER = 20
