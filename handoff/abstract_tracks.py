#!/usr/bin/env python3
"""Check that the block's abstract LEF leaves the reserved met4 tracks open."""

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import layout as lay  # noqa: E402

LAYER = "met4"
OBSTRUCTED = ["li1", "met1", "met2", "met3", "met4"]
EPSILON = 0.0005  # half a database unit, against rounding of LEF figures


def layer_spacing(tech_lef, layer):
    """Minimum spacing of a routing layer, from SPACING lines and its spacing table."""
    text = open(tech_lef).read()
    body = re.search(rf"^\s*LAYER {layer}\s*\n(.*?)^\s*END {layer}", text, re.S | re.M)
    if not body:
        raise lay.LayoutError(f"{tech_lef} has no layer {layer}")
    lines = [line.split("#")[0] for line in body.group(1).splitlines()]
    body = "\n".join(lines)
    values = [float(v) for v in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
    table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
    if table:
        for row in re.findall(r"WIDTH\s+([\d.\s]+)", table.group(1)):
            values.extend(float(v) for v in row.split()[1:])
    if not values:
        raise lay.LayoutError(f"{tech_lef} gives no spacing for {layer}")
    return min(values)


def read_abstract(path, cell):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*\n(.*?)^END {re.escape(cell)}", text, re.S | re.M)
    if not macro:
        raise lay.LayoutError(f"{path} has no macro {cell}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise lay.LayoutError(f"{path} gives no size for {cell}")
    shapes = {"obstruction": {}, "pin": {}}
    for kind, section in [("pin", part) for part in re.findall(r"^\s*PIN .*?^\s*END \S+", body, re.S | re.M)] + \
            [("obstruction", part) for part in re.findall(r"^\s*OBS\s*\n(.*?)^\s*END", body, re.S | re.M)]:
        layer = None
        for line in section.splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT" and layer:
                values = [float(v) for v in fields[-4:]]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                shapes[kind].setdefault(layer, []).append(box)
            elif fields[0] in ("POLYGON", "PATH", "VIA"):
                raise lay.LayoutError(f"{path}: {fields[0]} shapes are not read by this check")
    return (float(size.group(1)), float(size.group(2))), shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cell", default="c2d")
    arguments = parser.parse_args()

    settings = lay.read_settings(arguments.settings)
    tech, masters = lay.read_lef(lay.lef_paths(settings))
    layout = lay.read_def(arguments.def_file, tech, with_nets=False)
    core = lay.core_box(layout, tech)
    halo = max(float(v) for v in settings["MACRO_PLACE_HALO"].split())
    spacing = layer_spacing(settings["TECH_LEF"], LAYER)

    die = None
    with open(arguments.def_file) as stream:
        for line in stream:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = tuple(int(v) * layout["scale"] for v in found.groups())
                break
            if line.startswith("COMPONENTS"):
                break
    if die is None:
        raise lay.LayoutError(f"{arguments.def_file} has no DIEAREA")

    size, shapes = read_abstract(arguments.lef, arguments.cell)
    failures = []
    if abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
        failures.append(f"size {size[0]} x {size[1]} is not the die's {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
    for layer in OBSTRUCTED:
        if not shapes["obstruction"].get(layer):
            failures.append(f"no obstruction on {layer}")

    # RESERVED TRACKS
    # Every fourth met4 track from the first, over the core less the macros
    # and their halos. A span that reaches the core edge goes on to the die
    # edge, where a chip wire enters the block.
    if (LAYER, "X") not in layout["tracks"]:
        raise lay.LayoutError("the DEF has no met4 tracks")
    start, count, step = layout["tracks"][(LAYER, "X")]
    half = tech["layers"][LAYER] / 2
    tracks = [start + index * step for index in range(0, count, 4)
              if core[0] <= start + index * step - half and start + index * step + half <= core[2]]
    if not tracks:
        raise lay.LayoutError("no reserved met4 track lies over the core")
    macros = [lay.component_box(c, masters) for c in layout["components"].values()
              if masters[c["master"]]["block"]]
    macros = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macros]

    spans = {}
    for x in tracks:
        blocked = sorted((m[1], m[3]) for m in macros if m[0] < x + half and x - half < m[2])
        y = core[1]
        open_spans = []
        for bottom, top in blocked:
            if bottom > y:
                open_spans.append([y, min(bottom, core[3])])
            y = max(y, top)
        if y < core[3]:
            open_spans.append([y, core[3]])
        for span in open_spans:
            if span[0] <= core[1]:
                span[0] = die[1]
            if span[1] >= core[3]:
                span[1] = die[3]
        spans[x] = open_spans

    # SHAPES IN THE BANDS
    # A chip wire of minimum width on the track needs the minimum met4 spacing
    # to every shape of the abstract, so each track keeps a band of its wire
    # plus that spacing on either side.
    keep = half + spacing
    for kind in ("obstruction", "pin"):
        for box in shapes[kind].get(LAYER, []):
            first = bisect.bisect_right(tracks, box[0] - keep + EPSILON)
            for x in tracks[first:]:
                if x - keep >= box[2] - EPSILON:
                    break
                for bottom, top in spans[x]:
                    if box[1] < top - EPSILON and bottom < box[3] - EPSILON:
                        failures.append(f"{kind} at x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.2f} to "
                                        f"{box[3]:.2f} lies within {keep:.2f} um of the track at x {x:.3f}")
    crossing = sum(1 for x in tracks if any(bottom <= die[1] and top >= die[3] for bottom, top in spans[x]))

    print(f"abstract: {len(tracks)} reserved met4 tracks, {crossing} of them open from edge to edge; "
          f"band {2 * keep:.2f} um; {len(shapes['obstruction'].get(LAYER, []))} met4 obstructions; "
          f"{len(failures)} faults, limit 0")
    for failure in failures[:20]:
        print(f"abstract: FAIL {failure}")
    if len(failures) > 20:
        print(f"abstract: FAIL {len(failures) - 20} more")
    print("abstract tracks", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
