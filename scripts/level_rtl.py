#!/usr/bin/env python3
"""Print the RTL files that a level's synthesis reads: its own module and every module
that it instantiates, found by name in rtl/mdet*.v. The top reads every file, since it
holds the partitions' ports."""
import re
import sys
from pathlib import Path

root = Path(__file__).resolve().parent.parent
level = sys.argv[1]
files = sorted((root / "rtl").glob("mdet*.v"))

defined = {}
for path in files:
    for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
        defined[name] = path
if level not in defined:
    sys.exit(f"level_rtl: no module {level} in rtl/")

instance = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", re.M | re.S)
wanted = {level}
pending = [level]
while pending:
    text = defined[pending.pop()].read_text()
    for name in instance.findall(text):
        if name in defined and name not in wanted:
            wanted.add(name)
            pending.append(name)

if level == "mdet":
    chosen = files
else:
    chosen = sorted({defined[name] for name in wanted})
print(" ".join(str(path.relative_to(root)) for path in chosen))
