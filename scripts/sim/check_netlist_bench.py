#!/usr/bin/env python3
import argparse
import os
import re

from common import Check, ROOT, work_folder

# the specification's bounds at eight lanes: 1,800/LANES cycles, and that period plus 98
PERIOD_LIMIT = 225
LATENCY_LIMIT = 323


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", default=os.environ.get("SIM_NETLISTS", "").split())
    parser.add_argument("--work", default=os.path.join(ROOT, "build/simchecks/bench"))
    parser.add_argument("--period-limit", type=float, default=PERIOD_LIMIT)
    parser.add_argument("--latency-limit", type=float, default=LATENCY_LIMIT)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    check = Check("check-netlist-bench")
    check.need_tools("verilator", "make", "g++")
    bench = os.path.join(ROOT, "tb/mdet_tb.sv")
    if not arguments.netlists:
        check.fail("no netlists given")
    check.need_files(*arguments.netlists, bench, os.path.join(ROOT, "tests/cases/workload.txt"))
    work = work_folder(arguments.work)
    check.note(f"netlists {' '.join(arguments.netlists)}")

    sources = check.models("verilator", os.path.join(work, "models"))
    binary = check.verilator_build("mdet_tb", [bench, *arguments.netlists] + sources, work)

    # a random start, since a gate-level run has no initial values
    code, text = check.run("workload run",
                           [binary, "+test=workload", "+period_ns=1.0", "+verilator+rand+reset+2",
                            f"+verilator+seed+{arguments.seed}"], os.path.join(work, "run.log"), 900)
    lines = text.strip().splitlines()
    for line in lines:
        if line.startswith(("run ", "FIGURE", "BENCH")):
            print(line)
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        check.fail(f"the bench fails on the netlist: {failure}")

    # verilator's own closing lines start with a dash
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
        check.fail("the workload run did not end with BENCH PASS: " + " | ".join(lines[-3:]))

    figures = {}
    for name in ("vector_period_cycles", "latency_cycles"):
        found = re.findall(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if len(found) != 1:
            check.fail(f"FIGURE {name} printed {len(found)} times")
        figures[name] = float(found[0])
    period = figures["vector_period_cycles"]
    latency = figures["latency_cycles"]
    print(f"vector period {period:g} cycles (limit {arguments.period_limit:g}), "
          f"latency {latency:g} cycles (limit {arguments.latency_limit:g})")
    if period > arguments.period_limit:
        check.fail(f"vector period {period:g} cycles exceeds {arguments.period_limit:g}")
    if latency > arguments.latency_limit:
        check.fail(f"latency {latency:g} cycles exceeds {arguments.latency_limit:g}")
    check.passed(f"workload passes on the netlist at a period of {period:g} and a latency of {latency:g} cycles")


if __name__ == "__main__":
    main()
