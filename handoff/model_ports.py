#!/usr/bin/env python3
"""Compare the timing model's port arcs with the block's own timing at the same corner."""

import argparse
import bisect
import re
import sys


def groups(text, name):
    """(argument, body) of each group NAME(...) { ... } at any depth of text."""
    for found in re.finditer(rf"\b{name}\s*\(([^)]*)\)\s*\{{", text):
        depth = 1
        position = found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield found.group(1).strip('"'), text[found.end():position - 1]


def read_pins(path):
    """{pin: [{timing_type, related_pin, table name: (index, values)}]} from a Liberty model."""
    pins = {}
    for pin, body in groups(open(path).read(), "pin"):
        arcs = []
        for _, group in groups(body, "timing"):
            arc = {}
            for key in ("timing_type", "related_pin"):
                value = re.search(rf'\b{key}\s*:\s*"?(\w+)"?\s*;', group)
                arc[key] = value.group(1) if value else None
            for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                for _, content in groups(group, table):
                    index = re.search(r'index_1\("([^"]+)"\)', content)
                    values = re.search(r'values\("([^"]+)"\)', content)
                    arc[table] = ([float(v) for v in index.group(1).split(",")] if index else None,
                                  [float(v) for v in values.group(1).split(",")])
            arcs.append(arc)
        pins[pin] = arcs
    return pins


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    fraction = (load - low) / (high - low)
    return values[position - 1] + fraction * (values[position] - values[position - 1])


KINDS = {"setup": ("setup_rising", ["rise_constraint", "fall_constraint"], max),
         "hold": ("hold_rising", ["rise_constraint", "fall_constraint"], max),
         "clock_to_output_max": ("rising_edge", ["cell_rise", "cell_fall"], max),
         "clock_to_output_min": ("rising_edge", ["cell_rise", "cell_fall"], min)}


def read_figures(path):
    """{(port, figure, clock): ns} from the 'port:' lines of a block timing log."""
    figures = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "port:" and fields[2] in KINDS:
            figures[tuple(fields[1:4])] = float(fields[4])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--block", required=True, help="block timing log with the model's constraints")
    parser.add_argument("--bare", required=True, help="the same without derates and clock uncertainty")
    parser.add_argument("--load", type=float, required=True, help="output load in pF, as the constraints set it")
    arguments = parser.parse_args()

    pins = read_pins(arguments.lib)
    block = read_figures(arguments.block)
    bare = read_figures(arguments.bare)
    if not block or set(block) != set(bare):
        print("model: FAIL the block logs have no port figures, or not the same ones")
        return 1

    failures = 0
    print(f"{'port':<18} {'figure':<20} {'clock':<5} {'block':>7} {'bare':>7} {'model':>7} "
          f"{'model-block':>12} {'model-bare':>11}")
    for key in block:
        port, figure, clock = key
        timing_type, tables, pick = KINDS[figure]
        arcs = [arc for arc in pins.get(port, [])
                if arc.get("timing_type") == timing_type and arc.get("related_pin") == clock]
        tables = [table for table in tables if len(arcs) == 1 and table in arcs[0]]
        if not tables:
            print(f"{port:<18} {figure:<20} {clock:<5} {block[key]:7.3f} {bare[key]:7.3f} {'none':>7}")
            failures += 1
            continue
        model = pick(lookup(arcs[0][table], arguments.load) for table in tables)
        print(f"{port:<18} {figure:<20} {clock:<5} {block[key]:7.3f} {bare[key]:7.3f} {model:7.3f} "
              f"{model - block[key]:+12.3f} {model - bare[key]:+11.3f}")
    if failures:
        print(f"model: FAIL {failures} figures have no arc in {arguments.lib}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
