source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# The flow leaves scan_en free so that the shift paths get their hold repair. Every
# sign-off session holds it low here.
if {![info exists ::env(MDET_TIME_SHIFT)]} {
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

# The SRAMs have only a typical view, so they are derated 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# reference of the port budgets
# Every port budget counts from the register whose clock arrives nearest the mean over
# the top's own registers, at every corner that the session loads. at_mean_arrival leaves
# out the registers inside blocks, and the partitions are blocks in every session that
# reads this file. A flat session of the three levels would count the partitions'
# registers as well, so the flat timing reads the hand-off constraints instead (make
# views), which name the register chosen here.
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# channel load and vectors
set west_in [get_ports {ch_valid ch_data[*] vec_valid vec_data[*]}]
set west_out [get_ports {ch_ready vec_ready}]
set_input_delay {*}$core_edge -max 400 $west_in
set_input_delay {*}$core_edge -min 0 $west_in
set_output_delay {*}$core_edge -max 400 $west_out
set_output_delay {*}$core_edge -min 0 $west_out

# priors
set_input_delay {*}$core_edge -max 550 [get_ports {pri_valid pri_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {pri_valid pri_data[*]}]
set_output_delay {*}$core_edge -max 550 [get_ports pri_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pri_ready]

# LLRs
set east_out [get_ports {llr_valid llr_data[*] llr_tag[*]}]
set_output_delay {*}$core_edge -max 450 $east_out
set_output_delay {*}$core_edge -min 0 $east_out

# core reset
set_input_delay {*}$core_edge -max 400 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_core_n]

# APB
set apb_in [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_in
set_input_delay {*}$apb_edge -min 0 $apb_in
set_output_delay {*}$apb_edge -max 4000 $apb_out
set_output_delay {*}$apb_edge -min 0 $apb_out

# scan ports
# Chain 15 runs on pclk and the others on clk_core. scan_en is timed on clk_core alone,
# so that its paths to the pclk flops are bounded as a crossing.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 400 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_edge -min 0 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_edge -max 400 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# clock domain crossings
# The control word crosses by a four-phase handshake and the status snapshot by a toggle
# handshake, both with two-stage synchronizers. The bound keeps each bundle and its request
# within one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# The same bound holds the snapshot and both acknowledges on their way back to pclk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# presetn also feeds a clk_core synchronizer. Its bound counts from pclk like the pin's
# budget, so it allows the 4 ns outside and the same 1 ns inside as the bounds above.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk_core]
# Hold between the two asynchronous clocks has no meaning, and the bounds above stay.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold from clk_core into pclk is cut for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# The core reset reaches the pclk synchronizer of its status bit from its 400 ps port
# budget. That budget counts from the core clock's mean arrival, which the 1 ns bound above
# would take out of the path's 1 ns as well, so the path is bounded from the port alone,
# with 400 ps outside and the same 1 ns inside.
set_max_delay 1400 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks pclk]
