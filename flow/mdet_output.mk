export DESIGN_NAME     = mdet_output
export DESIGN_NICKNAME = mdet_output
MDET_SDC_NAME          = mdet_output.sdc

include $(dir $(lastword $(MAKEFILE_LIST)))partition.mk

# floorplan
# The engine's outputs and the distribution bus arrive on the west edge, and the llr_*
# outputs leave on the east edge in the order of the top's llr ports.
export MDET_EAST_ORDER = llr_valid llr_data llr_tag

# The crossing repair took this partition's reset synchronizer out, and at 60% the outline
# came one grid step narrower than route-9's, 92.448 um. Its LLR region then needed 30
# extra global-route iterations and a non-default rule taken off twelve clock nets, and
# the LLR unit's clock-gate enables missed setup by up to 353 ps before repair. 59.7%
# keeps route-9's 92.880 um, around which the top's floorplan is drawn.
export MDET_OUTLINE_UTILIZATION = 59.7

# The buses between the two partitions face each other in one order (flow/partition_pins.tcl).
export MDET_FACING_EDGE = west

# clock tree
# With the design repair after the tree, leaf clusters at most 20 um across gave this
# partition no data pin over 320 ps, setup -52.3 ps and hold +4.1 ps on global-route
# parasitics (grt-10), where 40 um gave 23 pins, -97.9 ps and -3.3 ps (grt-11).
export CTS_CLUSTER_DIAMETER = 20
# recovery
# Slack recovery on the routed wires (flow/eco_recover.tcl): register-to-register paths
# with more than 80 ps of setup slack at SS give cells with over 95 ps at their outputs a
# slower flavour, for leakage. Chain position 1, stage 1 read +115.2 ps on the routed
# wires, and the slowest lane stage +11.0 ps (route-11): 80 ps keeps every stage within
# the specification's 100 ps spread with about 10 ps for the flat timing's differences.
export ECO_RECOVER_SLACK  = 80
export ECO_RECOVER_STEP   = 15
export ECO_RECOVER_PASSES = 6
