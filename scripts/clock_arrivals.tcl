set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_name [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner_name]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# clock arrival at every register clock pin, by clock and by unit
foreach clock {clk_core pclk} {
  set arrivals {}
  set by_unit [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at [get_full_name $pin]: $arrival"
    }
    lappend arrivals $arrival
    set unit [lindex [split [get_full_name $cell] /] 0]
    regsub {\[.*$} $unit {} unit
    dict lappend by_unit $unit $arrival
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  set sum 0.0
  foreach arrival $sorted {
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / $count}]
  puts [format "%s: %d registers, arrival min %.1f mean %.1f max %.1f ps" $clock $count \
    [lindex $sorted 0] $mean [lindex $sorted end]]
  dict for {unit values} $by_unit {
    set values [lsort -real $values]
    puts [format "  %-24s %6d  min %6.1f  max %6.1f" $unit [llength $values] [lindex $values 0] [lindex $values end]]
  }
}
