# layer adjustments for global routing
# With the platform's 0.25 on every layer, grt-2 used M2 to 52% and M3 to 50%, and M5 to
# M7 to 18% and less. Detailed routing of it ended its first iteration with 76,558
# violations after 91 minutes at twelve threads (route-1). Global routing here leaves more
# of M2 and M3 to the detailed router's pin access and local detours, and lifts wire to M4
# and above. On the same placement these values took M2's demand from 509k to 383k and
# M3's from 707k to 600k with no overflow after ten extra iterations, for 1.3% more wire
# (grt-3 trial). Only this stage reads them, so the placer's routability estimate is
# unchanged.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15

source [file join [file dirname [info script]] grt_repair.tcl]
