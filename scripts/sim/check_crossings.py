#!/usr/bin/env python3
import argparse
import json
import os
import re

from common import Check, ROOT, work_folder

# the pulse runs, and the runs of the sign-off bench with the most resets and handshakes
RUNS = [
    "+test=pulses +case=qam16 +seed=1",
    "+test=pulses +case=qpsk +seed=2",
    "+test=pulses +case=qam16 +seed=3",
    "+test=pulses +case=qpsk +seed=4",
    "+test=reset",
    "+test=framing",
    "+test=apb +case=qam16",
    "+test=gaps +case=framing +gaps=25 +seed=3",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build/simchecks/crossings"))
    parser.add_argument("--runs", nargs="+", default=RUNS)
    arguments = parser.parse_args()

    check = Check("check-crossings")
    check.need_tools("verilator", "make", "g++")
    design = json.load(open(os.path.join(ROOT, "design.json")))
    rtl = [os.path.join(ROOT, path) for path in design["files"]]
    bench = [os.path.join(ROOT, "tb/mdet_tb.sv"), os.path.join(ROOT, "tb/mdet_crossings.sv")]
    check.need_files(*rtl, *bench)
    work = work_folder(arguments.work)

    # the cell models give the clock gate's library cell
    sources = check.models("verilator", os.path.join(work, "models"))
    binary = check.verilator_build("mdet_tb", sources + rtl + bench, work, options=("--assert",))

    late = 0
    for number, run in enumerate(arguments.runs):
        code, text = check.run(run, [binary, *run.split(), "+period_ns=1.0"],
                               os.path.join(work, f"run{number}.log"), 300)
        lines = [line for line in text.splitlines() if not line.startswith("- ")]
        for line in lines:
            if line.startswith(("run ", "pulses ")) or "core_reset_sync" in line:
                print(line)
        errors = [line for line in lines if "%Error" in line or line.startswith("BENCH FAIL")]
        if errors:
            check.fail(f"{run}: {errors[0]}")
        bench_lines = [line for line in lines if not line.startswith(("resolution ", "crossings "))]
        if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
            check.fail(f"{run} did not end with BENCH PASS: " + " | ".join(lines[-3:]))

        # the model and the checks must be bound, or the run proves nothing
        if not any(line.startswith("crossings ") for line in lines):
            check.fail(f"{run}: the handshake checks are not bound into mdet_regs")
        late += sum(int(count) for count in re.findall(r"^resolution .*: (\d+) of \d+ changes", text, re.M))
    if late == 0:
        check.fail("no synchronizer took a change one edge late in any run")
    check.passed(f"{len(arguments.runs)} runs pass with {late} changes taken one edge late")


if __name__ == "__main__":
    main()
