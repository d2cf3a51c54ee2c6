# procedures of the load splits on global-route parasitics (flow/grt_slew_split.tcl) and
# on the routed database (flow/eco_split.tcl)

# a pin's place: the centre of its shapes, or of its cell where it has none
proc split_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc split_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [split_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sx / double($count))}] [expr {round($sy / double($count))}]]
}

# the loads of a net other than its driver
proc split_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the half of the loads, cut along their longer side, whose centre lies farther from the
# driver; a single load is taken whole
proc split_far_half {loads driver} {
  if {[llength $loads] == 1} {
    return $loads
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [split_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [split_xy $iterm] $axis] $iterm]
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
  lassign [split_xy $driver] dx dy
  lassign [split_centre $low] lx ly
  lassign [split_centre $high] hx hy
  return [expr {hypot($lx - $dx, $ly - $dy) > hypot($hx - $dx, $hy - $dy) ? $low : $high}]
}

# Moves the loads to a new net, driven by a new cell centred on (x, y): on a data net a
# buffer of the given master fed by the net, on a clock net a copy of the driving buffer
# fed by that buffer's own input, so that the loads keep their depth in the tree. The new
# cell and net take the driver's and the net's names with _split and the first free number.
proc split_insert {net moved master is_clock x y} {
  set block [ord::get_db_block]
  set inst [[$net getFirstOutput] getInst]
  set index 0
  while {[$block findInst "[$inst getName]_split$index"] ne "NULL"
         || [$block findNet "[$net getName]_split$index"] ne "NULL"} {
    incr index
  }
  set new_net [odb::dbNet_create $block "[$net getName]_split$index"]
  $new_net setSigType [$net getSigType]
  set copy [odb::dbInst_create $block $master "[$inst getName]_split$index"]
  if {$is_clock} {
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
  } else {
    [$copy findITerm A] connect $net
  }
  [$copy findITerm Y] connect $new_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $copy setPlacementStatus PLACED
  return $copy
}
