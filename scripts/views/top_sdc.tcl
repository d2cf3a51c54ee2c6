# hand-off constraints of one mode with the clock tree built
# The flow's settings leave scan_en free in func, and the hand-off holds it low as
# sign-off does.
unset -nocomplain ::env(MDET_TIME_SHIFT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
