export DESIGN_NAME     = mdet
export DESIGN_NICKNAME = mdet
MDET_SDC_NAME          = func.sdc

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis maps the top with the partitions as black boxes. Every later stage reads
# their abstracts and slow-corner views from make views.
ifneq ($(MDET_SYNTHESIS),1)
VIEWS_DIR = $(PROJECT_DIR)/build/views
export ADDITIONAL_LEFS += $(VIEWS_DIR)/mdet_engine/mdet_engine.lef $(VIEWS_DIR)/mdet_output/mdet_output.lef
export ADDITIONAL_LIBS += $(VIEWS_DIR)/mdet_engine/mdet_engine_SS.lib $(VIEWS_DIR)/mdet_output/mdet_output_SS.lib
export ADDITIONAL_GDS   = $(VIEWS_DIR)/mdet_engine/mdet_engine.gds $(VIEWS_DIR)/mdet_output/mdet_output.gds
endif

# corners
# The fast corner times the partitions with their fast views and the slow corner with
# their slow ones, as sign-off does at each corner. Repair at the fast corner then sees a
# partition's fast clock-to-output, which hold at the top's scan and LLR ports rests on.
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst _SS.lib,_FF.lib,$(ADDITIONAL_LIBS))

# synthesis
# The partitions are hardened on their own, so the top maps only its own logic.
export SYNTH_BLACKBOXES = mdet_engine mdet_output

# floorplan
# The outline holds the synthesis at eight lanes (24,280 um2 of cells and SRAMs) at 54%,
# twice as wide as tall, with 553 rows of 5,570 sites inside a 1.08 um margin.
export DIE_AREA            = 0 0 302.94 151.47
export CORE_AREA           = 1.08 1.08 301.86 150.39
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(PROJECT_DIR)/flow/top_pdn.tcl

# The partitions stand on the grid of their own outlines (flow/partition.mk), 2.16 um
# above the die's origin. The channel between them is narrower than the rows' halo on
# both sides, so it holds no row: only the wires between facing pins cross it. Its rows
# in top-route-2 held two cells.
export MDET_PARTITION_GRID    = 0.432
export MDET_PARTITION_Y       = 2.16
export MDET_PARTITION_CHANNEL = 1.296

# East of mdet_output a strip of rows holds the buffers of the 154 llr ports, whose pins
# span 54 rows. Sign-off wants a buffer at every port that switches and counts a
# partition pin as logic: without the strip 169 ports met partition pins directly
# (signoff-8), since no row lay within reach of the llr pins. 2.592 um (six steps of the
# partition grid, taken from the channel) leaves 1.836 um of rows beside the partition's
# halo, 34 sites a row, with a pair of M5 straps down their middle (flow/top_pdn.tcl).
export MDET_EAST_STRIP = 2.592

# placement
# The top's own cells take 76% of the area that the global placer may use once the
# SRAMs, partitions, hold channels and blocked rows are left out. Routability-driven
# placement inflated them by another 27%, and the overflow landed on the partitions, up
# to 40 um from its logic.
export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5 M7
export PLACE_DENSITY          = 0.80
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/top_scan_stitch.tcl

# Each chain's length counts the partition segments that it passes, as their own
# stitching reported them.
export MDET_ENGINE_SCAN_REPORT = $(VIEWS_DIR)/mdet_engine/mdet_engine_scan_chains.txt
export MDET_OUTPUT_SCAN_REPORT = $(VIEWS_DIR)/mdet_output/mdet_output_scan_chains.txt

# clock tree
# The top's tree drives its own registers. The SRAMs and the partitions come off it
# before it is built and hang on it afterwards, each partition at the depth that meets
# its own insertion delay.
export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/top_cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top_cts_repair.tcl
# A partition's clock wire gets a repeater every 30 um: wire delay grows with the square
# of length, so a piece of 30 um has under a tenth of the wire part of top-grt-2's 103 um
# wire, which reached mdet_output's clock pin at 230.7 ps of slew.
export MDET_CLOCK_SPAN = 30
# The last stage of the core reset's synchronizer is clocked 150 ps before the top's mean
# (flow/top_cts_repair.tcl), so that reset_core_n reaches mdet_output within the 300 ps
# after its registers' clock that its SDC allows: clocked with the top's registers, it
# arrived 128.3 ps late at SS (top-grt-5).
export MDET_RESET_REGISTER = core_reset_sync/stage2
export MDET_RESET_EARLY    = 150

# route
export MAX_ROUTING_LAYER = M7

# The routed wires of the top's widest nets came out far slower than their global-route
# estimate: input_stage/net4517, a BUFx10 driving 136 inputs over 25 um, read 180.8 ps on
# global-route parasitics and 350.6 ps at SS at sign-off, where 57 pins broke the 320 ps
# limit (top-route-3, signoff-9). Global route ends by splitting the loads of every data
# net over 240 ps, of every data net over 170 ps that drives six inputs or more over more
# than 20 um, and of every clock net over 50 ps (flow/grt_slew_split.tcl); on
# top-route-3's global route that rule takes in 118 nets, that net among them.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/top_grt_post.tcl
export MDET_SPLIT_SLEW       = 240
export MDET_SPLIT_DATA_SLEW  = 170
export MDET_SPLIT_FANOUT     = 6
export MDET_SPLIT_SPAN       = 20
export MDET_SPLIT_CLOCK_SLEW = 50
# routed eco
# The top's routed load split takes data nets only over the sign-off limit itself. Its
# global route already splits slow nets, and a split here costs a detailed route of the
# whole top (33:25 in top-route-5): at 300 ps it would have rerouted for two nets at 312.7
# and 303.5 ps that pass. The ECO's extraction gave the same slew as sign-off's on
# mdet_output (355.9 ps in both, route-11).
export ECO_SPLIT_SLEW = 320

# recovery
# The flat hold ECO (flow/eco_flat_hold.tcl) is off. On top-route-7's routed database it
# put 53 hold cells ahead of mdet_output's s2_metric pins and two scan port buffers (eco-8),
# or 5 cells with a margin of 1 ps (eco-9), and each incremental route ended with over 150
# spacing violations after two DRT-1231 retries, so the top is built without it. The
# settings are those of eco-8. The margin covers the difference between the flow's
# extraction and sign-off's fast-corner parasitics. The cells are listed with their delay
# at FF and SS in ps, from the RVT Liberty at 10 ps of input slew and 0.72 fF.
export ECO_FLAT_HOLD         = 0
export ECO_FLAT_HOLD_MARGIN  = 5
export ECO_FLAT_SETUP_MARGIN = 20
export ECO_FLAT_HOLD_CELLS   = HB1xp67_ASAP7_75t_R 14.8 28.3 HB2xp67_ASAP7_75t_R 21.7 42.2 \
                               HB3xp67_ASAP7_75t_R 29.4 57.8 HB4xp67_ASAP7_75t_R 37.8 74.8
export ECO_FLAT_PARTITIONS   = mdet_engine mdet_output
export ECO_FLAT_VIEWS        = $(VIEWS_DIR)
