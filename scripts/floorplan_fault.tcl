# deliberate test bug: the north-west coefficient SRAM is mirrored back to R0, so that its
# pins face the die edge, and ch_valid moves to the east edge.
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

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

set pin [lindex [[$block findBTerm ch_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set y0 [$box yMin]
set y1 [$box yMax]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1

write_db $::env(FAULT_ODB)
