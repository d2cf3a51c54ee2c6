read_db $::env(SIM_ODB)
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# scan inputs and ports that a net reaches through repeaters, with the inversions on the way
proc scan_loads {net inversions depth} {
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
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst $inversions]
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
  set key [$net getName]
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

set out [open $::env(SIM_CHAINS_OUT) w]
set errors 0
set visited {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "scan_chains: scan_in\[$chain\] missing or unconnected"
    incr errors
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set clocks {}
  set result ""
  while {$result eq ""} {
    set loads [scan_loads $net 0 0]
    set tails [lsearch -all -inline -exact -index 1 $loads "scan_out\[$chain\]"]
    set flops [lsearch -all -inline -exact -index 0 $loads flop]
    if {[llength $tails] == 1 && [llength $flops] == 0} {
      incr inversions [lindex $tails 0 2]
      set result ok
    } elseif {[llength $flops] == 1 && [llength $tails] == 0} {
      lassign [lindex $flops 0] kind flop hops
      if {[dict exists $visited [$flop getName]]} {
        set result "passes [$flop getName] twice"
        break
      }
      dict set visited [$flop getName] $chain
      incr inversions [expr {$hops + 1}]
      incr length
      dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set result "ends at the open output of [$flop getName]"
      }
    } else {
      set result "breaks after $length flops: [llength $flops] scan inputs and [llength $tails] tails follow"
    }
  }
  if {$result ne "ok"} {
    puts "scan_chains: chain $chain $result"
    incr errors
    continue
  }
  puts $out "$chain $length $inversions [join [lsort [dict keys $clocks]] ,]"
}
close $out
if {$errors > 0} {
  puts "scan_chains: $errors chains not traced"
  exit 1
}
