set odb_file [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/mdet/base/6_final.odb"}]
set out_file [expr {[info exists ::env(SOURCES_OUT)] ? $::env(SOURCES_OUT) : "signoff/power_sources.toml"}]

# chip grid on M8
# The chip straps are the assumption of Dulcimer-MDET integration, Power: horizontal,
# one VDD and one VSS strap every 21.6 um, given here by their centres from the origin.
set m8_pitch 21.6
set m8_first {VDD 5.4 VSS 16.2}

proc cannot_run {message} {
  puts "FAIL power sources: cannot run: $message"
  exit 2
}

if {![file exists $odb_file]} {
  cannot_run "$odb_file not found"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

# exact decimal of a database coordinate
proc microns {value} {
  global dbu
  set text [string trimright [format %.6f [expr {$value / double($dbu)}]] 0]
  return [expr {[string match *. $text] ? "${text}0" : $text}]
}

set lines {}
set failures 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    cannot_run "the database has no net $name"
  }

  # vertical M7 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box getDY] <= [$box getDX]} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  if {[llength $straps] == 0} {
    puts "FAIL power sources: $name has no M7 strap in $odb_file"
    incr failures
    continue
  }

  # M8 strap centres inside the die
  set rails {}
  for {set y [dict get $m8_first $name]} {$y <= $die_height} {set y [expr {$y + $m8_pitch}]} {
    lappend rails [expr {round($y * $dbu)}]
  }

  set points {}
  foreach strap $straps {
    lassign $strap x y0 y1 width
    foreach y $rails {
      if {$y >= $y0 && $y <= $y1} {
        lappend points "\[\"M7\", [microns $x], [microns $y]\]"
      }
    }
  }
  set widths [lsort -unique [lmap strap $straps {microns [lindex $strap 3]}]]
  puts "$name: [llength $straps] M7 straps ($widths um wide), [llength $rails] M8 straps, [llength $points] crossings"
  if {[llength $points] == 0} {
    puts "FAIL power sources: no M8 strap of $name crosses its M7 straps"
    incr failures
    continue
  }
  lappend lines "sources.$name = \["
  foreach point [lrange $points 0 end-1] {
    lappend lines "  $point,"
  }
  lappend lines "  [lindex $points end]"
  lappend lines "\]"
}

if {$failures > 0} {
  exit 1
}

set file [open $out_file w]
puts $file "# written by scripts/layout/power_sources.tcl"
puts $file "# feed points where the chip's M8 straps cross the slice's M7 straps"
puts $file ""
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "PASS power sources: $out_file written"
