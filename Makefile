FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
# The detailed router's result depends on its thread count, so each level's count is
# fixed: seven for mdet_engine, whose router takes about 25 GB, so that another level can
# route beside it, and fourteen for mdet_output and the top.
ROUTE_CORES ?= $(if $(filter mdet_engine,$(LEVEL)),7,14)

# Each level is its own ORFS design: the top mdet and the hardened partitions
# mdet_engine and mdet_output. Per-level targets are LEVEL-STAGE (mdet_engine-place),
# and plain stage targets work on $(LEVEL).
LEVELS     := mdet_engine mdet_output mdet
PARTITIONS := mdet_engine mdet_output
LEVEL      ?= mdet

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

CONFIG   := $(if $(filter mdet,$(LEVEL)),flow/config.mk,flow/$(LEVEL).mk)
SETTINGS := flow/common.mk $(if $(filter $(LEVEL),$(PARTITIONS)),flow/partition.mk) $(CONFIG)
SDC      := constraints/$(if $(filter mdet,$(LEVEL)),func,$(LEVEL)).sdc
SCAN_SDC := constraints/$(if $(filter mdet,$(LEVEL)),scan,$(LEVEL)_scan).sdc

WORK    ?= $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/$(LEVEL)/base
LOGS    := $(WORK)/logs/asap7/$(LEVEL)/base
STAMPS  := $(WORK)/stamps/$(LEVEL)
VIEWS   := $(CURDIR)/build/views/$(LEVEL)
PARTITION_LEFS := $(foreach level,$(PARTITIONS),$(CURDIR)/build/views/$(level)/$(level).lef)
SCAN_SEGMENTS  := $(foreach level,$(PARTITIONS),$(level)=$(CURDIR)/build/views/$(level)/$(level)_scan_chains.txt)

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH after
# synthesis. The platform sets this list itself, so it can only be replaced here.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS runs its steps as several goals of one make, in order, so its make is held to one
# job even when this one runs side by side (make -j ci).
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(CONFIG) WORK_HOME=$(WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit


ifeq ($(LEVEL),mdet)
FLOORPLAN_INPUTS := $(SDC) flow/floorplan.tcl flow/scan_replace.tcl flow/top_pdn.tcl flow/grid_check.tcl
else
FLOORPLAN_INPUTS := $(SDC) constraints/partition.sdc flow/partition_outline.tcl flow/partition_pins.tcl \
                    flow/scan_replace.tcl flow/pdn.tcl flow/grid_check.tcl
endif
SYNTH_INPUTS := $(shell python3 scripts/level_rtl.py $(LEVEL)) scripts/level_rtl.py
PLACE_INPUTS := flow/scan_stitch.tcl flow/scan_fanout.tcl flow/place_repair.tcl flow/place_checks.tcl
ifeq ($(LEVEL),mdet)
PLACE_INPUTS += flow/top_scan_stitch.tcl
endif
CTS_INPUTS   := $(SDC) flow/cts_prepare.tcl flow/clock_gate_split.tcl flow/cts_repair.tcl \
                flow/scan_reorder.tcl flow/scan_fanout.tcl
ifeq ($(LEVEL),mdet)
CTS_INPUTS   += flow/top_cts_prepare.tcl flow/top_cts_repair.tcl
endif
ROUTE_INPUTS := $(SDC) flow/grt_layers.tcl flow/grt_repair.tcl flow/grt_post_repair.tcl $(if $(filter mdet_engine,$(LEVEL)),flow/mdet_engine_grt.tcl) \
                $(if $(filter mdet,$(LEVEL)),flow/top_grt_post.tcl flow/grt_slew_split.tcl flow/split_procs.tcl)
ECO_INPUTS   := $(SDC) flow/routed_eco.tcl flow/eco_extract.tcl flow/eco_apply_swaps.tcl flow/eco_vt_repair.tcl \
                flow/eco_procs.tcl flow/eco_split.tcl flow/eco_split_measure.tcl flow/split_procs.tcl \
                flow/eco_swap_procs.tcl
RECOVER_INPUTS := $(SDC) flow/eco_recover.tcl flow/eco_swap_procs.tcl flow/eco_apply_swaps.tcl
ifeq ($(LEVEL),mdet)
RECOVER_INPUTS += flow/eco_flat_hold.tcl flow/eco_flat_measure.tcl flow/eco_procs.tcl flow/split_procs.tcl \
                  scripts/views/top_sdc.tcl scripts/layout/flat_levels.tcl scripts/layout/levels.tcl $(SCAN_SDC) \
                  $(foreach level,$(PARTITIONS),$(CURDIR)/build/views/$(level)/$(level).v $(CURDIR)/build/views/$(level)/$(level).spef)
FLAT_HOLD_STEP = $(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_flat_hold.tcl RUN_LOG_NAME_STEM=5_2_eco_flat_hold
endif

STAGES := synth floorplan place cts grt grt-slew route final views check-views check-views-fault check-floorplan \
          check-floorplan-fault early check-view-timing check-view-timing-fault

.PHONY: all $(STAGES) ci ci-function ci-place ci-side ci-crossings ci-early-output ci-early-top model faults bench signoff clean \
        FORCE check-floorplan-all check-floorplan-sync-fault \
        $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES)))

all: place

$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))):
	$(MAKE) --no-print-directory LEVEL=$(firstword $(subst -, ,$@)) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@)

include mk/sim_checks.mk mk/layout_checks.mk

# A stage is redone when the content of its inputs changes. Each stamp is rewritten only
# then, so make sees a new time on it only then. A stage reads the lines of each settings
# file above its first section and the sections named for it.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE $(SETTINGS),$^); \
   for file in $(SETTINGS); do \
     awk -v sections='$(SECTIONS)' '/^# [a-z][a-z ]*$$/ { section = substr($$0, 3) } \
       section == "" || index(" " sections " ", " " section " ")' $$file; \
   done; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: SECTIONS = synthesis
$(STAMPS)/synth: $(SYNTH_INPUTS) $(SETTINGS) FORCE
	$(content_stamp)

$(STAMPS)/floorplan: SECTIONS = corners floorplan
$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) $(SETTINGS) FORCE
	$(content_stamp)

$(STAMPS)/place: SECTIONS = corners placement
$(STAMPS)/place: $(PLACE_INPUTS) $(SETTINGS) FORCE
	$(content_stamp)

$(STAMPS)/cts: SECTIONS = corners placement clock tree
$(STAMPS)/cts: $(CTS_INPUTS) $(SETTINGS) FORCE
	$(content_stamp)

$(STAMPS)/route: SECTIONS = corners placement clock tree route
$(STAMPS)/route: $(ROUTE_INPUTS) $(SETTINGS) FORCE
	$(content_stamp)

$(STAMPS)/droute: SECTIONS = corners placement clock tree route detailed route
$(STAMPS)/droute: $(ROUTE_INPUTS) $(SETTINGS) FORCE
	$(content_stamp)

$(STAMPS)/eco: SECTIONS = corners placement clock tree route detailed route routed eco
$(STAMPS)/eco: $(ECO_INPUTS) $(SETTINGS) FORCE
	$(content_stamp)

$(STAMPS)/recover: SECTIONS = corners placement clock tree route detailed route routed eco recovery
$(STAMPS)/recover: $(RECOVER_INPUTS) $(SETTINGS) FORCE
	$(content_stamp)

# synthesis
# The top's netlist holds the partitions as black boxes, so its database can only be
# written once their abstracts exist, which the floorplan reads.
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth
	$(ORFS) MDET_SYNTHESIS=1 do-yosys-canonicalize do-yosys

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(if $(filter mdet,$(LEVEL)),$(PARTITION_LEFS))
	$(ORFS) do-1_synth

synth: $(if $(filter mdet,$(LEVEL)),$(RESULTS)/1_2_yosys.v,$(RESULTS)/1_synth.odb)

# floorplan, scan flops, taps and grid
# Synthesis does not read the SDC, so a new one is taken into the synthesized database
# here. A partition's outline follows its synthesized area and is written first, because
# the floorplan reads it as a setting.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
ifneq ($(LEVEL),mdet)
	@mkdir -p $(WORK)/outline
	# The outline script takes a setting's first value, so the level's own file comes first.
	OUTLINE_ODB=$< OUTLINE_CONFIG='$(CONFIG) $(filter-out $(CONFIG),$(SETTINGS))' OUTLINE_OUT=$(WORK)/outline/$(LEVEL).mk \
	  $(OPENROAD) flow/partition_outline.tcl
endif
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# global placement, scan stitching, repair and detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-place

place: $(RESULTS)/3_place.odb

# clock tree, with setup and hold repair after it
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# global route
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS) do-grt

grt: $(RESULTS)/5_1_grt.odb

# slew of the global route on its own parasitics, to judge a tree-stage change before routing
grt-slew: $(RESULTS)/5_1_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/grt_slew.tcl RUN_LOG_NAME_STEM=5_1_grt_slew

# detailed route, kept as 5_2_route_pre_eco.odb so that a change to the routed ECO redoes
# only the ECO and fill
$(RESULTS)/5_2_route_pre_eco.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/droute
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# setup, hold and electrical repair on the routed wires, then the routed load split of nets
# that break a slew limit, with its own incremental route, kept as 5_2_route_split.odb so
# that a change to the slack recovery redoes only the recovery and fill
$(RESULTS)/5_2_route_split.odb: $(RESULTS)/5_2_route_pre_eco.odb $(STAMPS)/eco
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/routed_eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_split.tcl RUN_LOG_NAME_STEM=5_2_eco_split
	cp $(RESULTS)/5_2_route.odb $@

# slack recovery by threshold-voltage swaps on the routed wires, at the top the flat hold
# ECO across the three levels, then fill
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route_split.odb $(STAMPS)/recover
	cp $< $(RESULTS)/5_2_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_recover.tcl RUN_LOG_NAME_STEM=5_2_eco_recover
	$(FLAT_HOLD_STEP)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# final database, netlist, reports and GDS
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

final: $(RESULTS)/6_final.gds

# hand-off views: abstract LEF, Liberty per corner, GDS, netlist and SPEF of every level, and
# the top's constraints of both modes
# write_timing_model takes the slow clock-to-output for every view when several corners are
# loaded, so each corner has a session of its own. The top's GDS is the merged slice.
VIEW_CORNERS := SS TT FF
VIEW_ROOT    ?= $(CURDIR)/build/views
VIEW_LEVELS  := $(if $(filter mdet,$(LEVEL)),$(LEVELS),$(LEVEL))

# views of a level under a folder: level, folder
view_files = $(addprefix $(2)/$(1)/$(1),.lef .gds .v .spef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)) \
  $(if $(filter mdet,$(1)),$(2)/mdet/mdet_func.sdc $(2)/mdet/mdet_scan.sdc)
ALL_VIEWS = $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level),$(VIEW_ROOT)))

ifeq ($(LEVEL),mdet)
VIEW_SCRIPT := scripts/views/top_views.tcl
VIEW_INPUTS := flow/views.tcl $(foreach level,$(PARTITIONS),$(call view_files,$(level),$(CURDIR)/build/views))
else
VIEW_SCRIPT := flow/views.tcl
VIEW_INPUTS := constraints/partition.sdc
endif

$(VIEWS)/$(LEVEL).lef: $(RESULTS)/6_final.gds $(VIEW_SCRIPT) $(SDC) $(VIEW_INPUTS)
	for corner in $(VIEW_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(VIEW_SCRIPT) RUN_LOG_NAME_STEM=7_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(LEVEL).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(LEVEL).v
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/$(LEVEL)_scan_chains.txt

$(VIEWS)/$(LEVEL).spef: $(RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.spef $@

ifeq ($(LEVEL),mdet)
$(VIEWS)/mdet_%.sdc: $(RESULTS)/6_final.gds constraints/%.sdc scripts/views/top_sdc.tcl
	@mkdir -p $(@D)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views/top_sdc.tcl RUN_LOG_NAME_STEM=7_views_$* \
	  VIEW_SDC=constraints/$*.sdc VIEW_SDC_OUT=$@

views: mdet_engine-views mdet_output-views $(VIEWS)/mdet.lef $(VIEWS)/mdet.spef $(VIEWS)/mdet_func.sdc \
       $(VIEWS)/mdet_scan.sdc check-views
else
views: $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).spef check-views
endif

check-views:
	VIEW_FILES='$(ALL_VIEWS)' $(LAYOUT_STA) scripts/views/check_views.tcl

# The fault empties the level's typical view and leaves out its fast one.
VIEW_FAULTS = $(WORK)/faults/views
FAULT_VIEWS = $(foreach file,$(ALL_VIEWS),$(if $(filter %/$(LEVEL)_TT.lib %/$(LEVEL)_FF.lib,$(file)),$(VIEW_FAULTS)/$(notdir $(file)),$(file)))

check-views-fault:
	@mkdir -p $(VIEW_FAULTS)
	: > $(VIEW_FAULTS)/$(LEVEL)_TT.lib
	rm -f $(VIEW_FAULTS)/$(LEVEL)_FF.lib
	$(call expect_failure,VIEW_FILES='$(FAULT_VIEWS)' $(LAYOUT_STA) scripts/views/check_views.tcl,^FAIL check-views: .*/$(LEVEL)_TT.lib is empty,$(VIEW_FAULTS)/check.log)
	$(call expect_also,^FAIL check-views: .*/$(LEVEL)_FF.lib is missing,$(VIEW_FAULTS)/check.log)

# a partition's timing views against the flat timing of its own netlist and SPEF
# Each corner is timed in two sessions, the netlist with the corner's cells and a wrapper of
# the view alone, because a session with more than one corner's Liberty times every view
# at the slow one.
VIEW_CHECK_WORK ?= $(LAYOUT_WORK)/views/$(LEVEL)
view_libraries = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f scripts/layout/libraries.mk FLOW_HOME=$(FLOW_HOME) \
  LAYOUT_CONFIG=$(CONFIG) VIEW_CORNER=$(1) view-libraries)

# both sessions of a corner: corner, view, table folder
define view_timing_corner
	VIEW_LEVEL=$(LEVEL) VIEW_CORNER=$(1) VIEW_SIDE=flat VIEW_NETLIST=$(VIEW_ROOT)/$(LEVEL)/$(LEVEL).v \
	  VIEW_SPEF=$(VIEW_ROOT)/$(LEVEL)/$(LEVEL).spef VIEW_SDC=$(SDC) VIEW_LIBS='$(call view_libraries,$(1))' \
	  VIEW_TABLE=$(3)/$(1).flat $(LAYOUT_STA) scripts/views/view_timing.tcl
	VIEW_LEVEL=$(LEVEL) VIEW_CORNER=$(1) VIEW_SIDE=view VIEW_NETLIST=$(VIEW_ROOT)/$(LEVEL)/$(LEVEL).v \
	  VIEW_LIBERTY=$(2) VIEW_SDC=$(SDC) VIEW_LIBS='$(call view_libraries,$(1))' \
	  VIEW_TABLE=$(3)/$(1).view $(LAYOUT_STA) scripts/views/view_timing.tcl

endef
view_timing_compare = VIEW_LEVEL=$(LEVEL) VIEW_TABLES=$(1) VIEW_CORNERS='$(2)' $(LAYOUT_STA) scripts/views/view_timing_compare.tcl

check-view-timing:
	$(if $(filter $(LEVEL),$(PARTITIONS)),,$(error check-view-timing is for a partition: LEVEL is $(LEVEL)))
	@mkdir -p $(VIEW_CHECK_WORK)
	$(foreach corner,$(VIEW_CORNERS),$(call view_timing_corner,$(corner),$(VIEW_ROOT)/$(LEVEL)/$(LEVEL)_$(corner).lib,$(VIEW_CHECK_WORK)))
	$(call view_timing_compare,$(VIEW_CHECK_WORK),$(VIEW_CORNERS))

# The fault makes one output's clock-to-output rise 20 ps later in a copy of the slow view.
VIEW_FAULT_PIN  ?= scan_out[0]
VIEW_FAULT_WORK  = $(VIEW_CHECK_WORK)/fault
VIEW_FAULT_LINE  = ^FAIL check-view-timing: $(LEVEL) SS $(subst [,\[,$(subst ],\],$(VIEW_FAULT_PIN))) clock-to-output max rise: the view differs from the flat netlist by +[12][0-9]\.

check-view-timing-fault:
	$(if $(filter $(LEVEL),$(PARTITIONS)),,$(error check-view-timing-fault is for a partition: LEVEL is $(LEVEL)))
	@mkdir -p $(VIEW_FAULT_WORK)
	python3 tests/faults/view_arc_shifted.py $(VIEW_ROOT)/$(LEVEL)/$(LEVEL)_SS.lib $(VIEW_FAULT_WORK)/$(LEVEL)_SS.lib '$(VIEW_FAULT_PIN)' 20
	$(call view_timing_corner,SS,$(VIEW_FAULT_WORK)/$(LEVEL)_SS.lib,$(VIEW_FAULT_WORK))
	$(call expect_failure,$(call view_timing_compare,$(VIEW_FAULT_WORK),SS),$(VIEW_FAULT_LINE),$(VIEW_FAULT_WORK)/check.log)

# floorplan and scan rules on the placed design of a level
check-floorplan: $(RESULTS)/3_place.odb
	CHECK_LEVEL=$(LEVEL) CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SYNTH_ODB=$(RESULTS)/1_synth.odb \
	  CHECK_CONFIG='$(SETTINGS)' CHECK_SEGMENTS='$(SCAN_SEGMENTS)' \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

check-floorplan-all:
	status=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory $$level-check-floorplan || status=1; done; \
	exit $$status

# The fault moves a partition pin to the wrong edge and, at the top, mirrors an SRAM back
# to R0, moves mdet_output off the east edge, lays a VDD strap over mdet_engine on M5 and
# swaps two chains' mdet_engine pins. The check must fail on each.
check-floorplan-fault: $(RESULTS)/3_place.odb
	@mkdir -p $(WORK)/faults
	cp $(RESULTS)/3_place.odb $(WORK)/faults/$(LEVEL)_floorplan.odb
	FAULT_LEVEL=$(LEVEL) FAULT_ODB=$(WORK)/faults/$(LEVEL)_floorplan.odb \
	  openroad -no_init -no_splash -threads 1 -exit scripts/floorplan_fault.tcl
	$(call expect_failure,CHECK_LEVEL=$(LEVEL) CHECK_ODB=$(WORK)/faults/$(LEVEL)_floorplan.odb \
	  CHECK_SYNTH_ODB=$(RESULTS)/1_synth.odb CHECK_CONFIG='$(SETTINGS)' CHECK_SEGMENTS='$(SCAN_SEGMENTS)' \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl,is on the .* edge,$(WORK)/faults/$(LEVEL)_floorplan.log)
ifeq ($(LEVEL),mdet)
	$(call expect_also,ends .* short of the core,$(WORK)/faults/$(LEVEL)_floorplan.log)
	$(call expect_also,off the x of mdet_output/scan_out,$(WORK)/faults/$(LEVEL)_floorplan.log)
	$(call expect_also,VDD has straps over mdet_engine on its own layers,$(WORK)/faults/$(LEVEL)_floorplan.log)
	$(call expect_also,chain 0 enters mdet_engine at scan_in\[1\],$(WORK)/faults/$(LEVEL)_floorplan.log)
endif

# The fault ends a chain of the top on the first stage of its core reset synchronizer.
# The check must name that stage.
TOP_RESULTS := $(WORK)/results/asap7/mdet/base

check-floorplan-sync-fault: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(WORK)/faults
	FAULT_IN=$< FAULT_OUT=$(WORK)/faults/sync_tail.odb FAULT_SYNC='core_reset_sync/stage1$$_DFF_P_' \
	  openroad -no_init -no_splash -threads 1 -exit tests/faults/scan_sync_tail.tcl
	$(call expect_failure,CHECK_LEVEL=mdet CHECK_ODB=$(WORK)/faults/sync_tail.odb \
	  CHECK_SYNTH_ODB=$(TOP_RESULTS)/1_synth.odb CHECK_CONFIG='flow/common.mk flow/config.mk' \
	  CHECK_SEGMENTS='$(SCAN_SEGMENTS)' \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl,the first stage of a synchronizer,$(WORK)/faults/sync_tail.log)

# stage slack of the lanes and chain on the placed partitions, which are placed first unless
# LEVEL_RESULTS points elsewhere
ifeq ($(origin LEVEL_RESULTS),file)
$(addprefix placed-stages-,$(PLACED_LEVELS)): placed-stages-%: %-place
endif

# CI places only mdet_engine, so the other levels are held to their limits on their
# synthesized netlists.
EARLY_INPUT := $(if $(filter mdet_engine,$(LEVEL)),$(RESULTS)/3_place.odb,$(RESULTS)/1_2_yosys.v)

early: $(EARLY_INPUT)
	signoff run -j $(EARLY_CORES) signoff/$(LEVEL).toml --early $(EARLY_INPUT) --out build/ci-early/$(LEVEL)

bench:
	signoff run signoff/mdet.toml --only lock,design,bench --out build/bench

# continuous integration: the function checks and mutants, the model's own tests, and
# mdet_engine through placement with its checks, the early sign-off of every level and the
# planted faults. Four parts run side by side (make -k -j6 ci), 8 threads in all: the
# engine's flow at NUM_CORES (3), its checks and early sign-off at one thread each; the
# function checks and the planted faults at CI_SIGNOFF_CORES (2) each; and at one thread,
# one after another, the model's tests and the synthesis and early sign-off of mdet_output
# and mdet. A sign-off run takes every core of the machine unless told.
CI_SIGNOFF_CORES ?= 2
EARLY_CORES      ?= 1
FUNCTION_CHECKS  := lock,design,bench,mutants,coverage

# Each part says when it starts and ends, after how long, and whether it passed.
ci_part = start=$$(date +%s); echo "CI $@: starts at $$(date +%T)"; status=0; $(1) || status=1; \
  echo "CI $@: $$(if [ $$status = 0 ]; then echo passed; else echo FAILED; fi) after $$(( $$(date +%s) - start )) s"; \
  exit $$status

ci: ci-function faults ci-place ci-side

ci-place:
	@$(call ci_part,$(MAKE) --no-print-directory -k LEVEL=mdet_engine place check-floorplan check-floorplan-fault early)

ci-side:
	$(MAKE) --no-print-directory -j1 -k model ci-crossings ci-early-output ci-early-top

ci-crossings:
	@$(call ci_part,$(MAKE) --no-print-directory check-crossings)

ci-early-output:
	@$(call ci_part,$(MAKE) --no-print-directory -k LEVEL=mdet_output early)

ci-early-top:
	@$(call ci_part,$(MAKE) --no-print-directory -k LEVEL=mdet early)

ci-function:
	@$(call ci_part,signoff run -j $(CI_SIGNOFF_CORES) signoff/mdet.toml --only $(FUNCTION_CHECKS) --out build/ci-function)

model:
	@$(call ci_part,/usr/bin/python3 -m pytest -q -p no:cacheprovider model)

faults:
	@$(call ci_part,signoff run -j $(CI_SIGNOFF_CORES) signoff/mdet.toml --only faults --out build/ci-faults)

# every level to its views and its whole sign-off run, the partitions first, since the top
# reads their views; then the project's own checks and their planted faults. Every step
# runs, and any failure fails the target.
signoff:
	status=0; \
	for level in $(PARTITIONS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level views || status=1; \
	  signoff run signoff/$$level.toml --record --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory LEVEL=mdet views || status=1; \
	signoff run signoff/mdet.toml --record --out build/signoff/mdet || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan-all stage-slack-placed sim-checks layout-checks \
	  $(addsuffix -check-view-timing,$(PARTITIONS)) || status=1; \
	$(MAKE) --no-print-directory -k sim-faults layout-faults check-views-fault check-floorplan-sync-fault \
	  stage-slack-placed-fault mdet_output-check-view-timing-fault || status=1; \
	exit $$status

clean:
	rm -rf $(WORK)

# picture of the assembled slice: the top's database with each partition's own placed cells
# drawn in its outline; the stages and the folder of the partitions' abstracts can be given
PICTURE_TOP_STAGE   ?= 6_final
PICTURE_BLOCK_STAGE ?= 6_final
PICTURE_VIEWS       ?= build/views
PICTURE             ?= build/picture/slice.png
PICTURE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(foreach level,$(PARTITIONS),$(PICTURE_VIEWS)/$(level)/$(level).lef)

slice-picture:
	@mkdir -p build/picture
	$(foreach level,$(LEVELS),echo "read_db $(call level_results,$(level))/$(if $(filter mdet,$(level)),$(PICTURE_TOP_STAGE),$(PICTURE_BLOCK_STAGE)).odb; write_def build/picture/$(level).def" \
	  > build/picture/$(level).tcl && openroad -no_init -no_splash -exit build/picture/$(level).tcl && ) true
	IMAGE_DEF=build/picture/mdet.def IMAGE_PNG=$(PICTURE) IMAGE_LEFS='$(PICTURE_LEFS)' \
	  IMAGE_BLOCKS='engine=build/picture/mdet_engine.def output_stage=build/picture/mdet_output.def' \
	  $(PYTHON_EXE) scripts/layout_image.py
