# flat timing of the three levels for the flat hold ECO (flow/eco_flat_hold.tcl)
# One corner and one mode a session, read as make check-flat-timing reads the final
# netlists (scripts/layout/flat_levels.tcl), from the level folders that the ECO lays out.
# At FF (LAYOUT_CHECK hold) it writes FLAT_ECO_OUT: one line for each top-level load pin
# ahead of which a hold cell would delay the paths that miss hold by FLAT_ECO_MARGIN ps:
#   pin <top-level pin> <needed ps> <probe leaf pins> <worst endpoint>
# and one line for each such path that runs inside one partition, where the top has no pin:
#   inside <endpoint> <slack ps>
# At SS (LAYOUT_CHECK setup) it reads FLAT_ECO_PINS, the probe pins, and writes the worst
# setup slack through each: probe <pin> <slack ps>
set check_name "flat hold eco"
source [file join [file dirname [info script]] .. scripts layout flat_levels.tcl]

set out $::env(FLAT_ECO_OUT)
set partitions {}
dict for {level files} $levels {
  if {$level ne $top} {
    foreach copy [get_cells -hierarchical -filter "ref_name == $level"] {
      lappend partitions [get_full_name $copy]
    }
  }
}

# the partition instance that holds a leaf pin, or "" for a cell of the top
proc pin_owner {name} {
  foreach partition $::partitions {
    if {[string match "$partition/*" $name]} {
      return $partition
    }
  }
  return ""
}

if {[setting LAYOUT_CHECK] eq "setup"} {
  set stream [open $out w]
  foreach name [split [string trim [setting FLAT_ECO_PINS]]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      cannot_run "probe pin $name not found"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      cannot_run "no setup path through $name"
    }
    puts $stream [list probe $name $slack]
  }
  close $stream
  exit
}

# hold paths under the margin, one a endpoint
set margin [setting FLAT_ECO_MARGIN]
set wanted [dict create]
set inside {}
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  # The path's pins run from the endpoint back to the clock source. Walking back from the
  # endpoint to the startpoint, the first input pin of a cell of the top, or the first
  # input pin inside a partition whose net is a port of that partition, is where the top
  # can delay this branch alone.
  set found ""
  foreach pin [[$end path] pins] {
    if {[get_full_name $pin] eq $startpoint} {
      break
    }
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name $pin]
    set owner [pin_owner $name]
    if {$owner eq ""} {
      set found [list $name [list $name]]
      break
    }
    set net [get_nets -of_objects $pin]
    # names hold brackets, so the pin is looked up by name, not matched as a pattern
    set boundary [sta::find_pin [get_full_name $net]]
    if {$boundary ne "NULL" && $boundary ne "" && [get_property $boundary direction] eq "input"} {
      set probes {}
      foreach load [get_pins -quiet -of_objects $net] {
        if {![$load is_hierarchical] && [get_property $load direction] eq "input"} {
          lappend probes [get_full_name $load]
        }
      }
      set found [list [get_full_name $boundary] $probes]
      break
    }
  }
  if {$found eq ""} {
    lappend inside [list $endpoint $slack]
    continue
  }
  lassign $found name probes
  set needed [expr {$margin - $slack}]
  if {![dict exists $wanted $name] || [lindex [dict get $wanted $name] 0] < $needed} {
    dict set wanted $name [list $needed $probes $endpoint]
  }
}
set stream [open $out w]
dict for {name entry} $wanted {
  lassign $entry needed probes endpoint
  puts $stream [list pin $name $needed $probes $endpoint]
}
foreach entry $inside {
  puts $stream [list inside {*}$entry]
}
close $stream
puts [format "flat hold eco: %s %s, %d endpoints under %.1f ps, %d top-level pins, %d paths inside a partition" \
  $mode $corner [llength $ends] $margin [dict size $wanted] [llength $inside]]
