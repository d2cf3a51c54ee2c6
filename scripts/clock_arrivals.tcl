source [file join [file dirname [info script]] report_load.tcl]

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
