export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# A partition reads only the files of its own hierarchy, so that a change elsewhere in the
# RTL leaves its synthesis and every later stage alone.
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 $(PROJECT_DIR)/scripts/level_rtl.py $(DESIGN_NAME)))
export MDET_SDC      = $(PROJECT_DIR)/constraints/$(MDET_SDC_NAME)
export SDC_FILE      = $(MDET_SDC)

# corners
# Placement and repair see both corners. The SRAMs have only a typical view, which
# serves in both lists.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# Synthesis maps at the slow corner. The first flavour gives the flops and the clock
# buffers. SLVT is capped at 32% of the cells, and the speed script with these three
# flavours gave 23%. Every module is kept, so that the cloned constant registers of the
# lane groups and chain positions are not merged across modules, and every register keeps
# its module path.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export PDN_TCL            = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL       = $(PROJECT_DIR)/flow/grid_check.tcl

# placement
export PLACE_PINS_ARGS       = -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_checks.tcl
export MDET_TIME_SHIFT       = 1

# clock tree
# BUFx12 on M5-class wires keeps the insertion delay near 300 ps at the flat design's size
# (cts-8). The builder's own clusters left the 3,334 chain registers behind one gate five
# and six buffers deep, 120 ps apart; clusters of 12 within 40 um gave four and five,
# 86 ps. The hold margin covers the difference between the flow's single-pass parasitics and
# sign-off's per-corner extraction (about 6 ps), on top of the constraints' own 10 ps of
# hold uncertainty. At 20 ps every shift link between two flops of one leaf net failed
# (+11.5 ps without margin at FF), and the repair of all of them never ended (cts-1).
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 12
# In mdet_engine a 20 um diameter did not bound the gated leaf nets (grt-10: a leaf of 13
# registers over 37 x 25 um) and left its global route worse than 40 um did in slew, setup
# and hold (grt-11), so 40 um stands here; mdet_output sets its own.
export CTS_CLUSTER_DIAMETER   = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
# A clock gate whose registers spread over more than 40 um, the cluster diameter, gets a
# copy for each 40 um square that holds at least six of them (flow/clock_gate_split.tcl).
export MDET_GATE_SPLIT_SPAN   = 40
export MDET_GATE_SPLIT_MIN    = 6
export SETUP_SLACK_MARGIN     = 0

# route
# The stock metric reports take several minutes a stage at this size. Sign-off times the
# final database, and each repair prints its own slack.
export MIN_ROUTING_LAYER    = M2
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl
export SKIP_REPORT_METRICS  = 1

# Global routing repairs slew, capacitance, setup and hold on its own parasitics, with
# the settings of flow/grt_repair.tcl. Without it, the global routes of grt-10 and grt-11
# left 140 data pins over 320 ps, setup at -38.2 ps and hold at -16.5 ps in mdet_engine
# and setup at -52.3 ps in mdet_output after the tree stage's repairs, and the routed
# ECO, which can no longer insert buffers, left them to sign-off (signoff-2).
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/grt_post_repair.tcl
# routed eco
# The routed ECO repairs setup by threshold-voltage swaps only and changes no wire
# (flow/routed_eco.tcl): its buffer repairs stopped the router with DRT-1231 (eco-1).
export ECO_REROUTE = 0
# Setup is repaired to 5 ps by faster flavours on cells with more than 5 ps of hold
# slack, hold to 6 ps by slower flavours on cells with more than 30 ps of setup slack,
# and the drivers of pins over 310 ps of slew get a faster flavour, all on the routed
# extraction (flow/eco_vt_repair.tcl). Hold keeps 6 ps because the flat timing of a
# partition inside the top reads its hold 4 to 6 ps worse than the partition alone, as
# the sign-off tool's closing notes give for ASAP7 ('signoff help closing'); 2 ps left
# mdet_engine at +3.0 ps and mdet_output at +4.5 ps alone (signoff-5).
export ECO_SETUP_MARGIN     = 5
export ECO_SETUP_HOLD_GUARD = 5
export ECO_HOLD_MARGIN      = 6
export ECO_HOLD_SETUP_GUARD = 30
export ECO_SLEW_LIMIT       = 310
# The routed load split ends the stage (flow/eco_split.tcl): a data net with a pin over
# 300 ps at SS on the routed wires gets a buffer for its far half, and a clock leaf with a
# pin over 55 ps at TT (sign-off allows 60) gets a copy of its buffer for the registers more
# than 15 um from it, three quarters of mdet_output's leaf cluster diameter, or for its far
# half. In signoff-12 one leaf's register 25 um from its buffer read 355.9 ps, where global
# route had taken 210 um of wire around the congested LLR region.
export ECO_SPLIT_SLEW         = 300
export ECO_SPLIT_CLOCK_SLEW   = 55
export ECO_SPLIT_CLOCK_RADIUS = 15
export ECO_SPLIT_BUFFER       = BUFx6f_ASAP7_75t_L
