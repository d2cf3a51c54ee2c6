# parasitics of a routed database, with the platform's extraction rules
# Inputs as for report_load.tcl (REPORT_ODB, REPORT_SDC), and REPORT_SPEF_OUT for the result.
source [file join [file dirname [info script]] report_load.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(REPORT_SPEF_OUT)
