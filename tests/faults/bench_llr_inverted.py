#!/usr/bin/env python3
import sys

from netlist_edit import append_to_module, drivers, fail, read, reconnect, write

TOOL = "bench_llr_inverted"

# bit 0 of llr_data leaves the slice inverted
source, target = sys.argv[1:3]
text = read(TOOL, source)
port = "llr_data[0]"
driven = drivers(text)
if port not in driven:
    fail(TOOL, f"no cell drives {port} in {source}")
match, master, name, pins = driven[port]
pin = next(pin for pin, net in pins.items() if net == port)
text = reconnect(TOOL, text, match, pin, "fault_llr_data_0")
text = append_to_module(TOOL, text, match.start(), [" wire fault_llr_data_0;", " assign llr_data[0] = ~fault_llr_data_0;"])
write(TOOL, target, text)
print(f"{TOOL}: {port} inverted after {master} {name}, in {target}")
