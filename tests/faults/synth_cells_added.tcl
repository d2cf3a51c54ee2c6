# deliberate test bug: 5,000 um2 of unconnected buffers are added to the synthesized netlist,
# about eleven points of the slice's starting utilization
read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
if {$buffer eq "NULL"} {
  error "no BUFx24_ASAP7_75t_R in $::env(FAULT_IN)"
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [expr {[$buffer getWidth] / $dbu * [$buffer getHeight] / $dbu}]
set count [expr {int(ceil(5000.0 / $area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer fault_area_$index
}
puts "$count buffers of [format %.3f $area] um2 added"

write_db $::env(FAULT_OUT)
