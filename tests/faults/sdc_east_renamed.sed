# deliberate test bug in the top's hand-off constraints: the LLR valid port is named
# llr_vld, which matches nothing, so llr_valid keeps no output delay, and clk_core runs at
# twice its frequency
s/\[get_ports {llr_valid}\]/[get_ports {llr_vld}]/
s/-name clk_core -period 1000\.0000 /-name clk_core -period 500.0000 /
