#!/usr/bin/env python3
import sys

from netlist_edit import drivers, fail, instances, read, reconnect, write

TOOL = "scan_link_skipped"

# a flop in the middle of a chain takes its predecessor's scan input, so the chain is one flop short
source, target = sys.argv[1:3]
text = read(TOOL, source)
driven = drivers(text)
pairs = []
for match, master, name, pins in instances(text):
    if not master.startswith("SDFH") or pins.get("SI") not in driven:
        continue
    previous_match, previous_master, previous_name, previous_pins = driven[pins["SI"]]
    if previous_master.startswith("SDFH") and "SI" in previous_pins:
        pairs.append((name, match, previous_name, previous_pins["SI"]))
if not pairs:
    fail(TOOL, f"no two scan flops in {source} are linked directly")
pairs.sort(key=lambda pair: pair[0])
name, match, previous_name, net = pairs[len(pairs) // 2]
write(TOOL, target, reconnect(TOOL, text, match, "SI", net))
print(f"{TOOL}: SI of {name} taken from the scan input of {previous_name} ({net}), in {target}")
