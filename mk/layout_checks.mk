FLOW_HOME ?= /opt/orfs/flow

LAYOUT_WORK   ?= build/layoutchecks
LAYOUT_ODB    ?= build/flow/results/asap7/mdet/base/6_final.odb
LAYOUT_SPEF   ?= $(wildcard $(basename $(LAYOUT_ODB)).spef)
LAYOUT_CONFIG ?= flow/config.mk
LAYOUT_SDC    ?= constraints/func.sdc

# slow corner libraries as the flow settings give them
LAYOUT_LIBS = $(shell $(MAKE) -s --no-print-directory -f scripts/layout/libraries.mk FLOW_HOME=$(FLOW_HOME) slow-libraries)

LAYOUT_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
LAYOUT_ENV = FLOW_HOME=$(FLOW_HOME) LAYOUT_CONFIG=$(LAYOUT_CONFIG) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_LIBS='$(LAYOUT_LIBS)'

.PHONY: layout-checks check-slvt check-outline check-fanout check-stage-slack power-sources \
        layout-faults check-slvt-fault check-outline-fault check-fanout-fault check-stage-slack-fault \
        power-sources-fault

layout-checks: check-slvt check-outline check-fanout check-stage-slack

check-slvt:
	LAYOUT_ODB=$(LAYOUT_ODB) $(LAYOUT_OPENROAD) scripts/layout/slvt_share.tcl

check-outline:
	LAYOUT_ODB=$(LAYOUT_ODB) $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/outline.tcl

check-fanout:
	LAYOUT_ODB=$(LAYOUT_ODB) $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/flop_fanout.tcl

check-stage-slack:
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_SPEF=$(LAYOUT_SPEF) $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/stage_slack.tcl

# IR feed points, rewritten from the grid of the database
power-sources:
	LAYOUT_ODB=$(LAYOUT_ODB) SOURCES_OUT=signoff/power_sources.toml $(LAYOUT_OPENROAD) scripts/layout/power_sources.tcl

# planted faults
# Each check runs on a damaged copy of the database (or of the settings) and must fail
# with its own message. A pass, a crash or another message fails the target.
LAYOUT_FAULTS = $(LAYOUT_WORK)/faults

define expect_failure
@if $(1) > $(3) 2>&1; then cat $(3); echo "FAIL $@: the check passed on the faulty input"; exit 1; fi; \
  cat $(3); \
  if grep -q '$(2)' $(3); then echo "PASS $@: the check failed as expected"; \
  else echo "FAIL $@: the check did not fail with '$(2)'"; exit 1; fi
endef

layout-faults: check-slvt-fault check-outline-fault check-fanout-fault check-stage-slack-fault power-sources-fault

check-slvt-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(LAYOUT_ODB) FAULT_OUT=$(LAYOUT_FAULTS)/slvt.odb $(LAYOUT_OPENROAD) tests/faults/slvt_swap.tcl
	$(call expect_failure,LAYOUT_ODB=$(LAYOUT_FAULTS)/slvt.odb $(LAYOUT_OPENROAD) scripts/layout/slvt_share.tcl,^FAIL check-slvt: SLVT is,$(LAYOUT_FAULTS)/slvt.log)

check-outline-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(LAYOUT_ODB) FAULT_OUT=$(LAYOUT_FAULTS)/outline.odb $(LAYOUT_OPENROAD) tests/faults/outline_stretch.tcl
	$(call expect_failure,LAYOUT_ODB=$(LAYOUT_FAULTS)/outline.odb $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/outline.tcl,^FAIL check-outline: die .* off 2.0:1,$(LAYOUT_FAULTS)/outline.log)
	sed -E 's/^(export DIE_AREA *= *).*/\10 0 302.94 170.1/' $(LAYOUT_CONFIG) > $(LAYOUT_FAULTS)/config.mk
	$(call expect_failure,LAYOUT_ODB=$(LAYOUT_ODB) $(LAYOUT_ENV) LAYOUT_CONFIG=$(LAYOUT_FAULTS)/config.mk $(LAYOUT_OPENROAD) scripts/layout/outline.tcl,^FAIL check-outline: DIE_AREA .* off 2.0:1,$(LAYOUT_FAULTS)/outline_config.log)

check-fanout-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(LAYOUT_ODB) FAULT_OUT=$(LAYOUT_FAULTS)/fanout.odb $(LAYOUT_OPENROAD) tests/faults/fanout_loads.tcl
	$(call expect_failure,LAYOUT_ODB=$(LAYOUT_FAULTS)/fanout.odb $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/flop_fanout.tcl,^FAIL check-fanout: 1 of,$(LAYOUT_FAULTS)/fanout.log)

check-stage-slack-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(LAYOUT_ODB) FAULT_OUT=$(LAYOUT_FAULTS)/stage.odb $(LAYOUT_OPENROAD) tests/faults/stage_delay.tcl
	$(call expect_failure,LAYOUT_ODB=$(LAYOUT_FAULTS)/stage.odb LAYOUT_SPEF=$(LAYOUT_SPEF) $(LAYOUT_ENV) $(LAYOUT_OPENROAD) scripts/layout/stage_slack.tcl,^FAIL check-stage-slack: stage slacks spread .* (chain pos3 stage3) to,$(LAYOUT_FAULTS)/stage.log)

power-sources-fault:
	@mkdir -p $(LAYOUT_FAULTS)
	FAULT_IN=$(LAYOUT_ODB) FAULT_OUT=$(LAYOUT_FAULTS)/grid.odb $(LAYOUT_OPENROAD) tests/faults/grid_straps.tcl
	$(call expect_failure,LAYOUT_ODB=$(LAYOUT_FAULTS)/grid.odb SOURCES_OUT=$(LAYOUT_FAULTS)/power_sources.toml $(LAYOUT_OPENROAD) scripts/layout/power_sources.tcl,^FAIL power sources: VSS has no M7 strap,$(LAYOUT_FAULTS)/grid.log)
