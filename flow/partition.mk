include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# floorplan
# The outline is derived from the synthesized netlist (flow/partition_outline.tcl) and
# read from the work folder, where it is missing only before the first floorplan. A
# partition is 146.88 um tall, 68 times the 2.16 um that is common to the row and the M4
# pitch, so that placed at y = 2.16 um in the top it stays on the top's rows and tracks
# and leaves 1.08 um and 1.35 um of the top's core above and below it. Its width is a
# multiple of 0.432 um (sites, M3 and M5 pitches) and holds the synthesized cells, with
# their scan twins, at 60%, the most that the plan allows. At 56% the two partitions
# took 219.9 um of the die's width and left the top's own logic and SRAMs over 85% of
# its region (synth-5); at 60% they take about 205 um and leave it near 68%.
export MDET_OUTLINE_HEIGHT      = 146.88
export MDET_OUTLINE_INSET       = 1.08
export MDET_OUTLINE_GRID        = 0.432
export MDET_OUTLINE_UTILIZATION = 60
-include $(WORK_HOME)/outline/$(DESIGN_NICKNAME).mk
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/partition_pins.tcl
export MDET_FACING_ORDER = start start_par dist_valid dist_par dist_field dist_data chain_valid \
                           chain_par chain_layer chain_node chain_metric chain_res s2_valid s2_par s2_metric

# placement
# Signal pins sit on M4 on the west and east edges and on M5 on the north edge. M6 and M7
# over a partition are left to the top.
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# floorplan
# The grid is built from the top routing layer, so it belongs to the floorplan.
export MAX_ROUTING_LAYER = M5
