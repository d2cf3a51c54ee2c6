# routed load split: the last stage of the routed ECO, before fill
# The routed ECO (flow/routed_eco.tcl) changes no wire, and global route can only judge
# slew on its own estimates, so a net whose routed wire came out long still breaks a limit
# at sign-off. Two kinds were seen:
# - selection nets in mdet_engine whose routed slew came out up to 1.7 times the global
#   route's estimate, up to 369.9 ps at SS against 320 (signoff-11, runs/grt-17.rst);
# - clock leaves in mdet_output whose global route took a detour around the congested LLR
#   region: one of 14 registers has 210 um of wire inside a 4 x 36 um box and reads 355.9
#   ps at TT against the 60 ps that sign-off allows clock pins (signoff-12).
# Each such net is measured on the routed parasitics, one corner a session
# (flow/eco_split_measure.tcl): data pins over ECO_SPLIT_SLEW at SS, clock pins over
# ECO_SPLIT_CLOCK_SLEW at TT. A data net gets a buffer that drives its far half; a clock
# net gets a copy of its driving buffer, on the same input, that drives the loads farther
# than ECO_SPLIT_CLOCK_RADIUS from the driver, or its far half when none is. Only the new
# cells are placed, the nets whose pins changed lose their wires, and the router routes
# them again. Reads and writes 5_2_route.odb; with nothing over the limits, or with
# ECO_SPLIT set to 0, it writes nothing.
utl::set_metrics_stage "eco_split__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_procs.tcl]

if {[env_var_exists_and_non_empty ECO_SPLIT] && !$::env(ECO_SPLIT)} {
  puts "eco split: off for this level (ECO_SPLIT), 5_2_route.odb unchanged"
  exit
}
foreach name {ECO_SPLIT_SLEW ECO_SPLIT_CLOCK_SLEW ECO_SPLIT_CLOCK_RADIUS ECO_SPLIT_BUFFER} {
  if {![env_var_exists_and_non_empty $name]} {
    error "eco split: $name is not set"
  }
}

# nets over the limits, each corner in a session of its own
set listed [dict create]
foreach {corner limit clock} [list SS $::env(ECO_SPLIT_SLEW) 0 TT $::env(ECO_SPLIT_CLOCK_SLEW) 1] {
  set out $::env(RESULTS_DIR)/5_2_eco_split_$corner.txt
  file delete $out
  exec env SPLIT_CORNER=$corner SPLIT_LIMIT=$limit SPLIT_CLOCK=$clock SPLIT_OUT=$out \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    [file join [file dirname [info script]] eco_split_measure.tcl] >@ stdout 2>@ stderr
  set file [open $out]
  while {[gets $file line] >= 0} {
    lassign $line net slew is_clock
    dict set listed $net [list $slew $is_clock]
  }
  close $file
}
if {[dict size $listed] == 0} {
  puts "eco split: no net over the limits, 5_2_route.odb unchanged"
  exit
}

load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] split_procs.tcl]

# the loads farther than radius (dbu, Manhattan) from the driver
proc split_outliers {loads driver radius} {
  lassign [split_xy $driver] dx dy
  set far {}
  foreach iterm $loads {
    lassign [split_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $radius} {
      lappend far $iterm
    }
  }
  return $far
}

# splits one net; returns what it did, or why it did nothing
proc split_net {net is_clock buffer_master radius} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return "nothing: driven by a port or by nothing"
  }
  set master [[$driver getInst] getMaster]
  set loads [split_loads $net $driver]
  if {[llength $loads] == 0} {
    return "nothing: no load"
  }
  if {$is_clock} {
    if {![string match BUF* [$master getName]]} {
      return "nothing: clock driver [$master getName] is not a buffer"
    }
    set moved [split_outliers $loads $driver $radius]
    set rule "[llength $moved] loads beyond the radius"
    if {[llength $moved] == 0} {
      set moved [split_far_half $loads $driver]
      set rule "the far half, [llength $moved] loads"
    }
    set new_master $master
  } else {
    set moved [split_far_half $loads $driver]
    set rule "the far half, [llength $moved] loads"
    set new_master $buffer_master
  }
  set copy [split_insert $net $moved $new_master $is_clock {*}[split_centre $moved]]
  return "[$new_master getName] [$copy getName] drives $rule"
}

set pins_before [eco_pins_by_net $block]
set place_before [eco_places $block]

global_route -start_incremental
# The global router's routes are replaced by the stored guides of every net, as in the
# routed ECO (flow/routed_eco.tcl).
grt::clear_route_guides
puts "eco split: global routes loaded from the stored guides: [grt::have_routes]"

set buffer_master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "eco split: no master $::env(ECO_SPLIT_BUFFER)"
}
set radius [expr {round($::env(ECO_SPLIT_CLOCK_RADIUS) * $dbu)}]
set split 0
dict for {name entry} $listed {
  lassign $entry slew is_clock
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco split: net $name is not in the database"
  }
  set result [split_net $net $is_clock $buffer_master $radius]
  puts [format "eco split: %s %s at %.1f ps: %s" [expr {$is_clock ? "clock net" : "net"}] \
    $name $slew $result]
  if {![string match nothing:* $result]} {
    incr split
  }
}
if {$split == 0} {
  error "eco split: nets over the limits, but none could be split"
}

# only the new cells move into legal places
eco_place_new $block $place_before "eco split"

# wires of every net whose pins changed
set changed [eco_unwire_changed $block $pins_before]
puts "eco split: $split nets split, $changed nets to route again"
global_route -end_incremental

eco_route $block $::env(REPORTS_DIR)/5_eco_split_drc.rpt $::env(REPORTS_DIR)/eco_split_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
