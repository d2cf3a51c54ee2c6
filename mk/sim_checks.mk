# levels, as in mk/layout_checks.mk
LEVELS        ?= mdet mdet_engine mdet_output
CHECK_LEVELS   = $(filter mdet,$(LEVELS)) $(filter-out mdet,$(LEVELS))
LEVEL_RESULTS ?= build/flow/results/asap7
level_results ?= $(or $(RESULTS_$(1)),$(LEVEL_RESULTS)/$(1)/base)

# The flow writes a netlist only at the end. For an earlier stage, make sim-netlist writes
# one from each level's database first (make sim-netlist check-scan SIM_STAGE=3_place).
SIM_STAGE   ?= 6_final
SIM_WORK    ?= build/simchecks
SIM_PYTHON  ?= /usr/bin/python3
sim_netlist  = $(if $(filter 6_final,$(SIM_STAGE)),$(call level_results,$(1))/6_final.v,$(SIM_WORK)/$(1)/$(SIM_STAGE).v)

# the assembled netlist, the databases and the flow's scan reports
SIM_NETLISTS     = $(foreach level,$(CHECK_LEVELS),$(call sim_netlist,$(level)))
SIM_ODBS         = $(foreach level,$(CHECK_LEVELS),$(level)=$(call level_results,$(level))/$(SIM_STAGE).odb)
SIM_SCAN_REPORTS = $(foreach level,$(CHECK_LEVELS),$(level)=$(call level_results,$(level))/scan_chains.txt)

SIM_ENV = SIM_NETLISTS='$(SIM_NETLISTS)' SIM_ODBS='$(SIM_ODBS)' SIM_SCAN_REPORTS='$(SIM_SCAN_REPORTS)'
SIM_FAULTS = $(SIM_WORK)/faults

.PHONY: sim-checks sim-faults sim-netlist check-scan check-xprop check-netlist-bench check-crossings \
        check-scan-fault check-scan-length-fault check-xprop-fault check-netlist-bench-fault

sim-checks: check-scan check-xprop check-netlist-bench

sim-faults: check-scan-fault check-scan-length-fault check-xprop-fault check-netlist-bench-fault

define write_netlist
	@mkdir -p $(SIM_WORK)/$(1)
	SIM_ODB=$(call level_results,$(1))/$(SIM_STAGE).odb SIM_NETLIST_OUT=$(SIM_WORK)/$(1)/$(SIM_STAGE).v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sim/write_netlist.tcl

endef

sim-netlist:
	$(foreach level,$(CHECK_LEVELS),$(call write_netlist,$(level)))

# scan shift through every chain
check-scan:
	$(SIM_ENV) $(SIM_PYTHON) scripts/sim/check_scan.py --work $(SIM_WORK)/scan

# four-state run from reset
check-xprop:
	$(SIM_ENV) $(SIM_PYTHON) scripts/sim/check_xprop.py --work $(SIM_WORK)/xprop

# the testbench on the netlist, one run for each modulation and pass, with the workload's period
# and the latency of every run
SIM_BENCH_JOBS ?= 2

check-netlist-bench:
	$(SIM_ENV) $(SIM_PYTHON) scripts/sim/check_netlist_bench.py --work $(SIM_WORK)/bench --jobs $(SIM_BENCH_JOBS)

# the testbench on the RTL with every synchronizer taking a change near an edge one edge late
# at random, and the handshake words held while the other side may take them
check-crossings:
	$(SIM_PYTHON) scripts/sim/check_crossings.py --work $(SIM_WORK)/crossings

# planted faults, each of which its check must catch
# The scan faults break a segment inside SCAN_FAULT_LEVEL, and the output faults act in the
# level that drives the llr_* ports.
SCAN_FAULT_LEVEL ?= $(if $(filter mdet_engine,$(LEVELS)),mdet_engine,$(firstword $(CHECK_LEVELS)))
LLR_FAULT_LEVEL  ?= $(if $(filter mdet_output,$(LEVELS)),mdet_output,$(firstword $(CHECK_LEVELS)))

# the assembled netlist with one level's netlist replaced
replaced_netlists = $(foreach level,$(CHECK_LEVELS),$(if $(filter $(1),$(level)),$(2),$(call sim_netlist,$(level))))

check-scan-fault:
	@mkdir -p $(SIM_FAULTS)
	$(SIM_PYTHON) tests/faults/scan_link_broken.py $(call sim_netlist,$(SCAN_FAULT_LEVEL)) $(SIM_FAULTS)/scan_link_broken.v
	$(SIM_PYTHON) scripts/sim/expect_fail.py --name $@ --says "broken, no alignment" -- \
	  env $(SIM_ENV) SIM_NETLISTS='$(call replaced_netlists,$(SCAN_FAULT_LEVEL),$(SIM_FAULTS)/scan_link_broken.v)' \
	  $(SIM_PYTHON) scripts/sim/check_scan.py --work $(SIM_WORK)/scan-fault

check-scan-length-fault:
	@mkdir -p $(SIM_FAULTS)
	$(SIM_PYTHON) tests/faults/scan_link_skipped.py $(call sim_netlist,$(SCAN_FAULT_LEVEL)) $(SIM_FAULTS)/scan_link_skipped.v
	$(SIM_PYTHON) scripts/sim/expect_fail.py --name $@ --says "differs from the database's" -- \
	  env $(SIM_ENV) SIM_NETLISTS='$(call replaced_netlists,$(SCAN_FAULT_LEVEL),$(SIM_FAULTS)/scan_link_skipped.v)' \
	  $(SIM_PYTHON) scripts/sim/check_scan.py --work $(SIM_WORK)/scan-length-fault

check-xprop-fault:
	@mkdir -p $(SIM_FAULTS)
	$(SIM_PYTHON) tests/faults/xprop_reset_lost.py $(call sim_netlist,$(LLR_FAULT_LEVEL)) $(SIM_FAULTS)/xprop_reset_lost.v
	$(SIM_PYTHON) scripts/sim/expect_fail.py --name $@ --says "llr_valid in" -- \
	  env SIM_NETLISTS='$(call replaced_netlists,$(LLR_FAULT_LEVEL),$(SIM_FAULTS)/xprop_reset_lost.v)' \
	  $(SIM_PYTHON) scripts/sim/check_xprop.py --work $(SIM_WORK)/xprop-fault

check-netlist-bench-fault:
	@mkdir -p $(SIM_FAULTS)
	$(SIM_PYTHON) tests/faults/bench_llr_inverted.py $(call sim_netlist,$(LLR_FAULT_LEVEL)) $(SIM_FAULTS)/bench_llr_inverted.v
	$(SIM_PYTHON) scripts/sim/expect_fail.py --name $@ --says "the bench fails on the netlist" -- \
	  env SIM_NETLISTS='$(call replaced_netlists,$(LLR_FAULT_LEVEL),$(SIM_FAULTS)/bench_llr_inverted.v)' \
	  $(SIM_PYTHON) scripts/sim/check_netlist_bench.py --work $(SIM_WORK)/bench-fault --jobs $(SIM_BENCH_JOBS)
