# slew and timing of a level's global route, on global-route parasitics, worst over the
# flow's corners
# Compares tree-stage changes before detailed routing: data input pins over the 320 ps
# limit, and clock pins over the 60 ps clock slew limit with the worst of them. Estimates
# only; sign-off measures on its own extraction. Run through the flow's run target
# (RUN_SCRIPT) so that the level's settings and results folder apply.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
grt::have_routes
estimate_parasitics -global_routing
set over 0
set worst 0
set clock_over 0
set clock_worst 0
set clock_worst_pin ""
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {[get_property $pin is_clock]} {
    if {$slew > 60} {
      incr clock_over
    }
    if {$slew > $clock_worst} {
      set clock_worst $slew
      set clock_worst_pin [get_full_name $pin]
    }
  } else {
    if {$slew > 320} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }
}
puts [format "grt slew: %d data input pins over 320 ps, worst %.1f ps" $over $worst]
puts [format "grt slew: %d clock pins over 60 ps, worst %.1f ps at %s" $clock_over $clock_worst $clock_worst_pin]
# setup and hold, worst over the flow's corners, on the same parasitics and the flow's
# SDC (scan enable free, so shift paths are timed too)
puts "grt timing: setup, worst over the corners"
report_worst_slack -max -digits 1
puts "grt timing: hold, worst over the corners"
report_worst_slack -min -digits 1
puts [format "grt timing: %d setup and %d hold violating endpoints over both corners" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
