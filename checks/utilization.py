#!/usr/bin/env python3
"""Starting utilization by the flow's definition, on the core of a routed layout."""

import argparse
import re
import sys

import layout as lay

TARGET = 45.0
TOLERANCE = 1.0
EXTRA = re.compile(r"__(fill|decap|tapvpwrvgnd)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = lay.read_settings(arguments.settings)
    tech, masters = lay.read_lef(lay.lef_paths(settings))
    layout = lay.read_def(arguments.def_file, tech, with_nets=False)
    core = lay.core_box(layout, tech)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # The flow sizes the core from every instance of the synthesized netlist,
    # macros included.
    netlist = settings["SYNTH_NETLIST_FILES"]
    instances = re.findall(r"^\s*(sky130_\w+)\s", open(netlist).read(), re.M)
    if not instances:
        raise lay.LayoutError(f"{netlist} holds no cell instances")
    start_area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m in instances)
    starting = 100 * start_area / core_area

    final_area = 0.0
    for component in layout["components"].values():
        if not EXTRA.search(component["master"]):
            width, height = masters[component["master"]]["size"]
            final_area += width * height
    final = 100 * final_area / core_area

    print(f"utilization: core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"{core_area / 1e6:.3f} mm2")
    print(f"utilization: starting {starting:.2f}% ({len(instances)} instances of the netlist), "
          f"limit {TARGET:.0f}% +-{TOLERANCE:.0f}")
    print(f"utilization: final {final:.2f}% without taps, fill and decap")
    passed = abs(starting - TARGET) <= TOLERANCE
    print("utilization", "passed" if passed else "FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
