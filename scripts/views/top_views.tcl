# timing view of the slice at one corner, and its abstract LEF with the slow corner
# The partitions' script serves once the SRAMs' views and the partitions' views of this
# corner join the corner's libraries. ADDITIONAL_LIBS names the partitions' slow views.
set corner $::env(VIEW_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach file $::env(ADDITIONAL_LIBS) {
  regsub {_SS\.lib$} $file _$corner.lib file
  if {![file exists $file]} {
    error "views: $file not found"
  }
  lappend ::env($libraries) $file
}
source [file join [file dirname [info script]] .. .. flow views.tcl]

# write_timing_model counts a clock port's driving cell into every arc, so a view written
# from an SDC that drives a clock port is removed again.
set written [file join $::env(VIEW_DIR) sdc_$corner.[pid]]
write_sdc -no_timestamp $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    if {[regexp -line "^set_driving_cell .*\[{ \]$name\[} \]" $constraints]} {
      file delete -force $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
      error "views: $::env(MDET_SDC) gives clock port $name a driving cell with MDET_VIEWS set"
    }
  }
}
