set odb_file [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/mdet/base/6_final.odb"}]
set slvt_ceiling 32.0

proc cannot_run {message} {
  puts "FAIL check-slvt: cannot run: $message"
  exit 2
}

if {![file exists $odb_file]} {
  cannot_run "$odb_file not found"
}
read_db $odb_file
set block [ord::get_db_block]

# Fill, decap and tap cells are left out, as are the SRAMs. Every other standard
# cell counts, tie cells and clock tree cells included.
set counts {}
set skipped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isBlock]} {
    dict incr skipped $type
    continue
  }
  if {![string match CORE* $type]} {
    cannot_run "[$inst getName] has a master of class $type"
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    cannot_run "[$inst getName] is a [$master getName], of no known threshold flavour"
  }
  dict incr counts $flavour
}

set cells 0
foreach flavour {L R SL} {
  if {![dict exists $counts $flavour]} {
    dict set counts $flavour 0
  }
  incr cells [dict get $counts $flavour]
}
if {$cells == 0} {
  cannot_run "no standard cells in $odb_file"
}

puts "database: $odb_file"
puts [format "%-10s %8s %7s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $flavour]
  puts [format "%-10s %8d %6.1f%%" $label $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-10s %8d" counted $cells]
dict for {type count} $skipped {
  puts [format "%-10s %8d   left out" [string tolower $type] $count]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $slvt_ceiling} {
  puts "FAIL check-slvt: SLVT is [format %.1f $share]% of $cells cells, over $slvt_ceiling%"
  exit 1
}
puts "PASS check-slvt: SLVT is [format %.1f $share]% of $cells cells, at most $slvt_ceiling%"
