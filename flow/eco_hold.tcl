# hold ECO on the routed database
# Runs between detailed routing and fill (make route). The tree stage repairs hold on
# placement parasitics; this stage reads the routed wires' own parasitics, repairs what is
# left at FF, places only the new buffers, and routes again only the nets whose pins
# changed. It reads 5_2_route.odb and writes it back, keeping the routed original as
# 5_2_route_pre_eco.odb; with nothing to repair it leaves the database as routed.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set routed $::env(RESULTS_DIR)/5_2_route.odb
set original $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
if {![file exists $original]} {
  file copy $routed $original
}
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc

# constraints as after the tree, with the same flow-only cut on scan_en's port paths
set ::clock_tree_built 1
source $::env(MDET_SDC)
set_false_path -from [get_ports scan_en]

# parasitics of the routed wires, extracted in a session that writes no database
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
file delete $spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_extract.tcl] >@ stdout 2>@ stderr
read_spef $spef

report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3

set block [ord::get_db_block]

# pins and places before the repair
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [eco_net_pins $net]
}
set locked {}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 2} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "eco: hold repair stopped at its buffer cap"
}

# only the new buffers move into legal places
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or whose cells moved
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
    dict set changed $name 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $place_before $name]} {
    continue
  }
  if {[dict get $place_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again, $moved existing cells moved or resized"

global_route -end_incremental
if {[dict size $changed] == 0} {
  # nothing to route: the routed database goes on unchanged
  puts "eco: no hold repair needed"
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Sign-off times the result on its own extraction.
orfs_write_db $routed
