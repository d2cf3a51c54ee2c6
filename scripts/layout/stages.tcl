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

# setup slack at the D pins of the lane and chain registers
# A stage without a constrained endpoint keeps an empty worst slack and endpoint.
proc stage_endpoints {{prefix ""}} {
  set stages {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set name [get_full_name $pin]
    set stage [stage_of $name]
    if {$stage eq ""} {
      continue
    }
    if {![dict exists $stages $stage]} {
      dict set stages $stage {endpoints 0 unconstrained 0 worst {} worst_pin {}}
    }
    dict update stages $stage entry {
      dict incr entry endpoints
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        dict incr entry unconstrained
      } elseif {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry worst_pin $prefix$name
      }
    }
  }
  return $stages
}

# stage tables of several levels as one
proc merge_stages {tables} {
  set merged {}
  foreach table $tables {
    dict for {stage entry} $table {
      if {![dict exists $merged $stage]} {
        dict set merged $stage $entry
        continue
      }
      set old [dict get $merged $stage]
      dict set merged $stage endpoints [expr {[dict get $old endpoints] + [dict get $entry endpoints]}]
      dict set merged $stage unconstrained [expr {[dict get $old unconstrained] + [dict get $entry unconstrained]}]
      set worst [dict get $entry worst]
      if {$worst ne "" && ([dict get $old worst] eq "" || $worst < [dict get $old worst])} {
        dict set merged $stage worst $worst
        dict set merged $stage worst_pin [dict get $entry worst_pin]
      }
    }
  }
  return $merged
}

proc stage_extremes {table stages} {
  set slacks {}
  foreach stage $stages {
    lappend slacks $stage [dict get $table $stage worst]
  }
  set ranked [lsort -real -stride 2 -index 1 $slacks]
  set low [lindex $ranked 0]
  set high [lindex $ranked end-1]
  return [list $low $high [expr {[lindex $ranked end] - [lindex $ranked 1]}]]
}

# spread rule and verdict
# Each unit needs at least two stages, every stage register needs a setup check, and the
# worst slacks of all stages must lie within max_spread of each other. The session ends here.
proc judge_stages {table heading sources} {
  global check_name max_spread
  set stages [lsearch -all -inline -not [dict keys $table] {*other}]
  foreach unit {lane chain} {
    if {[llength [lsearch -all $stages "$unit *"]] < 2} {
      cannot_run "fewer than two $unit stages found by register name in [join $sources {, }]"
    }
  }

  puts $heading
  puts [format "\n%-22s %9s %13s %10s  %s" stage endpoints unconstrained "worst ps" "worst endpoint"]
  foreach stage [lsort -dictionary [dict keys $table]] {
    dict with table $stage {
      if {$worst eq ""} {
        puts [format "%-22s %9d %13d %10s" $stage $endpoints $unconstrained -]
      } else {
        puts [format "%-22s %9d %13d %10.1f  %s" $stage $endpoints $unconstrained $worst $worst_pin]
      }
    }
  }
  foreach stage $stages {
    if {[dict get $table $stage worst] eq ""} {
      cannot_run "stage $stage has no constrained endpoint"
    }
  }

  puts ""
  foreach unit {lane chain} {
    lassign [stage_extremes $table [lsearch -all -inline $stages "$unit *"]] low high spread
    puts [format "%s stages: spread %.1f ps, %s to %s" $unit $spread $low $high]
  }
  lassign [stage_extremes $table $stages] low high spread
  set summary [format "stage slacks spread %.1f ps over %d stages, from %.1f ps (%s) to %.1f ps (%s)" \
    $spread [llength $stages] [dict get $table $low worst] $low [dict get $table $high worst] $high]
  set unconstrained [tcl::mathop::+ {*}[lmap entry [dict values $table] {dict get $entry unconstrained}]]
  set failed 0
  if {$unconstrained > 0} {
    puts "FAIL $check_name: $unconstrained stage registers have no setup check"
    set failed 1
  }
  if {$spread > $max_spread} {
    puts "FAIL $check_name: $summary, more than $max_spread ps"
    set failed 1
  }
  if {$failed} {
    exit 1
  }
  puts "PASS $check_name: $summary"
  exit 0
}
