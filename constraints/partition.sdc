source /opt/signoff/sdc.tcl

# clk_core
# Shift runs at 10 ns, and every port then takes 40% of the period.
set clock_period [expr {$mode eq "scan" ? 10000 : 1000}]
create_clock -name clk_core -period $clock_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# scan enable
# scan_en high selects every scan input and opens every clock gate. The flow leaves it
# free in functional mode so that the shift paths get their hold repair, and every
# sign-off session holds it low.
if {$mode eq "scan"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(MDET_TIME_SHIFT)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers, loads and derates
# The timing views are written without drivers, because write_timing_model adds a
# driving cell's delay to every arc of the view: 25 ps on the clock, and up to 13.4 ps
# into a data input's setup and hold at SS, where the top times its own driver.
if {![info exists ::env(MDET_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set core_edge [at_mean_arrival clk_core]
set boundary_in {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ne "scan_en"} {
    lappend boundary_in $port
  }
}
set boundary_out [all_outputs]

# scan_en
# In functional mode scan_en keeps the 40% of the clock that the top's own port has.
# Sign-off holds it low there, and the flow times it only so that the shift paths get
# their repair.
set enable_delay [expr {$mode eq "scan" ? 4000 : 400}]
set_input_delay {*}$core_edge -max $enable_delay [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# registered boundary
# Every path between levels runs from a register through pin buffers, the top's wire and
# pin buffers to a register. Of the 970 ps that the period leaves after setup uncertainty,
# each partition keeps 300 ps for its own register and buffers, and the top's wire between
# the edges gets 370 ps, so a partition pin sees 670 ps outside it in both directions.
# The scan segments and the synchronized reset enter and leave the same way, except that
# mdet_output's LLR unit takes the reset from its pin through gates, with a budget of its own.
# At FF the launching level's register and its pin buffer take at least 40 ps to reach
# the pin (clock to QN 28.7 ps, INVx1 6.5 ps and BUFx2 15.6 ps, less the 5% early derate),
# so an input's minimum is 40 ps.
set boundary_delay [expr {$mode eq "scan" ? 4000 : 670}]
set_input_delay {*}$core_edge -max $boundary_delay $boundary_in
set_input_delay {*}$core_edge -min 40 $boundary_in
set_output_delay {*}$core_edge -max $boundary_delay $boundary_out
set_output_delay {*}$core_edge -min 0 $boundary_out
