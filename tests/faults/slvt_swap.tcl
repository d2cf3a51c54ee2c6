# deliberate test bug: every other LVT and RVT cell is swapped for its SLVT twin, so that
# SLVT takes well over a third of the cells.
read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set turn 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL" || [incr turn] % 2} {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped cells swapped to SLVT"

write_db $::env(FAULT_OUT)
