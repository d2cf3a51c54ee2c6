# deliberate test bug: one flop output gets 30 more buffer inputs on its net, placed
# beside the flop.
read_db $::env(FAULT_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq "" || $buffer eq "NULL"} {
  error "no flop or no BUFx2_ASAP7_75t_R in $::env(FAULT_IN)"
}
set output ""
foreach iterm [$flop getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set output $iterm
  }
}
if {$output eq ""} {
  error "[$flop getName] drives no net"
}
set net [$output getNet]
lassign [$flop getLocation] x y

for {set index 0} {$index < 30} {incr index} {
  set load [odb::dbInst_create $block $buffer fault_load_$index]
  $load setLocation $x $y
  $load setPlacementStatus PLACED
  [$load findITerm A] connect $net
}
puts "[$flop getName]/[[$output getMTerm] getName] drives [$net getName] with 30 more loads"

write_db $::env(FAULT_OUT)
