set check_name check-view-timing
source [file join [file dirname [info script]] .. layout levels.tcl]

# Every boundary path runs from a register through pin buffers and the top's wire to a
# register, so a view's error goes straight into the top's slack at that pin. The routed ECO
# leaves 6 ps of hold in each partition, and an error of at most 5 ps keeps such a path
# positive in flat timing.
set tolerance 5.0

set level [setting VIEW_LEVEL]
set folder [setting VIEW_TABLES]
set corners [setting VIEW_CORNERS]

proc read_table {file} {
  if {![file exists $file] || [file size $file] == 0} {
    cannot_run "$file is missing or empty"
  }
  set stream [open $file]
  set rows {}
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set number {-?[0-9]+\.[0-9]+|none}
    if {![regexp "^(\\S+) (input|output|inout|unread) ($number) ($number) ($number) ($number)\$" $line -> pin direction first second third fourth]} {
      cannot_run "$file: unread line '$line'"
    }
    dict set rows $pin [lrange $line 1 end]
  }
  close $stream
  if {[dict size $rows] == 0} {
    cannot_run "$file holds no ports"
  }
  return $rows
}

# figure names and the sign that turns a slack difference into view minus flat
set figures {
  output {{clock-to-output max rise} -1 {clock-to-output max fall} -1 {clock-to-output min rise} 1 {clock-to-output min fall} 1}
  input {{setup rise} -1 {setup fall} -1 {hold rise} -1 {hold fall} -1}
}

set failures {}
foreach corner $corners {
  set flat [read_table [file join $folder $corner.flat]]
  set view [read_table [file join $folder $corner.view]]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $view]]} {
    cannot_run "$corner: the flat and view tables list different ports"
  }
  set groups {}
  set unread {}
  dict for {pin row} $flat {
    set direction [lindex $row 0]
    set flat_slacks [lrange $row 1 end]
    set view_slacks [lrange [dict get $view $pin] 1 end]
    # An input that the flat netlist leaves unread may have no timing in the view, and
    # must have none.
    if {$direction eq "unread"} {
      if {[lindex [dict get $view $pin] 0] ne "input"} {
        cannot_run "$corner: $pin is an unread input in the netlist and [lindex [dict get $view $pin] 0] in the view"
      }
      if {$view_slacks ne {none none none none}} {
        lappend failures [list "$corner unread" inf "$level $corner $pin: unread in the flat netlist, but timed in the view"]
      }
      lappend unread $pin
      continue
    }
    if {[lindex [dict get $view $pin] 0] ne $direction} {
      cannot_run "$corner: $pin is $direction in the netlist and [lindex [dict get $view $pin] 0] in the view"
    }
    set index 0
    foreach {figure sign} [dict get $figures $direction] {
      set flat_slack [lindex $flat_slacks $index]
      set view_slack [lindex $view_slacks $index]
      incr index
      if {$flat_slack eq "none" || $view_slack eq "none"} {
        set where [expr {$flat_slack eq "none" ? ($view_slack eq "none" ? "either session" : "the flat netlist") : "the view"}]
        lappend failures [list "$corner missing" inf "$level $corner $pin $figure: no timing in $where"]
        continue
      }
      set difference [expr {$sign * ($view_slack - $flat_slack)}]
      set group [lindex $figure 0]
      if {$group eq "clock-to-output"} {
        set group "clock-to-output [lindex $figure 1]"
      }
      dict lappend groups $group [list $difference $pin [lrange $figure end end]]
      dict lappend groups all [list $difference $pin [lrange $figure end end]]
      if {abs($difference) > $tolerance} {
        lappend failures [list "$corner $group" [expr {abs($difference)}] [format "%s %s %s %s: the view differs from the flat netlist by %+.1f ps (tolerance %.1f ps)" \
          $level $corner $pin $figure $difference $tolerance]]
      }
    }
  }

  if {[llength $unread] > 0} {
    puts "$check_name: $level $corner: [llength $unread] inputs unread in the flat netlist and untimed in the view: [join [lrange $unread 0 3] {, }][expr {[llength $unread] > 4 ? " and more" : ""}]"
  }

  # worst and mean difference of each kind
  foreach group {{clock-to-output max} {clock-to-output min} setup hold all} {
    if {![dict exists $groups $group]} {
      continue
    }
    set entries [dict get $groups $group]
    set sum 0.0
    set absolute 0.0
    set worst 0.0
    foreach entry $entries {
      set difference [lindex $entry 0]
      set sum [expr {$sum + $difference}]
      set absolute [expr {$absolute + abs($difference)}]
      set worst [expr {max($worst, abs($difference))}]
    }
    set at_worst {}
    foreach entry $entries {
      if {abs(abs([lindex $entry 0]) - $worst) < 0.05} {
        lappend at_worst [format "%s %s (%+.1f)" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
      }
    }
    set shown [join [lrange $at_worst 0 3] {, }]
    if {[llength $at_worst] > 4} {
      append shown " and [expr {[llength $at_worst] - 4}] more"
    }
    puts [format "%s: %s %s %s: worst %.1f ps at %s, mean %+.2f ps, mean absolute %.2f ps over %d values" \
      $check_name $level $corner $group $worst $shown [expr {$sum / [llength $entries]}] \
      [expr {$absolute / [llength $entries]}] [llength $entries]]
  }
}

# the largest differences of each corner and kind first
if {[llength $failures] > 0} {
  set kinds {}
  foreach failure $failures {
    dict lappend kinds [lindex $failure 0] [lrange $failure 1 2]
  }
  dict for {kind entries} $kinds {
    set entries [lsort -real -decreasing -index 0 $entries]
    foreach entry [lrange $entries 0 4] {
      puts "FAIL $check_name: [lindex $entry 1]"
    }
    if {[llength $entries] > 5} {
      puts "FAIL $check_name: $level $kind: [expr {[llength $entries] - 5}] more"
    }
  }
  exit 1
}
puts "PASS $check_name: $level views within $tolerance ps of the flat netlist at [join $corners {, }]"
