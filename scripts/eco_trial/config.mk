# A trial block for flow/routed_eco.tcl: the flow's own gcd example, placed at 40% and
# repaired at both corners like the partitions, routed without repair at global route.
include $(FLOW_HOME)/designs/asap7/gcd/config.mk
export SDC_FILE                = $(ECO_TRIAL_DIR)/flow.sdc
export CORE_UTILIZATION        = 40
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES)
export MIN_ROUTING_LAYER       = M2
export SKIP_REPORT_METRICS     = 1
export SKIP_INCREMENTAL_REPAIR = 1
