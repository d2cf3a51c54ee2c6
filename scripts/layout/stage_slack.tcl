set check_name check-stage-slack
source [file join [file dirname [info script]] flat_levels.tcl]
set max_spread 100.0

# stages by register name
# Lane registers are stageN_*, chain registers posP_stageN_*. Other registers of the lanes
# and chains are counted apart and take no part in the spread.
proc stage_of {pin_name} {
  set path [split [string map {\\ {}} $pin_name] /]
  set register [lindex $path end-1]
  set units [lrange $path 0 end-2]
  if {[lsearch -regexp $units {(^|\.)lane$}] >= 0} {
    if {[regexp {^(stage[0-9]+)_} $register -> stage]} {
      return "lane $stage"
    }
    return "lane, other"
  }
  if {[lsearch -regexp $units {(^|\.)completion$}] >= 0} {
    if {[regexp {^(pos[0-9]+)_(stage[0-9]+)_} $register -> position stage]} {
      return "chain $position $stage"
    }
    return "chain, other"
  }
  return ""
}

set worst {}
set worst_pin {}
set endpoints {}
set unconstrained {}
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set name [get_full_name $pin]
  set stage [stage_of $name]
  if {$stage eq ""} {
    continue
  }
  dict incr endpoints $stage
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    dict incr unconstrained $stage
    continue
  }
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
    dict set worst $stage $slack
    dict set worst_pin $stage $name
  }
}

set stages {}
foreach stage [dict keys $endpoints] {
  if {![string match *other $stage]} {
    lappend stages $stage
  }
}
foreach unit {lane chain} {
  if {[llength [lsearch -all $stages "$unit *"]] < 2} {
    cannot_run "fewer than two $unit stages found by register name in [join [dict keys $levels] {, }]"
  }
}

puts "setup of $mode at $corner on the flat timing of [join [dict keys $levels] {, }]"
puts [format "\n%-22s %9s %13s %10s  %s" stage endpoints unconstrained "worst ps" "worst endpoint"]
set ranked [lsort -dictionary [dict keys $endpoints]]
foreach stage $ranked {
  set open [expr {[dict exists $unconstrained $stage] ? [dict get $unconstrained $stage] : 0}]
  if {[dict exists $worst $stage]} {
    puts [format "%-22s %9d %13d %10.1f  %s" $stage [dict get $endpoints $stage] $open \
      [dict get $worst $stage] [dict get $worst_pin $stage]]
  } else {
    puts [format "%-22s %9d %13d %10s" $stage [dict get $endpoints $stage] $open -]
  }
}

foreach stage $stages {
  if {![dict exists $worst $stage]} {
    cannot_run "stage $stage has no constrained endpoint"
  }
}
proc extremes {stages} {
  global worst
  set ranked [lsort -real -stride 2 -index 1 [dict filter $worst script {stage slack} {expr {$stage in $stages}}]]
  set low [lindex $ranked 0]
  set high [lindex $ranked end-1]
  return [list $low $high [expr {[dict get $worst $high] - [dict get $worst $low]}]]
}

# spread within each unit, then over both
puts ""
foreach unit {lane chain} {
  lassign [extremes [lsearch -all -inline $stages "$unit *"]] low high spread
  puts [format "%s stages: spread %.1f ps, %s to %s" $unit $spread $low $high]
}
lassign [extremes $stages] low high spread
set summary [format "stage slacks spread %.1f ps over %d stages, from %.1f ps (%s) to %.1f ps (%s)" \
  $spread [llength $stages] [dict get $worst $low] $low [dict get $worst $high] $high]
set failed 0
if {[dict size $unconstrained] > 0} {
  puts "FAIL check-stage-slack: [tcl::mathop::+ {*}[dict values $unconstrained]] stage registers have no setup check"
  set failed 1
}
if {$spread > $max_spread} {
  puts "FAIL check-stage-slack: $summary, more than $max_spread ps"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS check-stage-slack: $summary"
