set mode func
source constraints/partition.sdc

# LLRs
# The llr_* pins face the top's east ports across about a micron. The top gives those
# ports 450 ps outside, and its port buffers take 50 ps of the rest.
set_output_delay {*}$core_edge -max 500 [get_ports {llr_valid llr_data[*] llr_tag[*]}]

# reset
# reset_core_n comes from the second stage of the top's reset synchronizer. The LLR unit
# takes its reset from the pin through gates, a cycle ahead of the partition's reset
# register, so that llr_valid falls at the same edge as the top's readies, and that reset
# reaches the enables of its clock gates, which sit near the root and are clocked about
# 160 ps before the registers. At 570 ps outside the gate enables missed setup by 78 ps on
# global-route parasitics, so the pin takes 300 ps outside, which the top's register and
# wire meet.
set_input_delay {*}$core_edge -max 300 [get_ports reset_core_n]
