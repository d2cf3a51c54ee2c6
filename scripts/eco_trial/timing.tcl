# setup and hold of a routed trial database on its own extraction, in a session that
# writes no database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_ODB) 5_1_grt.sdc
source $::env(MDET_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/trial_timing.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "trial: [file tail $::env(TRIAL_ODB)] setup [format %.1f [sta::worst_slack -max]] ps,\
  hold [format %.1f [sta::worst_slack -min]] ps"
