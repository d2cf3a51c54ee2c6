# deliberate test bug: 24 buffers in series are put in front of one register of the third
# step of chain position 3, so that this stage falls far behind the others.
read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

set flop ""
foreach inst [$block getInsts] {
  if {[regexp {completion/pos3_stage3_metric_low} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq "" || $buffer eq "NULL"} {
  error "no pos3_stage3_metric_low register or no BUFx2_ASAP7_75t_R in $::env(FAULT_IN)"
}
set data [$flop findITerm D]
set net [$data getNet]
lassign [$flop getLocation] x y

$data disconnect
for {set index 0} {$index < 24} {incr index} {
  set delay [odb::dbInst_create $block $buffer fault_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block fault_delay_net_$index]
  [$delay findITerm Y] connect $net
}
$data connect $net
puts "[$flop getName]/D now behind 24 buffers"

write_db $::env(FAULT_OUT)
