#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor

from common import Check, ROOT, work_folder

# the specification's bounds at eight lanes: 1,800/LANES cycles, and that period plus 98
PERIOD_LIMIT = 225
LATENCY_LIMIT = 323

# one run for each modulation and pass; the workload's 64-QAM run alone measures the period
CASES = {
    "workload": "64-QAM, first and second passes, words offered at once",
    "qpsk": "QPSK, first and second passes",
    "qam16": "16-QAM, first and second passes",
    "pass2": "second passes of every modulation, with priors before, after and with their vectors",
}
RUN_TIMEOUT = 900


def run_case(binary, case, seed, folder):
    log = os.path.join(folder, f"run-{case}.log")
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run([binary, f"+test={case}", "+period_ns=1.0", "+verilator+rand+reset+2",
                                     f"+verilator+seed+{seed}"], stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=RUN_TIMEOUT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return case, code, open(log, errors="replace").read(), time.time() - started, log


def judge(case, code, text, log, arguments):
    failures = []
    if code is None:
        return [f"the {case} run timed out after {RUN_TIMEOUT} s (log {log})"], {}
    lines = text.strip().splitlines()
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        failures.append(f"the bench fails on the netlist in the {case} run: {failure}")

    # verilator's own closing lines start with a dash
    bench_lines = [line for line in lines if not line.startswith("- ")]
    if code != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
        failures.append(f"the {case} run did not end with BENCH PASS: " + " | ".join(lines[-3:]))

    names = ["latency_cycles"] + (["vector_period_cycles"] if case == "workload" else [])
    figures = {}
    for name in names:
        found = re.findall(rf"^FIGURE {name} ([0-9.]+)$", text, re.M)
        if len(found) != 1:
            failures.append(f"FIGURE {name} printed {len(found)} times in the {case} run")
        else:
            figures[name] = float(found[0])
    if figures.get("latency_cycles", 0) > arguments.latency_limit:
        failures.append(f"latency {figures['latency_cycles']:g} cycles exceeds {arguments.latency_limit:g} "
                        f"in the {case} run")
    if figures.get("vector_period_cycles", 0) > arguments.period_limit:
        failures.append(f"vector period {figures['vector_period_cycles']:g} cycles exceeds "
                        f"{arguments.period_limit:g} in the {case} run")
    return failures, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", default=os.environ.get("SIM_NETLISTS", "").split())
    parser.add_argument("--work", default=os.path.join(ROOT, "build/simchecks/bench"))
    parser.add_argument("--cases", nargs="+", default=list(CASES), choices=list(CASES))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--period-limit", type=float, default=PERIOD_LIMIT)
    parser.add_argument("--latency-limit", type=float, default=LATENCY_LIMIT)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    check = Check("check-netlist-bench")
    check.need_tools("verilator", "make", "g++")
    bench = os.path.join(ROOT, "tb/mdet_tb.sv")
    if not arguments.netlists:
        check.fail("no netlists given")
    case_files = [os.path.join(ROOT, "tests/cases", f"{case}.txt") for case in arguments.cases]
    check.need_files(*arguments.netlists, bench, *case_files)
    work = work_folder(arguments.work)
    check.note(f"netlists {' '.join(arguments.netlists)}")

    sources = check.models("verilator", os.path.join(work, "models"))
    binary = check.verilator_build("mdet_tb", [bench, *arguments.netlists] + sources, work)

    # each run from a random start, since a gate-level run has no initial values
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda case: run_case(binary, case, arguments.seed, work), arguments.cases))

    failures = []
    latencies = {}
    workload_period = None
    rows = []
    for case, code, text, seconds, log in results:
        for line in text.splitlines():
            if line.startswith(("run ", "FIGURE", "BENCH")):
                print(f"{case}: {line}")
        case_failures, figures = judge(case, code, text, log, arguments)
        failures += case_failures
        latency = figures.get("latency_cycles")
        if latency is not None:
            latencies[case] = latency
        period = figures.get("vector_period_cycles")
        if period is not None:
            workload_period = period
        rows.append(f"{case:10} {'fail' if case_failures else 'pass':6} "
                    f"{'-' if latency is None else f'{latency:g}':>8} "
                    f"{'-' if period is None else f'{period:g}':>7} {seconds:8.0f}  {CASES[case]}")

    print(f"{'case':10} {'result':6} {'latency':>8} {'period':>7} {'time (s)':>8}  content")
    for row in rows:
        print(row)

    # the specification gives every modulation and pass the same latency
    if len(set(latencies.values())) > 1:
        failures.append("the latency differs between runs: " +
                        ", ".join(f"{case} {latency:g}" for case, latency in latencies.items()))
    if failures:
        for failure in failures[:-1]:
            print(f"FAIL: {check.name}: {failure}")
        check.fail(failures[-1])
    latency = next(iter(latencies.values()))
    check.passed(f"{', '.join(arguments.cases)} pass on the netlist with a latency of {latency:g} cycles in every run"
                 + ("" if workload_period is None else f" and a vector period of {workload_period:g} cycles"))


if __name__ == "__main__":
    main()
