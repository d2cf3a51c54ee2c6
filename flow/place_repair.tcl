# Setup is repaired on the global placement, ahead of legalization, so that the placed
# design carries its own repairs. Hold waits for the clock tree.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence unbuffer,sizeup,swap,buffer,vt_swap \
  -skip_last_gasp -verbose
