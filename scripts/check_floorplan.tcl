set level $::env(CHECK_LEVEL)
set placed_odb $::env(CHECK_ODB)
set synth_odb $::env(CHECK_SYNTH_ODB)
set config_files $::env(CHECK_CONFIG)
set partition [expr {$level ne "mdet"}]

set slvt_ceiling 32.0
set chain_balance 1.0
set pin_ceiling 1200
if {$partition} {
  set start_tolerance 1.0
  set placed_ceiling 60.0
  set chain_count 15
} else {
  set placed_ceiling 70.0
  set top_layer M7
  set chain_count 16
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

# flow settings, later files over earlier ones
set settings {}
foreach config_file $config_files {
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
set required {MAX_ROUTING_LAYER MIN_ROUTING_LAYER}
# A partition routes on M2 to M5, or takes M6 as well where M5 cannot close, with its
# supply pins on its top layer.
if {$partition} {
  set top_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq "M6" ? "M6" : "M5"}]
}
if {$partition} {
  lappend required MDET_OUTLINE_HEIGHT MDET_OUTLINE_INSET MDET_OUTLINE_GRID MDET_OUTLINE_UTILIZATION
  set start_utilization [dict get $settings MDET_OUTLINE_UTILIZATION]
} else {
  lappend required MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MDET_PARTITION_GRID MDET_PARTITION_Y MDET_PARTITION_CHANNEL MDET_EAST_STRIP
}
foreach name $required {
  if {![dict exists $settings $name]} {
    error "$config_files set no $name"
  }
}

# synthesized area
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set synth_block [[$synth_db getChip] getBlock]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  # the top's rows hold its own cells, and neither the SRAMs nor the partitions
  if {!$partition && [$master isBlock]} {
    continue
  }
  # the outline holds the scan twins that the floorplan swaps in
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    set master [$synth_db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set synth_area [expr {$synth_area + [$master getWidth] * double([$master getHeight])}]
}
set synth_dbu [$synth_block getDbUnitsPerMicron]
set synth_area [expr {$synth_area / $synth_dbu / $synth_dbu}]
odb::dbDatabase_destroy $synth_db

read_db $placed_odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline and utilization
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set ratio [expr {$die_w / $die_h}]
if {$partition} {
  set height [dict get $settings MDET_OUTLINE_HEIGHT]
  set inset [dict get $settings MDET_OUTLINE_INSET]
  set grid [dict get $settings MDET_OUTLINE_GRID]
  set steps [expr {$die_w / $grid}]
  if {abs($die_h - $height) > 0.001 || abs($steps - round($steps)) > 1e-6 || [$die xMin] != 0 || [$die yMin] != 0} {
    fail "outline [format %.3f $die_w] x [format %.3f $die_h] um is not $height um tall on a $grid um grid from the origin"
  } else {
    pass "outline [format %.3f $die_w] x [format %.3f $die_h] um"
  }
  set insets [list [um [$core xMin]] [um [$core yMin]] [expr {$die_w - [um [$core xMax]]}] [expr {$die_h - [um [$core yMax]]}]]
  foreach value $insets {
    if {abs($value - $inset) > 0.001} {
      fail "core inset [format %.3f $value] um, expected $inset um on every side"
      break
    }
  }
} elseif {abs($ratio - 2.0) > 0.01} {
  fail "outline [format %.2f $die_w] x [format %.2f $die_h] um is not twice as wide as tall"
} else {
  pass "outline [format %.2f $die_w] x [format %.2f $die_h] um, ratio [format %.3f $ratio]"
}
# At the top the whole slice's starting utilization is the outline check's. Here the top
# is held to its own rows, which the SRAMs and partitions leave it. The rows under soft
# blockages count, since repair, tree and hold buffers are placed there, but the global
# placer's share of them is printed too.
if {$partition} {
  set start [expr {100.0 * $synth_area / $core_area}]
  if {abs($start - $start_utilization) > $start_tolerance} {
    fail "starting utilization [format %.1f $start]% is not within $start_tolerance points of $start_utilization%"
  } else {
    pass "starting utilization [format %.1f $start]%"
  }
} else {
  set row_area 0.0
  set free_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set free [expr {double([$box dx]) * [$box dy]}]
    set legal $free
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      set dx [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
      set dy [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - double($dx) * $dy}]
        if {![$blockage isSoft]} {
          set legal [expr {$legal - double($dx) * $dy}]
        }
      }
    }
    set row_area [expr {$row_area + $legal / $dbu / $dbu}]
    set free_area [expr {$free_area + $free / $dbu / $dbu}]
  }
  set core_area $row_area
  pass [format "top rows %.0f um2 (%.0f um2 open to the global placer), %.1f%% of them in synthesized cells" \
    $row_area $free_area [expr {100.0 * $synth_area / $row_area}]]
}
set placed_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$partition && [$master isBlock]} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set placed [expr {100.0 * $placed_area / $core_area}]
if {$placed > $placed_ceiling} {
  fail "placed utilization [format %.1f $placed]% is over $placed_ceiling%"
} else {
  pass "placed utilization [format %.1f $placed]%[expr {$partition ? "" : [format " (%.1f%% of the placer's share)" [expr {100.0 * $placed_area / $free_area}]]}]"
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_share > $slvt_ceiling} {
  fail "SLVT is [format %.1f $slvt_share]% of $cells cells, over $slvt_ceiling%"
} else {
  pass "SLVT is [format %.1f $slvt_share]% of $cells cells"
}

# pin shapes and edges
proc pin_of {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return {}
  }
  set box [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc side_of {box} {
  global die
  lassign $box layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  return inside
}

if {!$partition} {
  # macros
  # Every macro keeps its LEF pin edge vertical. The coefficient SRAMs face east from the
  # west corners, and the vector SRAMs face west from the north and south edges.
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  # Flush means closer to the core edge than one row, so that no row is left between.
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set faces {fakeram7_64x256 {MY R180} fakeram_256x64 {R0 MX}}
  set counts {}
  set partitions {}
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    dict incr counts $master
    if {$orient ni {R0 R180 MX MY}} {
      fail "$name ($master) is turned to $orient"
      continue
    }
    if {$master in {mdet_engine mdet_output}} {
      dict set partitions $master $inst
    } elseif {![dict exists $faces $master] || $orient ni [dict get $faces $master]} {
      fail "$name ($master) in $orient has its pins on the wrong side"
      continue
    }
    set north [expr {abs([$box yMax] - [$core yMax]) < $row_height}]
    set south [expr {abs([$box yMin] - [$core yMin]) < $row_height}]
    set west [expr {abs([$box xMin] - [$core xMin]) < $row_height}]
    if {$master eq "fakeram7_64x256" && !($west && ($north || $south))} {
      fail "$name is not in a west corner of the core"
    } elseif {$master eq "fakeram_256x64" && !($north || $south)} {
      fail "$name is not on the north or south edge of the core"
    } elseif {![dict exists $partitions $master]} {
      pass "$name ($master) in $orient"
    }
    set intruders 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] - $halo_x && [$other_box xMin] < [$box xMax] + $halo_x \
          && [$other_box yMax] > [$box yMin] - $halo_y && [$other_box yMin] < [$box yMax] + $halo_y} {
        incr intruders
      }
    }
    if {$intruders > 0} {
      fail "$intruders cells inside the halo of $name"
    }
  }
  if {[dict get $counts fakeram7_64x256] != 2 || [dict get $counts fakeram_256x64] != 2} {
    fail "expected two SRAMs of each kind, found $counts"
  }

  # partitions
  # Each partition stands unturned on the common grid at the height of the top's rows,
  # mdet_output a strip of rows short of the core's east edge and mdet_engine one channel
  # west of it.
  set grid_step [expr {round([dict get $settings MDET_PARTITION_GRID] * $dbu)}]
  set partition_y [expr {round([dict get $settings MDET_PARTITION_Y] * $dbu)}]
  set channel [expr {round([dict get $settings MDET_PARTITION_CHANNEL] * $dbu)}]
  set east_strip [expr {round([dict get $settings MDET_EAST_STRIP] * $dbu)}]
  foreach master {mdet_engine mdet_output} {
    if {![dict exists $partitions $master]} {
      fail "the top holds no $master"
      continue
    }
    set inst [dict get $partitions $master]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "$master is placed in [$inst getOrient], not R0"
    }
    if {[$box yMin] != $partition_y || [$box xMin] % $grid_step != 0} {
      fail "$master at ([um [$box xMin]], [um [$box yMin]]) is off the [um $grid_step] um grid or not at y = [um $partition_y] um"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "$master reaches outside the core"
    }
  }
  if {[dict size $partitions] == 2} {
    set engine_box [[dict get $partitions mdet_engine] getBBox]
    set output_box [[dict get $partitions mdet_output] getBBox]
    set east_gap [expr {[$core xMax] - [$output_box xMax]}]
    set gap [expr {[$output_box xMin] - [$engine_box xMax]}]
    if {$east_gap < $east_strip || $east_gap >= $east_strip + $grid_step} {
      fail "mdet_output ends [um $east_gap] um short of the core's east edge, not the strip of [um $east_strip] um"
    } elseif {$gap != $channel} {
      fail "the channel between mdet_engine and mdet_output is [um $gap] um, expected [um $channel] um"
    } else {
      pass "mdet_engine at x = [um [$engine_box xMin]] um, mdet_output at x = [um [$output_box xMin]] um, channel [um $gap] um"
    }
  }

  # hold buffer channels
  set soft 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft
    }
  }
  if {$soft < 4} {
    fail "$soft soft blockages, one for each SRAM pin side expected"
  } else {
    pass "$soft hold buffer channels"
  }

  # pins
  set groups {
    ch  {west {M4 M6} {ch_*}}
    pri {west {M4 M6} {pri_*}}
    vec {west {M4 M6} {vec_*}}
    llr {east {M4 M6} {llr_*}}
    top {north {M5 M7} {clk_core rst_core_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}}
  }
  set spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set group ""
    dict for {key rule} $groups {
      foreach pattern [lindex $rule 2] {
        if {[string match $pattern $name]} {
          set group $key
        }
      }
      if {$group ne ""} break
    }
    set box [pin_of $bterm]
    if {$group eq "" || $box eq {}} {
      fail "port $name is unplaced or belongs to no side"
      continue
    }
    lassign [dict get $groups $group] side layers
    if {[side_of $box] ne $side || [lindex $box 0] ni $layers} {
      fail "port $name is on the [side_of $box] edge on [lindex $box 0], expected $side on $layers"
      continue
    }
    set y [lindex $box 2]
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      dict set spans $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
      dict set spans $group [list $y $y]
    }
  }
  if {[lindex [dict get $spans ch] 0] > [lindex [dict get $spans pri] 1] \
      && [lindex [dict get $spans pri] 0] > [lindex [dict get $spans vec] 1]} {
    pass "west ports in order: channel load, priors, vectors"
  } else {
    fail "west ports are not in the order channel load, priors, vectors from the north"
  }

  # ports beside mdet_output
  # Every llr port lies on the track of the mdet_output pin that drives it, and the
  # scan_out port of each chain that ends in mdet_output lies straight north of its pin.
  if {[dict exists $partitions mdet_output]} {
    set output [dict get $partitions mdet_output]
    set aligned 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match llr_* $name]} {
        set axis y
      } elseif {[regexp {^scan_out\[([0-9]+)\]$} $name -> chain] && $chain < 15} {
        set axis x
      } else {
        continue
      }
      set iterm [$output findITerm $name]
      set box [pin_of $bterm]
      if {$iterm eq "NULL" || $box eq {}} {
        fail "port $name has no mdet_output pin or no shape"
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign $box layer x0 y0 x1 y1
      set offset [expr {$axis eq "y" ? ($y0 + $y1) / 2 - $pin_y : ($x0 + $x1) / 2 - $pin_x}]
      if {abs($offset) > 1} {
        fail "port $name is [format %.3f [um $offset]] um off the $axis of mdet_output/$name"
      } else {
        incr aligned
      }
    }
    pass "$aligned ports in line with their mdet_output pins"
  }
} else {
  # macros
  # The SRAMs stay in the top, so a partition holds none.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      fail "partition holds the macro [$inst getName]"
    }
  }

  # pins
  # Every signal input faces its driver on the west edge and every signal output its
  # reader on the east edge, on M2 or M4. The clock, scan_en and the scan segments sit on
  # the north edge, on M3 or M5.
  set north_names {clk_core scan_en scan_in* scan_out*}
  set signal_pins 0
  set sides {}
  set east_y {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    set expected [expr {[$bterm getIoType] eq "INPUT" ? "west" : "east"}]
    foreach pattern $north_names {
      if {[string match $pattern $name]} {
        set expected north
      }
    }
    set layers [expr {$expected eq "north" ? {M3 M5} : {M2 M4}}]
    set box [pin_of $bterm]
    if {$box eq {}} {
      fail "port $name is unplaced"
      continue
    }
    set side [side_of $box]
    dict incr sides $side
    if {$side ne $expected || [lindex $box 0] ni $layers} {
      fail "port $name is on the $side edge on [lindex $box 0], expected $expected on $layers"
    }
    if {$side eq "east"} {
      dict set east_y $name [lindex $box 2]
    }
  }
  if {$signal_pins > $pin_ceiling} {
    fail "$signal_pins signal pins, over $pin_ceiling"
  } else {
    pass "$signal_pins signal pins ([join [lmap {side count} $sides {format "%s %d" $side $count}] {, }])"
  }

  # east order
  # Ordered east ports run north to south in the order of the top's ports.
  if {[dict exists $settings MDET_EAST_ORDER]} {
    set previous ""
    set misplaced 0
    foreach bus [dict get $settings MDET_EAST_ORDER] {
      set bits {}
      dict for {name y} $east_y {
        set base $name
        set index 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> base index
        if {$base eq $bus} {
          lappend bits [list $index $y $name]
        }
      }
      if {[llength $bits] == 0} {
        fail "no east port of $bus"
        continue
      }
      foreach entry [lsort -integer -decreasing -index 0 $bits] {
        set y [lindex $entry 1]
        if {$previous ne "" && $y >= $previous} {
          incr misplaced
        }
        set previous $y
      }
    }
    if {$misplaced > 0} {
      fail "$misplaced east ports out of the order [dict get $settings MDET_EAST_ORDER] from the north"
    } else {
      pass "east ports in order: [dict get $settings MDET_EAST_ORDER]"
    }
  }
}

# routing layers and supply
if {[dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
} else {
  pass "signal routing [dict get $settings MIN_ROUTING_LAYER] to $top_layer"
}
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  if {[dict keys $layers] ne $top_layer} {
    fail "$name pins are on [dict keys $layers], expected $top_layer only"
  } else {
    pass "$name pins on $top_layer"
  }
}

# grid over the partitions
# The top keeps its straps off every layer that a partition routes on, and lands on the
# partition's supply pins from the layer above them.
if {!$partition} {
  foreach master [dict keys $partitions] {
    set inst [dict get $partitions $master]
    set box [$inst getBBox]
    set own_top [expr {$master eq "mdet_engine" ? "M6" : "M5"}]
    set own_level [[[$db getTech] findLayer $own_top] getRoutingLevel]
    foreach name {VDD VSS} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
        fail "$master/$name is not on the top's $name"
        continue
      }
      set landed 0
      set crossing {}
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire xMin] >= [$box xMax] || [$wire xMax] <= [$box xMin] \
              || [$wire yMin] >= [$box yMax] || [$wire yMax] <= [$box yMin]} {
            continue
          }
          if {[$wire isVia]} {
            set via [$wire getTechVia]
            if {$via eq "NULL"} {
              set via [$wire getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq $own_top} {
              incr landed
            }
          } elseif {[[$wire getTechLayer] getRoutingLevel] <= $own_level} {
            dict incr crossing [[$wire getTechLayer] getName]
          }
        }
      }
      if {[dict size $crossing] > 0} {
        fail "$name has straps over $master on its own layers: $crossing"
      } elseif {$landed == 0} {
        fail "$name has no via onto the $own_top supply pins of $master"
      } else {
        pass "$name lands on the $own_top supply pins of $master with $landed vias"
      }
    }
  }
}

# scan chains
# The port behind a net, through buffers, inverters and clock gates.
proc port_behind {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
# The scan input pin that a net reaches, directly or through buffers and hold buffers.
proc next_scan_inputs {net} {
  set found {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend found $load
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]} {
      lappend found $load
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[next_scan_inputs [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [reaches_port [[$inst findITerm Y] getNet] $name]} {
      return 1
    }
  }
  return 0
}

# A chain of the top passes one segment in each partition, whose length the partition's
# own scan report gives.
set segments {}
if {!$partition} {
  foreach entry $::env(CHECK_SEGMENTS) {
    lassign [split $entry =] master report
    if {![file exists $report]} {
      error "no scan report $report for $master"
    }
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*([0-9]+)\s+clk_core\s+([0-9]+)\s} $line -> chain length]} {
        dict set segments $master $chain $length
      }
    }
    close $handle
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set off_enable 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set clocks {}
  set length 0
  set tail ""
  set passed {}
  while {$net ne "NULL"} {
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      break
    }
    set inputs [next_scan_inputs $net]
    if {[llength $inputs] != 1} {
      fail "chain $chain breaks after $length flops: [llength $inputs] scan inputs follow"
      break
    }
    set flop [[lindex $inputs 0] getInst]
    set name [$flop getName]
    if {[[$flop getMaster] isBlock]} {
      set master [[$flop getMaster] getName]
      set pin [[[lindex $inputs 0] getMTerm] getName]
      if {$pin ne "scan_in\[$chain\]" || ![dict exists $segments $master $chain]} {
        fail "chain $chain enters $master at $pin, which has no segment of chain $chain"
        break
      }
      lappend passed $master
      incr length [dict get $segments $master $chain]
      set tail ""
      set net [[$flop findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain passes $name twice or through a flop that is not a scan flop"
      break
    }
    dict set scan_flops $name 1
    if {[port_behind [[$flop findITerm SE] getNet]] ne "scan_en"} {
      incr off_enable
    }
    dict set clocks [port_behind [[$flop findITerm CLK] getNet]] 1
    incr length
    set tail $flop
    set net [[$flop findITerm QN] getNet]
  }
  set expected [expr {$chain == 15 ? "pclk" : "clk_core"}]
  if {[dict keys $clocks] ne $expected} {
    fail "chain $chain has flops on [dict keys $clocks], expected $expected only"
  }
  set expected_passes [expr {$partition || $chain == 15 ? {} : {mdet_engine mdet_output}}]
  if {$passed ne $expected_passes} {
    fail "chain $chain passes the partitions {$passed}, expected {$expected_passes}"
  }
  if {$tail ne ""} {
    # A synchronizer is an mdet_sync wrapper, whose first stage feeds its second alone,
    # directly or through one inverter or buffer. Long pipelines of flops that each feed the
    # next alone may end a chain.
    set tail_path [split [$tail getName] /]
    set net [[$tail findITerm QN] getNet]
    set successor ""
    for {set hop 0} {$hop < 2 && $successor eq ""} {incr hop} {
      # The chain's own way out, an SI or the buffers to its scan_out port, is no successor.
      set others {}
      foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI"
            || ([regexp {^(BUF|HB)} [[$inst getMaster] getName]]
                && [reaches_port [[$inst findITerm Y] getNet] "scan_out\[$chain\]"])} {
          continue
        }
        lappend others $load
      }
      if {[llength $others] != 1} {
        break
      }
      set inst [[lindex $others 0] getInst]
      if {[[[lindex $others 0] getMTerm] getName] eq "D"} {
        set successor $inst
      } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
      } else {
        break
      }
    }
    if {$successor ne "" && [regexp {^stage1(\[[0-9]+\])?\$} [lindex $tail_path end]]} {
      set next_path [split [$successor getName] /]
      if {[lrange $next_path 0 end-1] eq [lrange $tail_path 0 end-1]
          && [regexp {^stage2(\[[0-9]+\])?\$} [lindex $next_path end]]} {
        fail "chain $chain ends on [$tail getName], the first stage of a synchronizer"
      }
    }
  }
  lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}
set core_lengths [lrange $lengths 0 14]
set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 15.0}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]) / $mean}]
if {$spread > $chain_balance} {
  fail "chains 0 to 14 differ by [format %.2f $spread]% of their mean length [format %.1f $mean]"
} else {
  pass "chains 0 to 14 of [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops[expr {$partition ? "" : ", chain 15 of [lindex $lengths 15]"}]"
}
if {$off_enable > 0} {
  fail "$off_enable scan flops have their scan enable off scan_en"
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fail "clock gate [$inst getName] has its test enable off scan_en"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
