include = ["signoff/mdet_output.limits.toml", "signoff/llr_coverage.toml"]
design = "designs/mdet_output.json"
patience = 2

[files]
synth = "build/flow/results/asap7/mdet_output/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mdet_output/base/6_final.odb"
gds = "build/flow/results/asap7/mdet_output/base/6_final.gds"

# the top's SRAMs, which the bench simulates around the partition
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/mdet_output.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/mdet_output_scan.sdc"]

# port budgets
# Every path between levels runs from a register, through the pin buffers and the top's
# wire, to a register. Each level keeps 300 ps of the 970 ps that setup uncertainty leaves,
# so a partition pin sees 670 ps outside it; in scan mode 40% of the shift period.
# An input changes no sooner than 40 ps after the mean clock edge, the launching level's
# register and pin buffer at FF (constraints/partition.sdc).
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.04, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The llr_* pins face the top's east ports across about a micron; the top gives those
# ports 450 ps outside and its port buffers take 50 ps of the rest.
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# reset_core_n comes from the top's synchronizer and reaches the LLR unit's clock-gate
# enables through gates, a cycle ahead of the reset register (constraints/mdet_output.sdc),
# so the top keeps 300 ps of it.
[[timing.port]]
name = "reset_core_n"
modes = ["func"]
input_ns = [0.04, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.04, 0.67]
output_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the distribution bus's spare bit
[[allow]]
what = "unread_input"
names = ["dist_data[255]"]
reason = "no field of the distribution bus uses bit 255 (the widest, the three diagonal terms, ends at bit 254); the top drives it low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chain segments are stitched after global placement; scan_en low is functional mode"

