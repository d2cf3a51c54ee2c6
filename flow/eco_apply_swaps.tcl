# threshold-voltage swaps of the routed ECO, applied to the routed database
# A session of its own: in the ECO's session the resizer's global-route updates take the
# wires off every net of a swapped cell (eco-1), so the swaps that it chose are applied
# here to 5_2_route_pre_eco.odb with no router loaded, and every net must keep its wire.
# Reads ECO_SWAPS (one "instance master" pair a line) and writes 5_2_route.odb. The slack
# recovery (flow/eco_recover.tcl) applies its swaps the same way to the database that
# ECO_SWAPS_ODB names.
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_SWAPS_ODB)] ? $::env(ECO_SWAPS_ODB) : "5_2_route_pre_eco.odb"}]
set db [ord::get_db]
set block [ord::get_db_block]

proc wire_entries {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0 : [$wire length]}]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [wire_entries $net]
}

set file [open $::env(ECO_SWAPS)]
set swaps 0
while {[gets $file line] >= 0} {
  if {[llength $line] != 2} {
    error "eco swaps: line not of the form 'instance master': $line"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swaps: $name or $master_name is not in the database"
  }
  if {![$inst swapMaster $master]} {
    error "eco swaps: $name does not take $master_name"
  }
  incr swaps
}
close $file

foreach net [$block getNets] {
  if {[wire_entries $net] != [dict get $before [$net getName]]} {
    error "eco swaps: the wire of net [$net getName] changed"
  }
}
puts "eco swaps: $swaps cells swapped, the wires of all [dict size $before] nets kept"
write_db $::env(RESULTS_DIR)/5_2_route.odb
