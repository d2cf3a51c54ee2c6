# slack recovery on the routed database, after the routed ECO and its load split
# Global route's repair works on its own wire estimates and can leave a stage far faster
# than the routed wires need, against the specification's spread of stage slacks. Where
# ECO_RECOVER_SLACK is set, each register-to-register endpoint over it gives one cell of
# its worst path a slower flavour, the cell with the most setup slack above
# ECO_RECOVER_SLACK + ECO_RECOVER_STEP whose output slew is under half of ECO_SLEW_LIMIT.
# A slowed cell whose output then falls under ECO_RECOVER_SLACK goes back. Swaps keep
# every cell's size, place and pins, so no wire changes; they are chosen on the routed
# extraction and applied by flow/eco_apply_swaps.tcl in a session without a router.
utl::set_metrics_stage "eco_recover__{}"
source $::env(SCRIPTS_DIR)/load.tcl

if {![env_var_exists_and_non_empty ECO_RECOVER_SLACK]} {
  puts "eco recovery: off for this level (ECO_RECOVER_SLACK), 5_2_route.odb unchanged"
  exit
}
foreach name {ECO_RECOVER_STEP ECO_RECOVER_PASSES ECO_SLEW_LIMIT CORNERS} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco recovery: $name is not set"
  }
}
set spef $::env(RESULTS_DIR)/5_2_route_recover.spef

# extraction in a session of its own, since it drops the router's patches from the database
if {[info exists ::env(RECOVER_EXTRACT)]} {
  load_design 5_2_route.odb 5_1_grt.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
file delete $spef
exec env RECOVER_EXTRACT=1 $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  [info script] >@ stdout 2>@ stderr

load_design 5_2_route.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(MDET_SDC)
set_false_path -from [get_ports scan_en]
source [file join [file dirname [info script]] eco_swap_procs.tcl]
set ::eco_spef $spef
set block [ord::get_db_block]

proc recover_figures {} {
  eco_read_extraction
  return [list [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
lassign [recover_figures] setup_before hold_before slew_before
puts [format "eco recovery: before, setup %.1f ps, hold %.1f ps, %d slew misses" \
  $setup_before $hold_before $slew_before]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# the cell to slow down on one endpoint's worst path, or ""
proc recover_choice {endpoint guard slew_cap} {
  set path [eco_worst_path $endpoint max]
  set start [sta::sta_to_db_inst [lindex $path end 0]]
  if {![[$start getMaster] isSequential]} {
    return ""
  }
  set best ""
  set best_slack -1e30
  foreach entry [lrange $path 0 end-1] {
    lassign $entry cell pin delay
    if {[eco_flavour_master [[[sta::sta_to_db_inst $cell] getMaster] getName] 1] eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack <= $guard || $slack <= $best_slack} {
      continue
    }
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) >= $slew_cap} {
      continue
    }
    set best $cell
    set best_slack $slack
  }
  return $best
}

set floor [expr {double($::env(ECO_RECOVER_SLACK))}]
set guard [expr {$floor + double($::env(ECO_RECOVER_STEP))}]
set slew_cap [expr {double($::env(ECO_SLEW_LIMIT)) / 2}]
set total 0
set slowed [dict create]
set reverted [dict create]
for {set pass 1} {$pass <= $::env(ECO_RECOVER_PASSES)} {incr pass} {
  eco_read_extraction
  # endpoints first, since a pin query can free the path ends (a crash)
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
              -slack_min $floor -slack_max 1e6]
  set endpoints [dict create]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    dict set endpoints [get_full_name $endpoint] $endpoint
  }
  set registers 0
  set chosen [dict create]
  dict for {name endpoint} $endpoints {
    if {[get_property $endpoint is_port]} {
      continue
    }
    incr registers
    set cell [recover_choice $endpoint $guard $slew_cap]
    if {$cell ne ""} {
      dict set chosen [get_full_name $cell] $cell
    }
  }
  set swapped 0
  dict for {name cell} $chosen {
    if {![dict exists $reverted $name] && [eco_swap_flavour $cell 1]} {
      dict set slowed $name $cell
      incr swapped
    }
  }
  incr total $swapped

  # Endpoints sharing a path can each slow one of its cells in a pass, so slowed cells
  # under the floor go back one flavour and are not chosen again.
  set back 0
  for {set round 1} {$round <= 10} {incr round} {
    eco_read_extraction
    set under {}
    dict for {name cell} $slowed {
      set pin [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property $pin slack_max] < $floor} {
        lappend under $name
      }
    }
    if {[llength $under] == 0} {
      break
    }
    foreach name $under {
      set cell [dict get $slowed $name]
      eco_swap_flavour $cell -1
      dict set reverted $name 1
      if {[[[sta::sta_to_db_inst $cell] getMaster] getName] eq [dict get $masters_before [[sta::sta_to_db_inst $cell] getName]]} {
        dict unset slowed $name
      }
      incr back
    }
  }
  if {[llength $under] > 0} {
    error "eco recovery: [llength $under] slowed cells still under $floor ps after ten rounds"
  }
  incr total -$back
  puts [format "eco recovery: pass %d, %d register endpoints over %.1f ps, %d cells one flavour slower, %d of them back" \
    $pass $registers $floor $swapped $back]
  if {$swapped == 0} {
    break
  }
}

lassign [recover_figures] setup_after hold_after slew_after
puts [format "eco recovery: after %d swaps, setup %.1f ps, hold %.1f ps, %d slew misses" \
  $total $setup_after $hold_after $slew_after]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
if {$setup_after < $setup_before - 0.05 || $hold_after < $hold_before - 0.05 || $slew_after > $slew_before} {
  error "eco recovery: setup, hold or slew came out worse on the routed extraction"
}

set swaps_file $::env(RESULTS_DIR)/5_2_eco_recover_swaps.txt
set file [open $swaps_file w]
foreach inst [$block getInsts] {
  set old [dict get $masters_before [$inst getName]]
  if {$old ne [[$inst getMaster] getName]} {
    if {[eco_master_shape [[ord::get_db] findMaster $old]] ne [eco_master_shape [$inst getMaster]]} {
      error "eco recovery: [$inst getName] changed from $old to [[$inst getMaster] getName], whose pins differ"
    }
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
exec env ECO_SWAPS=$swaps_file ECO_SWAPS_ODB=5_2_route.odb $::env(OPENROAD_EXE) -exit -no_init -no_splash \
  [file join [file dirname [info script]] eco_apply_swaps.tcl] >@ stdout 2>@ stderr
