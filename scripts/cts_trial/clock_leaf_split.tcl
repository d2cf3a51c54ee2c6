# leaf nets of the clock tree split by span (a trial, not part of the flow)
# Tried on mdet_engine in grt-14: its POST_CTS_TCL sourced this file and then
# flow/cts_repair.tcl, with MDET_LEAF_SPLIT_SPAN = 30, on a copy of the build folder. The
# copies of the leaf buffers hang on the tree's last level without rebalancing it, and that
# trial's global route lost 117 ps of setup and 186 ps of hold (runs/grt-12.rst).
# The tree builder stops dividing a clock net once a region holds at most 15 sinks, and
# the sink clustering that bounds a leaf's diameter is not applied to the small gated
# nets of the selection's stores. Their leaf buffers drove 10 to 15 registers over up to
# 40 x 27 um, which took 25 to 26 fF of wire on global routing and up to 150 ps of slew
# against the 60 ps clock slew limit (grt-12). Every leaf net whose sinks span more than
# MDET_LEAF_SPLIT_SPAN um in either direction is cut in two at the median of its longer
# side, and the far half gets a copy of the leaf buffer, driven from the same net and
# placed at that half's centre; the halves are cut again until each fits the span. A
# leaf net here is one driven by a buffer of the tree whose loads are all register clock
# pins or the tree's dummy loads.
set leaf_span [expr {round($::env(MDET_LEAF_SPLIT_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {![$master isSequential] && ![string match INV* $name]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

proc sinks_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc place_at_centre {inst sinks core} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set master [$inst getMaster]
  set x [expr {min(max($sum_x / [llength $sinks], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($sum_y / [llength $sinks], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# leaf nets to cut, found before any change
set work {}
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set sinks [leaf_sinks $net]
  if {[llength $sinks] == 0} {
    continue
  }
  incr leaves
  lassign [sinks_span $sinks] dx dy
  if {max($dx, $dy) > $leaf_span && [llength $sinks] >= 2} {
    lappend work [list $buffer $net $sinks]
  }
}

set over [llength $work]
set copies 0
while {[llength $work] > 0} {
  set work [lassign $work item]
  lassign $item buffer net sinks
  lassign [sinks_span $sinks] dx dy
  if {max($dx, $dy) <= $leaf_span || [llength $sinks] < 2} {
    continue
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]

  set input_net [[$buffer findITerm A] getNet]
  set index [incr copies]
  set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_leaf$index"]
  [$copy findITerm A] connect $input_net
  set far_net [odb::dbNet_create $block "[$net getName]_leaf$index"]
  $far_net setSigType CLOCK
  [$copy findITerm Y] connect $far_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  place_at_centre $buffer $near $core
  place_at_centre $copy $far $core
  lappend work [list $buffer $net $near] [list $copy $far_net $far]
}
global_connect
detailed_placement
puts [format "cts: %d of %d leaf nets over %.0f um cut, %d leaf buffer copies" \
  $over $leaves $::env(MDET_LEAF_SPLIT_SPAN) $copies]
