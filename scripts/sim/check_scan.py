#!/usr/bin/env python3
import argparse
import os

from common import Check, FINAL_NETLIST, FINAL_ODB, RESULTS, ROOT, work_folder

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
    parser.add_argument("--netlist", default=os.environ.get("SIM_NETLIST") or FINAL_NETLIST)
    parser.add_argument("--odb", default=os.environ.get("SIM_ODB") or FINAL_ODB)
    parser.add_argument("--report", default=os.environ.get("SIM_SCAN_REPORT") or os.path.join(RESULTS, "scan_chains.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/simchecks/scan"))
    arguments = parser.parse_args()

    check = Check("check-scan")
    check.need_tools("openroad", "verilator", "make", "g++")
    check.need_files(arguments.netlist, arguments.odb, arguments.report)
    work = work_folder(arguments.work)
    check.note(f"netlist {arguments.netlist}, database {arguments.odb}")

    # chains in the database
    chains_file = os.path.join(work, "chains.txt")
    if os.path.exists(chains_file):
        os.remove(chains_file)
    code, text = check.run("chain trace", ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                           os.path.join(ROOT, "scripts/sim/scan_chains.tcl")],
                           os.path.join(work, "chains.log"), 600,
                           env={"SIM_ODB": arguments.odb, "SIM_CHAINS_OUT": chains_file})
    traced = [line for line in text.splitlines() if line.startswith("scan_chains:")]
    if code != 0 or not os.path.isfile(chains_file):
        check.fail("chains not traced in the database: " + "; ".join(traced or text.strip().splitlines()[-3:]))
    database = {}
    for line in open(chains_file):
        chain, length, inversions, clocks = line.split()
        database[int(chain)] = (int(length), int(inversions) % 2, clocks)
    if sorted(database) != list(range(16)):
        check.fail(f"the database gives chains {sorted(database)}, not 0 to 15")
    for chain, (length, parity, clocks) in database.items():
        expected = "pclk" if chain == 15 else "clk_core"
        if clocks != expected:
            check.fail(f"chain {chain} is clocked by {clocks} in the database, not {expected} alone")

    # the flow's scan report
    reported = {}
    for line in open(arguments.report):
        fields = line.split()
        if fields and fields[0].isdigit():
            reported[int(fields[0])] = int(fields[2])
    if sorted(reported) != list(range(16)):
        check.fail(f"{arguments.report} lists chains {sorted(reported)}, not 0 to 15")

    # simulation
    sources = check.models("verilator", os.path.join(work, "models"))
    # Verilator's dataflow passes took over ten minutes to strip the functional logic that shift leaves unused
    binary = check.verilator_build("scan_tb", [os.path.join(ROOT, "scripts/sim/scan_tb.sv"), arguments.netlist]
                                   + sources, work, options=["-fno-dfg"])

    longest = max(length for length, _, _ in database.values())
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
    print(f"{'chain':>5} {'clock':>8} {'database':>8} {'report':>6} {'measured':>8} {'inverting':>9} result")
    for chain in range(16):
        length, parity, clocks = database[chain]
        measured, inverted = measure("".join(shifted[chain]), "".join(seen[chain]))
        if measured is None:
            result = "broken, no alignment with scan_in"
        elif measured != length:
            result = f"length {measured} differs from the database's {length}"
        elif inverted != parity:
            result = f"inversion {inverted} differs from the database's {parity}"
        elif reported[chain] != length:
            result = f"the scan report gives {reported[chain]} flops"
        else:
            result = "ok"
        if result != "ok":
            failures.append(f"chain {chain} {result}")
        print(f"{chain:>5} {clocks:>8} {length:>8} {reported[chain]:>6} {measured if measured else '-':>8} "
              f"{'-' if inverted is None else ('yes' if inverted else 'no'):>9} {result}")

    if failures:
        check.fail("; ".join(failures))
    check.passed(f"16 chains shift {cycles} cycles with the database's lengths and inversions")


if __name__ == "__main__":
    main()
