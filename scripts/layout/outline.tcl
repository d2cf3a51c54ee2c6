set odb_file [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "build/flow/results/asap7/mdet/base/6_final.odb"}]
set config_file [expr {[info exists ::env(LAYOUT_CONFIG)] ? $::env(LAYOUT_CONFIG) : "flow/config.mk"}]

set aspect 2.0
set aspect_tolerance 1.0
# The specification sets no bar for the finished layout. Its placement target density
# of 0.62 bounds the cells in the room that the macros leave, so that is the ceiling.
set density_ceiling 62.0

proc cannot_run {message} {
  puts "FAIL check-outline: cannot run: $message"
  exit 2
}

proc ratio_error {width height} {
  global aspect
  return [expr {100.0 * abs($width / $height - $aspect) / $aspect}]
}

# outline in the flow settings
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

if {![file exists $odb_file]} {
  cannot_run "$odb_file not found"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$width <= 0 || $height <= 0 || $core_area <= 0} {
  cannot_run "$odb_file has no die or core area"
}

# cells over the core, fill and decap left out
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set type [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  cannot_run "no standard cells in $odb_file"
}
if {$unplaced > 0} {
  cannot_run "$unplaced instances in $odb_file are not placed"
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set density [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]

puts "database: $odb_file"
puts [format "die %.3f x %.3f um, ratio %.4f" $width $height [expr {$width / $height}]]
puts [format "%s DIE_AREA %.3f x %.3f um, ratio %.4f" $config_file $set_width $set_height [expr {$set_width / $set_height}]]
puts [format "core %.1f um2, cells %.1f um2 (%d), taps %.1f um2, macros %.1f um2" \
  $core_area $cell_area $cells $tap_area $macro_area]
puts [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
puts [format "cell density outside the macros %.1f%% (cells and taps over the core less the macros)" $density]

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
if {$density > $density_ceiling} {
  lappend failures [format "cell density outside the macros %.1f%% is over %.1f%%" $density $density_ceiling]
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL check-outline: $failure"
  }
  exit 1
}
puts [format "PASS check-outline: %.3f x %.3f um within %.0f%% of %.1f:1, utilization %.1f%%, cell density %.1f%% at most %.1f%%" \
  $width $height $aspect_tolerance $aspect $utilization $density $density_ceiling]
