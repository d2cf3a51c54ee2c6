#!/usr/bin/env python3
import sys

from netlist_edit import drivers, fail, read, reconnect, write

TOOL = "xprop_reset_lost"

# the flop behind llr_valid takes its own output as D, so no reset reaches it
source, target = sys.argv[1:3]
text = read(TOOL, source)
driven = drivers(text)
net = "llr_valid"
for hop in range(8):
    if net not in driven:
        fail(TOOL, f"no cell drives {net} in {source}")
    match, master, name, pins = driven[net]
    if master.startswith(("SDFH", "DFFHQN")):
        break
    if not master.startswith(("BUF", "HB", "INV")) or "A" not in pins:
        fail(TOOL, f"llr_valid is driven through {master} {name}, not a flop or a repeater")
    net = pins["A"]
else:
    fail(TOOL, "no flop within eight repeaters of llr_valid")
write(TOOL, target, reconnect(TOOL, text, match, "D", pins["QN"]))
print(f"{TOOL}: D of {name} ({master}), which drives llr_valid, taken from its own QN ({pins['QN']}), in {target}")
