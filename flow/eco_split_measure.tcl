# slew of the routed database at one corner, for the routed load split (flow/eco_split.tcl)
# A session of its own with one corner's libraries, as sign-off reads one corner at a time:
# data pins are judged at the slow corner, clock pins at the typical one, where sign-off
# holds them to 60 ps. The routed ECO keeps every wire, so the parasitics that it extracted
# from 5_2_route_pre_eco.odb are those of 5_2_route.odb.
# Reads SPLIT_CORNER (SS or TT), SPLIT_LIMIT (ps) and SPLIT_CLOCK (1 for clock pins, 0 for
# data pins), and writes SPLIT_OUT: one "net slew_ps is_clock" line for each net with an
# input pin of that kind over the limit, with the worst such pin's slew.
set corner $::env(SPLIT_CORNER)
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env($libraries) {
  read_liberty $file
}
# The macros' views: a partition's of this corner where the flow names its slow one, and
# the SRAMs' only one. Without them the top's session stopped in a property lookup.
if {[info exists ::env(ADDITIONAL_LIBS)] && [string trim $::env(ADDITIONAL_LIBS)] ne ""} {
  foreach file $::env(ADDITIONAL_LIBS) {
    set corner_file [regsub {_SS\.lib$} $file "_$corner.lib"]
    if {![file exists $corner_file]} {
      error "split measure: no view $corner_file"
    }
    read_liberty $corner_file
  }
}
read_db $::env(RESULTS_DIR)/5_2_route.odb
set ::clock_tree_built 1
read_sdc $::env(MDET_SDC)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
if {![file exists $spef]} {
  error "split measure: $spef not found"
}
read_spef $spef
set_propagated_clock [all_clocks]

set want_clock $::env(SPLIT_CLOCK)
# the ASAP7 libraries count time in ps
set limit $::env(SPLIT_LIMIT)
set worst [dict create]
set pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  if {[get_property $pin is_clock] != $want_clock} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $limit} {
    continue
  }
  incr pins
  # the database's name of the net, which keeps the escapes that STA's drops
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "split measure: [get_full_name $pin] has no net in the database"
  }
  set net [[$iterm getNet] getName]
  if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
    dict set worst $net $slew
  }
}
set file [open $::env(SPLIT_OUT) w]
dict for {net slew} $worst {
  puts $file [list $net [format %.1f $slew] $want_clock]
}
close $file
puts "split measure: $pins [expr {$want_clock ? "clock" : "data"}] pins over\
  $::env(SPLIT_LIMIT) ps at $corner on [dict size $worst] nets"
