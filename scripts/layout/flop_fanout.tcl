set check_name check-fanout
source [file join [file dirname [info script]] levels.tcl]
set max_sinks 24

# Flops are the Liberty cells with a clock-to-output arc. Clock gates are not flops, and a
# flop's clock pin is a sink of the clock tree, so neither is counted here.
set libraries [setting LAYOUT_LIBS]
foreach file $libraries {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file $libraries {
  read_liberty $file
}
set flop_masters {}
foreach cell [get_lib_cells */*] {
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "Reg Clk to Q"} {
      dict set flop_masters [get_name $cell] 1
      break
    }
  }
}
if {[dict size $flop_masters] == 0} {
  cannot_run "no flop in $libraries"
}

set fanouts {}
set flops 0
set outputs 0
set blocks [level_blocks LAYOUT_ODBS]
dict for {level block} $blocks {
  set level_flops 0
  foreach inst [$block getInsts] {
    if {![dict exists $flop_masters [[$inst getMaster] getName]]} {
      continue
    }
    incr level_flops
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      incr outputs
      set sinks [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr sinks
        }
      }
      lappend fanouts [list $sinks $level [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  if {$level_flops == 0} {
    cannot_run "no flops in $level"
  }
  puts "$level: $level_flops flops"
  incr flops $level_flops
}
if {$outputs == 0} {
  cannot_run "no flop output drives a net"
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]

# sinks per output
set histogram {}
foreach entry $fanouts {
  set sinks [lindex $entry 0]
  set bin [expr {$sinks <= 4 ? $sinks : ($sinks <= 8 ? "5-8" : ($sinks <= 16 ? "9-16" : ($sinks <= $max_sinks ? "17-$max_sinks" : "over $max_sinks")))}]
  dict incr histogram $bin
}
puts "$flops flops, $outputs connected outputs (Q or QN)"
puts "a sink is an input pin or an output port on the net, so a partition pin counts once in the top"
puts [format "%-10s %8s" sinks outputs]
foreach bin [list 0 1 2 3 4 5-8 9-16 17-$max_sinks "over $max_sinks"] {
  if {[dict exists $histogram $bin]} {
    puts [format "%-10s %8d" $bin [dict get $histogram $bin]]
  }
}
puts "\nlargest fanouts"
foreach entry [lrange $fanouts 0 9] {
  puts [format "%6d  %s: %s" {*}$entry]
}

set over 0
foreach entry $fanouts {
  if {[lindex $entry 0] > $max_sinks} {
    incr over
  }
}
lassign [lindex $fanouts 0] most level pin
if {$over > 0} {
  puts "FAIL check-fanout: $over of $outputs flop outputs drive more than $max_sinks sinks, most $most at $level: $pin"
  exit 1
}
puts "PASS check-fanout: no flop output drives more than $max_sinks sinks, most $most at $level: $pin"
