import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

METALS = [("met1", 68, 20, 0xff4040), ("met2", 69, 20, 0x40ff40), ("met3", 70, 20, 0x4080ff),
          ("met4", 71, 20, 0xffe020), ("mcon", 67, 44, 0xff40ff), ("via", 68, 44, 0x40ffff),
          ("via2", 69, 44, 0xffa040), ("via3", 70, 44, 0xffffff)]
BOUNDARY = (81, 4)


def fail(message):
    print("picture: " + message)
    sys.exit(1)


def read_components(def_path):
    scale, components, statement, inside = 1000.0, [], "", False
    with open(def_path) as lines:
        for line in lines:
            if not inside:
                units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            place = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                              statement, re.S)
            if place:
                name, master, x, y, orient = place.groups()
                components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
            statement = ""
    return components


def read_gds(path):
    layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate([metal[1:3] for metal in METALS] + [BOUNDARY]):
        layer_map.map(db.LayerInfo(layer, datatype), number)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    layout.read(path, options)
    return layout


def clipped(layout, layer, datatype, window):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    box = window.to_itype(layout.dbu)
    return db.Region(layout.top_cell().begin_shapes_rec_touching(index, box)) & db.Region(box)


def cell_sizes(layout):
    sizes, boundary = {}, layout.find_layer(*BOUNDARY)
    for cell in layout.each_cell():
        box = cell.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
        box = cell.dbbox() if box.empty() else box
        sizes[cell.name] = (box.width(), box.height())
    return sizes


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--margin", type=float, default=40.0)
parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                    help="window in um, in place of the cells' box and margin")
args = parser.parse_args()

for path in (args.before, args.after, args.def_path, args.cells):
    if not os.path.isfile(path):
        fail("missing file " + path)
with open(args.cells) as lines:
    wanted = {line.strip() for line in lines if line.strip()}
if not wanted:
    fail("no cells listed in " + args.cells)

# WINDOW FROM LISTED CELLS
components = read_components(args.def_path)
before, after = read_gds(args.before), read_gds(args.after)
sizes, placed = cell_sizes(after), []
for name, master, x, y, orient in components:
    size = sizes.get(master)
    if size is None:
        continue
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    placed.append((name, db.DBox(x, y, x + width, y + height)))
spares = [box for name, box in placed if name in wanted]
missing = wanted - {name for name, _ in placed}
if missing:
    fail("cell not found in DEF: " + ", ".join(sorted(missing)))
window = db.DBox()
for box in spares:
    window += box
window.enlarge(args.margin, args.margin)
if args.window:
    window = db.DBox(*args.window)

# CHANGED METAL
picture = db.Layout()
picture.dbu = after.dbu
top = picture.create_cell("c2d_change")
print("window %.1f %.1f %.1f %.1f um" % (window.left, window.bottom, window.right, window.top))
print("%-5s %6s %8s" % ("layer", "added", "removed"))
total = 0
for number, (name, layer, datatype, color) in enumerate(METALS):
    old, new = clipped(before, layer, datatype, window), clipped(after, layer, datatype, window)
    total += new.count()
    added, removed = new - old, old - new
    print("%-5s %6d %8d" % (name, added.count(), removed.count()))
    for kind, region in (("added", added), ("removed", removed)):
        index = picture.layer(100 + number, 0 if kind == "added" else 1)
        top.shapes(index).insert(region)
if total == 0:
    fail("empty window, no metal found in %s" % window)

cells, spare_cells = picture.layer(1, 0), picture.layer(2, 0)
for name, box in placed:
    if box.overlaps(window):
        top.shapes(spare_cells if name in wanted else cells).insert(box & window)

# LEGEND
legend = picture.layer(3, 0)
row = window.height() / 40
keys = [(picture.layer(100 + number, 0), name + " added") for number, (name, *_) in enumerate(METALS)]
for number, (index, label) in enumerate(keys + [(picture.layer(100, 1), "removed"), (spare_cells, "spare cell")]):
    y = window.top - (number + 1) * row
    top.shapes(index).insert(db.DBox(window.right + row, y, window.right + 2 * row, y + row * 0.6))
    top.shapes(legend).insert(db.DText(label, window.right + 2.5 * row, y + row * 0.3))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()


def show(index, frame, fill, dither, width=1, style=0):
    properties = lay.LayerPropertiesNode()
    info = picture.get_info(index)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.frame_color, properties.fill_color = frame, fill
    properties.dither_pattern, properties.width, properties.line_style = dither, width, style
    view.insert_layer(view.end_layers(), properties)


show(cells, 0x505050, 0x505050, 1)
show(spare_cells, 0x00e0e0, 0x00e0e0, 5, 2)
for number in range(len(METALS)):
    show(picture.layer(100 + number, 1), 0xa0a0a0, 0xa0a0a0, 1, 1, 4)
for number, (*_, color) in enumerate(METALS):
    show(picture.layer(100 + number, 0), color, color, 0, 2)
show(legend, 0xffffff, 0xffffff, 1)

frame = db.DBox(window.left, window.bottom, window.right + 7 * row, window.top)
width = 1000
view.zoom_box(frame)
view.save_image(args.png, width, int(width * frame.height() / frame.width()))
print("wrote " + args.png)
