#!/usr/bin/env python3
import re
import sys

from netlist_edit import drivers, fail, read, reconnect, write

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
top = re.search(r"^module mdet\b.*?^endmodule", text, re.S | re.M)
if top is None:
    fail(TOOL, f"module mdet not found in {source}")
end = top.end() - len("endmodule")
text = text[:end] + " wire fault_llr_data_0;\n assign llr_data[0] = ~fault_llr_data_0;\n" + text[end:]
write(TOOL, target, text)
print(f"{TOOL}: {port} inverted after {master} {name}, in {target}")
