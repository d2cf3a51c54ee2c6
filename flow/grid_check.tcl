# Only the grid, the macros and the taps are placed yet, so logic cells are left out here.
# Placement checks their supply pins later.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
