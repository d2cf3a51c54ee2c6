# clock gates cloned by region
# A clock gate of the RTL drives every register of its enable, wherever placement put
# them. The selection's store entries are sliced bit by bit across the datapath, so each
# entry gate's registers span the partition's full height, and 64 such trees overlapped
# in the same columns (grt-6). Before the tree is built, every gate whose registers
# spread over more than MDET_GATE_SPLIT_SPAN um in either direction gets one copy for
# each occupied square of that size: each copy takes the gate's own clock, enable and
# test-enable nets, drives only the registers of its square, and sits at their centre.
# The copies are logically the gate itself, so every register keeps its enable.
set split_span [expr {$::env(MDET_GATE_SPLIT_SPAN) * 1.0}]
set split_min  $::env(MDET_GATE_SPLIT_MIN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set span [expr {round($split_span * $units)}]
set core [$block getCoreArea]

set gates 0
set split 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  incr gates
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]: clock gate without an output net"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  if {[llength [$net getBTerms]] > 0} {
    error "[$inst getName]: gated clock [$net getName] reaches a port"
  }
  if {[llength $sinks] == 0} {
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  if {[tcl::mathfunc::max {*}$xs] - $x_min <= $span && [tcl::mathfunc::max {*}$ys] - $y_min <= $span} {
    continue
  }

  # squares of the span, counted from the lower left sink
  array unset squares
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend squares([expr {($x - $x_min) / $span}],[expr {($y - $y_min) / $span}]) $sink
  }
  # A square with fewer than MDET_GATE_SPLIT_MIN registers joins the nearest larger one.
  set keys [lsort [array names squares]]
  set large {}
  foreach key $keys {
    if {[llength $squares($key)] >= $split_min} {
      lappend large $key
    }
  }
  if {[llength $large] < 2} {
    continue
  }
  foreach key $keys {
    if {$key in $large} {
      continue
    }
    lassign [split $key ,] kx ky
    set best ""
    set best_distance 1e9
    foreach other $large {
      lassign [split $other ,] ox oy
      set distance [expr {abs($ox - $kx) + abs($oy - $ky)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    lappend squares($best) {*}$squares($key)
    unset squares($key)
  }

  # The gate itself keeps the first square; each other square gets a copy.
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set index 0
  foreach key $large {
    set group $squares($key)
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "[$inst getName]_region$index"]
      foreach {pin input_net} $inputs {
        if {$input_net ne "NULL"} {
          [$gate findITerm $pin] connect $input_net
        }
      }
      set region_net [odb::dbNet_create $block "[$net getName]_region$index"]
      $region_net setSigType CLOCK
      [$gate findITerm GCLK] connect $region_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $region_net
      }
      incr copies
    }
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    incr index
  }
  incr split
}
global_connect
# The copies and the moved gates are placed at their registers' centre and legalized here,
# before the tree is built from them.
detailed_placement
puts [format "cts: %d of %d clock gates split by %.0f um squares into %d copies" \
  $split $gates $split_span $copies]
