"""DEF and LEF reading shared by the layout checks."""

import re
from collections import defaultdict


class LayoutError(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        name, _, value = line.partition(":")
        settings[name.strip()] = value.strip()
    return settings


def lef_paths(settings):
    return [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()


# LEF
def read_lef(paths):
    tech = {"layers": {}, "vias": {}, "site": None, "row_height": None}
    masters = {}
    for path in paths:
        text = open(path).read()
        for layer, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1", text, re.S | re.M):
            if re.search(r"TYPE ROUTING", body):
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
                tech["layers"][layer] = float(width.group(1))
        for via, body in re.findall(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            tech["vias"][via] = via_shapes(body)
        site = re.search(r"^SITE unithd\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if site:
            tech["site"] = float(site.group(1))
            tech["row_height"] = float(site.group(2))
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            signal_pins = 0
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin_body)
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    signal_pins += 1
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "block": "CLASS BLOCK" in body,
                "signal_pins": signal_pins,
            }
    if not tech["layers"] or tech["site"] is None:
        raise LayoutError("the LEF files hold no routing layers or no unithd site")
    return tech, masters


def via_shapes(body):
    """Rectangles of a via by layer, in microns about its origin."""
    shapes = defaultdict(list)
    layer = None
    for line in body.splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT" and layer:
            shapes[layer].append(tuple(float(v) for v in fields[1:5]))
    return dict(shapes)


# DEF
def sections(path, wanted):
    """Statements of the wanted sections, read line by line to bound memory."""
    found = {name: [] for name in wanted}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if current is None:
                head = stripped.split(" ", 1)[0]
                if head in wanted and re.match(rf"{head} \d+ ;", stripped):
                    current = head
                continue
            if stripped.startswith("END " + current):
                current = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                found[current].append(" ".join(statement))
                statement = []
    return found


def read_def(path, tech, with_nets=True):
    layout = {}
    header = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            header += line
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", header)
    if not units:
        raise LayoutError(f"{path} has no UNITS line")
    scale = 1.0 / int(units.group(1))
    layout["scale"] = scale

    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+)", header, re.M):
        rows.append((int(x) * scale, int(y) * scale, (int(x) + int(count) * int(step)) * scale))
    if not rows:
        raise LayoutError(f"{path} has no rows")
    layout["rows"] = rows

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", header, re.M):
        tracks[(layer, axis)] = (int(start) * scale, int(count), int(step) * scale)
    layout["tracks"] = tracks

    wanted = ["VIAS", "COMPONENTS", "PINS"] + (["NETS"] if with_nets else [])
    found = sections(path, wanted)
    if not found["COMPONENTS"]:
        raise LayoutError(f"{path} has no components")

    vias = {}
    for statement in found["VIAS"]:
        name = statement.split()[1]
        shapes = defaultdict(list)
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes[layer].append(tuple(int(v) * scale for v in (x1, y1, x2, y2)))
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
        enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
        if layers and cut and enclosure:
            rows_columns = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
            count_y, count_x = map(int, rows_columns.groups()) if rows_columns else (1, 1)
            space_x, space_y = map(int, spacing.groups()) if spacing else (0, 0)
            cut_x, cut_y = map(int, cut.groups())
            half_x = (count_x * cut_x + (count_x - 1) * space_x) / 2
            half_y = (count_y * cut_y + (count_y - 1) * space_y) / 2
            bottom_x, bottom_y, top_x, top_y = map(int, enclosure.groups())
            shapes[layers.group(1)].append(tuple(v * scale for v in (
                -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)))
            shapes[layers.group(2)].append(tuple(v * scale for v in (
                -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)))
        vias[name] = dict(shapes)
    layout["vias"] = vias

    components = {}
    for statement in found["COMPONENTS"]:
        fields = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[fields[1].replace("\\", "")] = {
            "master": fields[2],
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for statement in found["PINS"]:
        name = statement.split()[1].replace("\\", "")
        net = re.search(r"\+ NET (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if place:
                x, y = int(place.group(1)), int(place.group(2))
                shapes.append((layer, pin_box(place.group(3), x, y, int(x1), int(y1), int(x2), int(y2), scale)))
        pins[name] = {"net": net.group(1).replace("\\", "") if net else None, "shapes": shapes}
    layout["pins"] = pins

    if with_nets:
        routing_layers = {}
        for name, shapes in list(tech["vias"].items()) + list(vias.items()):
            routing_layers[name] = {layer for layer in shapes if layer in tech["layers"]}
        layout["nets"] = [parse_net(statement, scale, routing_layers) for statement in found["NETS"]]
    return layout


def pin_box(orient, x, y, x1, y1, x2, y2, scale):
    corners = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }[orient]
    return tuple(v * scale for v in (x + corners[0], y + corners[1], x + corners[2], y + corners[3]))


POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


def parse_net(statement, scale, routing_layers):
    """Name, terminals and routed pieces of one NETS statement.

    Each piece is (kind, layer, box or points), where kind is 'wire', 'via'
    or 'rect'. A wire keeps its two end points in microns."""
    head, _, rest = statement.partition("+")
    name = head.split()[1].replace("\\", "")
    terminals = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    use = re.search(r"\+ USE (\w+)", statement)
    pieces = []
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?:\+ (?:USE|WEIGHT|SOURCE|PROPERTY)|;\s*$)",
                        statement)
    if routing:
        for path in re.split(r"\bNEW\b", routing.group(1)):
            pieces.extend(parse_path(path.split(), scale, routing_layers))
    return {"name": name, "terminals": terminals, "use": use.group(1) if use else "SIGNAL",
            "pieces": pieces}


def parse_path(tokens, scale, routing_layers):
    pieces = []
    if not tokens:
        return pieces
    layer = tokens[0]
    index = 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "MASK", "STYLE"):
            index += 1 if token == "TAPER" else 2
            continue
        if token == "TAPERRULE":
            index += 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) * scale
            y = last[1] if values[1] == "*" else int(values[1]) * scale
            if last is not None and last[2] == layer:
                pieces.append(("wire", layer, (last[0], last[1], x, y)))
            last = (x, y, layer)
            index = end + 1
            continue
        if token == "RECT":
            # The router writes a patch as RECT ( dx1 dy1 dx2 dy2 ), other
            # writers as two bracketed points.
            end = tokens.index(")", index)
            if len([v for v in tokens[index + 1:end] if v != "("]) < 4:
                end = tokens.index(")", end + 1)
            values = [int(v) * scale for v in tokens[index + 1:end + 1] if v not in ("(", ")")]
            pieces.append(("rect", layer, (last[0] + values[0], last[1] + values[1],
                                           last[0] + values[2], last[1] + values[3])))
            index = end + 1
            continue
        if token == "VIRTUAL":
            end = tokens.index(")", index)
            index = end + 1
            last = None
            continue
        if token in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
            continue
        if token not in routing_layers:
            raise LayoutError(f"via {token} is defined neither in the DEF nor in the LEF")
        pieces.append(("via", token, (last[0], last[1])))
        others = routing_layers[token] - {layer}
        if len(others) == 1:
            layer = others.pop()
        last = (last[0], last[1], layer)
        index += 1
    return pieces


def via_layer_boxes(name, x, y, layout, tech):
    shapes = layout["vias"].get(name) or tech["vias"].get(name)
    if shapes is None:
        raise LayoutError(f"via {name} is defined neither in the DEF nor in the LEF")
    return {layer: [(x + b[0], y + b[1], x + b[2], y + b[3]) for b in boxes]
            for layer, boxes in shapes.items()}


def wire_box(piece, tech):
    _, layer, (x1, y1, x2, y2) = piece
    half = tech["layers"][layer] / 2
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def core_box(layout, tech):
    rows = layout["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + tech["row_height"])


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)
