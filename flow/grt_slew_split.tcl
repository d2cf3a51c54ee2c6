# slew repair by splitting loads, on global-route parasitics
# Sourced after the global route stage's own repairs. In mdet_engine's most crowded rows
# the routed wires gave far more slew than the global route's estimate: thirteen nets of
# the selection, each a buffer driving 7 to 18 inputs, read 195 to 294 ps on global-route
# parasitics and 320 to 370 ps at sign-off (route-9, signoff-6), and one clock leaf whose
# five registers lie up to 40 um apart read 63.7 ps at the slow corner and 72.6 ps at the
# typical one. Design repair had reported those nets repaired. Each net that still has
# an input over a threshold here loses the half of its loads that lies farther from its
# driver:
# - on a data net, to a new buffer among them, so that the driver's net no longer carries
#   their pins and the part of the wire beyond the buffer;
# - on a clock net driven by a buffer, to a copy of that buffer among them, fed by the
#   same net, so that the registers keep their depth in the tree.
#
# Thresholds, in ps worst over the loaded corners: a clock net is split over
# MDET_SPLIT_CLOCK_SLEW, a data net over MDET_SPLIT_SLEW, or over MDET_SPLIT_DATA_SLEW
# where it drives at least MDET_SPLIT_FANOUT inputs and its pins span more than
# MDET_SPLIT_SPAN um (half the perimeter of their box). The nets that the routed wires
# slowed most were of that kind; on nets of two or three pins the routed slew stayed
# near the estimate.

proc split_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# nets with an input pin over the thresholds, each with its worst slew and whether that
# pin is a clock pin
proc split_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                 + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
}

proc split_nets_over {any_limit data_limit fanout_limit span_limit clock_limit} {
  set block [ord::get_db_block]
  set over [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set clock [get_property $pin is_clock]
    set slew [split_pin_slew $pin]
    if {$slew <= ($clock ? $clock_limit : min($data_limit, $any_limit))} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {!$clock && $slew <= $any_limit && ([llength [$net getITerms]] - 1 < $fanout_limit
                                          || [split_span $net] <= $span_limit)} {
      continue
    }
    if {![dict exists $over $name] || [lindex [dict get $over $name] 0] < $slew} {
      dict set over $name [list $slew $clock]
    }
  }
  return $over
}

source [file join [file dirname [info script]] split_procs.tcl]

# splits one net; returns what it did, or the reason for nothing
proc split_net {net clock buffer_cell} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return "skip: driven by a port or by nothing"
  }
  set master [[$driver getInst] getMaster]
  set loads [split_loads $net $driver]
  if {[llength $loads] == 0} {
    return "skip: no load"
  }
  if {$clock && ![string match BUF* [$master getName]]} {
    return "skip: clock driver [$master getName] is not a buffer"
  }
  if {[llength $loads] == 1} {
    # a single load, with the point halfway to it
    lassign [split_xy $driver] dx dy
    lassign [split_xy [lindex $loads 0]] lx ly
    set moved $loads
    set centre [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
  } else {
    set moved [split_far_half $loads $driver]
    set centre [split_centre $moved]
  }
  if {$clock} {
    split_insert $net $moved $master 1 {*}$centre
    set what "copy of [$master getName]"
  } else {
    split_insert $net $moved $buffer_cell 0 {*}$centre
    set what "new [$buffer_cell getName]"
  }
  return "$what for [llength $moved] loads"
}

set split_limits [list $::env(MDET_SPLIT_SLEW) $::env(MDET_SPLIT_DATA_SLEW) $::env(MDET_SPLIT_FANOUT) \
  $::env(MDET_SPLIT_SPAN) $::env(MDET_SPLIT_CLOCK_SLEW)]
# the data buffer: a strong one, in the flavour of most of the design's logic
set split_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set split_total 0
for {set split_pass 1} {$split_pass <= 2} {incr split_pass} {
  estimate_parasitics -global_routing
  set over [split_nets_over {*}$split_limits]
  puts "split: pass $split_pass, [dict size $over] nets over the thresholds"
  if {[dict size $over] == 0} {
    break
  }
  global_route -start_incremental
  set split_count 0
  foreach name [dict keys $over] {
    set net [[ord::get_db_block] findNet $name]
    lassign [dict get $over $name] slew clock
    set result [split_net $net $clock $split_buffer]
    puts [format "split: %s at %.1f ps: %s" $name $slew $result]
    if {![string match skip:* $result]} {
      incr split_count
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_split_$split_pass.rpt
  incr split_total $split_count
  if {$split_count == 0} {
    break
  }
}
estimate_parasitics -global_routing
set over [split_nets_over {*}$split_limits]
puts "split: $split_total nets split; [dict size $over] nets left over the thresholds"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
