add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# A partition ends on the straps of its top routing layer, which are its supply pins and
# on which the top's straps land. The top's M7 straps are its supply pins. M8 and M9
# belong to the chip grid.
set partition [expr {$::env(DESIGN_NAME) ne "mdet"}]
set pin_layer [expr {$partition ? $::env(MAX_ROUTING_LAYER) : "M7"}]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$pin_layer eq "M5"} {
  return
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M5 M6}
if {$pin_layer eq "M6"} {
  return
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# The default V6 arrays put cuts 34 nm apart where the rules want 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grid
# The SRAM supply pins are M4 bars across the whole macro. The core M5 straps cross them.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram_256x64} \
  -orient {R0 R180 MX MY} -halo {1.08 0.54 1.08 0.54} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
