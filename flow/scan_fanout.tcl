# flop fanout on the scan links
# The specification's routed-design targets allow a flop output at most 24 sinks, and a
# chain's link to the next scan input is one of them. A flop whose output already has 24
# other sinks takes its link from a tap buffer on that output, which also takes over the
# output's loads nearest to the flop until the output keeps within the limit. The stitch
# (scan_stitch.tcl) and the clock-order reordering (scan_reorder.tcl) both take each link
# from scan_link_net, so neither puts a flop over the limit. A flop with room for its link
# drives it directly, as before.
set ::scan_max_sinks 24
set ::scan_tap_master BUFx2_ASAP7_75t_L

proc scan_is_scan_input {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SI"
                && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

# sinks of a net other than scan inputs: input pins and output ports
proc scan_other_sinks {net} {
  set sinks 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr sinks
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![scan_is_scan_input $iterm]} {
      incr sinks
    }
  }
  return $sinks
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer on the flop's output net. The loads nearest to the flop move behind it until
# the output net, the buffer included, has no more than the limit; the buffer's own net
# takes the link. The buffer is kept from removal by later timing repair, which would put
# its loads back on the flop.
proc scan_tap_buffer {block flop qn} {
  set master [[ord::get_db] findMaster $::scan_tap_master]
  if {$master eq "NULL"} {
    error "scan: no $::scan_tap_master for a tap buffer"
  }
  set index 0
  while {[$block findInst "scan_tap_$index"] ne "NULL" || [$block findNet "scan_tap_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "scan_tap_$index"]
  set tap [odb::dbNet_create $block "scan_tap_$index"]
  lassign [scan_centre $flop] fx fy
  $buffer setLocation [expr {max(0, $fx - [$master getWidth] / 2)}] [lindex [$flop getLocation] 1]
  $buffer setPlacementStatus PLACED

  set loads {}
  foreach iterm [$qn getITerms] {
    if {[$iterm isInputSignal] && ![scan_is_scan_input $iterm]} {
      lassign [scan_centre [$iterm getInst]] x y
      lappend loads [list [expr {abs($x - $fx) + abs($y - $fy)}] $iterm]
    }
  }
  [$buffer findITerm A] connect $qn
  [$buffer findITerm Y] connect $tap
  set moved 0
  foreach entry [lsort -integer -index 0 $loads] {
    if {[scan_other_sinks $qn] <= $::scan_max_sinks} {
      break
    }
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $tap
    incr moved
  }
  if {[scan_other_sinks $qn] > $::scan_max_sinks || $moved + 1 > $::scan_max_sinks} {
    error "scan: [$flop getName] and its tap buffer cannot both keep within $::scan_max_sinks sinks"
  }
  global_connect
  $buffer setDoNotTouch 1
  puts "scan: [$flop getName] drives [expr {[scan_other_sinks $qn] - 1}] loads and takes its\
    scan link from scan_tap_$index, which takes $moved of its loads"
  return $tap
}

# The net that a flop's scan link leaves on: the flop's output net while the link keeps it
# within the limit, else the net of its earlier link when that has room, else a new tap
# buffer's net.
proc scan_link_net {block flop {earlier ""}} {
  set qn [[$flop findITerm QN] getNet]
  if {$qn eq "NULL"} {
    error "scan: [$flop getName] has no output net"
  }
  if {[scan_other_sinks $qn] < $::scan_max_sinks} {
    return $qn
  }
  if {$earlier ne "" && $earlier ne "NULL" && $earlier ne $qn
      && [scan_other_sinks $earlier] < $::scan_max_sinks} {
    return $earlier
  }
  return [scan_tap_buffer $block $flop $qn]
}
