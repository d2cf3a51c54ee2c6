# threshold-voltage swaps on a routed database: procedures shared by the routed ECO's
# repairs (flow/eco_vt_repair.tcl) and the slack recovery (flow/eco_recover.tcl)
# A swap keeps the cell's size and pin shapes, so the routed wires stay as they are.
# Flavours from fast to slow are SL, L and R (the cell name's last field). The caller sets
# ::eco_spef to the routed extraction.
set ::eco_flavours {SL L R}

proc eco_master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  return $shape
}

proc eco_flavour_master {master_name step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $::eco_flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::eco_flavours]} {
    return ""
  }
  set name $stem[lindex $::eco_flavours $index]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [llength [get_lib_cells $name]] == 0} {
    return ""
  }
  return $name
}

# swap a cell (an STA instance) one flavour in a direction (-1 faster, +1 slower); 1 when
# swapped
proc eco_swap_flavour {cell step} {
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  set new [eco_flavour_master $old $step]
  if {$new eq ""} {
    return 0
  }
  if {[eco_master_shape [$inst getMaster]] ne [eco_master_shape [[ord::get_db] findMaster $new]]} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells $new] 0]
  return 1
}

# A swap may leave the nets of the swapped cell with estimated parasitics, so the
# extraction is read again before every pass.
proc eco_read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
}

# The cells of an endpoint's worst path, from the endpoint back to the launching register,
# found by following at each cell the input with the worst slack. Each entry is the cell,
# its output pin and that output's delay from the input followed. The paths of
# find_timing_paths are not expanded: their expansion stopped the tool with an assertion
# in Path::prevArc on mdet_output's routed database (route-8).
proc eco_worst_path {endpoint min_max} {
  set slack_property [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]
  set arrival_property [expr {$min_max eq "max" ? "arrival_max" : "arrival_min"}]
  set cells {}
  set pin $endpoint
  for {set depth 0} {$depth < 80} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set worst ""
    set worst_slack 1e30
    if {![[$inst getMaster] isSequential]} {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input is_clock]} {
          continue
        }
        set slack [get_property $input $slack_property]
        if {$slack ne "" && $slack < $worst_slack} {
          set worst $input
          set worst_slack $slack
        }
      }
    }
    set delay 0
    if {$worst ne ""} {
      set delay [expr {[eco_arrival $driver $arrival_property] - [eco_arrival $worst $arrival_property]}]
    }
    lappend cells [list $cell $driver $delay]
    if {$worst eq ""} {
      break
    }
    set pin $worst
  }
  return $cells
}

proc eco_arrival {pin property} {
  set rise [get_property $pin ${property}_rise]
  set fall [get_property $pin ${property}_fall]
  return [expr {$property eq "arrival_max" ? max($rise, $fall) : min($rise, $fall)}]
}
