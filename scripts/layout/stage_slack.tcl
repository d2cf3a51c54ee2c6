set odb_file [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/mdet/base/6_final.odb"}]
set spef_file [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func.sdc"}]
set max_spread 100.0

proc cannot_run {message} {
  puts "FAIL check-stage-slack: cannot run: $message"
  exit 2
}

# slow corner
if {![info exists ::env(LAYOUT_LIBS)] || [llength $::env(LAYOUT_LIBS)] == 0} {
  cannot_run "LAYOUT_LIBS names no Liberty files"
}
foreach file [list {*}$::env(LAYOUT_LIBS) $odb_file $sdc_file {*}$spef_file] {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file $::env(LAYOUT_LIBS) {
  read_liberty $file
}
read_db $odb_file
set block [ord::get_db_block]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "from $spef_file"
} elseif {$routed} {
  cannot_run "$odb_file is routed, and LAYOUT_SPEF names no parasitics for it"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The SDC propagates the clocks once the tree is built.
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
set ::clock_tree_built [expr {$clock_buffers > 0}]
read_sdc $sdc_file
set clocks [expr {$::clock_tree_built ? "propagated through $clock_buffers tree buffers" : "ideal, no clock tree"}]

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
    cannot_run "fewer than two $unit stages found by register name in $odb_file"
  }
}

puts "database: $odb_file"
puts "parasitics $parasitics, clocks $clocks, setup at the slow corner"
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
