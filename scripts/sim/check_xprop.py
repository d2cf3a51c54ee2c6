#!/usr/bin/env python3
import argparse
import os
import re

from common import Check, ROOT, work_folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", default=os.environ.get("SIM_NETLISTS", "").split())
    parser.add_argument("--work", default=os.path.join(ROOT, "build/simchecks/xprop"))
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--core-release", type=int, default=20)
    arguments = parser.parse_args()

    check = Check("check-xprop")
    check.need_tools("iverilog", "vvp")
    if not arguments.netlists:
        check.fail("no netlists given")
    check.need_files(*arguments.netlists)
    work = work_folder(arguments.work)
    check.note(f"netlists {' '.join(arguments.netlists)}")

    sources = check.models("icarus", os.path.join(work, "models"))
    binary = os.path.join(work, "xprop.vvp")
    code, text = check.run("icarus build", ["iverilog", "-g2012", "-s", "xprop_tb", "-o", binary,
                                            os.path.join(ROOT, "scripts/sim/xprop_tb.sv"), *arguments.netlists]
                           + sources, os.path.join(work, "build.log"), 900)
    if code != 0:
        check.fail("icarus build failed: " + " | ".join(text.strip().splitlines()[-4:]))

    code, text = check.run(f"{arguments.cycles} clk_core cycles from reset",
                           ["vvp", "-n", binary, f"+cycles={arguments.cycles}",
                            f"+core_release={arguments.core_release}"], os.path.join(work, "run.log"), 900)
    done = re.search(r"^XPROP DONE (\d+) clk_core edges, (\d+) pclk edges, (\d+) unknown", text, re.M)
    if code != 0 or done is None:
        check.fail("simulation did not finish: " + " | ".join(text.strip().splitlines()[-3:]))
    for line in text.splitlines():
        if line.startswith(("XPROP READ", "XPROP DATA", "XPROP CONTROL", "XPROP UNKNOWN")):
            print(line[len("XPROP "):])

    unknown = int(done.group(3))
    if unknown > 0:
        signals = re.findall(r"^XPROP UNKNOWN (.*)$", text, re.M)
        check.fail(f"{unknown} unknown control output samples after reset: " + "; ".join(signals))
    if int(done.group(1)) < arguments.cycles:
        check.fail(f"only {done.group(1)} clk_core edges simulated")
    check.passed(f"no control output unknown after reset in {done.group(1)} clk_core and {done.group(2)} pclk edges")


if __name__ == "__main__":
    main()
