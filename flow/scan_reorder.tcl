# scan chains in clock order
# The chains are stitched in placement order before the tree exists, so 16,431 of the
# 26,300 shift links ran between flops of different clock-gate branches (cts-7), whose
# arrivals differ by up to 45 ps at FF, and each such link needed hold buffers. Once the
# tree is built, each chain keeps its flops, its head and its tail, and its inner flops
# are put in order by clock branch, then by leaf net, then by height, so that nearly every
# shift link joins two flops of one leaf. Lengths and inversions do not change, so the
# chain report of the stitch stays true. Each link leaves its flop as scan_link_net
# (scan_fanout.tcl) gives it, so that no flop output passes the fanout limit. Sourced by
# cts_repair.tcl before any repair.
source [file join [file dirname [info script]] scan_fanout.tcl]

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The flop or port that drives a net, through buffers.
proc scan_source {net} {
  for {set hop 0} {$hop < 8} {incr hop} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list port [$port getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      return [list flop $inst]
    }
    if {![scan_is_buffer $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# The cell that a clock net descends from, through buffers: a clock gate or a port.
proc scan_branch {net} {
  for {set hop 0} {$hop < 60} {incr hop} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return deep
}

proc scan_y {inst} {
  return [lindex [$inst getLocation] 1]
}

set block [ord::get_db_block]

# the chains as stitched
set heads [dict create]
set next_of [dict create]
set link_of [dict create]
set old_si_nets {}
foreach inst [$block getInsts] {
  if {![scan_is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no scan input"
  }
  lappend old_si_nets [$net getName]
  set source [scan_source $net]
  switch -- [lindex $source 0] {
    port {
      if {![regexp {^scan_in\[([0-9]+)\]$} [lindex $source 1] -> chain]} {
        error "scan: [$inst getName] takes its scan input from port [lindex $source 1]"
      }
      dict set heads $chain $inst
    }
    flop {
      set previous [[lindex $source 1] getName]
      if {[dict exists $next_of $previous]} {
        error "scan: $previous feeds two scan inputs"
      }
      dict set next_of $previous $inst
      dict set link_of $previous $net
    }
    default {
      error "scan: no flop or port found ahead of [$inst getName]/SI"
    }
  }
}
set chain_count [llength [get_ports {scan_in[*]}]]
if {[dict size $heads] != $chain_count} {
  error "scan: expected $chain_count chain heads, found [dict size $heads]"
}

set links_before 0
set links_after 0
set moved_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [list [dict get $heads $chain]]
  while {[dict exists $next_of [[lindex $flops end] getName]]} {
    lappend flops [dict get $next_of [[lindex $flops end] getName]]
    if {[llength $flops] > 10000} {
      error "scan: chain $chain does not end"
    }
  }
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set inner [lrange $flops 1 end-1]

  # inner flops by branch, then leaf, then height, each branch run in the other direction
  set branches [dict create]
  foreach flop $inner {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend branches [scan_branch $leaf] [list [$leaf getName] [scan_y $flop] $flop]
  }
  set order {}
  set downward 1
  foreach branch [lsort [dict keys $branches]] {
    set members [dict get $branches $branch]
    set leaves [dict create]
    foreach member $members {
      dict lappend leaves [lindex $member 0] $member
    }
    set keyed {}
    dict for {leaf group} $leaves {
      set sum 0
      foreach member $group {
        incr sum [lindex $member 1]
      }
      lappend keyed [list [expr {$sum / [llength $group]}] $group]
    }
    set direction [expr {$downward ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 0 $keyed] {
      foreach member [lsort -integer $direction -index 1 [lindex $entry 1]] {
        lappend order [lindex $member 2]
      }
    }
    set downward [expr {!$downward}]
  }
  set new_flops [list $head {*}$order $tail]
  if {[llength $new_flops] != [llength $flops]} {
    error "scan: chain $chain lost flops in reordering"
  }

  # relink: each inner flop and the tail take the scan input from the flop before them
  for {set i 1} {$i < [llength $new_flops]} {incr i} {
    set previous [lindex $new_flops [expr {$i - 1}]]
    set flop [lindex $new_flops $i]
    if {[[$previous findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
      incr links_after
    }
    set before [lindex $flops [expr {[lsearch -exact $flops $flop] - 1}]]
    if {[[$before findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
      incr links_before
    }
    set earlier [expr {[dict exists $link_of [$previous getName]] ? [dict get $link_of [$previous getName]] : ""}]
    set link_net [scan_link_net $block $previous $earlier]
    set si [$flop findITerm SI]
    if {[$si getNet] ne $link_net} {
      $si disconnect
      $si connect $link_net
      incr moved_total
    }
  }
}

# buffers left without loads on the old links
set removed 0
set pending $old_si_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![scan_is_buffer $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}
puts "scan: $moved_total scan inputs relinked, shift links on one leaf net $links_before before and $links_after after, $removed buffers left without loads removed"
