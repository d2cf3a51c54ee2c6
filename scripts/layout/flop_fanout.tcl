set odb_file [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/mdet/base/6_final.odb"}]
set max_sinks 24

proc cannot_run {message} {
  puts "FAIL check-fanout: cannot run: $message"
  exit 2
}

if {![info exists ::env(LAYOUT_LIBS)] || [llength $::env(LAYOUT_LIBS)] == 0} {
  cannot_run "LAYOUT_LIBS names no Liberty files"
}
foreach file [list {*}$::env(LAYOUT_LIBS) $odb_file] {
  if {![file exists $file]} {
    cannot_run "$file not found"
  }
}
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach file $::env(LAYOUT_LIBS) {
  read_liberty $file
}
read_db $odb_file

# Every edge-triggered register by its Liberty function. Clock gates are not flops,
# and a flop's clock pin is a sink of the clock tree, so neither is counted here.
set flops [all_registers -edge_triggered -cells]
if {[llength $flops] == 0} {
  cannot_run "no flops in $odb_file"
}

set fanouts {}
set outputs 0
foreach flop $flops {
  set inst [sta::sta_to_db_inst $flop]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr outputs
    set sinks [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr sinks
      }
    }
    lappend fanouts [list $sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
  }
}
if {$outputs == 0} {
  cannot_run "no flop output of $odb_file drives a net"
}
set fanouts [lsort -integer -decreasing -index 0 $fanouts]

# sinks per output
set histogram {}
foreach entry $fanouts {
  set sinks [lindex $entry 0]
  set bin [expr {$sinks <= 4 ? $sinks : ($sinks <= 8 ? "5-8" : ($sinks <= 16 ? "9-16" : ($sinks <= 24 ? "17-24" : "over 24")))}]
  dict incr histogram $bin
}
puts "database: $odb_file"
puts "[llength $flops] flops, $outputs connected outputs (Q or QN)"
puts "a sink is an input pin or an output port on the net, and flop clock pins are sinks of the clock tree"
puts [format "%-10s %8s" sinks outputs]
foreach bin {0 1 2 3 4 5-8 9-16 17-24 "over 24"} {
  if {[dict exists $histogram $bin]} {
    puts [format "%-10s %8d" $bin [dict get $histogram $bin]]
  }
}
puts "\nlargest fanouts"
foreach entry [lrange $fanouts 0 9] {
  puts [format "%6d  %s" {*}[lrange $entry 0 1]]
}

set over 0
foreach entry $fanouts {
  if {[lindex $entry 0] > $max_sinks} {
    incr over
  }
}
lassign [lindex $fanouts 0] most pin
if {$over > 0} {
  puts "FAIL check-fanout: $over of $outputs flop outputs drive more than $max_sinks sinks, most $most at $pin"
  exit 1
}
puts "PASS check-fanout: no flop output drives more than $max_sinks sinks, most $most at $pin"
