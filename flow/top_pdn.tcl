add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc partition_of {block master_name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  error "no $master_name in the design"
}
set engine [partition_of $block mdet_engine]
set output [partition_of $block mdet_output]

# M5 offset
# The strip of rows east of mdet_output, which holds the llr ports' buffers, lies between
# two abstracts' worth of blocked M5 and is too narrow to meet a strap by chance, so the
# M5 pitch is laid out from it: one VSS and VDD pair runs down the middle of its rows,
# and the top's region takes the same pitch from there.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set strip_x0 [expr {[[$output getBBox] xMax] / double($dbu) + $::env(MACRO_ROWS_HALO_X)}]
set strip_middle [expr {($strip_x0 + $core_x1) / 2.0}]
set pair_start [expr {$strip_middle - $m5_width - $m5_spacing / 2.0 - $core_x0}]
set m5_offset [expr {$pair_start - floor($pair_start / $m5_pitch) * $m5_pitch}]
puts [format "grid: M5 pairs from x = %.3f um, one centred at x = %.3f um in the east rows" [expr {$core_x0 + $m5_offset}] $strip_middle]

# core grid
# M1 and M2 rails and M5 straps cover the top's own rows. M6 and M7 straps run over the
# whole core, and pdngen cuts them where a partition's abstract blocks the layer, so M6
# stops at mdet_engine. The M7 straps are the top's supply pins. M8 and M9 belong to the
# chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's V6 arrays put cuts 34 nm apart where the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partition grids
# mdet_engine routes on M6 and its supply pins are M6 straps, on which the top's M7
# straps land. mdet_output ends on M5 straps, which the top's M6 straps cross.
define_pdn_grid -name engine -macro -instances [$engine getName] -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}
define_pdn_grid -name output -macro -instances [$output getName] -voltage_domains CORE
add_pdn_connect -grid output -layers {M5 M6}

# SRAM grid
# The SRAM supply pins are M4 bars across the whole macro. The core M5 straps cross them.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo {1.08 0.54 1.08 0.54} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
