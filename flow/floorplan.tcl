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
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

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
set_io_pin_constraint -pin_names [get_ports {llr_*}] \
  -region right:[format %.3f [expr {0.2 * $die_y1}]]-[format %.3f [expr {0.8 * $die_y1}]]

# north ports
# The clock enters at the middle of the north edge, where the tree root is. Each scan chain
# takes a slice of the core from west to east, so its head and tail pins sit in order.
set north_x0 [expr {$vec_x + $vec_w + $halo_x}]
set north_x1 [expr {$die_x1 - 2.0}]
set pin_y $die_y1
place_pin -pin_name clk_core -layer M7 -location [list [expr {$die_x1 / 2}] $pin_y] \
  -pin_size {0.064 0.256} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$die_x1 / 2 + 1.2}] $pin_y] \
  -pin_size {0.048 0.192} -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$die_x1 / 2 - 1.2}] $pin_y] \
  -pin_size {0.048 0.192} -force_to_die_boundary

set slice [expr {($north_x1 - $north_x0) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {$north_x0 + ($chain + 0.5) * $slice}]
  set offset [expr {$x - $die_x1 / 2}]
  if {abs($offset) < 3.6} {
    set x [expr {$die_x1 / 2 + ($offset < 0 ? -3.6 : 3.6)}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.6}] $pin_y] \
    -pin_size {0.048 0.192} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.6}] $pin_y] \
    -pin_size {0.048 0.192} -force_to_die_boundary
}

set apb_x0 $north_x0
set apb_x1 [expr {$north_x0 + 0.3 * ($north_x1 - $north_x0)}]
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr scan_in[15] scan_out[15]}] \
  -region top:[format %.3f $apb_x0]-[format %.3f $apb_x1]
