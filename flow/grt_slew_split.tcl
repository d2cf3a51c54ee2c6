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

proc split_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sx / double($count))}] [expr {round($sy / double($count))}]]
}

# the far half of a net's loads, with the centre of that half; a single load, with the
# point halfway to it
proc split_far_half {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    return {}
  }
  if {[llength $loads] == 1} {
    lassign [$driver getAvgXY] found dx dy
    lassign [[lindex $loads 0] getAvgXY] found lx ly
    return [list $loads [list [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]]
  }
  # the loads in order along the net's longer side, cut in two halves
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend high [lindex $entry 1]
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [split_centre $low] lx ly
  lassign [split_centre $high] hx hy
  set far [expr {hypot($lx - $dx, $ly - $dy) > hypot($hx - $dx, $hy - $dy) ? $low : $high}]
  return [list $far [split_centre $far]]
}

# splits one net; returns what it did, or the reason for nothing
proc split_net {net clock buffer_cell} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return "skip: driven by a port or by nothing"
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set split [split_far_half $net $driver]
  if {[llength $split] == 0} {
    return "skip: no load"
  }
  lassign $split moved centre
  lassign $centre cx cy
  set index 0
  while {[$block findInst "[$inst getName]_split$index"] ne "NULL"
         || [$block findNet "[$net getName]_split$index"] ne "NULL"} {
    incr index
  }
  set new_name "[$inst getName]_split$index"
  set new_net [odb::dbNet_create $block "[$net getName]_split$index"]
  $new_net setSigType [$net getSigType]
  if {$clock} {
    if {![string match BUF* [$master getName]]} {
      odb::dbNet_destroy $new_net
      return "skip: clock driver [$master getName] is not a buffer"
    }
    set copy [odb::dbInst_create $block $master $new_name]
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $new_net
    set what "copy of [$master getName]"
  } else {
    set copy [odb::dbInst_create $block $buffer_cell $new_name]
    [$copy findITerm A] connect $net
    [$copy findITerm Y] connect $new_net
    set what "new [$buffer_cell getName]"
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  set copy_master [$copy getMaster]
  $copy setLocation [expr {$cx - [$copy_master getWidth] / 2}] [expr {$cy - [$copy_master getHeight] / 2}]
  $copy setPlacementStatus PLACED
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
