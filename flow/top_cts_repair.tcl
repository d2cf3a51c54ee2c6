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

# long partition clock wires
# The driver stands at the tree net's own driver, which can be far from the pin: in
# top-grt-2 mdet_output's driver stood at the root, 103 um from its pin, which the wire
# reached at 230.7 ps of slew against the 60 ps clock limit. Repeaters cut such a wire
# into pieces of at most MDET_CLOCK_SPAN um, along the path's horizontal leg first. Each
# repeater delays its partition, so the earlier partition then gets buffers in front of
# its driver, one at a time, while one more brings the two nearer each other.
proc partition_offsets {delays} {
  set mean [mean_clock_arrival clk_core slow]
  set offsets {}
  dict for {name delay} $delays {
    dict set offsets $name [expr {[clock_arrival $name/clk_core] + $delay - $mean}]
  }
  return $offsets
}

# A buffer and the net that it drives; the net's name differs from the buffer's, since
# Verilog allows no net and instance of one name in a module (top-route-2's netlist
# failed to compile in Verilator and Icarus).
proc clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

set span [expr {$::env(MDET_CLOCK_SPAN) * $dbu}]
foreach name $::mdet_partition_clocks {
  set driver [$block findInst "${name}_clock_driver"]
  set pin [[$block findInst $name] findITerm clk_core]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getLocation] x y
  set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set count [expr {int(ceil($length / double($span))) - 1}]
  set tail [$pin getNet]
  $pin disconnect
  for {set index 1} {$index <= $count} {incr index} {
    # the point at this fraction of the path, horizontal leg first
    set along [expr {$length * $index / double($count + 1)}]
    set leg [expr {abs($pin_x - $x)}]
    if {$along <= $leg} {
      set point_x [expr {$x + ($pin_x > $x ? 1 : -1) * $along}]
      set point_y $y
    } else {
      set point_x $pin_x
      set point_y [expr {$y + ($pin_y > $y ? 1 : -1) * ($along - $leg)}]
    }
    lassign [clock_buffer $block $buffer_master "${name}_clock_repeater_$index" $point_x $point_y] repeater net
    [$repeater findITerm A] connect $tail
    set tail $net
  }
  $pin connect $tail
  global_connect
  puts [format "cts: %s clock pin %.1f um from its driver, %d repeaters" $name [expr {$length / double($dbu)}] $count]
}
estimate_parasitics -placement
set offsets [partition_offsets $delays]
puts "cts: after the repeaters, partitions [dict map {name offset} $offsets {format %+.1f $offset}] ps from the top's mean"
set added 0
while {[dict size $offsets] > 1} {
  set early ""
  dict for {name offset} $offsets {
    if {$early eq "" || $offset < [dict get $offsets $early]} {
      set early $name
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}[dict values $offsets]] - [tcl::mathfunc::min {*}[dict values $offsets]]}]
  set driver [$block findInst "${early}_clock_driver"]
  set input [$driver findITerm A]
  set tree_net [$input getNet]
  lassign [$driver getLocation] x y
  lassign [clock_buffer $block $buffer_master "${early}_clock_delay_$added" $x $y] delay net
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $tree_net
  global_connect
  estimate_parasitics -placement
  set moved [partition_offsets $delays]
  set new_spread [expr {[tcl::mathfunc::max {*}[dict values $moved]] - [tcl::mathfunc::min {*}[dict values $moved]]}]
  if {$new_spread >= $spread} {
    # one more buffer would not bring them nearer: take it out again
    $input disconnect
    [$delay findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $tree_net
    estimate_parasitics -placement
    break
  }
  set offsets $moved
  dict set drivers [$delay getName] 1
  incr added
  puts "cts: delay buffer $added ahead of $early, partitions [dict map {name offset} $offsets {format %+.1f $offset}] ps from the top's mean"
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
  set hold_net [odb::dbNet_create $block clock_hold_${held}_net]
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

# the core reset's last synchronizer stage, clocked early
# mdet_output takes reset_core_n 300 ps after its registers' clock (its SDC and its
# sign-off port entry), since the pin drives its LLR unit's clock-gate enables. The last
# stage of the top's synchronizer stands in the top's region, and its wire crosses
# mdet_engine to mdet_output's west edge: on the balanced tree it launched at 625.1 ps and
# reached the pin 128.3 ps late at SS (top-grt-5). The stage therefore gets a buffer of
# its own on the net of its leaf's chain of tree buffers that brings its clock nearest
# MDET_RESET_EARLY ps before the top's mean. Its other loads, the top's own reset and
# mdet_engine's registered pin, then see the reset earlier in the same cycle, and hold
# repair below covers the nearest of them.
if {[env_var_exists_and_non_empty MDET_RESET_REGISTER]} {
  # the register under its RTL name, which synthesis extends by the flop's kind
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq $::env(MDET_RESET_REGISTER) || [string match "$::env(MDET_RESET_REGISTER)\$_*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cts: [llength $found] registers named $::env(MDET_RESET_REGISTER)"
  }
  set register [lindex $found 0]
  set clock_pin [$register findITerm CLK]
  set leaf [$clock_pin getNet]
  set register_pin "[$register getName]/CLK"
  set mean [mean_clock_arrival clk_core slow]
  set target [expr {$mean - $::env(MDET_RESET_EARLY)}]
  set before [clock_arrival $register_pin]
  # the nets above the leaf, nearest first, up to the root of the top's tree
  set chain {}
  set net $leaf
  while {1} {
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![string match *BUF* [[[$source getInst] getMaster] getName]]} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
    lappend chain $net
  }
  lassign [$register getLocation] x y
  lassign [clock_buffer $block $buffer_master "[string map {/ _ $ _} [$register getName]]_clock" $x $y] \
    driver driver_net
  $clock_pin disconnect
  $clock_pin connect $driver_net
  set best ""
  foreach net $chain {
    [$driver findITerm A] connect $net
    global_connect
    estimate_parasitics -placement
    set arrival [clock_arrival $register_pin]
    puts [format "cts: %s on %s: %.1f ps, %+.1f ps from the target" $register_pin [$net getName] \
      $arrival [expr {$arrival - $target}]]
    [$driver findITerm A] disconnect
    if {$best ne "" && abs($arrival - $target) >= abs([lindex $best 1] - $target)} {
      break
    }
    set best [list $net $arrival]
  }
  if {$best eq ""} {
    error "cts: no tree net above the leaf of $register_pin"
  }
  lassign $best net arrival
  [$driver findITerm A] connect $net
  global_connect
  estimate_parasitics -placement
  puts [format "cts: %s hangs on %s at %.1f ps, %.1f ps before the top's mean of %.1f ps (%.1f ps on its leaf)" \
    $register_pin [$net getName] $arrival [expr {$mean - $arrival}] $mean $before]
}

# sram clocks
# An SRAM's clock pin takes 25 fF. Hung on a register leaf net, as the shared tree step
# below does, it slowed that leaf past the clock slew limit (top-grt-2: 60.4 to 85.9 ps
# at three SRAM pins and eleven registers on their leaf nets). Each SRAM gets a buffer of
# its own beside its pin, fed by the net that feeds the leaf buffer of its nearest
# register, so that it is clocked one buffer after that net, as the leaf is; the shared
# step then finds no SRAM clock left to hang.
set tree [tree_nets $block]
foreach name $::mdet_sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best_net NULL
  set best_distance 1e18
  foreach entry $tree {
    set net [lindex $entry 1]
    foreach sink [$net getITerms] {
      set register [$sink getInst]
      if {[[$sink getMTerm] getName] eq "CLK" && [string match SDFH* [[$register getMaster] getName]]} {
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best_net $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best_net eq "NULL"} {
    error "$name: no register on the ungated tree found for the SRAM clock"
  }
  set feed [[[$best_net getFirstOutput] getInst] findITerm A]
  set feed_net [$feed getNet]
  lassign [clock_buffer $block $buffer_master "[string map {/ _} $name]_clock" $pin_x $pin_y] buffer net
  [$buffer findITerm A] connect $feed_net
  $pin connect $net
  global_connect
  puts [format "cts: %s clock on its own buffer from %s, the feed of its nearest register's leaf %.1f um away" \
    $name [$feed_net getName] [expr {$best_distance / double($dbu)}]]
}
set ::mdet_sram_clocks {}
estimate_parasitics -placement

source [file join [file dirname [info script]] cts_repair.tcl]
