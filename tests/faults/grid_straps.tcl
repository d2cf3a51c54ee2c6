# deliberate test bug: the VSS straps on M7 are removed, and the VDD ones are cut short
# below the first M8 strap, so that neither net has a feed point. VSS loses its M7 pins
# with its straps.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax]] x0 y0 x1
      odb::dbSBox_destroy $box
      if {$name eq "VDD"} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 [expr {4 * $dbu}] STRIPE
      }
    }
  }
}

foreach port [[$block findNet VSS] getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}

write_db $::env(FAULT_OUT)
