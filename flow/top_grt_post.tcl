# the top after global route: design repair once more after the timing repair, as in
# every level, then slew repair by split loads (flow/grt_slew_split.tcl)
source [file join [file dirname [info script]] grt_post_repair.tcl]
source [file join [file dirname [info script]] grt_slew_split.tcl]
