# timing view of one corner, and the abstract LEF with the slow corner
# write_timing_model gives every view the slow clock-to-output when several corners are
# loaded, so each session reads one corner's libraries alone.
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env($libraries) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The SDC leaves clk_core without a driver here (MDET_VIEWS).
set ::env(MDET_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "views: $spef not found"
}
read_spef $spef
set_propagated_clock [all_clocks]

# The top's tree drives the clock pin, so the view holds no source latency.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
