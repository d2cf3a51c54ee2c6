set check_name check-view-timing
source [file join [file dirname [info script]] .. layout levels.tcl]

set level [setting VIEW_LEVEL]
set corner [setting VIEW_CORNER]
set side [setting VIEW_SIDE]
set netlist [setting VIEW_NETLIST]
set sdc_file [setting VIEW_SDC]
set table [setting VIEW_TABLE]
set libraries [setting VIEW_LIBS]
if {$side eq "flat"} {
  set spef_file [setting VIEW_SPEF]
  set inputs [list {*}$libraries $netlist $spef_file $sdc_file]
} elseif {$side eq "view"} {
  set liberty [setting VIEW_LIBERTY]
  set inputs [list {*}$libraries $liberty $netlist $sdc_file]
} else {
  cannot_run "VIEW_SIDE is $side, not flat or view"
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    cannot_run "$file is missing or empty"
  }
}

# partition ports from the netlist's module header
set stream [open $netlist]
set in_module 0
set ports {}
while {[gets $stream line] >= 0} {
  if {!$in_module} {
    set in_module [regexp "^module\\s+$level\\s*\\(" $line]
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction first last name]} {
    lappend ports [list $name $direction $first $last]
  } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
    break
  }
}
close $stream
if {[llength $ports] == 0} {
  cannot_run "$netlist has no port declarations of module $level"
}

# the corner's cells, and on the view side the partition's own Liberty
foreach file $libraries {
  read_liberty $file
}
if {$side eq "flat"} {
  read_verilog $netlist
  sta::redirect_string_begin
  set link_status [catch {link_design $level} link_error]
  set link_messages [sta::redirect_string_end]
  if {$link_status} {
    cannot_run "$netlist: $link_error"
  }

  # Tap and fill cells have no Liberty and no pins, and only those may stay black boxes.
  foreach {line cell instance} [regexp -all -inline -line {module (\S+) not found\. Creating black box for (\S+)\.} $link_messages] {
    if {[llength [get_pins -quiet $instance/*]] > 0} {
      cannot_run "$netlist: $cell of $instance has no Liberty"
    }
  }
} else {
  read_liberty $liberty
  if {[sta::find_liberty ${level}_$corner] eq "NULL"} {
    cannot_run "$liberty holds no library ${level}_$corner"
  }

  # The wrapper has the partition's ports under the same names, so the same SDC applies.
  set wrapper [file rootname $table].v
  set connections {}
  set declarations {}
  foreach port $ports {
    lassign $port name direction first last
    lappend declarations "  $direction [expr {$first eq "" ? "" : "\[$first:$last\] "}]$name;"
    lappend connections ".$name\($name\)"
  }
  set stream [open $wrapper w]
  puts $stream "module ${level}_view ([join [lmap port $ports {lindex $port 0}] {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $level view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${level}_view
  if {[llength [get_lib_cells -quiet ${level}_$corner/$level]] == 0} {
    cannot_run "$liberty has no cell $level"
  }
}

# every port bit, as the netlist declares them
set bits {}
foreach port $ports {
  lassign $port name direction first last
  if {$first eq ""} {
    lappend bits $name $direction
  } else {
    set step [expr {$first > $last ? -1 : 1}]
    for {set index $first} {$index != $last + $step} {incr index $step} {
      lappend bits "$name\[$index\]" $direction
    }
  }
}
set missing {}
dict for {bit direction} $bits {
  if {[llength [get_ports -quiet $bit]] != 1} {
    lappend missing "port $bit"
  } elseif {$side eq "view" && [llength [get_lib_pins -quiet ${level}_$corner/$level/$bit]] != 1} {
    lappend missing "pin $bit of the view"
  }
}

# The view lists the supply pins as inputs, which the netlist leaves out.
if {$side eq "view"} {
  set buses [lmap port $ports {expr {[lindex $port 2] eq "" ? [continue] : [lindex $port 0]}}]
  set view_pins 0
  foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    if {[get_name $pin] ni $buses && [get_name $pin] ni {VDD VSS}} {
      incr view_pins
    }
  }
  if {$view_pins != [dict size $bits]} {
    lappend missing "$view_pins view pins for [dict size $bits] netlist port bits"
  }
}
if {[llength $missing] > 0} {
  cannot_run "[llength $missing] ports not matched, first [lindex $missing 0]"
}

# parasitics
if {$side eq "flat"} {
  sta::redirect_string_begin
  set spef_status [catch {read_spef $spef_file} spef_error]
  set spef_messages [sta::redirect_string_end]
  if {$spef_status} {
    cannot_run "$spef_file: $spef_error"
  }
  set spef_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_messages]
  if {[llength $spef_warnings] > 0} {
    cannot_run "[llength $spef_warnings] warnings while $spef_file was read, first [lindex $spef_warnings 0]"
  }
}

# constraints as the views were written with them
# write_timing_model sets the port delays, loads, derates and source latency aside and
# gives each output a table over its load, so both sides drop the derates and keep the
# SDC's loads. The port delays are read without a reference pin, which needs the tree to
# be taken as not built while the SDC is read, and the slacks of both sides then compare
# directly.
set ::env(MDET_VIEWS) 1
set ::env(MDET_TIME_SHIFT) 1
set ::clock_tree_built 0
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
if {$sdc_status} {
  cannot_run "$sdc_file: $sdc_error"
}
set sdc_warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  cannot_run "[llength $sdc_warnings] warnings from $sdc_file, first [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# slack of every port bit but the clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set stream [open $table.new w]
puts $stream "# $level $corner $side"
dict for {bit direction} $bits {
  if {$bit in $clock_ports} {
    continue
  }
  set port [get_ports $bit]
  # An input that no cell of the flat netlist reads has no timing on either side, and
  # its row says so.
  if {$side eq "flat" && $direction eq "input"
      && [llength [get_nets -quiet $bit]] == 1
      && [llength [get_pins -quiet -of_objects [get_nets -quiet $bit]]] == 0} {
    puts $stream "$bit unread none none none none"
    continue
  }
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    lappend values [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.3f $slack] : "none"}]
  }
  puts $stream "$bit $direction [join $values { }]"
}
close $stream
file rename -force $table.new $table
puts "$check_name: $level $corner $side: [expr {[dict size $bits] - [llength $clock_ports]}] ports timed into $table"
