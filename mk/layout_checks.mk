FLOW_HOME ?= /opt/orfs/flow

# levels
# A level's results and sign-off output are found under LEVEL_RESULTS and LEVEL_SIGNOFF by its
# name, unless RESULTS_<level> or SIGNOFF_<level> names another folder. The scripts read
# their lists with the top first.
LEVELS        ?= mdet mdet_engine mdet_output
CHECK_LEVELS   = $(filter mdet,$(LEVELS)) $(filter-out mdet,$(LEVELS))
LEVEL_RESULTS ?= build/flow/results/asap7
LEVEL_SIGNOFF ?= build/signoff
level_results ?= $(or $(RESULTS_$(1)),$(LEVEL_RESULTS)/$(1)/base)
level_signoff ?= $(or $(SIGNOFF_$(1)),$(LEVEL_SIGNOFF)/$(1))
TOP_LEVEL     = $(firstword $(CHECK_LEVELS))

LAYOUT_WORK   ?= build/layoutchecks
LAYOUT_CONFIG ?= flow/config.mk
# The flat sessions read the top's hand-off constraints (make views), which name the
# register of the top's own netlist that every port budget counts from, as the top's
# sign-off picks it. Read in a flat session, constraints/func.sdc and scan.sdc would pick
# it among the registers of all three levels.
TOP_VIEWS     ?= build/views/mdet
TOP_FUNC_SDC  ?= $(TOP_VIEWS)/mdet_func.sdc
TOP_SCAN_SDC  ?= $(TOP_VIEWS)/mdet_scan.sdc

# level lists as the scripts read them, name=path
# SLVT, fanout and the outline read each level's final database, or that of LAYOUT_STAGE.
LAYOUT_STAGE ?= 6_final
level_odbs = $(foreach level,$(CHECK_LEVELS),$(level)=$(call level_results,$(level))/$(1))
LAYOUT_ODBS       = $(call level_odbs,$(LAYOUT_STAGE).odb)
LAYOUT_SYNTH_ODBS = $(call level_odbs,1_synth.odb)
LAYOUT_LEVELS     = $(foreach level,$(CHECK_LEVELS),$(level)=$(call level_signoff,$(level)))

# Liberty of each corner as the top's flow settings give it, or those named by the second argument
corner_libraries = $(shell $(MAKE) -s --no-print-directory -f scripts/layout/libraries.mk \
  FLOW_HOME=$(FLOW_HOME) LAYOUT_CONFIG=$(or $(2),$(LAYOUT_CONFIG)) LEVELS='$(LEVELS)' $(if $(filter FF,$(1)),fast,slow)-libraries)

LAYOUT_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
LAYOUT_STA = sta -no_init -no_splash -threads 1 -exit
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) LAYOUT_CONFIG=$(LAYOUT_CONFIG)

# one sta session of the assembled levels: mode, corner, script, SDC, level list
# Setup is timed at SS and hold at FF.
flat_session = $(LAYOUT_ENV) LAYOUT_MODE=$(1) LAYOUT_CORNER=$(2) LAYOUT_SDC=$(4) \
  LAYOUT_CHECK=$(if $(filter FF,$(2)),hold,setup) LAYOUT_LIBS='$(call corner_libraries,$(2))' \
  LAYOUT_WORK=$(LAYOUT_WORK)/$(1)-$(2)-$(3) LAYOUT_LEVELS='$(5)' $(LAYOUT_STA) scripts/layout/$(3).tcl
mode_sdc = $(if $(filter func,$(1)),$(TOP_FUNC_SDC),$(TOP_SCAN_SDC))

FLAT_RUNS = func-SS func-FF scan-SS scan-FF

.PHONY: layout-checks check-flat-timing $(addprefix check-flat-timing-,$(FLAT_RUNS)) check-slvt \
        check-outline check-fanout check-stage-slack power-sources layout-faults check-flat-timing-fault \
        check-slvt-fault check-outline-fault check-fanout-fault check-stage-slack-fault power-sources-fault \
        stage-slack-placed stage-slack-placed-fault $(addprefix placed-stages-,$(PLACED_LEVELS)) \
        check-ir-spread check-ir-spread-fault

layout-checks: check-flat-timing check-slvt check-outline check-fanout check-stage-slack check-ir-spread

check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%:
	$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),flat_timing,$(call mode_sdc,$(word 1,$(subst -, ,$*))),$(LAYOUT_LEVELS))

check-slvt:
	LAYOUT_ODBS='$(LAYOUT_ODBS)' $(LAYOUT_OPENROAD) scripts/layout/slvt_share.tcl

check-outline:
	LAYOUT_ODBS='$(LAYOUT_ODBS)' LAYOUT_SYNTH_ODBS='$(LAYOUT_SYNTH_ODBS)' $(LAYOUT_ENV) \
	  $(LAYOUT_OPENROAD) scripts/layout/outline.tcl

check-fanout:
	LAYOUT_ODBS='$(LAYOUT_ODBS)' LAYOUT_LIBS='$(call corner_libraries,SS)' $(LAYOUT_ENV) \
	  $(LAYOUT_OPENROAD) scripts/layout/flop_fanout.tcl

check-stage-slack:
	$(call flat_session,func,SS,stage_slack,$(TOP_FUNC_SDC),$(LAYOUT_LEVELS))

# stage slack at placement
# The lanes and the chain are placed in different partitions, so each is timed in its own
# session on its placed database and the spread is judged over both.
PLACED_LEVELS ?= mdet_engine mdet_output
PLACED_WORK    = $(LAYOUT_WORK)/placed
placed_table   = $(PLACED_WORK)/$(1).stages

# one session of a placed level: level, database, stage table
placed_session = FLOW_HOME=$(FLOW_HOME) STAGE_LEVEL=$(1) STAGE_ODB=$(2) STAGE_TABLE=$(3) \
  STAGE_SDC=constraints/$(1).sdc STAGE_LIBS='$(call corner_libraries,SS,flow/$(1).mk)' \
  $(LAYOUT_OPENROAD) scripts/layout/placed_stages.tcl

# stage tables of the placed levels, one of them replaced: level, new table
placed_tables = $(foreach level,$(PLACED_LEVELS),$(level)=$(if $(filter $(1),$(level)),$(2),$(call placed_table,$(level))))

stage-slack-placed: $(addprefix placed-stages-,$(PLACED_LEVELS))
	STAGE_TABLES='$(placed_tables)' $(LAYOUT_STA) scripts/layout/stage_slack_placed.tcl

$(addprefix placed-stages-,$(PLACED_LEVELS)): placed-stages-%:
	@mkdir -p $(PLACED_WORK)
	$(call placed_session,$*,$(call level_results,$*)/3_place.odb,$(call placed_table,$*))

# IR feed points, rewritten from the grid of the top's database
TOP_ODB = $(call level_results,$(TOP_LEVEL))/$(LAYOUT_STAGE).odb

power-sources:
	LAYOUT_ODB=$(TOP_ODB) SOURCES_OUT=signoff/power_sources.toml $(LAYOUT_OPENROAD) scripts/layout/power_sources.tcl

# IR drop of the top with each partition's current taken in along its supply straps
# (scripts/layout/ir_spread.tcl), on the top's sign-off power and the partitions' own runs,
# against the top's share in its limits file. It stands in for sign-off's IR check of the
# top, which puts a partition's whole current on one node of each strap.
TOP_LIMITS  = signoff/$(TOP_LEVEL).limits.toml
IR_MACRO_MW = $(shell awk '/^\[power.macro_mw\]/ {f = 1; next} /^\[/ {f = 0} f && /=/ {gsub(/ /, ""); printf "%s ", $$0}' $(TOP_LIMITS))
IR_LIMIT    = $(shell awk -F' *= *' '$$1 == "ir_drop_pct" {print $$2}' $(TOP_LIMITS))
IR_PARTITIONS = engine=$(call level_signoff,mdet_engine)/report.json output_stage=$(call level_signoff,mdet_output)/report.json
ir_session = LAYOUT_ODB=$(1) IR_OUT=$(LAYOUT_WORK)/ir IR_POWER=$(call level_signoff,$(TOP_LEVEL))/power/instances.tsv \
  IR_MACRO_MW='$(IR_MACRO_MW)' IR_LEVELS='$(IR_PARTITIONS)' IR_SOURCES=signoff/power_sources.toml \
  IR_LIMIT=$(IR_LIMIT) IR_PIECE=5.4 $(LAYOUT_OPENROAD) scripts/layout/ir_spread.tcl

check-ir-spread:
	$(call ir_session,$(TOP_ODB))

# planted faults
# Each check runs on a damaged copy of one level's database, netlist or settings and must
# fail with its own message. A pass, a crash or another message fails the target. The
# damaged level is LAYOUT_FAULT_LEVEL, STAGE_FAULT_LEVEL for the stage slack, and the top
# for the outline and the grid.
LAYOUT_FAULTS = $(LAYOUT_WORK)/faults
LAYOUT_FAULT_LEVEL ?= $(if $(filter mdet_engine,$(LEVELS)),mdet_engine,$(TOP_LEVEL))
STAGE_FAULT_LEVEL  ?= $(if $(filter mdet_output,$(LEVELS)),mdet_output,$(TOP_LEVEL))

# level lists with one level's file replaced: level, new file, file name of the others
replaced_odbs = $(foreach level,$(CHECK_LEVELS),$(level)=$(if $(filter $(1),$(level)),$(2),$(call level_results,$(level))/$(3)))
replaced_levels = $(foreach level,$(CHECK_LEVELS),$(level)=$(if $(filter $(1),$(level)),$(2),$(call level_signoff,$(level))))

define expect_failure
@if $(1) > $(3) 2>&1; then cat $(3); echo "FAIL $@: the check passed on the faulty input"; exit 1; fi; \
  cat $(3); \
  if grep -q '$(2)' $(3); then echo "PASS $@: the check failed as expected"; \
  else echo "FAIL $@: the check did not fail with '$(2)'"; exit 1; fi
endef

define expect_also
@if grep -q '$(1)' $(2); then echo "PASS $@: the check also failed with '$(1)'"; \
  else echo "FAIL $@: the check did not fail with '$(1)'"; exit 1; fi
endef

layout-faults: check-flat-timing-fault check-slvt-fault check-outline-fault check-fanout-fault \
               check-stage-slack-fault power-sources-fault check-ir-spread-fault

check-flat-timing-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	sed -f tests/faults/sdc_east_renamed.sed $(TOP_FUNC_SDC) > $(LAYOUT_FAULTS)/func.sdc
	$(call expect_failure,$(call flat_session,func,SS,flat_timing,$(LAYOUT_FAULTS)/func.sdc,$(LAYOUT_LEVELS)),^FAIL check-flat-timing: func SS setup: [0-9]* warnings from .*llr_vld.* not found,$(LAYOUT_FAULTS)/flat_timing.log)
	$(call expect_also,^FAIL check-flat-timing: func SS setup: [0-9]* unconstrained endpoints,$(LAYOUT_FAULTS)/flat_timing.log)
	$(call expect_also,^FAIL check-flat-timing: func SS setup WNS -,$(LAYOUT_FAULTS)/flat_timing.log)

check-slvt-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(call level_results,$(LAYOUT_FAULT_LEVEL))/$(LAYOUT_STAGE).odb FAULT_OUT=$(LAYOUT_FAULTS)/slvt.odb \
	  $(LAYOUT_OPENROAD) tests/faults/slvt_swap.tcl
	$(call expect_failure,LAYOUT_ODBS='$(call replaced_odbs,$(LAYOUT_FAULT_LEVEL),$(LAYOUT_FAULTS)/slvt.odb,$(LAYOUT_STAGE).odb)' $(LAYOUT_OPENROAD) scripts/layout/slvt_share.tcl,^FAIL check-slvt: SLVT is,$(LAYOUT_FAULTS)/slvt.log)

check-outline-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(TOP_ODB) FAULT_OUT=$(LAYOUT_FAULTS)/outline.odb $(LAYOUT_OPENROAD) tests/faults/outline_stretch.tcl
	$(call expect_failure,LAYOUT_ODBS='$(call replaced_odbs,$(TOP_LEVEL),$(LAYOUT_FAULTS)/outline.odb,$(LAYOUT_STAGE).odb)' LAYOUT_SYNTH_ODBS='$(LAYOUT_SYNTH_ODBS)' $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/outline.tcl,^FAIL check-outline: die .* off 2.0:1,$(LAYOUT_FAULTS)/outline.log)
	sed -E 's/^(export DIE_AREA *= *).*/\10 0 302.94 170.1/' $(LAYOUT_CONFIG) > $(LAYOUT_FAULTS)/config.mk
	$(call expect_failure,LAYOUT_ODBS='$(LAYOUT_ODBS)' LAYOUT_SYNTH_ODBS='$(LAYOUT_SYNTH_ODBS)' $(LAYOUT_ENV) LAYOUT_CONFIG=$(LAYOUT_FAULTS)/config.mk $(LAYOUT_OPENROAD) scripts/layout/outline.tcl,^FAIL check-outline: DIE_AREA .* off 2.0:1,$(LAYOUT_FAULTS)/outline_config.log)
	FAULT_IN=$(call level_results,$(LAYOUT_FAULT_LEVEL))/1_synth.odb FAULT_OUT=$(LAYOUT_FAULTS)/synth.odb \
	  $(LAYOUT_OPENROAD) tests/faults/synth_cells_added.tcl
	$(call expect_failure,LAYOUT_ODBS='$(LAYOUT_ODBS)' LAYOUT_SYNTH_ODBS='$(call replaced_odbs,$(LAYOUT_FAULT_LEVEL),$(LAYOUT_FAULTS)/synth.odb,1_synth.odb)' $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/outline.tcl,^FAIL check-outline: starting utilization .* is not within,$(LAYOUT_FAULTS)/outline_synth.log)

check-fanout-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(call level_results,$(LAYOUT_FAULT_LEVEL))/$(LAYOUT_STAGE).odb FAULT_OUT=$(LAYOUT_FAULTS)/fanout.odb \
	  $(LAYOUT_OPENROAD) tests/faults/fanout_loads.tcl
	$(call expect_failure,LAYOUT_ODBS='$(call replaced_odbs,$(LAYOUT_FAULT_LEVEL),$(LAYOUT_FAULTS)/fanout.odb,$(LAYOUT_STAGE).odb)' LAYOUT_LIBS='$(call corner_libraries,SS)' $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/flop_fanout.tcl,^FAIL check-fanout: 1 of .* at $(LAYOUT_FAULT_LEVEL):,$(LAYOUT_FAULTS)/fanout.log)

# The slowed level keeps its own SPEF, which leaves the new buffers' nets without parasitics.
STAGE_FAULT = $(LAYOUT_FAULTS)/stage/$(STAGE_FAULT_LEVEL)

check-stage-slack-fault:
	@mkdir -p $(STAGE_FAULT)/layout
	ln -sfn $(abspath $(call level_signoff,$(STAGE_FAULT_LEVEL))/parasitics) $(STAGE_FAULT)/parasitics
	python3 tests/faults/stage_delay.py $(call level_signoff,$(STAGE_FAULT_LEVEL))/layout/final.v $(STAGE_FAULT)/layout/final.v
	$(call expect_failure,$(call flat_session,func,SS,stage_slack,$(TOP_FUNC_SDC),$(call replaced_levels,$(STAGE_FAULT_LEVEL),$(STAGE_FAULT))),^FAIL check-stage-slack: stage slacks spread .* (chain pos3 stage3) to,$(LAYOUT_FAULTS)/stage.log)

# The placed fault slows the same chain stage as the netlist fault, with the buffers placed on
# the register.
PLACED_FAULT = $(PLACED_WORK)/faults/$(STAGE_FAULT_LEVEL)

stage-slack-placed-fault: $(addprefix placed-stages-,$(filter-out $(STAGE_FAULT_LEVEL),$(PLACED_LEVELS)))
	@mkdir -p $(PLACED_FAULT)
	FAULT_IN=$(call level_results,$(STAGE_FAULT_LEVEL))/3_place.odb FAULT_OUT=$(PLACED_FAULT)/3_place.odb \
	  FAULT_LIBS='$(call corner_libraries,SS,flow/$(STAGE_FAULT_LEVEL).mk)' $(LAYOUT_OPENROAD) tests/faults/stage_delay_placed.tcl
	$(call placed_session,$(STAGE_FAULT_LEVEL),$(PLACED_FAULT)/3_place.odb,$(PLACED_FAULT)/table.stages)
	$(call expect_failure,STAGE_TABLES='$(call placed_tables,$(STAGE_FAULT_LEVEL),$(PLACED_FAULT)/table.stages)' $(LAYOUT_STA) scripts/layout/stage_slack_placed.tcl,^FAIL stage-slack-placed: stage slacks spread .* (chain pos3 stage3) to,$(PLACED_FAULT)/stage.log)

power-sources-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(TOP_ODB) FAULT_OUT=$(LAYOUT_FAULTS)/grid.odb $(LAYOUT_OPENROAD) tests/faults/grid_straps.tcl
	$(call expect_failure,LAYOUT_ODB=$(LAYOUT_FAULTS)/grid.odb SOURCES_OUT=$(LAYOUT_FAULTS)/power_sources.toml $(LAYOUT_OPENROAD) scripts/layout/power_sources.tcl,^FAIL power sources: VSS has no M7 strap,$(LAYOUT_FAULTS)/grid.log)

# The same damaged grid: without VSS's M7 straps its feed points reach nothing.
check-ir-spread-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(TOP_ODB) FAULT_OUT=$(LAYOUT_FAULTS)/grid.odb $(LAYOUT_OPENROAD) tests/faults/grid_straps.tcl
	$(call expect_failure,$(call ir_session,$(LAYOUT_FAULTS)/grid.odb),^FAIL check-ir-spread,$(LAYOUT_FAULTS)/ir.log)
