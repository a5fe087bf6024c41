#!/usr/bin/env python3
"""Power of a signed-off layout by component, unit and clock group."""

import argparse
import collections
import re
import sys

# SRAM CLOCK PINS
# Energy of one clock edge at clk0 or clk1 (Liberty internal power, pJ). The
# view charges it at both edges of every cycle, whatever csb is.
EDGE_PJ = {
    "sky130_sram_2kbyte_1rw1r_32x512_8": 13.8084,
    "sky130_sram_1kbyte_1rw1r_8x1024_8": 9.389093,
}

REGISTER = re.compile(r"__(s?dfx|s?dfr|s?dfs|s?dfb|edf|sedf|dlx|dlr|dlatch)")
CLOCK_GATE = re.compile(r"__s?dlclkp")
REPAIR = re.compile(r"^(rebuffer|hold|input|output|split|wire|place|max_length|load_slew|fanout)\d*$")
SRAM_BRANCH = re.compile(r"^clk_(south|north|occlusion|macro_pad)")
TREE = re.compile(r"^clkbuf_(leaf_)?\d+(_\d+)?_(.*)$")
ENABLE = re.compile(r"^(.*)\.csb([01])$")


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: unparsed line")
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def read_activity(path):
    """Toggle rate (1/s) and duty of every pin, from the sign-off's annotation."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("foreach") and activity:
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"{path}: no activity")
    return activity


def read_clock_nets(path):
    """Clock net at the CLK pin of every register, from the routed netlist."""
    nets = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if not REGISTER.search(cell):
            continue
        clock = re.search(r"\.(CLK|GATE_N|GATE)\(\s*(\\?\S+?)\s*\)", body)
        if clock:
            nets[name.lstrip("\\")] = clock.group(2).lstrip("\\")
    if not nets:
        sys.exit(f"{path}: no register clock pins found")
    return nets


def unit_of(name):
    if REPAIR.match(name) or name.startswith("ANTENNA") or name.startswith("PHY") or name.startswith("TAP"):
        return "repair, antenna and fill"
    if name.startswith("spare_"):
        return "spares"
    parts = name.split(".")
    if parts[0] == "u_row_cache" and len(parts) > 2 and parts[1] in ("u_bilinear", "u_occlusion", "u_out"):
        return ".".join(parts[:2])
    if len(parts) > 1:
        return parts[0]
    return "top"


def component_of(name, cell):
    if cell in EDGE_PJ:
        return "SRAM macros"
    if SRAM_BRANCH.match(name):
        return "clock: SRAM branches"
    if TREE.match(name):
        net = TREE.match(name).group(3)
        return "clock: root tree" if net == "clk" or net == "hclk" else "clock: gated subtrees"
    if CLOCK_GATE.search(cell):
        return "clock: clock gates"
    if REGISTER.search(cell):
        return "registers"
    return "logic"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines += [rule, ""]
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--period", type=float, required=True, help="clk period, ns")
    parser.add_argument("--macro-mw", type=float, nargs=2, default=(5.0, 2.0),
                        help="allowance per 512x32 and per 1024x8 macro, mW")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    activity = read_activity(arguments.activity)
    clock_nets = read_clock_nets(arguments.netlist)

    # COMPONENTS
    by_component = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    macros = []
    for name, cell, internal, switching, leakage, total in rows:
        component = component_of(name, cell)
        by_component[component] += total
        by_unit[unit_of(name)][component] += total
        if cell in EDGE_PJ:
            macros.append((name, cell, internal, total))
    allowance = sum(arguments.macro_mw[0] if cell.endswith("32x512_8") else arguments.macro_mw[1]
                    for _, cell, _, _ in macros)
    if len(macros) != 10:
        sys.exit(f"expected 10 SRAM macros, found {len(macros)}")
    grand = sum(by_component.values()) + allowance
    order = ["SRAM macros", "clock: root tree", "clock: gated subtrees", "clock: SRAM branches",
             "clock: clock gates", "registers", "logic"]
    table("Power by component (mW)", ["component", "mW"],
          [["SRAM allowance (limits)", f"{allowance:.2f}"]] +
          [[key, f"{by_component[key]:.2f}"] for key in order] + [["total", f"{grand:.2f}"]])

    # SRAM PORTS
    port_rows = []
    for name, cell, internal, total in sorted(macros):
        for port in "01":
            per_port = 2 * EDGE_PJ[cell] / arguments.period
            key = f"{name}.csb{port}"
            if key not in activity:
                sys.exit(f"no activity for {key}")
            access = 1.0 - activity[key][1]
            port_rows.append([name.replace("u_row_cache.", "").replace(".u_sram.u_macro", ""),
                              "write" if port == "0" else "read", f"{per_port:.3f}",
                              f"{access:.3f}", f"{per_port * access:.3f}"])
    table("SRAM clock pins: full-rate power, accesses per cycle and power if clocked only at accesses",
          ["macro", "port", "mW free", "accesses", "mW gated"], port_rows)
    free = sum(float(row[2]) for row in port_rows)
    gated = sum(float(row[4]) for row in port_rows)
    print(f"SRAM clock pins: {free:.2f} mW free-running, {gated:.2f} mW at accesses only, "
          f"{free - gated:.2f} mW to recover\n")

    # UNITS
    units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    table("Power by unit (mW, without the SRAM allowance)", ["unit", "registers", "logic", "clock", "SRAM", "total"],
          [[unit, f"{by_unit[unit]['registers']:.2f}", f"{by_unit[unit]['logic']:.2f}",
            f"{sum(v for k, v in by_unit[unit].items() if k.startswith('clock')):.2f}",
            f"{by_unit[unit]['SRAM macros']:.2f}", f"{sum(by_unit[unit].values()):.2f}"] for unit in units])

    # REGISTER CLOCK GROUPS
    # Registers on the free clock against those behind a gate, with how often
    # their outputs change.
    groups = collections.defaultdict(lambda: [0, 0.0, 0])
    for name, cell, internal, switching, leakage, total in rows:
        if not REGISTER.search(cell) or name.startswith("spare_"):
            continue
        net = clock_nets.get(name)
        if net is None:
            sys.exit(f"no clock net found for register {name}")
        gated_net = not re.search(r"_(clk|hclk)$", net)
        output = activity.get(f"{name}.Q")
        quiet = output is not None and output[0] == 0.0
        key = (unit_of(name), "gated" if gated_net else "free")
        groups[key][0] += 1
        groups[key][1] += total
        groups[key][2] += 1 if quiet else 0
    table("Registers by unit and clock (quiet: output never changes in the workload)",
          ["unit", "clock", "registers", "quiet", "mW"],
          [[unit, kind, count, quiet, f"{power:.2f}"]
           for (unit, kind), (count, power, quiet) in sorted(groups.items(), key=lambda item: -item[1][1])])


if __name__ == "__main__":
    main()
