# setup and hold of one corner (REPORT_CORNER) on the parasitics of REPORT_SPEF, with the
# flow's cut of the scan_en port paths: worst and total slack, the three worst endpoints of
# each group, the worst setup path with slews and loads, and the slew and load violators
if {![info exists ::env(REPORT_SPEF)]} {
  error "corner_timing: REPORT_SPEF is not set"
}
source [file join [file dirname [info script]] report_load.tcl]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
puts "corner $corner_name"
puts "setup WNS [format %.1f [sta::worst_slack -max]] ps TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "hold WNS [format %.1f [sta::worst_slack -min]] ps TNS [format %.1f [sta::total_negative_slack -min]] ps"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
