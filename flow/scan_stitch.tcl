source [file join [file dirname [info script]] scan_fanout.tcl]
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {net} {
  global clock_port_of
  set start $net
  for {set depth 0} {$depth < 16} {incr depth} {
    set key [$net getName]
    if {[info exists clock_port_of($key)]} {
      return $clock_port_of($key)
    }
    foreach bterm [$net getBTerms] {
      set clock_port_of([$start getName]) [$bterm getName]
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  set clock_port_of([$start getName]) ""
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop that a flop's output reaches alone, directly or through one inverter or buffer.
proc sole_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set hop 0} {$hop < 2} {incr hop} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $inst : ""}]
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Units are runs of flops in which each feeds the next alone, as synchronizer stages do.
# A chain may end only at the end of a unit of up to four, so that it never ends on a
# synchronizer's first stage.
proc units_of {flops} {
  set members {}
  foreach flop $flops {
    dict set members [$flop getName] $flop
  }
  set has_predecessor {}
  set next {}
  foreach flop $flops {
    set successor [sole_successor $flop]
    if {$successor ne "" && [dict exists $members [$successor getName]]} {
      dict set next [$flop getName] $successor
      dict set has_predecessor [$successor getName] 1
    }
  }
  set units {}
  foreach flop $flops {
    if {[dict exists $has_predecessor [$flop getName]]} {
      continue
    }
    set unit [list $flop]
    set name [$flop getName]
    while {[dict exists $next $name]} {
      set flop [dict get $next $name]
      set name [$flop getName]
      lappend unit $flop
    }
    lappend units $unit
  }
  return $units
}

# A chain runs south along the western half of its slice and back north along the
# eastern half, so that its head and tail both lie near the north edge.
proc route_chain {units} {
  set xs {}
  foreach unit $units {
    lappend xs [lindex [centre [lindex $unit 0]] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    if {$x < $middle} {
      lappend west [list $y $unit]
    } else {
      lappend east [list $y $unit]
    }
  }
  set order {}
  foreach entry [lsort -integer -decreasing -index 0 $west] {
    lappend order {*}[lindex $entry 1]
  }
  foreach entry [lsort -integer -increasing -index 0 $east] {
    lappend order {*}[lindex $entry 1]
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Synthesis ties scan_out low, directly or through a buffer. The tail takes over the
# first input of that path, and the tie cell goes when nothing else uses it.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set target $bterm
  set tied [$bterm getNet]
  while {$tied ne "NULL"} {
    set driver [driver_of $tied]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set target [[$driver getInst] findITerm A]
    set tied [$target getNet]
  }
  if {$tied ne "NULL"} {
    $target disconnect
    set rest [$tied getITerms]
    if {[llength $rest] == 1 && [llength [$tied getBTerms]] == 0 \
        && [[[[lindex $rest 0] getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      odb::dbInst_destroy [[lindex $rest 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
  $target connect $net
}

# scan flops by clock
set core_flops {}
set apb_flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set port [expr {$clock eq "NULL" ? "" : [clock_port $clock]}]
  switch -- $port {
    clk_core { lappend core_flops $inst }
    pclk { lappend apb_flops $inst }
    default { lappend unclocked [$inst getName] }
  }
}
if {[llength $unclocked] > 0} {
  error "scan flops with no clock port: [lrange $unclocked 0 9]"
}

# chains 0 to 14
# Slices hold equal numbers of flops, taken west to east, and end only between units. A
# partition holds one segment of each of these chains, and only the top has chain 15.
set core_chains [expr {[llength [get_ports {scan_in[*]}]] - ([llength $apb_flops] > 0)}]
if {$core_chains != 15} {
  error "scan: expected 15 clk_core chains, found [llength [get_ports {scan_in[*]}]] scan_in ports"
}
set core_units {}
foreach unit [units_of $core_flops] {
  if {[llength $unit] > 4} {
    foreach flop $unit {
      lappend core_units [list $flop]
    }
  } else {
    lappend core_units $unit
  }
}
set keyed {}
foreach unit $core_units {
  lassign [centre [lindex $unit 0]] x y
  lappend keyed [list $x $y $unit]
}
set keyed [lsort -integer -index 0 $keyed]

set chains {}
set target [expr {[llength $core_flops] / double($core_chains)}]
set slice {}
set placed 0
foreach entry $keyed {
  set unit [lindex $entry 2]
  lappend slice $unit
  incr placed [llength $unit]
  if {[llength $chains] < $core_chains - 1 && $placed >= round($target * ([llength $chains] + 1))} {
    lappend chains [list clk_core [route_chain $slice]]
    set slice {}
  }
}
lappend chains [list clk_core [route_chain $slice]]

# chain 15
if {[llength $apb_flops] > 0} {
  lappend chains [list pclk [route_chain [units_of $apb_flops]]]
}

# stitching
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %11s  %s" chain clock length inversions "head ... tail"]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    if {[[$flop findITerm QN] getNet] eq "NULL"} {
      [$flop findITerm QN] connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [scan_link_net $block $flop]
  }
  drive_port $block "scan_out\[$index\]" $previous
  puts $report [format "%-6d %-9s %7d %11d  %s ... %s" $index $clock [llength $flops] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report
puts "scan: [llength $core_flops] clk_core flops in chains 0 to 14, [llength $apb_flops] pclk flops in chain 15 ([llength $chains] chains)"
