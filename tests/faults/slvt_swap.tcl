# deliberate test bug: every LVT and RVT cell of one level is swapped for its SLVT twin, so
# that SLVT takes well over a third of the slice's cells
read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped cells swapped to SLVT"

write_db $::env(FAULT_OUT)
