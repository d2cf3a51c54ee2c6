# timing ECO on the routed database
# Runs between detailed routing and fill. The tree stage repairs on placement parasitics.
# This stage reads the routed wires' own parasitics and repairs setup, then hold with a
# setup margin, then slew, capacitance and fanout. It places only the new and resized
# cells and routes again only the nets whose pins changed or whose cells moved. It reads
# 5_2_route_pre_eco.odb and writes 5_2_route.odb, a copy of the routed database when there
# is nothing to repair.
utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set routed $::env(RESULTS_DIR)/5_2_route.odb
file copy -force $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $routed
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
# one rule set on ASAP7: the same parasitics for both corners, each annotated by name
if {![env_var_exists_and_non_empty CORNERS]} {
  error "eco: CORNERS is not set"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3

set block [ord::get_db_block]

# pins and places before the repair
source [file join [file dirname [info script]] eco_procs.tcl]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins_before [$net getName] [eco_net_pins $net]
}
set place_before [dict create]
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
# The resizer builds its buffer trees from the global router's routes. On a routed database
# those that start_incremental leaves do not reach every pin, and repair stopped with
# RSZ-0074 ("found route to 1 pins, expected 2") on a small routed test block. The router's
# routes are cleared here, and have_routes loads the stored guides of every net in their
# place, since it loads them whenever the router holds none. With that the test block's
# setup and hold repair ran and its changed nets routed clean.
grt::clear_route_guides
puts "eco: global routes loaded from the stored guides: [grt::have_routes]"

# Without ECO_REROUTE the stage changes no wire: setup is repaired by threshold-voltage
# swaps alone, which keep each cell's size and pin shapes, and hold, slew, capacitance and
# fanout are only reported. The router of this flow stopped with DRT-1231 (a pin without
# an access point inside a routing tile) on nets that the buffer repairs had changed, in
# both partitions and in every retry (eco-1), so the repairs that need new wires wait for
# a router that takes them.
source [file join [file dirname [info script]] eco_swap_procs.tcl]
if {!([info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE))} {
  source [file join [file dirname [info script]] eco_vt_repair.tcl]
  # Every cell stays where it was, with its pins in the same places, and every net keeps
  # its pins, so the routed wires still connect.
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $place_before $name]} {
      error "eco: $name is new, but this stage may not add cells"
    }
    lassign [dict get $place_before $name] location master
    if {$location ne [$inst getLocation]} {
      error "eco: $name moved"
    }
    if {$master ne [[$inst getMaster] getName]} {
      set old [[ord::get_db] findMaster $master]
      if {[eco_master_shape $old] ne [eco_master_shape [$inst getMaster]]} {
        error "eco: $name changed from $master to [[$inst getMaster] getName], whose pins differ"
      }
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $place_before]} {
    error "eco: cells were removed"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
      error "eco: the pins of net $name changed"
    }
  }
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  # The resizer's global-route updates take the wires off every net of a swapped cell, so
  # this session writes no database: the swaps go to a list, which a session without a
  # router applies to the routed database (flow/eco_apply_swaps.tcl).
  set swaps_file $::env(RESULTS_DIR)/5_2_eco_swaps.txt
  set file [open $swaps_file w]
  foreach inst [$block getInsts] {
    set master [lindex [dict get $place_before [$inst getName]] 1]
    if {$master ne [[$inst getMaster] getName]} {
      puts $file [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  close $file
  puts "eco: $swapped cells to swap to another threshold voltage"
  file delete $routed
  exec env ECO_SWAPS=$swaps_file $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    [file join [file dirname [info script]] eco_apply_swaps.tcl] >@ stdout 2>@ stderr
  exit
}


# setup, only where the routed wires miss it: resizing and new buffers, no removal
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
  report_worst_slack -max -digits 3
}

# hold, without taking setup below its margin
# In signoff-1 the worst setup path ran behind a 140 ps hold buffer that the tree stage had
# put on a launch register, so hold repair here may not spend the setup slack it finds.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
# The margin covers what the ECO's own route and extraction change (3.5 ps of hold on the
# small routed test block) and the hold that a block loses in flat timing with its
# neighbours' parasitics.
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 10 -max_buffer_percent 2} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "eco: hold repair stopped at its buffer cap"
}

# slew, capacitance and fanout on the routed wires
# Repair after the tree saw only estimated wires, and 181 pins broke the slew limit at
# sign-off (signoff-1).
# One pass leaves misses on the nets that it created itself: on mdet_output ten pins of a
# clock-gate enable net stayed over the limit behind the pass's own buffers (up to 382 ps
# against 320), so up to two more passes take those nets.
repair_design -slew_margin 10 -cap_margin 10 -verbose
for {set pass 2} {$pass <= 3} {incr pass} {
  set left [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + [sta::max_fanout_violation_count]}]
  if {$left == 0} {
    break
  }
  puts "eco: design repair pass $pass for $left slew, capacitance and fanout misses"
  repair_design -slew_margin 10 -cap_margin 10
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Design repair's buffers cost setup: in mdet_engine 267 hold buffers left setup at +0.1 ps,
# and the 336 slew buffers after them took it to -137.7 ps. Setup is repaired again, then
# hold once more with the same setup margin, so that the stage ends on both.
if {[sta::worst_slack -max] < 0} {
  puts "eco: setup repaired again after design repair"
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  report_worst_slack -max -digits 3
}
if {[sta::worst_slack -min] < 0} {
  puts "eco: hold repaired again after design repair"
  if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 10 -max_buffer_percent 1} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair stopped at its buffer cap"
  }
  report_worst_slack -min -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# only new and resized cells move into legal places
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $place_before $name]
      && [dict get $place_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend locked $inst
  }
}
eco_legalize $locked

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
  puts "eco: nothing to repair"
  exit
}

eco_route $block $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(REPORTS_DIR)/eco_antennas.log

# Sign-off times the result on its own extraction.
orfs_write_db $routed
