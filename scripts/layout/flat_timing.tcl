set check_name check-flat-timing
source [file join [file dirname [info script]] flat_levels.tcl]

set check [setting LAYOUT_CHECK]
if {$check ni {setup hold}} {
  cannot_run "LAYOUT_CHECK is $check, not setup or hold"
}
set side [expr {$check eq "setup" ? "max" : "min"}]

# slack
set wns [sta::worst_slack -$side]
set tns [sta::total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
if {![string is double -strict $wns] || abs($wns) > 1e20} {
  cannot_run "no $check path found"
}
report_checks -path_delay $side -group_path_count 5 -format end
report_checks -path_delay $side -fields {slew cap fanout} -digits 1

# endpoints without a check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set unconstrained 0
if {[string trim $unconstrained_report] ne ""
    && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?\.} $unconstrained_report -> unconstrained]} {
  cannot_run "unread check_setup report: [string range $unconstrained_report 0 200]"
}
set unconstrained_pins [lrange [regexp -all -inline -line {^\s+\S+$} $unconstrained_report] 0 4]

set label "$mode $corner $check"
puts [format "%s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints, %d unconstrained, %d SDC warnings, %d SPEF warnings, %d loaded drivers without parasitics" \
  $label $wns $tns $violations $unconstrained [llength $sdc_warnings] [llength $spef_warnings] [llength $unannotated]]

set failures {}
if {$wns < 0} {
  lappend failures [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints" $label $wns $tns $violations]
}
if {$unconstrained > 0} {
  lappend failures "$label: $unconstrained unconstrained endpoints, among them [join [lmap pin $unconstrained_pins {string trim $pin}] {, }]"
}
if {[llength $sdc_warnings] > 0} {
  lappend failures "$label: [llength $sdc_warnings] warnings from $sdc_file, first [lindex $sdc_warnings 0]"
}
if {[llength $spef_warnings] > 0} {
  lappend failures "$label: [llength $spef_warnings] warnings while the SPEF files were read, first [lindex $spef_warnings 0]"
}
if {[llength $unannotated] > 0} {
  lappend failures "$label: [llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL $check_name: $failure"
  }
  exit 1
}
puts [format "PASS %s: %s WNS %.1f ps, TNS %.1f ps" $check_name $label $wns $tns]
