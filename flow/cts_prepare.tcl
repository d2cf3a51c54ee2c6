# sram clocks off the tree
# The tree builder would put the four SRAMs on a macro tree of their own, clocked well
# ahead of their interface registers. Their clock pins are taken off here and hung on the
# register tree after it is built.
set ::mdet_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    error "[$inst getName]: clock pin not on clk_core"
  }
  $pin disconnect
  lappend ::mdet_sram_clocks [$inst getName]
}
if {[llength $::mdet_sram_clocks] != 4} {
  error "expected four SRAM clock pins, found [llength $::mdet_sram_clocks]"
}
puts "cts: SRAM clock pins taken off clk_core: $::mdet_sram_clocks"

# clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above,
# so the builder sizes it with M5's resistance.
set_wire_rc -clock -layer M5
