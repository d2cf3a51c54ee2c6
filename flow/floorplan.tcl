proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc soft_blockage {block x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# The centre of a partition pin in the top's coordinates.
proc pin_centre {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[$inst getName]/$pin_name has no shape"
  }
  return [list [microns $x] [microns $y]]
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# partitions
# mdet_output stands a strip of rows short of the core's east edge, which holds the llr
# ports' buffers, and mdet_engine stands one channel west of it.
# Both sit on the common grid of sites and M3 and M5 tracks, and at the height where
# their rows and M4 tracks continue the top's.
set engine [instances_of $block mdet_engine]
set output [instances_of $block mdet_output]
if {[llength $engine] != 1 || [llength $output] != 1} {
  error "expected one mdet_engine and one mdet_output, found [llength $engine] and [llength $output]"
}
set partition_grid $::env(MDET_PARTITION_GRID)
set partition_y $::env(MDET_PARTITION_Y)
set channel $::env(MDET_PARTITION_CHANNEL)
set east_strip $::env(MDET_EAST_STRIP)
set engine_w [microns [[$engine getMaster] getWidth]]
set output_w [microns [[$output getMaster] getWidth]]
foreach inst [list $engine $output] {
  set top [expr {$partition_y + [microns [[$inst getMaster] getHeight]]}]
  if {$top > $core_y1} {
    error "[$inst getName] reaches y = $top um, above the core"
  }
}
set output_x [expr {floor(($core_x1 - $east_strip - $output_w) / $partition_grid + 1e-6) * $partition_grid}]
set engine_x [expr {$output_x - $channel - $engine_w}]
if {abs($engine_x / $partition_grid - round($engine_x / $partition_grid)) > 1e-6} {
  error "mdet_engine at x = $engine_x um is off the $partition_grid um grid"
}
place_macro -macro_name [$engine getName] -location [list $engine_x $partition_y] -orientation R0 -exact
place_macro -macro_name [$output getName] -location [list $output_x $partition_y] -orientation R0 -exact
set region_x1 [expr {$engine_x - $halo_x}]
puts [format "partitions: mdet_engine at x = %.3f um, mdet_output at x = %.3f um, top region to x = %.3f um, east rows from x = %.3f um" \
  $engine_x $output_x $region_x1 [expr {$output_x + $output_w + $halo_x}]]

# The few rows above and below the partitions lie far from the top's logic. A soft
# blockage keeps the global placer out of them and leaves them to the legalizer for the
# port and clock buffers of the north pins over mdet_engine. A hard one would also reject
# the tap cells in them.
set partition_y1 [expr {$partition_y + [microns [[$engine getMaster] getHeight]]}]
soft_blockage $block $region_x1 $core_y0 $core_x1 $partition_y
soft_blockage $block $region_x1 $partition_y1 $core_x1 $core_y1

# macros
set coef_master [$db findMaster fakeram7_64x256]
set vec_master [$db findMaster fakeram_256x64]
set coef_banks [instances_of $block fakeram7_64x256]
set vec_halves [instances_of $block fakeram_256x64]
if {[llength $coef_banks] != 2 || [llength $vec_halves] != 2} {
  error "expected two fakeram7_64x256 and two fakeram_256x64, found [llength $coef_banks] and [llength $vec_halves]"
}
set coef_w [microns [$coef_master getWidth]]
set coef_h [microns [$coef_master getHeight]]
set vec_w [microns [$vec_master getWidth]]
set vec_h [microns [$vec_master getHeight]]

# Rows shorter than 14 um between two macros get no tap cell, so the channel between the
# coefficient and vector columns is held at 16.2 um whatever the hold channels need.
set column_gap 16.2
set vec_x [expr {$core_x0 + $coef_w + $column_gap}]

# The coefficient SRAMs keep their pins vertical: turned, their 0.048 um pin pitch
# leaves no room for a via landing. place_macro puts the pins on the nearest M4 track,
# so the northern macros are asked for half a track lower to stay inside the core.
set track_margin 0.024
place_macro -macro_name [[lindex $coef_banks 0] getName] \
  -location [list $core_x0 [expr {$core_y1 - $coef_h - $track_margin}]] -orientation MY
place_macro -macro_name [[lindex $coef_banks 1] getName] \
  -location [list $core_x0 $core_y0] -orientation R180
place_macro -macro_name [[lindex $vec_halves 0] getName] \
  -location [list $vec_x [expr {$core_y1 - $vec_h - $track_margin}]] -orientation R0
place_macro -macro_name [[lindex $vec_halves 1] getName] \
  -location [list $vec_x $core_y0] -orientation MX

# hold buffer channels
# Every SRAM input needs about five hold buffers at every corner. A soft blockage on the
# pin side keeps the global placer out, so that repair can put them next to the pins.
set hold_buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set hold_area [expr {[microns [$hold_buffer getWidth]] * [microns [$hold_buffer getHeight]]}]
set coef_channel [expr {5 * [input_count $coef_master] * $hold_area / ($coef_h * 0.5)}]
set vec_channel [expr {5 * [input_count $vec_master] * $hold_area / ($vec_h * 0.5)}]
set coef_east [expr {$core_x0 + $coef_w + $halo_x}]
set vec_west [expr {$vec_x - $halo_x}]
soft_blockage $block $coef_east [expr {$core_y1 - $coef_h}] [expr {$coef_east + $coef_channel}] $core_y1
soft_blockage $block $coef_east $core_y0 [expr {$coef_east + $coef_channel}] [expr {$core_y0 + $coef_h}]
soft_blockage $block [expr {$vec_west - $vec_channel}] [expr {$core_y1 - $vec_h}] $vec_west $core_y1
soft_blockage $block [expr {$vec_west - $vec_channel}] $core_y0 $vec_west [expr {$core_y0 + $vec_h}]
puts "hold channels: coefficient [format %.2f $coef_channel] um, vector [format %.2f $vec_channel] um"

# west ports
# Between the coefficient SRAMs, top to bottom: channel load, priors, vectors.
set west_y0 [expr {$core_y0 + $coef_h + $halo_y}]
set west_y1 [expr {$core_y1 - $coef_h - $halo_y}]
set west_pins [dict create \
  ch  [get_ports {ch_valid ch_ready ch_data[*]}] \
  pri [get_ports {pri_valid pri_ready pri_data[*]}] \
  vec [get_ports {vec_valid vec_ready vec_data[*]}]]
set west_total 0
dict for {group ports} $west_pins {
  incr west_total [llength $ports]
}
set top $west_y1
foreach group {ch pri vec} {
  set ports [dict get $west_pins $group]
  set bottom [expr {$top - ($west_y1 - $west_y0) * [llength $ports] / double($west_total)}]
  set_io_pin_constraint -pin_names $ports -region left:[format %.3f $bottom]-[format %.3f $top]
  set top $bottom
}

# east ports
# Each llr port sits straight east of the mdet_output pin that drives it, on the same M4
# track, so that the wire between them is a straight stub.
set east_count 0
foreach port [get_ports {llr_*}] {
  set name [get_name $port]
  lassign [pin_centre $output $name] x y
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $y] -pin_size {0.084 0.024} \
    -force_to_die_boundary
  incr east_count
}

# north ports
# Every pin has its layer's minimum width and the length of its minimum area, since other
# widths are outside the layers' width tables and count as wide metal.
# The clock enters at the middle of the north edge, where the tree has its root. Each
# scan chain starts in the top, over the column channel between the SRAMs, and ends
# straight north of the mdet_output segment that closes it.
set pin_y $die_y1
set middle [expr {$die_x1 / 2}]
place_pin -pin_name clk_core -layer M7 -location [list $middle $pin_y] \
  -pin_size {0.032 0.084} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$middle + 1.2}] $pin_y] \
  -pin_size {0.024 0.084} -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$middle - 1.2}] $pin_y] \
  -pin_size {0.024 0.084} -force_to_die_boundary

set heads_x0 [expr {$coef_east + $coef_channel}]
set heads_x1 [expr {$vec_west - $vec_channel}]
set head_step [expr {($heads_x1 - $heads_x0) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 \
    -location [list [expr {$heads_x0 + ($chain + 0.5) * $head_step}] $pin_y] \
    -pin_size {0.024 0.084} -force_to_die_boundary
  lassign [pin_centre $output "scan_out\[$chain\]"] x y
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x $pin_y] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}

# The APB registers and chain 15 lie north-east of the SRAMs.
set apb_x0 [expr {$vec_x + $vec_w + $halo_x}]
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr scan_in[15] scan_out[15]}] \
  -region top:[format %.3f $apb_x0]-[format %.3f $region_x1]
puts "pins: $east_count east ports placed beside mdet_output"
