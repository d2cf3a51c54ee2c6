# macro clocks off the tree
# The tree builder would put the SRAMs and the partitions on a macro tree of their own,
# clocked apart from the registers. Their clock pins come off clk_core here. After the
# tree is built, the SRAMs hang on the register tree and each partition pin on the tree
# net that lets its own tree end with the top's registers.
set ::mdet_sram_clocks {}
set ::mdet_partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set partition [expr {$master in {mdet_engine mdet_output}}]
  set pin [$inst findITerm [expr {$partition ? "clk_core" : "clk"}]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk_core"} {
    error "[$inst getName]: clock pin not on clk_core"
  }
  $pin disconnect
  if {$partition} {
    lappend ::mdet_partition_clocks [$inst getName]
  } else {
    lappend ::mdet_sram_clocks [$inst getName]
  }
}
if {[llength $::mdet_sram_clocks] != 4 || [llength $::mdet_partition_clocks] != 2} {
  error "expected 4 SRAM and 2 partition clock pins, found $::mdet_sram_clocks and $::mdet_partition_clocks"
}
puts "cts: taken off clk_core: $::mdet_sram_clocks $::mdet_partition_clocks"

# clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above,
# so the builder sizes it with M5's resistance.
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] clock_gate_split.tcl]
