read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units by top-level instance
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  regsub {\\?\[.*$} $unit {} unit
  if {[string first / $name] < 0} {
    set unit top
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set master_name [$master getName]
  set flop [expr {[regexp {^(DFF|SDF)} $master_name] ? 1 : 0}]
  set buffer [expr {[regexp {^(BUF|INV|HB)} $master_name] ? 1 : 0}]
  set slvt [expr {[string match *_SL $master_name] ? 1 : 0}]
  foreach {key value} [list cells 1 flops $flop buffers $buffer slvt $slvt area $area] {
    dict set rows $unit $key [expr {[dict exists $rows $unit $key] ? [dict get $rows $unit $key] + $value : $value}]
  }
}

set totals {cells 0 flops 0 buffers 0 slvt 0 area 0.0}
puts [format "%-22s %8s %8s %9s %6s %10s" unit cells flops "buf/inv" SLVT% "area um2"]
foreach unit [lsort [dict keys $rows]] {
  set row [dict get $rows $unit]
  puts [format "%-22s %8d %8d %9d %6.1f %10.1f" $unit [dict get $row cells] [dict get $row flops] \
    [dict get $row buffers] [expr {100.0 * [dict get $row slvt] / [dict get $row cells]}] [dict get $row area]]
  foreach key [dict keys $totals] {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
  }
}
puts [format "%-22s %8d %8d %9d %6.1f %10.1f" total [dict get $totals cells] [dict get $totals flops] \
  [dict get $totals buffers] [expr {100.0 * [dict get $totals slvt] / [dict get $totals cells]}] [dict get $totals area]]
