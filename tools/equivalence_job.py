#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Findings of the reference under which an x of the RTL must be free to take
# any value that serves.
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    print(f"equivalence_job: {message}", file=sys.stderr)
    sys.exit(1)


def strip_ports(text, ports):
    """Turns output ports into inner wires, so that neither side compares them."""
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1) :]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def rename_cells(text, path, synthesized):
    """Gives cells of the netlist the names that synthesis gave the registers
    they stand for, from lines 'CELL REGISTER'. A spare flop that a metal
    change made into a register is otherwise paired by search alone."""
    with open(synthesized) as source:
        cells = set(re.findall(r"^\s*\S+\s+\\?(\S+)\s*\(", source.read(), re.M))
    with open(path) as source:
        pairs = [line.split() for line in source if line.strip()]
    for pair in pairs:
        if len(pair) != 2:
            fail(f"{path}: a line is not 'CELL REGISTER': {' '.join(pair)}")
        cell, register = pair
        names = [name for name in cells if name.startswith(register + "$")]
        if len(names) != 1:
            fail(f"register {register} matches {len(names)} cells of {synthesized}, not one")
        pattern = re.compile(r"(?<![\w$\\.])" + re.escape(cell) + r"(?=\s*\()")
        text, count = pattern.subn(lambda match: "\\" + names[0] + " ", text)
        if count != 1:
            fail(f"cell {cell} stands {count} times in the netlist, not once")
        print(f"equivalence_job: {cell} is named {names[0]}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job for a gate netlist against the RTL reference.")
    parser.add_argument("--folder", required=True, help="job folder; the reference is already in FOLDER/in")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, repeated")
    parser.add_argument("--clock", action="append", default=[], help="clock input, repeated")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held during the proof")
    parser.add_argument("--remove", action="append", default=[], help="output port left out of the comparison")
    parser.add_argument("--rename", help="file of 'CELL REGISTER' lines: cells that stand for a register of the RTL")
    parser.add_argument("--synth", help="synthesized netlist, whose register names --rename gives")
    parser.add_argument("--stages", help="folder of synthesis stages, as hints")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--golden-x", choices=("findings", "free", "dont_care"), default="findings",
                        help="how an x of the reference is read; findings: dont_care where the findings name one")
    args = parser.parse_args()

    # The checker refuses paths through symbolic links.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    reference = os.path.join(inputs, "ref.v")
    for needed in (reference, reference + ".boxes", args.netlist):
        if not os.path.isfile(needed):
            fail(f"missing {needed}")

    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove:
        netlist = strip_ports(netlist, args.remove)
    if args.rename:
        if not args.synth:
            fail("--rename needs --synth")
        netlist = rename_cells(netlist, args.rename, args.synth)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    # Hints and libraries are read in place, by their real paths.
    libraries = [os.path.realpath(lib) for lib in args.lib]
    for lib in libraries:
        if not os.path.isfile(lib):
            fail(f"missing Liberty file {lib}")
    hints = []
    if args.stages:
        stages = os.path.realpath(args.stages)
        if not os.path.isdir(stages):
            fail(f"missing stages folder {stages}")
        hints.append(stages)

    kinds = set()
    findings = reference.replace(".v", ".findings")
    if os.path.isfile(findings):
        with open(findings) as source:
            kinds = {line.split()[0] for line in source if line.strip()}
    golden_x = "dont_care" if kinds & LOOSE_FINDINGS else "free"
    if args.golden_x != "findings":
        golden_x = args.golden_x

    constants = []
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"bad held input {item}")
        constants.append(f"{name}: {value}")

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"equivalence_job: {os.path.join(folder, 'job.yaml')} (golden_x {golden_x})")


if __name__ == "__main__":
    main()
