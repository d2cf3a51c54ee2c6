# detailed routing: a database after every iteration
# At this size each of the router's first three iterations takes about 90 minutes
# (route-1, route-2), so a routing run can be cut short by the end of a working session.
# The router then writes its whole database after each iteration as
# drt_snapshots/drt_iter<N>.odb, from which `make route-resume` goes on (the router treats
# the routed nets as its starting point).
set snapshot_dir $::env(RESULTS_DIR)/drt_snapshots
file delete -force $snapshot_dir
file mkdir $snapshot_dir
detailed_route_debug -snapshot_dir $snapshot_dir
set_debug_level DRT snapshot 1
