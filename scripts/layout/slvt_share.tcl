set check_name check-slvt
source [file join [file dirname [info script]] levels.tcl]
set slvt_ceiling 32.0

# Fill, decap and tap cells are left out, as are the SRAMs and the partitions inside the
# top. Every other standard cell counts, tie cells and clock tree cells included.
set counts {}
set skipped {}
set blocks [level_blocks LAYOUT_ODBS]
dict for {level block} $blocks {
  foreach flavour {L R SL} {
    dict set counts $level $flavour 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isBlock]} {
      dict incr skipped $type
      continue
    }
    if {![string match CORE* $type]} {
      cannot_run "[$inst getName] in $level has a master of class $type"
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      cannot_run "[$inst getName] in $level is a [$master getName], of no known threshold flavour"
    }
    dict set counts $level $flavour [expr {[dict get $counts $level $flavour] + 1}]
  }
}

proc row {label numbers} {
  lassign $numbers lvt rvt slvt
  set cells [expr {$lvt + $rvt + $slvt}]
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
  puts [format "%-14s %8d %8d %8d %8d %6.1f%%" $label $lvt $rvt $slvt $cells $share]
}

puts [format "%-14s %8s %8s %8s %8s %7s" level LVT RVT SLVT cells SLVT]
set total {0 0 0}
dict for {level numbers} $counts {
  set numbers [dict values $numbers]
  row $level $numbers
  set total [lmap sum $total count $numbers {expr {$sum + $count}}]
}
row all $total
dict for {type count} $skipped {
  puts [format "%-14s %8d left out" [string tolower $type] $count]
}

lassign $total lvt rvt slvt
set cells [expr {$lvt + $rvt + $slvt}]
if {$cells == 0} {
  cannot_run "no standard cells in [dict keys $blocks]"
}
set share [expr {100.0 * $slvt / $cells}]
if {$share > $slvt_ceiling} {
  puts "FAIL check-slvt: SLVT is [format %.1f $share]% of $cells cells of [join [dict keys $blocks] {, }], over $slvt_ceiling%"
  exit 1
}
puts "PASS check-slvt: SLVT is [format %.1f $share]% of $cells cells of [join [dict keys $blocks] {, }], at most $slvt_ceiling%"
