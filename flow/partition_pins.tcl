set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set margin 2.0

# pin shapes
# A pin has its layer's minimum width and the length of its minimum area. The 0.048 um wide
# pins of place-10 are no width of the layers' width tables, and as wide metal they need
# 72 nm to every neighbour: route-5's router kept about 200 spacing violations on M4 after
# its tenth iteration, all at mdet_output's west pins.
set m4_pin {0.084 0.024}
set m5_pin {0.024 0.084}

# north edge
# The clock pin sits at the middle of the north edge, under the top's clock root, with
# scan_en beside it. Each scan segment takes a slice of the partition from west to east,
# its input and output pins at the top of that slice, since its chain runs south along
# the slice and back north.
set pin_y $die_y1
set middle [expr {$die_x1 / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $middle $pin_y] \
  -pin_size $m5_pin -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle - 1.2}] $pin_y] \
  -pin_size $m5_pin -force_to_die_boundary

set segments [llength [get_ports {scan_in[*]}]]
if {$segments == 0 || [llength [get_ports {scan_out[*]}]] != $segments} {
  error "pins: expected equal numbers of scan_in and scan_out ports"
}
set slice [expr {($die_x1 - 2 * $margin) / $segments}]
for {set segment 0} {$segment < $segments} {incr segment} {
  set x [expr {$margin + ($segment + 0.5) * $slice}]
  if {abs($x - $middle) < 2.4} {
    set x [expr {$middle + ($x < $middle ? -2.4 : 2.4)}]
  }
  place_pin -pin_name "scan_in\[$segment\]" -layer M5 -location [list [expr {$x - 0.6}] $pin_y] \
    -pin_size $m5_pin -force_to_die_boundary
  place_pin -pin_name "scan_out\[$segment\]" -layer M5 -location [list [expr {$x + 0.6}] $pin_y] \
    -pin_size $m5_pin -force_to_die_boundary
}

# west and east edges
# Every other input faces the level that drives it on the west edge, and every other
# output faces the level that reads it on the east edge.
proc off_north {ports} {
  set kept {}
  foreach port $ports {
    if {![regexp {^(clk_core|scan_en|scan_in\[[0-9]+\]|scan_out\[[0-9]+\])$} [get_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}
set west [off_north [all_inputs]]
set east [off_north [all_outputs]]

# facing edges
# The engine's east outputs and mdet_output's west inputs meet across a channel of a
# couple of microns, so each pair must sit at the same height. Both partitions are
# 146.88 um tall with the same M4 tracks, and both take the facing buses in the order of
# MDET_FACING_ORDER, most significant bit north, spread evenly over the same tracks. The
# engine's names of the feed-through outputs end in _out.
if {[info exists ::env(MDET_FACING_EDGE)]} {
  set facing_edge $::env(MDET_FACING_EDGE)
  set facing_ports [expr {$facing_edge eq "east" ? $east : $west}]
  set facing {}
  foreach bus $::env(MDET_FACING_ORDER) {
    set keyed {}
    foreach port $facing_ports {
      set name [get_name $port]
      set base $name
      set index 0
      regexp {^(.*)\[([0-9]+)\]$} $name -> base index
      if {$base eq $bus || $base eq "${bus}_out"} {
        lappend keyed [list $index $name]
      }
    }
    if {[llength $keyed] == 0} {
      error "pins: no $facing_edge port of $bus"
    }
    foreach entry [lsort -integer -decreasing -index 0 $keyed] {
      lappend facing [lindex $entry 1]
    }
  }

  set tracks {}
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  foreach y [$track_grid getGridY] {
    if {$y >= $margin * $dbu && $y <= ($die_y1 - $margin) * $dbu} {
      lappend tracks $y
    }
  }
  set count [llength $facing]
  if {$count > [llength $tracks]} {
    error "pins: $count facing pins for [llength $tracks] M4 tracks"
  }
  set pin_x [expr {$facing_edge eq "east" ? $die_x1 : 0}]
  set step [expr {double([llength $tracks]) / $count}]
  for {set position 0} {$position < $count} {incr position} {
    set track [lindex $tracks end-[expr {int($position * $step)}]]
    place_pin -pin_name [lindex $facing $position] -layer M4 \
      -location [list $pin_x [expr {$track / double($dbu)}]] -pin_size $m4_pin \
      -force_to_die_boundary
  }
  set others {}
  foreach port $facing_ports {
    if {[get_name $port] ni $facing} {
      lappend others $port
    }
  }
  if {$facing_edge eq "east"} {
    set east $others
  } else {
    set west $others
  }
  set pitch [expr {([lindex $tracks end] - [lindex $tracks 0]) / double($dbu) / ([llength $tracks] - 1)}]
  puts [format "pins: %d facing pins on the %s edge, %.3f um apart on average" $count $facing_edge \
    [expr {$step * $pitch}]]
}

set span [format "%.3f-%.3f" $margin [expr {$die_y1 - $margin}]]
if {[llength $west] > 0} {
  set_io_pin_constraint -pin_names $west -region left:$span
}
if {[llength $east] > 0} {
  set_io_pin_constraint -pin_names $east -region right:$span
}

# An ordered east group keeps its ports north to south in the order that the top gives
# its own ports of the same names, so that the wires between them run straight.
if {[info exists ::env(MDET_EAST_ORDER)] && $::env(MDET_EAST_ORDER) ne ""} {
  set ordered {}
  foreach bus $::env(MDET_EAST_ORDER) {
    set keyed {}
    foreach port $east {
      set name [get_name $port]
      set base $name
      set index 0
      regexp {^(.*)\[([0-9]+)\]$} $name -> base index
      if {$base eq $bus} {
        lappend keyed [list $index $name]
      }
    }
    if {[llength $keyed] == 0} {
      error "pins: no east port of $bus"
    }
    foreach entry [lsort -integer -decreasing -index 0 $keyed] {
      lappend ordered [lindex $entry 1]
    }
  }
  # The pin placer lays an ordered group out counter-clockwise, which runs south to north
  # on the east edge, so the list goes in reversed.
  set_io_pin_constraint -group -order -pin_names [lreverse $ordered]
}
puts "pins: [llength $west] west, [llength $east] east, [expr {2 * $segments + 2}] north"
