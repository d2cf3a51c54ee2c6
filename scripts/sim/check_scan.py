#!/usr/bin/env python3
import argparse
import os

from common import Check, ROOT, work_folder

# compared bits beyond the chain, so that a chance alignment of the streams is out of the question
MINIMUM_OVERLAP = 256


def measure(shifted, seen):
    flipped = shifted.translate(str.maketrans("01", "10"))
    for length in range(1, len(seen) - MINIMUM_OVERLAP + 1):
        tail = seen[length - 1:]
        if tail == shifted[:len(tail)]:
            return length, 0
        if tail == flipped[:len(tail)]:
            return length, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", default=os.environ.get("SIM_NETLISTS", "").split())
    parser.add_argument("--odbs", default=os.environ.get("SIM_ODBS"), help="level=database list, the top first")
    parser.add_argument("--reports", default=os.environ.get("SIM_SCAN_REPORTS"), help="level=scan report list")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/simchecks/scan"))
    arguments = parser.parse_args()

    check = Check("check-scan")
    check.need_tools("openroad", "verilator", "make", "g++")
    if not arguments.netlists:
        check.fail("no netlists given")
    odbs = check.level_entries(arguments.odbs, "--odbs")
    reports = check.level_entries(arguments.reports, "--reports")
    if list(reports) != list(odbs):
        check.fail(f"scan reports for {list(reports)}, databases for {list(odbs)}")
    check.need_files(*arguments.netlists, *odbs.values(), *reports.values())
    work = work_folder(arguments.work)
    check.note(f"netlists {' '.join(arguments.netlists)}")
    check.note(f"databases {' '.join(odbs.values())}")

    # chains in the databases, through a segment in each partition
    chains_file = os.path.join(work, "chains.txt")
    if os.path.exists(chains_file):
        os.remove(chains_file)
    code, text = check.run("chain trace", ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                           os.path.join(ROOT, "scripts/sim/scan_chains.tcl")],
                           os.path.join(work, "chains.log"), 900,
                           env={"SIM_ODBS": arguments.odbs, "SIM_CHAINS_OUT": chains_file})
    traced = [line for line in text.splitlines() if line.startswith(("scan_chains:", "FAIL"))]
    if code != 0 or not os.path.isfile(chains_file):
        check.fail("chains not traced in the databases: " + "; ".join(traced or text.strip().splitlines()[-3:]))
    database = {}
    for line in open(chains_file):
        chain, length, inversions, clocks, split = line.split()
        levels = {level: int(count) for level, count in (item.split(":") for item in split.split(","))}
        database[int(chain)] = (int(length), int(inversions) % 2, clocks, levels)
    if sorted(database) != list(range(16)):
        check.fail(f"the databases give chains {sorted(database)}, not 0 to 15")
    for chain, (length, parity, clocks, levels) in database.items():
        expected = "pclk" if chain == 15 else "clk_core"
        if clocks != expected:
            check.fail(f"chain {chain} is clocked by {clocks} in the databases, not {expected} alone")
        expected = list(odbs)[:1] if chain == 15 else list(odbs)
        if sorted(levels) != sorted(expected):
            check.fail(f"chain {chain} passes {sorted(levels)}, not {sorted(expected)}")

    # each level's scan report from the flow
    reported = {}
    for level, report in reports.items():
        for line in open(report):
            fields = line.split()
            if fields and fields[0].isdigit():
                reported.setdefault(int(fields[0]), {})[level] = int(fields[2])
    # a level whose segment of a chain holds no flop may leave it out of its report
    for chain, (length, parity, clocks, levels) in database.items():
        for level, count in levels.items():
            if level not in reported.get(chain, {}) and count > 0:
                check.fail(f"{reports[level]} has no chain {chain}, whose segment in {level} holds {count} flops")
            reported.setdefault(chain, {}).setdefault(level, 0)

    # simulation
    sources = check.models("verilator", os.path.join(work, "models"))
    # Verilator's dataflow passes took over ten minutes to strip the functional logic that shift leaves unused
    binary = check.verilator_build("scan_tb", [os.path.join(ROOT, "scripts/sim/scan_tb.sv"), *arguments.netlists]
                                   + sources, work, options=["-fno-dfg"])

    longest = max(length for length, _, _, _ in database.values())
    cycles = 2 * longest + MINIMUM_OVERLAP + 16
    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    code, text = check.run(f"shift of {cycles} cycles", [binary, f"+cycles={cycles}", f"+trace={trace}",
                                                         "+verilator+rand+reset+2"], os.path.join(work, "run.log"), 600)
    lines = open(trace).read().splitlines() if os.path.isfile(trace) else []
    if code != 0 or not lines or lines[-1] != "end":
        check.fail("shift simulation did not finish: " + " | ".join(text.strip().splitlines()[-3:]))

    shifted = {chain: [] for chain in range(16)}
    seen = {chain: [] for chain in range(16)}
    for line in lines[:-1]:
        fields = line.split()
        chains = range(15) if fields[:1] == ["clk_core"] else [15]
        if len(fields) != 4 or fields[0] not in ("clk_core", "pclk") or {len(fields[2]), len(fields[3])} != {len(chains)}:
            check.fail(f"unread trace line '{line}'")
        clock, _, bits_in, bits_out = fields
        for position, chain in enumerate(reversed(list(chains))):
            shifted[chain].append(bits_in[position])
            seen[chain].append(bits_out[position])

    # results
    failures = []
    print(f"{'chain':>5} {'clock':>8} {'database':>8} {'reports':>7} {'measured':>8} {'inverting':>9} result")
    for chain in range(16):
        length, parity, clocks, levels = database[chain]
        measured, inverted = measure("".join(shifted[chain]), "".join(seen[chain]))
        differing = [f"{level} {reported[chain][level]} against {count}" for level, count in levels.items()
                     if reported[chain][level] != count]
        if measured is None:
            result = "broken, no alignment with scan_in"
        elif measured != length:
            result = f"length {measured} differs from the database's {length}"
        elif inverted != parity:
            result = f"inversion {inverted} differs from the database's {parity}"
        elif differing:
            result = "the scan reports give other segment lengths: " + ", ".join(differing)
        else:
            result = "ok"
        if result != "ok":
            failures.append(f"chain {chain} {result}")
        split = " + ".join(str(levels[level]) for level in odbs if level in levels)
        print(f"{chain:>5} {clocks:>8} {length:>8} {sum(reported[chain].values()):>7} "
              f"{measured if measured else '-':>8} {'-' if inverted is None else ('yes' if inverted else 'no'):>9} "
              f"{result}, {split} in {', '.join(level for level in odbs if level in levels)}")

    if failures:
        check.fail("; ".join(failures))
    check.passed(f"16 chains shift {cycles} cycles through {', '.join(odbs)} with the databases' lengths and inversions")


if __name__ == "__main__":
    main()
