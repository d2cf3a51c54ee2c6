RESULTS ?= build/flow/results/asap7/mdet/base

# The flow writes a netlist only at the end. For an earlier stage, make sim-netlist writes
# one from its database first (make sim-netlist check-scan SIM_STAGE=3_place).
SIM_STAGE   ?= 6_final
SIM_WORK    ?= build/simchecks
SIM_NETLIST ?= $(if $(filter 6_final,$(SIM_STAGE)),$(RESULTS)/6_final.v,$(SIM_WORK)/$(SIM_STAGE).v)
SIM_ODB     ?= $(RESULTS)/$(SIM_STAGE).odb
SIM_PYTHON  ?= /usr/bin/python3

SIM_ENV = SIM_NETLIST=$(SIM_NETLIST) SIM_ODB=$(SIM_ODB)
SIM_FAULTS = $(SIM_WORK)/faults

.PHONY: sim-checks sim-faults sim-netlist check-scan check-xprop check-netlist-bench \
        check-scan-fault check-scan-length-fault check-xprop-fault check-netlist-bench-fault

sim-checks: check-scan check-xprop check-netlist-bench

sim-faults: check-scan-fault check-scan-length-fault check-xprop-fault check-netlist-bench-fault

sim-netlist:
	@mkdir -p $(SIM_WORK)
	SIM_ODB=$(SIM_ODB) SIM_NETLIST_OUT=$(SIM_WORK)/$(SIM_STAGE).v \
	  openroad -no_init -no_splash -threads 1 -exit scripts/sim/write_netlist.tcl

# scan shift through every chain
check-scan:
	$(SIM_ENV) $(SIM_PYTHON) scripts/sim/check_scan.py --work $(SIM_WORK)/scan

# four-state run from reset
check-xprop:
	$(SIM_ENV) $(SIM_PYTHON) scripts/sim/check_xprop.py --work $(SIM_WORK)/xprop

# workload period and latency on the netlist
check-netlist-bench:
	$(SIM_ENV) $(SIM_PYTHON) scripts/sim/check_netlist_bench.py --work $(SIM_WORK)/bench

# planted faults, each of which its check must catch
check-scan-fault:
	@mkdir -p $(SIM_FAULTS)
	$(SIM_PYTHON) tests/faults/scan_link_broken.py $(SIM_NETLIST) $(SIM_FAULTS)/scan_link_broken.v
	$(SIM_PYTHON) scripts/sim/expect_fail.py --name $@ --says "broken, no alignment" -- \
	  env $(SIM_ENV) SIM_NETLIST=$(SIM_FAULTS)/scan_link_broken.v \
	  $(SIM_PYTHON) scripts/sim/check_scan.py --work $(SIM_WORK)/scan-fault

check-scan-length-fault:
	@mkdir -p $(SIM_FAULTS)
	$(SIM_PYTHON) tests/faults/scan_link_skipped.py $(SIM_NETLIST) $(SIM_FAULTS)/scan_link_skipped.v
	$(SIM_PYTHON) scripts/sim/expect_fail.py --name $@ --says "differs from the database's" -- \
	  env $(SIM_ENV) SIM_NETLIST=$(SIM_FAULTS)/scan_link_skipped.v \
	  $(SIM_PYTHON) scripts/sim/check_scan.py --work $(SIM_WORK)/scan-length-fault

check-xprop-fault:
	@mkdir -p $(SIM_FAULTS)
	$(SIM_PYTHON) tests/faults/xprop_reset_lost.py $(SIM_NETLIST) $(SIM_FAULTS)/xprop_reset_lost.v
	$(SIM_PYTHON) scripts/sim/expect_fail.py --name $@ --says "llr_valid in" -- \
	  env SIM_NETLIST=$(SIM_FAULTS)/xprop_reset_lost.v \
	  $(SIM_PYTHON) scripts/sim/check_xprop.py --work $(SIM_WORK)/xprop-fault

check-netlist-bench-fault:
	@mkdir -p $(SIM_FAULTS)
	$(SIM_PYTHON) tests/faults/bench_llr_inverted.py $(SIM_NETLIST) $(SIM_FAULTS)/bench_llr_inverted.v
	$(SIM_PYTHON) scripts/sim/expect_fail.py --name $@ --says "the bench fails on the netlist" -- \
	  env SIM_NETLIST=$(SIM_FAULTS)/bench_llr_inverted.v \
	  $(SIM_PYTHON) scripts/sim/check_netlist_bench.py --work $(SIM_WORK)/bench-fault
