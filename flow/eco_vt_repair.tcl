# hold and slew repair by threshold-voltage swaps, for the routed ECO
# Sourced by flow/routed_eco.tcl when it may not add cells, with the procedures of
# flow/eco_swap_procs.tcl.
#
# The resizer's own repair re-estimates the wires of the nets it works on, so its closing
# figures were not the extraction's: mdet_output's ECO reported +10.1 ps of setup where
# sign-off read -0.8 ps (route-8). These passes work on the routed extraction alone, read
# again here, and every figure they print is on it.
#
# Setup: for each endpoint under ECO_SETUP_MARGIN ps of setup slack, the cell on its data
# path with the largest delay that has a faster flavour moves one flavour faster, provided
# its output keeps more than ECO_SETUP_HOLD_GUARD ps of hold slack.
# Hold: for each endpoint under ECO_HOLD_MARGIN ps of hold slack, the cell on its data path
# with the most setup slack at its output moves one flavour slower, provided that slack
# exceeds ECO_HOLD_SETUP_GUARD ps.
# Slew: the driver of each input pin over ECO_SLEW_LIMIT ps moves one flavour faster.
# The cells of a pass are chosen before any of them is swapped; passes repeat while a
# swap was made.
source [file join [file dirname [info script]] eco_swap_procs.tcl]
set ::eco_spef $spef
eco_read_extraction
puts "eco: routed extraction read again"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the cell to swap on one endpoint's path: the candidate with the highest score, or ""
proc eco_path_choice {endpoint min_max step score_kind guard} {
  set best ""
  set best_score -1e30
  foreach entry [eco_worst_path $endpoint $min_max] {
    lassign $entry cell pin delay
    if {[eco_flavour_master [[[sta::sta_to_db_inst $cell] getMaster] getName] $step] eq ""} {
      continue
    }
    if {$score_kind eq "delay"} {
      if {[get_property $pin slack_min] <= $guard} {
        continue
      }
      set score $delay
    } else {
      set score [get_property $pin slack_max]
      if {$score <= $guard} {
        continue
      }
    }
    if {$score > $best_score} {
      set best $cell
      set best_score $score
    }
  }
  return $best
}

# one kind of repair: min_max of the paths, margin, flavour step, score and guard
proc eco_swap_passes {label min_max margin step score_kind guard} {
  set total 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    eco_read_extraction
    set chosen [dict create]
    set ends [find_timing_paths -path_delay $min_max -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $margin]
    set endpoints [dict create]
    foreach end $ends {
      dict set endpoints [get_full_name [get_property $end endpoint]] [get_property $end endpoint]
    }
    dict for {name endpoint} $endpoints {
      set cell [eco_path_choice $endpoint $min_max $step $score_kind $guard]
      if {$cell ne ""} {
        dict set chosen [get_full_name $cell] $cell
      }
    }
    set swapped 0
    dict for {name cell} $chosen {
      incr swapped [eco_swap_flavour $cell $step]
    }
    incr total $swapped
    puts [format "eco: %s pass %d, %d endpoints under %.1f ps, %d cells swapped" \
      $label $pass [llength $ends] $margin $swapped]
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

set setup_swaps [eco_swap_passes setup max [expr {double($::env(ECO_SETUP_MARGIN))}] -1 delay \
  [expr {double($::env(ECO_SETUP_HOLD_GUARD))}]]
set hold_swaps [eco_swap_passes hold min [expr {double($::env(ECO_HOLD_MARGIN))}] 1 slack \
  [expr {double($::env(ECO_HOLD_SETUP_GUARD))}]]

set slew_limit [expr {double($::env(ECO_SLEW_LIMIT))}]
set slew_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  eco_read_extraction
  set drivers [dict create]
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) <= $slew_limit} {
      continue
    }
    incr over
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
    }
  }
  set swapped 0
  dict for {name cell} $drivers {
    incr swapped [eco_swap_flavour $cell -1]
  }
  incr slew_swaps $swapped
  puts [format "eco: slew pass %d, %d pins over %.0f ps, %d drivers swapped" $pass $over $slew_limit $swapped]
  if {$swapped == 0} {
    break
  }
}
puts "eco: $setup_swaps setup swaps, $hold_swaps hold swaps, $slew_swaps slew swaps"
eco_read_extraction
puts "eco: after the swaps, on the routed extraction"
