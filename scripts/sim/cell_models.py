#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["L", "R", "SL"]
GATES = {"and", "or", "not", "buf", "nand", "nor", "xor", "xnor"}

# The flops' outputs change 10 ps after the edge in Icarus, because with zero delay a flop
# behind a deeper clock branch or a clock gate would sample its neighbour's new value.
ICARUS_CLOCK_TO_Q = "0.01"


def fail(message):
    print(f"FAIL: cell models: {message}")
    sys.exit(1)


def split_kit(text, path):
    modules = re.findall(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M)
    bodies = re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)
    primitives = dict(
        (match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M))
    if not modules:
        fail(f"no modules read from {path}")
    return list(zip(modules, bodies)), primitives


# the declarations and the function, without the timing gates and the specify block
def statements(body):
    lines = body.splitlines()
    if "\t// Function" not in lines or "\t// Timing" not in lines:
        return None
    kept = lines[1:lines.index("\t// Timing")]
    return [line.strip() for line in kept if line.strip() and not line.strip().startswith("//")]


# Only gate primitives and the kit's flop and latch tables are taken, so that no behavioural
# code can turn an unknown into a known value in Icarus. Anything else leaves the cell out.
def translate(name, body, simulator):
    lines = statements(body)
    if lines is None:
        return None, "no function section"
    header = body.splitlines()[0]
    out = [header]
    inputs = []
    delayed = []
    sequential = False
    for line in lines:
        word = re.match(r"(\w+)", line).group(1)
        if word in ("output", "input", "wire"):
            out.append("  " + line)
            if word == "input":
                inputs += re.findall(r"\w+", line)[1:]
            delayed += [pin for pin in re.findall(r"\bdelayed_(\w+)", line) if pin in inputs]
        elif word == "reg" and line == "reg notifier;":
            out.append("  " + line)
        elif word in GATES:
            instance = re.match(r"(\w+)\s*\(\s*(\w+)\s*,", line)
            if instance is None:
                return None, f"unread gate line '{line}'"
            if simulator == "icarus" and word == "buf" and instance.group(2) in ("Q", "QN") and sequential:
                line = f"buf #({ICARUS_CLOCK_TO_Q}) " + line[len("buf"):].lstrip()
            out.append("  " + line)
        elif word.startswith("altos_"):
            ports = re.match(r"(\w+)\s*\(([^)]*)\);", line)
            if ports is None:
                return None, f"unread primitive line '{line}'"
            pins = [pin.strip() for pin in ports.group(2).split(",")]
            if word in ("altos_dff", "altos_dff_err", "altos_latch"):
                sequential |= word == "altos_dff"
            else:
                return None, f"primitive {word} is not modelled"
            if simulator == "icarus":
                out.append("  " + line)
            elif word == "altos_dff":
                out.append(f"  reg {pins[0]}_state;")
                out.append(f"  always @(posedge {pins[2]}) {pins[0]}_state <= {pins[3]};")
                out.append(f"  assign {pins[0]} = {pins[0]}_state;")
            elif word == "altos_latch":
                out.append(f"  reg {pins[0]}_state;")
                out.append(f"  always_latch if ({pins[2]}) {pins[0]}_state = {pins[3]};")
                out.append(f"  assign {pins[0]} = {pins[0]}_state;")
        else:
            return None, f"unread line '{line}'"

    # the kit ties each delayed_ net to its pin through $setuphold, which is removed here
    for pin in delayed:
        out.append(f"  assign delayed_{pin} = {pin};")
    out.append("endmodule")
    return "\n".join(out) + "\n", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["icarus", "verilator"], required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    cells = []
    primitives = {}
    skipped = []
    for file_name in KIT_FILES:
        path = os.path.join(kit, file_name)
        if not os.path.isfile(path):
            fail(f"missing kit model {path}")
        modules, found = split_kit(open(path).read(), path)
        primitives.update(found)
        for name, body in modules:
            # data latches sample differently in Verilator, so a netlist with them fails to build there
            if arguments.simulator == "verilator" and re.match(r"D[HL]Lx", name):
                skipped.append(f"{name} (latch)")
                continue
            text, reason = translate(name, body, arguments.simulator)
            if text is None:
                skipped.append(f"{name} ({reason})")
                continue
            cells.append(text)

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "cells.v"), "w") as out:
        out.write("// written by scripts/sim/cell_models.py from the ASAP7 RVT models\n")
        out.write("`timescale 1ns/10ps\n")
        if arguments.simulator == "icarus":
            for name in ("altos_dff_err", "altos_dff", "altos_latch"):
                if name not in primitives:
                    fail(f"primitive {name} not found in the kit")
                out.write(primitives[name] + "\n")
        for flavour in FLAVOURS:
            for text in cells:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))

    # the kit's vector SRAM model ORs a write into the old word
    sram = os.path.join(flow_home, "platforms/asap7/verilog/fakeram_256x64.v")
    if not os.path.isfile(sram):
        fail(f"missing SRAM model {sram}")
    text = open(sram).read()
    fixed = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    if fixed == text:
        fail(f"write of {sram} not found, so it was not corrected")

    # its specify block holds only zero delays, and Icarus cannot read its edge-sensitive path
    fixed = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", fixed, flags=re.S | re.M)
    with open(os.path.join(arguments.out, "fakeram_256x64.v"), "w") as out:
        out.write("// written by scripts/sim/cell_models.py from the kit's fakeram_256x64 model\n")
        out.write(fixed)

    print(f"cell models: {len(cells)} cells in {len(FLAVOURS)} flavours for {arguments.simulator}, "
          f"{len(skipped)} left out: {', '.join(skipped)}")


if __name__ == "__main__":
    main()
