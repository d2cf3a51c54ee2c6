# procedures shared by the routed ECO (flow/routed_eco.tcl) and the routed load split
# (flow/eco_split.tcl)

# The instance pin named inst/pin, where the instance name may hold slashes itself; an
# error that begins with label when it is not in the database or has no net.
proc eco_find_iterm {block name label} {
  set cut [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "$label $name, which is not in the database"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$label $name, which has no net"
  }
  return $iterm
}

# the pins of each signal net, sorted, by net name
proc eco_pins_by_net {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set found [$net getName] [eco_net_pins $net]
    }
  }
  return $found
}

# the location of each cell, by name
proc eco_places {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [$inst getLocation]
  }
  return $found
}

# the pins of a net, sorted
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
# The router can stop with DRT-1231 (a pin without access point) on a net that the ECO did
# not touch. The nets of the pins that it names lose their wires, keep their guides, and
# the router runs again, at most three times in all.
proc eco_detailed_route {block route_args} {
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message] || $try == 3} {
      error $message
    }
    set nets {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      lappend nets [[eco_find_iterm $block $pin "eco: DRT-1231 names"] getNet]
    }
    if {[llength $nets] == 0} {
      error "eco: DRT-1231 without a pin that the log names"
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: [$net getName] loses its wires after DRT-1231"
    }
  }
}

# detailed route of the nets without wires, antenna repair with a second route where it
# added diodes, and the check that every net is routed
proc eco_route {block drc_report antenna_report} {
  set route_args [list -output_drc $drc_report -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  eco_detailed_route $block $route_args
  if {[repair_antennas]} {
    eco_detailed_route $block $route_args
  }
  check_antennas -report_file $antenna_report
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# detailed placement that moves only the cells not in the list: those are locked around it
proc eco_legalize {keep} {
  foreach inst $keep {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $keep {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Places the cells that are not in place_before (name -> location), with every other placed
# cell locked, and stops with an error naming label when one of those moved.
proc eco_place_new {block place_before label} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $place_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  eco_legalize $locked
  foreach inst $locked {
    if {[$inst getLocation] ne [dict get $place_before [$inst getName]]} {
      error "$label: [$inst getName] moved"
    }
  }
}

# Takes the wires off every signal net whose pins differ from pins_before (name -> sorted
# pins); returns how many nets changed.
proc eco_unwire_changed {block pins_before} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  return $changed
}
