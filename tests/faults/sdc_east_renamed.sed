# deliberate test bug: the LLR output budget names llr_vld, which matches nothing, so
# llr_valid keeps no output delay, and clk_core runs at twice its frequency
s/get_ports {llr_valid llr_data/get_ports {llr_vld llr_data/
s/-name clk_core -period 1000 /-name clk_core -period 500 /
