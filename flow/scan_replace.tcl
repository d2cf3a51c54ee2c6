set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# scan flops
# odb refuses swapMaster between masters with different pins, so each flop is rebuilt
# under its own name on its SDFH twin with the same drive and flavour.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE" && ![string match ICG* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr replaced
}

# clock gates
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne "NULL" && [$old_net getName] ne [$scan_enable getName]} {
    $test_enable disconnect
    set rest [$old_net getITerms]
    if {[llength $rest] == 1 && [[[[lindex $rest 0] getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      odb::dbInst_destroy [[lindex $rest 0] getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $test_enable connect $scan_enable
  incr gates
}

puts "scan: $replaced flops replaced by SDFH, $gates clock gates on scan_en"
foreach name $kept {
  puts "scan: no scan twin, left out of the chains: $name"
}
