# Shared by the report scripts: the libraries of one corner (REPORT_CORNER, default SS), the
# database (REPORT_ODB), its constraints after the tree (REPORT_SDC), and parasitics from
# REPORT_SPEF or else placement estimates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_name [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavour $corner_name]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

