#!/usr/bin/env python3
"""Hold every cell with six or more signal pins to one free site on each side."""

import argparse
import re
import sys
from collections import defaultdict

import layout as lay

# Fill and decap cells go into the free sites after routing and carry no
# signal wiring, so they do not count as neighbours.
FILLER = re.compile(r"__(fill|decap)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = lay.read_settings(arguments.settings)
    tech, masters = lay.read_lef(lay.lef_paths(settings))
    layout = lay.read_def(arguments.def_file, tech, with_nets=False)
    site = tech["site"]

    rows = defaultdict(list)
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise lay.LayoutError(f"no LEF for {component['master']}")
        if master["block"] or FILLER.search(component["master"]):
            continue
        if component["x"] is None:
            raise lay.LayoutError(f"cell {name} is not placed")
        rows[round(component["y"], 3)].append(
            (component["x"], component["x"] + master["size"][0], name, master["signal_pins"]))

    padded = 0
    failures = []
    for cells in rows.values():
        cells.sort()
        for index, (left, right, name, pins) in enumerate(cells):
            if pins < 6:
                continue
            padded += 1
            if index > 0 and left - cells[index - 1][1] < site - 0.001:
                failures.append(f"{name} has {cells[index - 1][2]} {left - cells[index - 1][1]:.2f} um to its left")
            if index + 1 < len(cells) and cells[index + 1][0] - right < site - 0.001:
                failures.append(f"{name} has {cells[index + 1][2]} {cells[index + 1][0] - right:.2f} um to its right")

    print(f"padding: {padded} cells with six or more signal pins, {len(failures)} sides "
          f"closer than one site ({site} um), limit 0")
    if padded == 0:
        failures.append("no cell with six or more signal pins was found")
    for failure in failures[:20]:
        print(f"padding: FAIL {failure}")
    if len(failures) > 20:
        print(f"padding: FAIL {len(failures) - 20} more")
    print("padding", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
