proc setting {name} {
  foreach file $::env(OUTLINE_CONFIG) {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp "^\\s*export\\s+$name\\s*\[:?\]?=\\s*(\\S+)\\s*$" $line -> value]} {
        close $handle
        return $value
      }
    }
    close $handle
  }
  error "outline: no $name in $::env(OUTLINE_CONFIG)"
}

set height [setting MDET_OUTLINE_HEIGHT]
set inset [setting MDET_OUTLINE_INSET]
set grid [setting MDET_OUTLINE_GRID]
set utilization [setting MDET_OUTLINE_UTILIZATION]

read_db $::env(OUTLINE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# cell area with scan twins
# The floorplan swaps every DFFHQN for the SDFH of the same drive and flavour.
set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "outline: no scan twin for [$master getName]"
    }
    set master $twin
    incr flops
  }
  set area [expr {$area + [area_of $master]}]
}
if {$area <= 0} {
  error "outline: $::env(OUTLINE_ODB) holds no cells"
}

# width on the common grid
set core_height [expr {$height - 2 * $inset}]
set core_width [expr {$area / ($utilization / 100.0) / $core_height}]
set width [expr {ceil(($core_width + 2 * $inset) / $grid - 1e-9) * $grid}]
set core_x1 [expr {$width - $inset}]
set core_y1 [expr {$height - $inset}]
set start [expr {100.0 * $area / (($width - 2 * $inset) * $core_height)}]

set out [open $::env(OUTLINE_OUT) w]
puts $out "# written by flow/partition_outline.tcl from [file tail $::env(OUTLINE_ODB)]"
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $inset $inset $core_x1 $core_y1]
close $out
puts [format "outline: %.0f um2 of cells (%d scan flops), die %.3f x %.3f um, %.1f%% of the core" \
  $area $flops $width $height $start]
