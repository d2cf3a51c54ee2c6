#!/usr/bin/env python3
import re
import sys

TOOL = "view_arc_shifted"


def fail(message):
    print(f"FAIL: {TOOL}: {message}")
    sys.exit(1)


# the clock-to-output rise of one output pin, later by a number of picoseconds
source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
try:
    text = open(source).read()
except OSError as error:
    fail(f"cannot read {source}: {error}")

start = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
if not start:
    fail(f"{source} has no pin {pin}")
edge = re.compile(r"timing_type\s*:\s*rising_edge\s*;.*?cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([^\"]*)\"", re.S)
following = re.search(r'\bpin\s*\(', text[start.end():])
end = start.end() + following.start() if following else len(text)
arc = edge.search(text, start.end(), end)
if not arc:
    fail(f"pin {pin} of {source} has no clock-to-output rise table")

values = [float(value) for value in arc.group(1).split(",")]
shifted = ",".join(f"{value + shift:.5f}" for value in values)
text = text[:arc.start(1)] + shifted + text[arc.end(1):]
with open(target, "w") as out:
    out.write(text)
print(f"{TOOL}: clock-to-output rise of {pin} later by {shift:g} ps ({values[0]:.1f} to {values[0] + shift:.1f} ps at "
      f"the first load), in {target}")
