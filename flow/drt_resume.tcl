# detailed routing, continued from the last iteration's database of a run cut short
# The router sees the routed nets as its starting point, so its first three iterations
# reroute only what is unrouted or in violation. Writes 5_2_route.odb as the stock step does.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
set resume $::env(RESULTS_DIR)/5_2_route_resume.odb
set snapshots [lsort -dictionary [glob -nocomplain $snapshot_dir/drt_iter*.odb]]
if {[llength $snapshots] > 0} {
  # The snapshot directory is emptied by this run's own hook, so the last database is
  # kept beside the results first; a resumed run stopped before its first iteration
  # ends goes on from that copy the next time.
  set last [lindex $snapshots end]
  file copy -force $last $resume
  puts "drt_resume: going on from $last"
} elseif {[file exists $resume]} {
  puts "drt_resume: going on from $resume, kept by an earlier resumed run"
} else {
  error "drt_resume: no snapshot in $snapshot_dir and no $resume"
}
load_design 5_2_route_resume.odb 5_1_grt.sdc
source $::env(PRE_DETAIL_ROUTE_TCL)
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5
# antenna repair as the stock step does it, at most five rounds
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
set rounds 1
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "drt_resume: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
