# hand-off constraints of one mode with the clock tree built
# Every port budget counts from the register of the top's own netlist whose clock arrives
# nearest the mean over those registers; the partitions are blocks here, so their registers
# are not among them. The register is chosen at the slow and the fast corner together on
# the routed parasitics, and the flat timing of the slice (make check-flat-timing) reads
# these files, so that it counts from the same register as this hand-off.
# The flow's settings leave scan_en free in func, and the hand-off holds it low as
# sign-off does.
unset -nocomplain ::env(MDET_TIME_SHIFT)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
# VIEW_ODB and VIEW_SPEF name another database and its parasitics (flow/eco_flat_hold.tcl).
read_db [expr {[info exists ::env(VIEW_ODB)] ? $::env(VIEW_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
if {![file exists $spef]} {
  error "views: $spef not found"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock {clk_core pclk} {
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set arrivals [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $clock]
  foreach corner $corners {
    puts [format "views: %s budgets count from %s, at %.1f ps against the mean of %.1f ps (%s)" $clock \
      [get_full_name $reference] [sta::time_sta_ui [dict get $arrivals $corner]] \
      [mean_clock_arrival $clock $corner] $corner]
  }
}
write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
