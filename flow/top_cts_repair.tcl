set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The insertion delay that a partition's slow Liberty gives its clock pin, in ps.
proc insertion_delay {master} {
  foreach file $::env(ADDITIONAL_LIBS) {
    if {[file tail $file] ne "${master}_SS.lib"} {
      continue
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
        $text -> delay]} {
      error "$file gives clk_core no max_clock_tree_path"
    }
    return $delay
  }
  error "no slow Liberty of $master in ADDITIONAL_LIBS"
}

# The latest rising clock arrival at a pin, in ps.
proc clock_arrival {pin} {
  sta::worst_slack -max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no clock arrives at $pin"
  }
  return $latest
}

# The nets of the ungated tree, each with its depth below the port.
proc tree_nets {block} {
  set found {}
  set level [list [$block findNet clk_core]]
  set depth 0
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      lappend found [list $depth $net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set level $next
    incr depth
  }
  return $found
}

# partition clock pins
# The tree builder ignores latencies set on pins, so each partition pin gets a buffer of
# its own, driven from the tree net at whatever depth brings the partition's registers
# nearest the top's mean arrival. One net a depth is tried, the one whose driver lies
# nearest the pin, and the buffer stands beside that driver so that it drives the long
# wire itself.
set ::clock_tree_built 1
source $::env(MDET_SDC)
estimate_parasitics -placement
set mean [mean_clock_arrival clk_core slow]
set tree [tree_nets $block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set offsets {}
set delays {}
set drivers {}
foreach name $::mdet_partition_clocks {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set pin [$inst findITerm clk_core]
  set delay [insertion_delay $master]
  lassign [$pin getAvgXY] found pin_x pin_y

  set driver [odb::dbInst_create $block $buffer_master "${name}_clock_driver"]
  $driver setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block "${name}_clock"]
  $pin_net setSigType CLOCK
  $pin connect $pin_net
  [$driver findITerm Y] connect $pin_net
  global_connect

  set nearest {}
  foreach entry $tree {
    lassign $entry depth net
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set x [$box xMin]
      set y [expr {[[$block getCoreArea] yMax] - round(0.54 * $dbu)}]
    } else {
      lassign [[$source getInst] getLocation] x y
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![dict exists $nearest $depth] || $distance < [lindex [dict get $nearest $depth] 1]} {
      dict set nearest $depth [list $net $distance $x $y]
    }
  }

  set best ""
  dict for {depth entry} $nearest {
    lassign $entry net distance x y
    $driver setLocation $x $y
    [$driver findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [clock_arrival $name/clk_core]
    set offset [expr {$arrival + $delay - $mean}]
    puts [format "cts: %s on %s (depth %d): pin %.1f ps, registers %+.1f ps from the top's mean" \
      $name [$net getName] $depth $arrival $offset]
    [$driver findITerm A] disconnect
    if {$best ne "" && abs($offset) >= abs([lindex $best 1])} {
      break
    }
    set best [list $net $offset $depth $x $y]
  }
  lassign $best net offset depth x y
  $driver setLocation $x $y
  [$driver findITerm A] connect $net
  dict set offsets $name $offset
  dict set delays $name $delay
  dict set drivers [$driver getName] 1
  puts [format "cts: %s hangs on %s (depth %d), its registers %+.1f ps from the top's mean of %.1f ps (insertion %.1f ps)" \
    $name [$net getName] $depth $offset $mean $delay]
}

# top's own tree held back
# Where a partition's own tree is longer than the top's, even the root leaves its
# registers late. The top's tree then gets buffers at its root, one at a time. Each
# buffer moves the partitions by about the same step, so the loop stops when one more
# step would not bring the worst partition nearer the top's mean.
proc worst_offset {offsets} {
  set worst 0.0
  dict for {name offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
set root [$block findNet clk_core]
set root_x [[[lindex [$root getBTerms] 0] getBBox] xMin]
set root_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 0.54}]
set held 0
set step {}
while {[dict size $offsets] > 0 && [tcl::mathfunc::max {*}[dict values $offsets]] > 0} {
  if {[dict size $step] > 0} {
    set predicted [dict map {name offset} $offsets {expr {$offset - [dict get $step $name]}}]
    if {[worst_offset $predicted] >= [worst_offset $offsets]} {
      break
    }
  }
  set hold [odb::dbInst_create $block $buffer_master clock_hold_$held]
  $hold setLocation $root_x [expr {round($root_y * $dbu)}]
  $hold setPlacementStatus PLACED
  set hold_net [odb::dbNet_create $block clock_hold_$held]
  $hold_net setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $drivers [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $hold_net
    }
  }
  [$hold findITerm A] connect $root
  [$hold findITerm Y] connect $hold_net
  global_connect
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk_core slow]
  set moved {}
  dict for {name offset} $offsets {
    dict set moved $name [expr {[clock_arrival $name/clk_core] + [dict get $delays $name] - $mean}]
  }
  set step [dict map {name offset} $offsets {expr {$offset - [dict get $moved $name]}}]
  set offsets $moved
  incr held
  puts "cts: $held buffers at the root of the top's tree, mean [format %.1f $mean] ps, partitions [dict map {name offset} $offsets {format %+.1f $offset}] ps"
}
puts "cts: partition registers at most [format %.1f [worst_offset $offsets]] ps from the top's mean, $held buffers hold the top's tree back"
estimate_parasitics -placement

source [file join [file dirname [info script]] cts_repair.tcl]
