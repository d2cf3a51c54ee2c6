set check_name scan_chains
source [file join [file dirname [info script]] .. layout levels.tcl]
set blocks [level_blocks SIM_ODBS]
set top [lindex [dict keys $blocks] 0]
set partitions [lrange [dict keys $blocks] 1 end]

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# scan inputs, partition scan pins and ports that a net reaches through repeaters, with the
# inversions on the way
proc scan_loads {net inversions depth} {
  global partitions
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst $inversions]
    } elseif {$master in $partitions && [regexp {^scan_in\[(\d+)\]$} $pin -> segment]} {
      lappend found [list partition $inst $inversions $segment]
    } elseif {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet] [expr {$inversions + [is_inverter $inst]}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# clock port behind a clock pin, through repeaters and clock gates
proc clock_port {net} {
  global clock_of
  set key "[[$net getBlock] getName] [$net getName]"
  if {![info exists clock_of($key)]} {
    set clock_of($key) [trace_clock $net]
  }
  return $clock_of($key)
}
proc trace_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|ICG)} [[$driver getMaster] getName]]} {
      return "none"
    }
    set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return "none"
    }
  }
  return "none"
}

# One chain or segment, from its input port to its output port. A partition on the way adds
# its own segment, traced beforehand. The result is a message, or the flop count of each
# level, the inversions and the clocks.
proc trace {block chain} {
  global segments visited
  set level [$block getName]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return "scan_in\[$chain\] missing or unconnected in $level"
  }
  set net [$port getNet]
  set lengths [dict create $level 0]
  set inversions 0
  set clocks {}
  while 1 {
    set loads [scan_loads $net 0 0]
    set tails [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $loads port] "scan_out\[$chain\]"]
    set steps [lsearch -all -inline -regexp -index 0 $loads {^(flop|partition)$}]
    if {[llength $tails] == 1 && [llength $steps] == 0} {
      return [list ok $lengths [expr {$inversions + [lindex $tails 0 2]}] [lsort [dict keys $clocks]]]
    }
    if {[llength $steps] != 1 || [llength $tails] != 0} {
      return "breaks in $level after [dict get $lengths $level] flops: [llength $steps] scan inputs and [llength $tails] tails follow"
    }
    lassign [lindex $steps 0] kind inst hops segment
    set name [expr {$kind eq "flop" ? "$level/[$inst getName]" : "$level/[$inst getName]/scan_in\[$segment\]"}]
    if {[dict exists $visited $name]} {
      return "passes $name twice"
    }
    dict set visited $name $chain
    if {$kind eq "flop"} {
      dict incr lengths $level
      incr inversions [expr {$hops + 1}]
      dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        return "ends at the open output of $name"
      }
      continue
    }
    set partition [[$inst getMaster] getName]
    if {![dict exists $segments $partition $segment]} {
      return "enters $name at scan_in\[$segment\], a segment that is not traced"
    }
    lassign [dict get $segments $partition $segment] inner_lengths inner_inversions inner_clocks
    dict for {inner count} $inner_lengths {
      dict incr lengths $inner $count
    }
    incr inversions [expr {$hops + $inner_inversions}]
    foreach clock $inner_clocks {
      dict set clocks $clock 1
    }
    set output [$inst findITerm "scan_out\[$segment\]"]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return "leaves $name at an open scan_out\[$segment\]"
    }
    set net [$output getNet]
  }
}

# a traced chain or segment, or nothing once its fault is printed
proc traced {block chain what} {
  global errors
  set result [trace $block $chain]
  if {[lindex $result 0] ne "ok"} {
    puts "scan_chains: $what $result"
    incr errors
    return {}
  }
  return [lrange $result 1 end]
}

# segments of chains 0 to 14 in each partition, then the sixteen chains at the top
set errors 0
set segments {}
set visited {}
foreach partition $partitions {
  for {set chain 0} {$chain < 15} {incr chain} {
    set result [traced [dict get $blocks $partition] $chain "segment $chain of $partition"]
    if {$result ne ""} {
      dict set segments $partition $chain $result
    }
  }
}

set out [open $::env(SIM_CHAINS_OUT) w]
for {set chain 0} {$chain < 16} {incr chain} {
  set result [traced [dict get $blocks $top] $chain "chain $chain"]
  if {$result eq ""} {
    continue
  }
  lassign $result lengths inversions clocks
  set split [lmap {level count} $lengths {string cat $level : $count}]
  puts $out "$chain [tcl::mathop::+ {*}[dict values $lengths]] $inversions [join $clocks ,] [join $split ,]"
}
close $out
if {$errors > 0} {
  puts "scan_chains: $errors chains or segments not traced"
  exit 1
}
