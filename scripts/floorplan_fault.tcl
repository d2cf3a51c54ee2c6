# deliberate test bug: one west input moves to the east edge. At the top the north-west
# coefficient SRAM is also mirrored back to R0, so that its pins face the die edge,
# mdet_output moves one grid step west, a VDD strap crosses mdet_engine on M5, and
# chains 0 and 1 swap their mdet_engine pins.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set partition [expr {$::env(FAULT_LEVEL) ne "mdet"}]

if {!$partition} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setLocation {*}$location
      $inst setPlacementStatus FIRM
      break
    }
  }

  set tech [[ord::get_db] getTech]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "mdet_output"} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x - 432}] $y
      $inst setPlacementStatus FIRM
    } elseif {$master eq "mdet_engine"} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 / 48 * 48}]
      set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
      odb::dbSBox_create $strap [$tech findLayer M5] $x [$box yMin] [expr {$x + 120}] [$box yMax] STRIPE
      set first [$inst findITerm {scan_in[0]}]
      set second [$inst findITerm {scan_in[1]}]
      set first_net [$first getNet]
      set second_net [$second getNet]
      $first disconnect
      $second disconnect
      $first connect $second_net
      $second connect $first_net
    }
  }
}

set moved [expr {$partition ? "" : "ch_valid"}]
if {$partition} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"
        && ![string match scan_* [$bterm getName]] && [$bterm getName] ne "clk_core"} {
      set moved [$bterm getName]
      break
    }
  }
}
set pin [lindex [[$block findBTerm $moved] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y0 [$box yMin]
set y1 [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
puts "fault: $moved moved to the east edge"

write_db $::env(FAULT_ODB)
