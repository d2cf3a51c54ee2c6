set check_name check-outline
source [file join [file dirname [info script]] levels.tcl]
set config_file [setting LAYOUT_CONFIG]

set aspect 2.0
set aspect_tolerance 1.0
set start_utilization 54.0
set start_tolerance 2.0

proc ratio_error {width height} {
  global aspect
  return [expr {100.0 * abs($width / $height - $aspect) / $aspect}]
}

# outline in the top's flow settings
if {![file exists $config_file]} {
  cannot_run "$config_file not found"
}
set config [open $config_file]
set die_setting ""
foreach line [split [read $config] "\n"] {
  regexp {^\s*export\s+DIE_AREA\s*[:?]?=\s*(.*?)\s*$} $line -> die_setting
}
close $config
if {[llength $die_setting] != 4} {
  cannot_run "no DIE_AREA of four numbers in $config_file"
}
foreach value $die_setting {
  if {![string is double -strict $value]} {
    cannot_run "DIE_AREA $die_setting in $config_file is not four numbers"
  }
}
lassign $die_setting x0 y0 x1 y1
set set_width [expr {$x1 - $x0}]
set set_height [expr {$y1 - $y0}]
if {$set_height <= 0 || $set_width <= 0} {
  cannot_run "DIE_AREA $die_setting in $config_file is empty"
}

# die and core of the top
set final_blocks [level_blocks LAYOUT_ODBS]
set synth_blocks [level_blocks LAYOUT_SYNTH_ODBS]
set levels [dict keys $final_blocks]
if {[dict keys $synth_blocks] ne $levels} {
  cannot_run "LAYOUT_SYNTH_ODBS gives the levels [dict keys $synth_blocks], not $levels"
}
set top [lindex $levels 0]
set block [dict get $final_blocks $top]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$width <= 0 || $height <= 0 || $core_area <= 0} {
  cannot_run "$top has no die or core area"
}

# Cell area of every level, with the partitions inside the top left out, since their own
# cells are counted. Fill and decap cells are left out too.
proc cell_area {blocks need_placed} {
  global levels
  set area 0.0
  dict for {level block} $blocks {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER" || [$master getName] in $levels} {
        continue
      }
      if {$need_placed && ![$inst isPlaced]} {
        cannot_run "[$inst getName] in $level is not placed"
      }
      set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
      incr cells
    }
    if {$cells == 0} {
      cannot_run "no cells in $level"
    }
  }
  return $area
}
set start_area [cell_area $synth_blocks 0]
set final_area [cell_area $final_blocks 1]
set start [expr {100.0 * $start_area / $core_area}]
set final [expr {100.0 * $final_area / $core_area}]

puts [format "die %.3f x %.3f um (%.0f um2), ratio %.4f" $width $height [expr {$width * $height}] [expr {$width / $height}]]
puts [format "%s DIE_AREA %.3f x %.3f um, ratio %.4f" $config_file $set_width $set_height [expr {$set_width / $set_height}]]
puts [format "core %.1f um2, levels %s" $core_area [join $levels {, }]]
puts [format "starting utilization %.1f%% (%.1f um2 of synthesized cells and macros)" $start $start_area]
puts [format "final utilization %.1f%% (%.1f um2 of cells, taps and macros)" $final $final_area]

set failures {}
if {[ratio_error $width $height] > $aspect_tolerance} {
  lappend failures [format "die %.3f x %.3f um is %.2f%% off %.1f:1" $width $height [ratio_error $width $height] $aspect]
}
if {[ratio_error $set_width $set_height] > $aspect_tolerance} {
  lappend failures [format "DIE_AREA %.3f x %.3f um is %.2f%% off %.1f:1" $set_width $set_height \
    [ratio_error $set_width $set_height] $aspect]
}
if {abs($width - $set_width) > 1.0 / $dbu || abs($height - $set_height) > 1.0 / $dbu} {
  lappend failures "the die differs from DIE_AREA in $config_file"
}
if {abs($start - $start_utilization) > $start_tolerance} {
  lappend failures [format "starting utilization %.1f%% is not within %.1f points of %.1f%%" $start $start_tolerance $start_utilization]
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL check-outline: $failure"
  }
  exit 1
}
puts [format "PASS check-outline: %.3f x %.3f um within %.0f%% of %.1f:1, starting utilization %.1f%% of %s" \
  $width $height $aspect_tolerance $aspect $start [join $levels {, }]]
