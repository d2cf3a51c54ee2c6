set mode func
source constraints/partition.sdc

# LLRs
# The llr_* pins face the top's east ports across about a micron. The top gives those
# ports 450 ps outside, and its port buffers take 50 ps of the rest.
set_output_delay {*}$core_edge -max 500 [get_ports {llr_valid llr_data[*] llr_tag[*]}]
