include = ["signoff/mdet.limits.toml", "signoff/power_sources.toml", "signoff/llr_coverage.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/mdet/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mdet/base/6_final.odb"
gds = "build/flow/results/asap7/mdet/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

# hardened partitions, simulated as their RTL
[[macro]]
name = "mdet_engine"
lef = "build/views/mdet_engine/mdet_engine.lef"
gds = "build/views/mdet_engine/mdet_engine.gds"
lib = { slow = "build/views/mdet_engine/mdet_engine_SS.lib", typical = "build/views/mdet_engine/mdet_engine_TT.lib", fast = "build/views/mdet_engine/mdet_engine_FF.lib" }

[[macro]]
name = "mdet_output"
lef = "build/views/mdet_output/mdet_output.lef"
gds = "build/views/mdet_output/mdet_output.gds"
lib = { slow = "build/views/mdet_output/mdet_output_SS.lib", typical = "build/views/mdet_output/mdet_output_TT.lib", fast = "build/views/mdet_output/mdet_output_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

[[inserted]]
hold = { scan_en = 0, "engine/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the chains are stitched after global placement; scan_en low is functional mode. Chain k leaves the top's tail into mdet_engine's scan_in[k] pin, which the RTL ties to the scan_in[k] port: the engine reads that pin only in shift, with scan_en high, so the comparison holds it at 0 as well"

# ports that the interface leaves unused or fixed
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the registers are word-aligned and the interface ignores paddr[1:0]"

[[allow]]
what = "unread_input"
names = ["pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the only writable bits are CTRL[1:0] and ERROR[1:0]; the interface has every other bit of a write ignored"

[[allow]]
what = "unread_input"
names = ["vec_data[108]", "vec_data[109]", "vec_data[110]", "vec_data[111]", "vec_data[112]", "vec_data[113]", "vec_data[114]", "vec_data[115]", "vec_data[116]", "vec_data[117]", "vec_data[118]", "vec_data[119]", "vec_data[120]", "vec_data[121]", "vec_data[122]", "vec_data[123]", "vec_data[124]", "vec_data[125]", "vec_data[126]", "vec_data[127]"]
reason = "bits [127:108] of the vector word are ignored by the interface's word layout"

[[allow]]
what = "constant_output"
names = ["prdata[16]", "prdata[17]", "prdata[19]", "prdata[20]", "prdata[21]", "prdata[23]", "prdata[25]", "prdata[28]", "prdata[29]", "prdata[31]", "pready"]
reason = "pready is always high; the ten prdata bits are zero in the ID value 0x4D444554 and in every other register, whose contents end at bit 15"


# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, synchronized once in clk_core by two flops, whose output resets the top and both partitions, and once in pclk for the status bit"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
modes = ["func"]
reason = "APB reset, asynchronous at the pin, synchronized by two flops in pclk, and in clk_core to hold the core side of both handshakes"

# control word, pclk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["registers/ctrl_req$*"]
reason = "four-phase request of the control word"

[[crossing]]
scheme = "qualified"
from = ["registers/ctrl_word*"]
reason = "control word, held from the request until the acknowledge returns; taken only in the cycle the synchronized request arrives"

[[crossing]]
scheme = "synchroniser"
from = ["registers/ctrl_ack$*", "registers/ctrl_wanted$*"]
reason = "acknowledge of the control word, and the core's request for a new one after its reset"

# status snapshot, clk_core to pclk
[[crossing]]
scheme = "synchroniser"
from = ["registers/snap_toggle$*", "registers/snap_seen$*"]
reason = "toggle handshake of the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["registers/snap_word*"]
reason = "status snapshot, held from its toggle until the pclk side has taken it"

[[fault]]
name = "qpsk_latency"
patch = "tests/faults/qpsk_latency.patch"
fails = "bench"


[[fault]]
name = "bus_restart"
patch = "tests/faults/bus_restart.patch"
fails = "bench"

[[fault]]
name = "ctx_incomplete"
patch = "tests/faults/ctx_incomplete.patch"
fails = "bench"

[[fault]]
name = "ctx_overwrite"
patch = "tests/faults/ctx_overwrite.patch"
fails = "bench"

[[fault]]
name = "ctx_table_late"
patch = "tests/faults/ctx_table_late.patch"
fails = "bench"

[[fault]]
name = "chain_tie_order"
patch = "tests/faults/chain_tie_order.patch"
fails = "bench"

[[fault]]
name = "context_mod_overwritten"
patch = "tests/faults/context_mod_overwritten.patch"
fails = "bench"

[[fault]]
name = "ctrl_write_lost"
patch = "tests/faults/ctrl_write_lost.patch"
fails = "bench"

[[fault]]
name = "llr_late"
patch = "tests/faults/llr_late.patch"
fails = "bench"

[[fault]]
name = "period_long"
patch = "tests/faults/period_long.patch"
fails = "bench"

[[fault]]
name = "period_short"
patch = "tests/faults/period_short.patch"
fails = "bench"

[[fault]]
name = "priors_early"
patch = "tests/faults/priors_early.patch"
fails = "bench"

[[fault]]
name = "bus_feedthrough_early"
patch = "tests/faults/bus_feedthrough_early.patch"
fails = "bench"

[[fault]]
name = "ready_early"
patch = "tests/faults/ready_early.patch"
fails = "bench"

[[fault]]
name = "apb_read_reset"
patch = "tests/faults/apb_read_reset.patch"
fails = "bench"

# synchronizers taking an edge one cycle apart, and the handshake words, in the testbench
# with the synchronizer model (make check-crossings)
[[fault]]
name = "core_reset_twice"
patch = "tests/faults/core_reset_twice.patch"
command = "make check-crossings"
says = "check-crossings: +test=pulses +case=qam16 +seed=1: BENCH FAIL"

[[fault]]
name = "snapshot_reload"
patch = "tests/faults/snapshot_reload.patch"
command = "make check-crossings"
says = "snap_word changed with a toggle not yet taken by pclk"

[[fault]]
name = "ctrl_word_rewrite"
patch = "tests/faults/ctrl_word_rewrite.patch"
command = "make check-crossings"
says = "ctrl_word changed while the core could take it"

[[fault]]
name = "snapshot_every_cycle"
patch = "tests/faults/snapshot_every_cycle.patch"
command = "make check-crossings"
says = "pclk took snap_word"
