#!/usr/bin/env python3
"""Hold the clock trunk of a routed layout to met3 and met4."""

import argparse
import re
import sys
from collections import defaultdict

import layout as lay

TRUNK_LAYERS = {"met3", "met4"}
BUFFER = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)")  # bufinv too
GATE = re.compile(r"__s?dlclkp")
OUTPUTS = ("X", "Y", "GCLK")


def clock_nets(layout, port):
    """Nets of the tree below a clock port, each marked trunk or leaf."""
    nets = {net["name"]: net for net in layout["nets"]}
    net_of = {}
    for net in layout["nets"]:
        for terminal in net["terminals"]:
            net_of[terminal] = net["name"]
    pin = layout["pins"].get(port)
    if pin is None or pin["net"] not in nets:
        raise lay.LayoutError(f"no clock port {port}")
    found = {}
    pending = [pin["net"]]
    while pending:
        name = pending.pop()
        if name in found:
            continue
        # A net that drives a buffer or an inverter is part of the trunk. One
        # that drives only sinks (registers, SRAM clock pins and clock gates)
        # comes from the last buffer level and is a leaf. The walk goes on
        # through the clock gates into their own branches.
        drives_buffer = False
        for inst, terminal in nets[name]["terminals"]:
            if inst == "PIN" or terminal in OUTPUTS:
                continue
            master = layout["components"][inst]["master"]
            if BUFFER.search(master) or GATE.search(master):
                for output in OUTPUTS:
                    if (inst, output) in net_of:
                        pending.append(net_of[(inst, output)])
                        drives_buffer = drives_buffer or bool(BUFFER.search(master))
        found[name] = "trunk" if drives_buffer else "leaf"
    return found, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--clock", action="append", default=[])
    arguments = parser.parse_args()

    settings = lay.read_settings(arguments.settings)
    tech, _ = lay.read_lef(lay.lef_paths(settings))
    layout = lay.read_def(arguments.def_file, tech)
    # A jog below met3 up to one row height long is taken as pin access.
    access = tech["row_height"]

    failures = []
    for port in arguments.clock or ["clk"]:
        found, nets = clock_nets(layout, port)
        trunk = [name for name, kind in found.items() if kind == "trunk"]
        length = defaultdict(float)
        longest_low = 0.0
        unrouted = []
        for name in trunk:
            wires = [piece for piece in nets[name]["pieces"] if piece[0] == "wire"]
            if not nets[name]["pieces"]:
                unrouted.append(name)
            for _, layer, (x1, y1, x2, y2) in wires:
                run = abs(x2 - x1) + abs(y2 - y1)
                length[layer] += run
                if layer not in TRUNK_LAYERS:
                    longest_low = max(longest_low, run)
                    if run > access:
                        failures.append(f"{port} trunk net {name} runs {run:.2f} um on {layer}")
        figures = ", ".join(f"{layer} {length[layer]:.0f} um" for layer in sorted(length))
        print(f"trunk: {port} has {len(trunk)} trunk and {len(found) - len(trunk)} leaf nets; "
              f"trunk wire {figures or 'none'}")
        print(f"trunk: {port} longest run off met3 and met4 {longest_low:.2f} um, "
              f"limit {access:.2f} um of pin access")
        if unrouted:
            failures.append(f"{len(unrouted)} {port} trunk nets have no wires, such as {unrouted[0]}")
        if not trunk:
            failures.append(f"{port} has no trunk: no clock tree was built")

    for failure in failures[:20]:
        print(f"trunk: FAIL {failure}")
    if len(failures) > 20:
        print(f"trunk: FAIL {len(failures) - 20} more")
    print("trunk layers", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
