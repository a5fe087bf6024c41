#!/usr/bin/env python3
"""Find wires, vias and pins on the reserved met4 tracks of a routed layout."""

import argparse
import bisect
import sys

import layout as lay

LAYER = "met4"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    settings = lay.read_settings(arguments.settings)
    tech, masters = lay.read_lef(lay.lef_paths(settings))
    layout = lay.read_def(arguments.def_file, tech)
    core = lay.core_box(layout, tech)
    halo = max(float(v) for v in settings["MACRO_PLACE_HALO"].split())

    # RESERVED TRACKS
    # Every fourth met4 track from the first, as the flow reserves them, over
    # the core less the macros and their halos.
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

    if not any(net["pieces"] for net in layout["nets"]):
        raise lay.LayoutError(f"{arguments.def_file} has no routed wires")

    # SHAPES ON MET4
    shapes = []
    for net in layout["nets"]:
        for piece in net["pieces"]:
            kind, name, place = piece
            if kind == "wire" and name == LAYER:
                shapes.append((net["name"], "wire", lay.wire_box(piece, tech)))
            elif kind == "rect" and name == LAYER:
                shapes.append((net["name"], "patch", place))
            elif kind == "via":
                for box in lay.via_layer_boxes(name, place[0], place[1], layout, tech).get(LAYER, []):
                    shapes.append((net["name"], f"via {name}", box))
    for pin_name, pin in layout["pins"].items():
        for layer, box in pin["shapes"]:
            if layer == LAYER:
                shapes.append((pin_name, "pin", box))

    # OVERLAPS
    failures = []
    for net, kind, box in shapes:
        first = bisect.bisect_left(tracks, box[0] - half)
        for x in tracks[first:]:
            if x - half >= box[2]:
                break
            if box[3] <= core[1] or box[1] >= core[3]:
                continue
            inside_macro = any(m[0] < x + half and x - half < m[2] and m[1] <= box[1] and box[3] <= m[3]
                               for m in macros)
            if not inside_macro:
                failures.append(f"{kind} of {net} at x {box[0]:.3f} to {box[2]:.3f}, "
                                f"y {box[1]:.2f} to {box[3]:.2f} covers the track at x {x:.3f}")

    print(f"tracks: {len(tracks)} reserved met4 tracks, pitch {4 * step:.2f} um; "
          f"{len(shapes)} met4 wire, via and pin shapes; {len(failures)} on a reserved track, limit 0")
    for failure in failures[:20]:
        print(f"tracks: FAIL {failure}")
    if len(failures) > 20:
        print(f"tracks: FAIL {len(failures) - 20} more")
    print("reserved tracks", "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
