#!/usr/bin/env python3
"""Compare every port arc of the timing views with the block's own timing at one corner."""

import argparse
import re
import sys

KINDS = ("setup", "hold", "late_output", "early_output")
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
INSERTION_TYPES = ("min_clock_tree_path", "max_clock_tree_path")

# Figures are printed to 0.01 ps, so two equal figures can differ by that much.
RESOLUTION = 0.00001


def groups(text, name):
    """(argument, body) of each group NAME(...) { ... } at any depth of text."""
    for found in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        position = found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield found.group(1).strip('"'), text[found.end():position - 1]


def attribute(body, key):
    value = re.search(rf'^\s*{key}\s*:\s*"?([^";]+)"?\s*;', body, re.M)
    return value.group(1).strip() if value else None


def read_view(path, output_kind, problems):
    """Arcs {(port, kind, related pin, rf): table text}, check arcs apart, and pin capacitances."""
    text = open(path).read()
    arcs = {}
    capacitance = {}
    insertion = 0
    for pin, body in groups(text, "pin"):
        capacitance[pin] = attribute(body, "capacitance")
        for _, timing in groups(body, "timing"):
            timing_type = attribute(timing, "timing_type")
            related = attribute(timing, "related_pin")
            if timing_type in INSERTION_TYPES:
                insertion += 1
                continue
            if timing_type in CHECK_TYPES:
                kind, tables = CHECK_TYPES[timing_type], CHECK_TABLES
            elif timing_type == "rising_edge":
                kind, tables = output_kind, DELAY_TABLES
            else:
                problems.append(f"{path}: {pin} has a {timing_type} arc, which is not compared")
                continue
            for table, rf in tables.items():
                for _, content in groups(timing, table):
                    if kind in CHECK_TYPES.values() and "index_1" in content:
                        problems.append(f"{path}: {pin} {kind} {rf} depends on a transition, which is not compared")
                    arcs[(pin, kind, related, rf)] = " ".join(content.split())
    return arcs, capacitance, insertion


def read_figures(path, prefix, problems):
    """Figures {(port, kind, clock, rf): ns}, ports without figures, and clock sources."""
    figures = {}
    bare_ports = {}
    clocks = {}
    counted = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if line.startswith("clock: ") and len(fields) >= 3:
            for source in fields[2:]:
                clocks[source] = fields[1]
        elif line.startswith(f"{prefix}: ") and len(fields) == 6 and fields[2] in KINDS \
                and fields[4] in ("rise", "fall"):
            try:
                figures[tuple(fields[1:5])] = float(fields[5])
            except ValueError:
                problems.append(f"{path}:{number}: unreadable figure: {line.strip()}")
        elif line.startswith(f"{prefix}: ") and len(fields) == 3 and fields[2] in ("none", "clock"):
            bare_ports[fields[1]] = fields[2]
        elif re.match(rf"^(check|model): .*: (\d+) port figures at (\d+) ports$", line.strip()):
            counted = int(re.search(r"(\d+) port figures", line).group(1))
        elif line.startswith(f"{prefix}: "):
            problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
    if counted is None:
        problems.append(f"{path}: no count of port figures, so the run did not finish")
    elif counted != len(figures):
        problems.append(f"{path}: {counted} port figures announced, {len(figures)} read")
    return figures, bare_ports, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="block timing log with PORT_FIGURES")
    parser.add_argument("--model", required=True, help="log of model_read.tcl on both views")
    parser.add_argument("--late", required=True, help="late view, read for max paths")
    parser.add_argument("--early", required=True, help="early view, read for min paths")
    arguments = parser.parse_args()

    problems = []
    block, block_bare, clocks = read_figures(arguments.block, "port", problems)
    model, model_bare, _ = read_figures(arguments.model, "model", problems)
    late_arcs, late_caps, insertion = read_view(arguments.late, "late_output", problems)
    early_arcs, early_caps, _ = read_view(arguments.early, "early_output", problems)
    if not clocks:
        problems.append(f"{arguments.block}: no clock lines")

    # The early view is a copy of the late one but for its output arcs.
    late_checks = {key: table for key, table in late_arcs.items() if key[1] in CHECK_TYPES.values()}
    early_checks = {key: table for key, table in early_arcs.items() if key[1] in CHECK_TYPES.values()}
    if late_checks != early_checks:
        for key in sorted(set(late_checks) ^ set(early_checks)):
            problems.append(f"{' '.join(key)}: in one view only")
        for key in sorted(set(late_checks) & set(early_checks)):
            if late_checks[key] != early_checks[key]:
                problems.append(f"{' '.join(key)}: the views differ")
    if late_caps != early_caps:
        problems.append("the views give their pins different capacitances")

    views = {}
    for (pin, kind, related, rf), table in list(late_arcs.items()) + list(early_arcs.items()):
        if related not in clocks:
            problems.append(f"{pin} {kind}: related pin {related} is no clock source")
            continue
        views[(pin, kind, clocks[related], rf)] = table

    rows = []
    failures = []
    for key in sorted(set(block) | set(model) | set(views)):
        port, kind, clock, rf = key
        missing = [name for name, source in (("block figure", block), ("model figure", model), ("arc", views))
                   if key not in source]
        if missing:
            failures.append(f"{port} {kind} {clock} {rf}: no {', no '.join(missing)}")
            continue
        margin = block[key] - model[key] if kind == "early_output" else model[key] - block[key]
        flag = "optimistic" if margin < -RESOLUTION - 1e-9 else ""
        rows.append((port, kind, clock, rf, block[key], model[key], margin, flag))
        if flag:
            failures.append(f"{port} {kind} {clock} {rf}: model {model[key]:.5f} ns, "
                            f"block {block[key]:.5f} ns, optimistic by {-margin:.5f} ns")

    # The model also holds the supply pins, which the netlist leaves out.
    ports = set(block_bare) | set(model_bare) | {key[0] for key in list(block) + list(model)}
    supplies = sorted(port for port in ports if port not in block_bare and model_bare.get(port) == "none"
                      and not any(key[0] == port for key in list(block) + list(views)))
    for port in sorted(ports):
        if port not in block_bare and port not in supplies and not any(key[0] == port for key in block):
            failures.append(f"{port}: not in the block's timing")
        if port not in model_bare and not any(key[0] == port for key in model):
            failures.append(f"{port}: not in the model")
    without = sorted(port for port in ports if port not in supplies
                     and not any(key[0] == port for key in block))

    print(f"{'port':<18} {'figure':<13} {'clock':<5} {'edge':<4} {'block':>9} {'model':>9} {'margin':>9}")
    for port, kind, clock, rf, figure, value, margin, flag in rows:
        print(f"{port:<18} {kind:<13} {clock:<5} {rf:<4} {figure:9.5f} {value:9.5f} {margin:+9.5f} {flag}".rstrip())
    print()
    print("Worst margin per figure (ns, model less block, early output block less model):")
    for kind in KINDS:
        kind_rows = [row for row in rows if row[1] == kind]
        if not kind_rows:
            failures.append(f"no {kind} figure at all")
            continue
        worst = min(kind_rows, key=lambda row: row[6])
        largest = max(kind_rows, key=lambda row: row[6])
        print(f"  {kind:<13} {worst[6]:+9.5f}  {worst[0]} {worst[2]} {worst[3]}, {len(kind_rows)} arcs, "
              f"largest {largest[6]:+.5f} at {largest[0]} {largest[3]}")
    print(f"Ports without arcs or figures: {' '.join(without)}")
    print(f"Model pins that the netlist lacks, without arcs: {' '.join(supplies)}")
    print(f"Clock insertion arcs not compared: {insertion}")

    for line in problems + failures:
        print(f"model: FAIL {line}")
    verdict = "FAIL" if problems or failures else "PASS"
    print(f"model: {verdict} {len(rows)} arcs at {len(ports)} ports, "
          f"{sum(1 for row in rows if row[7])} optimistic, {len(problems) + len(failures)} faults")
    return 1 if problems or failures else 0


if __name__ == "__main__":
    sys.exit(main())
