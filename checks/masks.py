#!/usr/bin/env python3
"""Compare the masks of two GDS files of one block and list the layers that differ."""

# Cells are paired by name and compared exactly: shapes and texts per layer,
# and instances as sets of cell, transformation and array. A cell found in
# one file only, or any cell but the top that differs, counts against every
# layer that it and the cells below it carry. A top cell layer outside the
# allowed set whose shapes or instances differ is flattened over the changed
# areas and compared as merged geometry and texts, because a new via's li1
# square inside an existing pin changes the shape list but not the mask.

import argparse
import os
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db

# ALLOWED LAYERS
# GDS layer, datatypes (None for all), datatypes excluded, name
ALLOWED = (
    (67, {44}, set(), "mcon"),
    (68, None, set(), "met1 and via"),
    (69, None, set(), "met2 and via2"),
    (70, None, set(), "met3 and via3"),
    (71, None, {44}, "met4"),
)

# LAYER NAMES
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
CUTS = {65: "tap", 66: "licon1", 67: "mcon", 68: "via", 69: "via2", 70: "via3", 71: "via4"}
PURPOSES = {20: "drawing", 16: "pin", 5: "label", 10: "blockage", 4: "boundary", 13: "res",
            14: "cut", 15: "short", 23: "net", 25: "probe"}
NAMES = {
    (64, 20): "nwell.drawing", (64, 5): "nwell.label", (64, 16): "nwell.pin", (64, 18): "dnwell.drawing",
    (64, 44): "pwell.drawing", (64, 59): "pwell.label", (122, 16): "pwell.pin",
    (65, 20): "diff.drawing", (65, 6): "diff.label", (65, 16): "diff.pin", (65, 5): "tap.label",
    (66, 20): "poly.drawing", (66, 5): "poly.label", (66, 16): "poly.pin", (66, 15): "poly.short",
    (66, 83): "poly.model", (66, 9): "poly.gate",
    (93, 44): "nsdm.drawing", (94, 20): "psdm.drawing", (95, 20): "npc.drawing",
    (78, 44): "hvtp.drawing", (125, 44): "lvtn.drawing", (75, 20): "hvi.drawing",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (83, 44): "text.drawing", (235, 4): "prBoundary.boundary", (236, 0): "boundary",
}


class MasksError(Exception):
    pass


def layer_name(key):
    layer, datatype = key
    if key in NAMES:
        return NAMES[key]
    if datatype == 44 and layer in CUTS:
        return CUTS[layer]
    if layer in METALS and datatype in PURPOSES:
        return f"{METALS[layer]}.{PURPOSES[datatype]}"
    return "unnamed"


def allowed(key):
    layer, datatype = key
    return any(layer == number and (only is None or datatype in only) and datatype not in excluded
               for number, only, excluded, _ in ALLOWED)


def label(key):
    return f"{key[0]}/{key[1]} {layer_name(key)}"


# READING
def read(path, top_name):
    if not os.path.isfile(path):
        raise MasksError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MasksError(f"{path} cannot be read ({str(error).splitlines()[0]})")
    if layout.cell(top_name) is None:
        raise MasksError(f"{path} has no cell {top_name}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise MasksError(f"{path} has a layer without number and datatype ({info})")
    return layout


def subtree_layers(layout):
    """Layers that each cell and the cells below it carry, by cell index."""
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}
    carried = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        found = {key for index, key in keys.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            found |= carried[child]
        carried[cell_index] = found
    return carried


# HIERARCHICAL COMPARISON
class Differences:
    def __init__(self, before, after, top_name):
        self.layouts = (before, after)
        self.top_name = top_name
        self.carried = (subtree_layers(before), subtree_layers(after))
        self.top_shapes = defaultdict(lambda: [0, 0])  # layer: shapes only in before, after
        self.top_texts = defaultdict(lambda: [0, 0])
        self.top_areas = defaultdict(list)  # layer: boxes in top coordinates
        self.top_instances = ([], [])
        self.instance_layers = set()
        self.cells = {}  # cell name: reason
        self.cell_layers = set()
        self.current = None
        self.layer = None
        self.error = None

    def safely(self, handler, *arguments):
        # The comparison prints and drops an exception raised in a handler,
        # so it is kept here and raised once the comparison returns.
        try:
            handler(*arguments)
        except Exception as error:
            self.error = self.error or error

    def run(self):
        diff = db.LayoutDiff()

        # Handlers are given with their full argument lists, since the
        # comparison passes only as many arguments as a handler names.
        diff.on_begin_cell = lambda before, after: self.safely(self.begin_cell, before)
        diff.on_begin_layer = lambda info, before, after: self.safely(self.begin_layer, info)
        diff.on_cell_in_a_only = lambda cell: self.safely(self.lone_cell, 0, cell)
        diff.on_cell_in_b_only = lambda cell: self.safely(self.lone_cell, 1, cell)
        diff.on_instance_in_a_only = lambda array, prop: self.safely(self.instance, 0, array)
        diff.on_instance_in_b_only = lambda array, prop: self.safely(self.instance, 1, array)
        diff.on_polygon_in_a_only = lambda shape, prop: self.safely(self.shape, 0, shape)
        diff.on_polygon_in_b_only = lambda shape, prop: self.safely(self.shape, 1, shape)
        diff.on_edge_in_a_only = lambda shape, prop: self.safely(self.shape, 0, shape)
        diff.on_edge_in_b_only = lambda shape, prop: self.safely(self.shape, 1, shape)
        diff.on_edge_pair_in_a_only = lambda shape, prop: self.safely(self.shape, 0, shape)
        diff.on_edge_pair_in_b_only = lambda shape, prop: self.safely(self.shape, 1, shape)
        diff.on_text_in_a_only = lambda text, prop: self.safely(self.text, 0)
        diff.on_text_in_b_only = lambda text, prop: self.safely(self.text, 1)

        # Boxes and paths are compared as polygons, so that a change of
        # representation alone is no difference. Layer names are not mask data.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
        same = diff.compare(self.layouts[0], self.layouts[1], flags, 0)
        if self.error:
            raise self.error
        found = self.top_shapes or self.top_texts or any(self.top_instances) or self.cells
        if not same and not found:
            raise MasksError("the layouts differ in a way that the check cannot place on a layer")
        if same and found:
            raise MasksError("the comparison reported differences in layouts that it calls equal")
        return same

    def begin_cell(self, before):
        self.current = before.name

    def begin_layer(self, info):
        self.layer = (info.layer, info.datatype)

    def edited(self, reason):
        if self.current not in self.cells:
            self.cells[self.current] = reason
            for side, layout in enumerate(self.layouts):
                cell = layout.cell(self.current)
                if cell is not None:
                    self.cell_layers |= self.carried[side][cell.cell_index()]

    def lone_cell(self, side, cell):
        # A placed cell shows as a changed instance in each of its parents.
        if cell.parent_cells() == 0:
            self.cells[cell.name] = f"only in the {('before', 'after')[side]} file"
            self.cell_layers |= self.carried[side][cell.cell_index()]

    def shape(self, side, shape):
        if self.current != self.top_name:
            self.edited("shapes differ")
            return
        self.top_shapes[self.layer][side] += 1
        self.top_areas[self.layer].append(shape.bbox())

    def text(self, side):
        if self.current != self.top_name:
            self.edited("texts differ")
            return
        self.top_texts[self.layer][side] += 1

    def instance(self, side, array):
        if self.current != self.top_name:
            self.edited("instances differ")
            return
        layout = self.layouts[side]
        self.top_instances[side].append(layout.cell(array.cell_index).name)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            box = array.bbox_per_layer(layout, index)
            if not box.empty():
                self.top_areas[(info.layer, info.datatype)].append(box)
                self.instance_layers.add((info.layer, info.datatype))


# GEOMETRY OF THE CHANGED AREAS
def changed_geometry(layouts, top_name, key, boxes):
    """Merged XOR area of one layer over the given boxes, in dbu squared, and the texts that differ there."""
    # Each box is widened by one unit, so that a text or edge on its border,
    # and a text's point box, lie inside the window.
    window = db.Region()
    for box in boxes:
        window.insert(box.enlarged(1, 1))
    window.merge()
    merged = []
    texts = []
    for layout in layouts:
        index = layout.find_layer(key[0], key[1])
        if index is None:
            merged.append(db.Region())
            texts.append(Counter())
            continue
        shapes = db.RecursiveShapeIterator(layout, layout.cell(top_name), index, window, False)
        merged.append(db.Region(shapes) & window)

        # A region leaves texts out, so they are flattened and counted apart.
        found = Counter()
        shapes = db.RecursiveShapeIterator(layout, layout.cell(top_name), index, window, False)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            found[str(shapes.shape().text.transformed(shapes.trans()))] += 1
            shapes.next()
        texts.append(found)
    text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return (merged[0] ^ merged[1]).area(), text_changes


# REPORT
def compare(before_path, after_path, top_name, emit):
    start = time.time()
    before = read(before_path, top_name)
    after = read(after_path, top_name)
    if before.dbu != after.dbu:
        raise MasksError(f"database units differ ({before.dbu} and {after.dbu} um)")
    emit(f"masks: before {before_path}")
    emit(f"masks: after  {after_path}")
    emit(f"masks: top cell {top_name}, {before.cells()} and {after.cells()} cells, "
         f"read in {time.time() - start:.1f} s")
    entries = []
    for number, only, excluded, name in ALLOWED:
        datatypes = "*" if only is None else ",".join(map(str, sorted(only)))
        exceptions = "".join(f" except {number}/{datatype} {layer_name((number, datatype))}"
                             for datatype in sorted(excluded))
        entries.append(f"{number}/{datatypes} {name}{exceptions}")
    emit(f"masks: allowed to differ: {', '.join(entries)}")

    differences = Differences(before, after, top_name)
    differences.run()

    for name, reason in sorted(differences.cells.items()):
        emit(f"masks: cell {name} {reason}")
    for side, word in enumerate(("before", "after")):
        if differences.top_instances[side]:
            common = Counter(differences.top_instances[side]).most_common(4)
            kinds = ", ".join(f"{count} {name}" for name, count in common)
            emit(f"masks: top instances only in the {word} file: {len(differences.top_instances[side])} "
                 f"({kinds}{', ...' if len(common) < len(set(differences.top_instances[side])) else ''})")

    layers = set(differences.top_areas) | set(differences.top_texts) | differences.cell_layers
    failed = []
    listed = 0
    for key in sorted(layers):
        notes = []
        shapes = differences.top_shapes.get(key)
        texts = differences.top_texts.get(key)
        if shapes:
            notes.append(f"top shapes {shapes[0]} only before, {shapes[1]} only after")
        if texts:
            notes.append(f"top texts {texts[0]} only before, {texts[1]} only after")
        if key in differences.instance_layers:
            notes.append("changed instances")
        if key in differences.cell_layers:
            notes.append("in a changed cell")

        if allowed(key):
            listed += 1
            emit(f"masks: {label(key):24} differs, allowed: {'; '.join(notes)}")
            continue
        if key in differences.cell_layers or texts:
            listed += 1
            failed.append(key)
            emit(f"masks: {label(key):24} differs, FAIL: {'; '.join(notes)}")
            continue
        area, text_changes = changed_geometry((before, after), top_name, key, differences.top_areas[key])
        if area or text_changes:
            listed += 1
            failed.append(key)
            emit(f"masks: {label(key):24} differs, FAIL: {'; '.join(notes)}; "
                 f"merged XOR {area * before.dbu ** 2:.4f} um2, {text_changes} texts moved or changed")
        else:
            areas = len(differences.top_areas[key])
            emit(f"masks: {label(key):24} shapes differ, merged geometry equal over {areas} changed "
                 f"area{'' if areas == 1 else 's'}: {'; '.join(notes)}")

    seconds = time.time() - start
    if failed:
        emit(f"masks: FAIL, {', '.join(label(key) for key in failed)} differ{'s' if len(failed) == 1 else ''} "
             f"({len(failed)} of {listed} differing layers outside the allowed set, {seconds:.1f} s)")
        return 1
    if listed:
        emit(f"masks: {listed} layer{' differs' if listed == 1 else 's differ, all'} on mcon and met1 to met4 "
             f"and their vias ({seconds:.1f} s)")
    else:
        emit(f"masks: 0 layers differ ({seconds:.1f} s)")
    return 0


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"masks: cannot compare, {message}")
        sys.exit(2)


def main():
    parser = Parser(description="List the GDS layers that differ between two layouts.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []

    def emit(line):
        print(line, flush=True)
        lines.append(line)

    try:
        status = compare(arguments.before, arguments.after, arguments.top, emit)
    except MasksError as error:
        emit(f"masks: cannot compare, {error}")
        status = 2
    except Exception as error:
        emit(f"masks: cannot compare, {type(error).__name__}: {str(error).splitlines()[0] if str(error) else ''}")
        status = 2
    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"masks: cannot write {arguments.report} ({error.strerror})")
            status = status or 2
    return status


if __name__ == "__main__":
    sys.exit(main())
