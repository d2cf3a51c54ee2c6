#!/usr/bin/env python3
import sys

from netlist_edit import drivers, fail, instances, read, reconnect, write

TOOL = "scan_link_broken"

# one link in the middle of a chain, tied low
source, target = sys.argv[1:3]
text = read(TOOL, source)
driven = drivers(text)
links = []
for match, master, name, pins in instances(text):
    if master.startswith("SDFH") and pins.get("SI") in driven:
        links.append((name, match, pins["SI"]))
if not links:
    fail(TOOL, f"no scan flop in {source} takes SI from a cell")
links.sort(key=lambda link: link[0])
name, match, net = links[len(links) // 2]
write(TOOL, target, reconnect(TOOL, text, match, "SI", "1'b0"))
print(f"{TOOL}: SI of {name} tied low (was {net}), in {target}")
