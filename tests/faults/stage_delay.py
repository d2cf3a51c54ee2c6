#!/usr/bin/env python3
import sys

from netlist_edit import append_to_module, fail, instances, read, reconnect, write

TOOL = "stage_delay"
BUFFERS = 24

# deliberate test bug: 24 buffers in series in front of one register of the third step of
# chain position 3, so that this stage falls far behind the others
source, target = sys.argv[1:3]
text = read(TOOL, source)
found = next(((match, name, pins) for match, master, name, pins in instances(text)
              if "completion/pos3_stage3_metric_low" in name and "D" in pins), None)
if found is None:
    fail(TOOL, f"no pos3_stage3_metric_low register in {source}")
match, name, pins = found
net = pins["D"]
net = net + " " if net.startswith("\\") else net

lines = []
for index in range(BUFFERS):
    lines.append(f" wire fault_delay_net_{index};")
    lines.append(f" BUFx2_ASAP7_75t_R fault_delay_{index} (.A({net}), .Y(fault_delay_net_{index}));")
    net = f"fault_delay_net_{index}"
text = reconnect(TOOL, text, match, "D", net)

text = append_to_module(TOOL, text, match.start(), lines)
write(TOOL, target, text)
print(f"{TOOL}: {name}/D now behind {BUFFERS} buffers, in {target}")
