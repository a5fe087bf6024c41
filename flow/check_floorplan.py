#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CACHE = "sky130_sram_2kbyte_1rw1r_32x512_8"
OCCLUSION = "sky130_sram_1kbyte_1rw1r_8x1024_8"
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
DIE_AREA = (0.0, 0.0, 3133.915, 2092.715)  # frozen outline, um
CORE_AREA = (5.06, 5.44, 3128.46, 2086.24)
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")
SRAM_PORT_GATE = re.compile(r"__s?dlclkp_")
INVERTER = re.compile(r"__(inv|clkinv)")
FIRST_STAGE = re.compile(r"_sync\.meta\b")
OUTPUT_PINS = ("Q", "Q_N", "X", "Y", "GCLK", "LO", "HI")
CLOCK_PORTS = ("clk", "hclk")

# SPARE MODULES
SPARE_CELLS = [  # role, master, tie half that drives its inputs
    ("nand2_0", "nand2_2", 0), ("nor2_0", "nor2_2", 0), ("inv_0", "inv_2", 0),
    ("and2", "and2_2", 0), ("tie_0", "conb_1", None), ("xor2", "xor2_2", 0),
    ("a21oi", "a21oi_2", 0), ("mux2", "mux2_2", 0), ("delay", "dlygate4sd3_1", 0),
    ("diode", "diode_2", None), ("o21ai", "o21ai_2", 1), ("nand2_1", "nand2_2", 1),
    ("nor2_1", "nor2_2", 1), ("inv_1", "inv_2", 1), ("tie_1", "conb_1", None),
    ("or2", "or2_2", 1), ("flop_0", "sdfrtp_1", 1), ("flop_1", "sdfrtp_1", 1),
]
LOWER_CELLS = 10  # the first cells stand in the lower of a module's two rows
MODULE_SPAN = 100.0  # um, widest module, the taps between its cells included
SPARE_FLOPS = ("flop_0", "flop_1")
SPARE = re.compile(r"^spare_(\d{3})_(\w+)$")
TILE = 200.0  # um, from the core's lower-left corner
REACH = 200.0  # um, Manhattan, logic cell to module centre
FLOP_REACH = 100.0  # um, spare flop to the nearest logic flop of its clock
CELLS_PER_MODULE = 500
MODULE_SHARE = 0.9  # legalization moves cells across tile edges
NOT_LOGIC = re.compile(r"tapvpwrvgnd|__fill|__decap|__diode|__conb")
FLOW_BUFFER = re.compile(
    r"^(input|output|rebuffer|load_slew|wire|max_length|split|hold|clkbuf|clkload|clone|port_buffer)")
ANTENNA_REPAIR = re.compile(r"^(antload|antbuf)\d")

# REVISION TIES
REVISION_TIE = re.compile(r"^u_regs\.g_revision\[(\d+)\]\.u_tie\.u_cell$")
REGISTERS_RTL = Path(__file__).resolve().parent.parent / "rtl" / "c2d_regs.sv"

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


# LEF
def read_lef(paths):
    masters = {}
    tech = {"layers": [], "site": None}
    for path in paths:
        text = open(path).read()
        for layer, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1", text, re.S | re.M):
            if re.search(r"TYPE ROUTING", body):
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
                spacing = (re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
                           or re.search(r"PARALLELRUNLENGTH.*?WIDTH 0 ([\d.]+)", body, re.S))
                tech["layers"].append((layer, float(width.group(1)), float(spacing.group(1))))
        site = re.search(r"^SITE unithd\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if site:
            tech["site"] = float(site.group(1))
            tech["row_height"] = float(site.group(2))
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin_body)
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                pins[pin] = {
                    "use": use.group(1) if use else "SIGNAL",
                    "direction": direction.group(1) if direction else None,
                    "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return tech, masters


# DEF
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;\s*\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / layout["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(v) * scale for v in die.groups())

    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) * scale, int(y) * scale, (int(x) + int(count) * int(step)) * scale))
    layout["rows"] = rows

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks[(layer, axis)] = (int(start) * scale, int(count), int(step) * scale)
    layout["tracks"] = tracks

    components = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        name, master = fields[1].replace("\\", ""), fields[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
        }
    layout["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        net = re.search(r"\+ NET (\S+)", statement).group(1).replace("\\", "")
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            shapes.append((layer, int(x1) * scale, int(y1) * scale, int(x2) * scale, int(y2) * scale))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "net": net,
            "use": use.group(1) if use else "SIGNAL",
            "layers": {shape[0] for shape in shapes},
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "placed": bool(place),
        }
    layout["pins"] = pins

    nets = {}
    net_use = {}
    routed_layers = defaultdict(set)
    for statement in statements(text, "NETS"):
        name = statement.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin)
                      for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        use = re.search(r"\+ USE (\w+)", statement)
        net_use[name] = use.group(1) if use else "SIGNAL"
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            routed_layers[layer].add(name)
    layout["nets"] = nets
    layout["net_use"] = net_use
    layout["routed_layers"] = routed_layers

    special = []
    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2
            xs = sorted((int(x1), int(x2)))
            ys = sorted((int(y1), int(y2)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            special.append((name, layer, tuple(v * scale for v in box)))
    layout["special"] = special

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        layer = re.search(r"LAYER (\S+)", statement)
        for x1, y1, x2, y2 in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append((layer.group(1) if layer else None,
                              tuple(int(v) * scale for v in (x1, y1, x2, y2))))
    layout["blockages"] = blockages
    return layout


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_face(master, pin, orient):
    """Face of a macro (north, south, east, west) that a pin lies on, once placed."""
    width, height = master["size"]
    x1, y1, x2, y2 = master["pins"][pin]["rect"]
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    distances = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
    return min(distances, key=distances.get)


def read_settings(path):
    settings = {}
    for line in open(path):
        name, _, value = line.partition(":")
        settings[name.strip()] = value.strip()
    return settings


def netlist_area(path, masters):
    area = 0.0
    for master in re.findall(r"^\s*(sky130_\w+)\s", open(path).read(), re.M):
        width, height = masters[master]["size"]
        area += width * height
    return area


# CHECKS
def check_settings(settings):
    for name, frozen in (("DIE_AREA", DIE_AREA), ("CORE_AREA", CORE_AREA)):
        value = tuple(float(v) for v in settings.get(name, "").split())
        check(value == frozen, f"{name} is {settings.get(name)!r}, not the frozen {frozen}")
    check(not settings.get("CORE_UTILIZATION"),
          f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, but the outline is frozen")
    check(settings.get("MIN_ROUTING_LAYER") == "met1",
          f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not met1")
    check(settings.get("MAX_ROUTING_LAYER") == "met4",
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not met4")
    for name in ("MIN_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        check(settings.get(name) in SIGNAL_LAYERS, f"{name} is {settings.get(name)}, not met1 to met4")


def check_outline(layout, masters, settings, row_height):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(height / width - 2 / 3) < 0.01,
          f"core is {width:.1f} x {height:.1f} um, not 3 wide by 2 tall")
    area = netlist_area(settings["SYNTH_NETLIST_FILES"], masters)
    utilization = 100 * area / (width * height)
    check(44 <= utilization <= 46,
          f"utilization at floorplan is {utilization:.2f}%, not 45% +-1")
    notes.append(f"core {width:.1f} x {height:.1f} um, floorplan utilization {utilization:.2f}%")
    placed = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                 for c in layout["components"].values())
    notes.append(f"placed utilization {100 * placed / (width * height):.2f}% (taps, scan, repair)")
    return core


def check_macros(layout, masters, core, halo):
    macros = {name: c for name, c in layout["components"].items() if masters[c["master"]]["block"]}
    cache = {n: c for n, c in macros.items() if c["master"] == CACHE}
    occlusion = {n: c for n, c in macros.items() if c["master"] == OCCLUSION}
    if not (check(len(cache) == 8, f"{len(cache)} cache macros, not 8")
            and check(len(occlusion) == 2, f"{len(occlusion)} occlusion macros, not 2")):
        return {}
    boxes = {n: component_box(c, masters) for n, c in macros.items()}
    for name, c in macros.items():
        check(c["status"] in ("FIXED", "FIRM"), f"macro {name} is {c['status']}, not fixed")
    middle = (core[1] + core[3]) / 2

    # ROWS AND CHANNELS
    north = sorted((n for n in cache if boxes[n][1] > middle), key=lambda n: boxes[n][0])
    south = sorted((n for n in cache if boxes[n][1] < middle), key=lambda n: boxes[n][0])
    check(len(north) == 4 and len(south) == 4,
          f"cache rows hold {len(north)} north and {len(south)} south, not 4 and 4")
    cache_width = masters[CACHE]["size"][0]
    channel = (core[2] - core[0] - 4 * cache_width) / 5
    notes.append(f"cache channel {channel:.1f} um")
    check(channel >= 60, f"cache channels of {channel:.1f} um are under 60 um")
    for row_name, row in (("north", north), ("south", south)):
        edges = [core[0]] + [v for n in row for v in (boxes[n][0], boxes[n][2])] + [core[2]]
        gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
        for index, gap in enumerate(gaps):
            check(abs(gap - channel) < 1.0,
                  f"{row_name} row channel {index} is {gap:.2f} um, not {channel:.2f}")
        for n in row:
            top = boxes[n][3]
            offset = (top - 0.8) / 6.9
            check(abs(offset - round(offset)) * 6.9 < 0.05,
                  f"macro {n} top edge {top:.3f} is off the 6.9 um grid plus 0.8")

    # EDGE CLEARANCES
    for n in south:
        gap = boxes[n][1] - core[1]
        check(abs(gap - channel) <= 6.9, f"south macro {n} stands {gap:.1f} um from the core edge")
    for n in north:
        gap = core[3] - boxes[n][3]
        check(abs(gap - channel) <= 6.9, f"north macro {n} stands {gap:.1f} um from the core edge")
    east = sorted(occlusion, key=lambda n: boxes[n][0])
    check(abs(core[2] - boxes[east[1]][2] - channel) < 1.0,
          f"occlusion macro {east[1]} stands {core[2] - boxes[east[1]][2]:.1f} um from the east edge")
    check(abs(boxes[east[1]][0] - boxes[east[0]][2] - channel) < 1.0,
          "occlusion macros are not one channel apart")

    # KEEP-OUTS
    names = sorted(macros)
    for i, a in enumerate(names):
        box = boxes[a]
        check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
              f"macro {a} leaves the core")
        for b in names[i + 1:]:
            other = boxes[b]
            dx = max(other[0] - box[2], box[0] - other[2])
            dy = max(other[1] - box[3], box[1] - other[3])
            check(max(dx, dy) >= channel - 1.0,
                  f"macros {a} and {b} are {max(dx, dy):.1f} um apart, under one channel")
    for name, c in layout["components"].items():
        if masters[c["master"]]["block"] or c["x"] is None:
            continue
        x, y = c["x"], c["y"]
        for macro, box in boxes.items():
            if box[0] - halo < x < box[2] + halo and box[1] - halo < y < box[3] + halo:
                failures.append(f"cell {name} stands in the halo of {macro}")
                break

    # ORIENTATION
    for n in north + south:
        face = pin_face(masters[CACHE], "dout1[0]", macros[n]["orient"])
        toward = "south" if n in north else "north"
        check(face == toward, f"macro {n} ({macros[n]['orient']}) has port 1 facing {face}, not {toward}")
    return boxes


def check_pins(layout, core):
    die = layout["die"]
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    height, width = die[3] - die[1], die[2] - die[0]
    sides = [
        (re.compile(r"(depth|color)_in_"), "west"),
        (re.compile(r"out_"), "east"),
        (re.compile(r"ahb_|hclk$|hresetn$"), "north"),
        (re.compile(r"clk$|rst_n$|scan_|test_mode$"), "south"),
    ]
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check(pin["layers"] == {"met5"}, f"supply pin {name} is on {sorted(pin['layers'])}, not met5")
            continue
        check(pin["placed"], f"pin {name} is not placed")
        check(pin["layers"] <= set(SIGNAL_LAYERS), f"pin {name} is on {sorted(pin['layers'])}")
        if not pin["placed"]:
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = next((s for pattern, s in sides if pattern.match(name)), None)
        if not check(wanted is not None, f"pin {name} belongs to no side"):
            continue
        check(side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")
        if wanted in ("west", "east"):
            check(abs(pin["y"] - middle_y) < 0.15 * height, f"pin {name} is not at mid-height")
        if wanted == "north":
            check(abs(pin["x"] - middle_x) < 0.15 * width, f"pin {name} is not over the middle")
    return middle_x


def check_clock_pin(layout, boxes, masters):
    south = sorted((b for n, b in boxes.items()
                    if layout["components"][n]["master"] == CACHE and b[1] < layout["die"][3] / 2),
                   key=lambda b: b[0])
    clock = layout["pins"].get("clk")
    if check(clock is not None and len(south) == 4, "no clk pin or no south row"):
        check(south[1][2] < clock["x"] < south[2][0], "clk pin is not in the middle channel of the south row")


def check_layers(layout):
    for layer, nets in layout["routed_layers"].items():
        check(layer in SIGNAL_LAYERS, f"{len(nets)} signal nets are routed on {layer}")
    for name, layer, box in layout["special"]:
        if layer == "met5":
            check(name in ("VDD", "VSS"), f"special net {name} is on met5")


def check_reserved_tracks(layout, tech, boxes, core, halo):
    met4 = next(layer for layer in tech["layers"] if layer[0] == "met4")
    half, spacing = met4[1] / 2, met4[2]
    start, count, step = layout["tracks"][("met4", "X")]
    straps = [box for name, layer, box in layout["special"] if layer == "met4"]
    blocks = [box for layer, box in layout["blockages"] if layer == "met4"]
    checked = 0
    for index in range(0, count, 4):
        x = start + index * step
        if x - half < core[0] or x + half > core[2]:
            continue
        checked += 1
        for box in straps:
            if box[0] < x + half + spacing and box[2] > x - half - spacing:
                failures.append(f"met4 strap at x {box[0]:.2f} to {box[2]:.2f} crowds the reserved track at {x:.2f}")
                break
        needed = [(core[1], core[3])]
        for box in boxes.values():
            if box[0] - halo < x + half and box[2] + halo > x - half:
                cut = []
                for low, high in needed:
                    if box[1] - halo > low:
                        cut.append((low, min(high, box[1] - halo)))
                    if box[3] + halo < high:
                        cut.append((max(low, box[3] + halo), high))
                needed = cut
        covered = sorted((b[1], b[3]) for b in blocks if b[0] <= x - half + 0.001 and b[2] >= x + half - 0.001)
        for low, high in needed:
            reach = low
            for bottom, top in covered:
                if bottom <= reach + 0.001:
                    reach = max(reach, top)
            if reach < high - 0.001:
                failures.append(f"reserved met4 track at x {x:.2f} is open to signals from y {reach:.2f}")
                break
    check(checked > 0, "no reserved met4 track was found over the core")
    notes.append(f"{checked} reserved met4 tracks checked")


def check_padding(layout, masters, site):
    padded = {name for name, m in masters.items()
              if not m["block"] and sum(p["use"] not in ("POWER", "GROUND") for p in m["pins"].values()) >= 6}
    rows = defaultdict(list)
    for name, c in layout["components"].items():
        master = masters[c["master"]]
        if master["block"] or c["x"] is None or re.search(r"__(fill|decap)", c["master"]):
            continue
        rows[round(c["y"], 3)].append((c["x"], c["x"] + master["size"][0], name, c["master"]))
    count = 0
    for cells in rows.values():
        cells.sort()
        for i, (left, right, name, master) in enumerate(cells):
            if master not in padded:
                continue
            count += 1
            if i > 0 and left - cells[i - 1][1] < site - 0.001:
                failures.append(f"cell {name} ({master}) has no free site on its left")
            if i + 1 < len(cells) and cells[i + 1][0] - right < site - 0.001:
                failures.append(f"cell {name} ({master}) has no free site on its right")
    notes.append(f"{count} cells with six or more signal pins checked for padding")


# WIRING
def connectivity(layout):
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return {"loads": loads, "driver": driver, "net_of": net_of,
            "port_nets": {name: pin["net"] for name, pin in layout["pins"].items()}}


def clock_of(net, wiring):
    """Clock port that a net is fed from, through buffers, inverters and gates."""
    for _ in range(100):
        for port, port_net in wiring["port_nets"].items():
            if port_net == net and port in CLOCK_PORTS:
                return port
        if net not in wiring["driver"]:
            return None
        inst, _ = wiring["driver"][net]
        net = wiring["net_of"].get((inst, "CLK")) or wiring["net_of"].get((inst, "A"))
        if net is None:
            return None
    return None


DELAY_BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)")


def buffered_root(net, wiring, components):
    """First net above a chain of buffers and delay cells that ends on this one."""
    for _ in range(100):
        driver = wiring["driver"].get(net)
        if driver is None or not DELAY_BUFFER.search(components[driver[0]]["master"]):
            return net
        net = wiring["net_of"].get((driver[0], "A"))
        if net is None:
            return None
    return None


def check_chains(layout, wiring):
    components = layout["components"]
    loads, net_of, port_nets = wiring["loads"], wiring["net_of"], wiring["port_nets"]

    every_flop = {n for n, c in components.items() if re.search(r"__s?e?df", c["master"])}
    spare_flops = {n for n in every_flop if SPARE.match(n)}
    flops = every_flop - spare_flops
    plain = [n for n in flops if not re.search(r"__(sdf|sedf)", components[n]["master"])]
    check(not plain, f"{len(plain)} flops are not scan flops, such as {plain[:3]}")

    def successors(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for port, port_net in port_nets.items():
                if port_net == current and port.startswith("scan_out"):
                    found.append(("PORT", port))
            for inst, pin in loads[current]:
                master = components[inst]["master"]
                if pin == "SCD":
                    found.append((inst, pin))
                elif pin == "A" and (BUFFER.search(master) or INVERTER.search(master)):
                    output = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found

    def first_stage(inst):
        if not FIRST_STAGE.search(inst):
            return False
        q = net_of.get((inst, "Q"))
        return any(pin == "D" and other != inst for other, pin in loads.get(q, []))

    chained = set()
    lengths = {}
    for chain in range(8):
        port = f"scan_in[{chain}]"
        if not check(port in port_nets, f"no port {port}"):
            continue
        net, members, clocks = port_nets[port], [], set()
        while True:
            following = successors(net)
            if not check(len(following) == 1,
                         f"chain {chain} branches or breaks after {len(members)} flops ({following[:3]})"):
                break
            inst, pin = following[0]
            if inst == "PORT":
                check(pin == f"scan_out[{chain}]", f"chain {chain} ends on {pin}")
                break
            check(inst not in chained, f"flop {inst} is in two chains")
            chained.add(inst)
            members.append(inst)
            clocks.add(clock_of(net_of.get((inst, "CLK")) or net_of.get((inst, "CLK_N")), wiring))
            net = net_of.get((inst, "Q"))
            if not check(net is not None, f"flop {inst} in chain {chain} drives nothing"):
                break
        lengths[chain] = len(members)
        check(len(clocks) == 1 and None not in clocks, f"chain {chain} runs on clocks {sorted(map(str, clocks))}")
        if members:
            check(not first_stage(members[-1]),
                  f"chain {chain} ends on the synchronizer first stage {members[-1]}")
        notes.append(f"chain {chain}: {len(members)} flops on {'/'.join(map(str, clocks))}")
    check(not flops - chained, f"{len(flops - chained)} flops are in no chain")
    chained_spares = sorted(chained & spare_flops)
    check(not chained_spares, f"{len(chained_spares)} spare flops are in a chain, such as {chained_spares[:3]}")
    notes.append(f"{len(spare_flops - chained)} spare flops in no chain")

    # The scan enable reaches every flop through a buffer tree.
    enable_loads = [sum(pin == "SCE" for _, pin in terminals) for terminals in layout["nets"].values()]
    widest = max(enable_loads, default=0)
    check(widest <= 64, f"a scan enable net drives {widest} flops directly, more than 64")
    notes.append(f"scan enable reaches {sum(enable_loads)} pins over {sum(n > 0 for n in enable_loads)} nets")
    if lengths:
        mean = sum(lengths.values()) / len(lengths)
        for chain, length in lengths.items():
            check(abs(length - mean) <= 0.25 * mean,
                  f"chain {chain} has {length} flops, against a mean of {mean:.0f}")


def check_spares(layout, masters, tech, wiring, hold_reach=True, used=frozenset()):
    components = layout["components"]
    net_of, nets = wiring["net_of"], layout["nets"]
    modules = defaultdict(dict)
    for name in components:
        match = SPARE.match(name)
        if match:
            modules[match.group(1)][match.group(2)] = name
        elif name.startswith("spare"):
            failures.append(f"cell {name} is named as a spare but follows no module's pattern")

    # Reset nets of the logic's flops, above their buffers
    # (the reset synchronizer's flops take the raw port and are left out)
    reset_roots = set()
    for (inst, pin), net in net_of.items():
        if pin == "RESET_B" and not SPARE.match(inst) and not inst.startswith("u_reset_sync."):
            reset_roots.add(buffered_root(net, wiring, components))

    # MODULES
    roles = [role for role, _, _ in SPARE_CELLS]
    centres = []
    clocks = defaultdict(int)
    flopless_centres = []
    flop_centres = []
    for number, cells in sorted(modules.items()):
        module = f"spare_{number}"
        missing = [role for role in roles if role not in cells]
        unknown = sorted(set(cells) - set(roles))
        check(not unknown, f"{module} has cells of no listed role: {unknown}")
        flopless = sorted(missing) == sorted(SPARE_FLOPS)
        if not check(not missing or flopless, f"{module} lacks {missing}"):
            continue
        module_cells = [cell for cell in SPARE_CELLS if cell[0] in cells]
        module_roles = [cell[0] for cell in module_cells]
        for role, master, _ in module_cells:
            inst = cells[role]
            component = components[inst]
            check(component["master"] == f"sky130_fd_sc_hd__{master}",
                  f"{inst} is {component['master']}, not sky130_fd_sc_hd__{master}")
            check(component["status"] == "FIXED", f"{inst} is {component['status']}, not FIXED")
        if not all(components[cells[role]]["master"] in masters and components[cells[role]]["x"] is not None
                   for role in module_roles):
            continue
        boxes = [component_box(components[cells[role]], masters) for role in module_roles]
        lower, upper = boxes[:LOWER_CELLS], boxes[LOWER_CELLS:]
        in_rows = check(len({box[1] for box in lower}) == 1 and len({box[1] for box in upper}) == 1
                        and abs(upper[0][1] - lower[0][1] - tech["row_height"]) < 1e-3,
                        f"{module} does not stand in two rows, one above the other")
        check(not in_rows or all([box[0] for box in half] == sorted(box[0] for box in half)
                                 for half in (lower, upper)),
              f"{module} does not stand in its row order")
        span = max(box[2] for box in boxes) - min(box[0] for box in boxes)
        check(span <= MODULE_SPAN, f"{module} spreads over {span:.1f} um, more than {MODULE_SPAN:.0f} um")
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        lower[0][1] + tech["row_height"]))

        # TIED INPUTS
        for half in (0, 1):
            tie_net = f"{module}_low_{half}"
            driver = (cells[f"tie_{half}"], "LO")
            wanted = {driver}
            for role, master, tie in module_cells:
                if tie != half or cells[role] in used:
                    continue
                for pin, shape in masters[f"sky130_fd_sc_hd__{master}"]["pins"].items():
                    if (shape["direction"] == "INPUT" and shape["use"] not in ("POWER", "GROUND", "CLOCK")
                            and pin != "RESET_B"):
                        wanted.add((cells[role], pin))
                        net = net_of.get((cells[role], pin))
                        check(net == tie_net, f"{cells[role]} {pin} is on {net or 'no net'}, not {tie_net}")
            found = set(nets.get(tie_net, []))
            check(driver in found, f"net {tie_net} is not driven by {driver[0]} LO")
            extra = sorted(found - wanted)
            check(not extra, f"net {tie_net} also reaches {extra[:3]}")

        # OPEN OUTPUTS
        for role, master, tie in module_cells:
            if cells[role] in used:
                continue
            for pin, shape in masters[f"sky130_fd_sc_hd__{master}"]["pins"].items():
                if shape["direction"] != "OUTPUT" or (tie is None and pin == "LO"):
                    continue
                loads = [t for t in nets.get(net_of.get((cells[role], pin)), []) if t != (cells[role], pin)]
                check(not loads, f"{cells[role]} {pin} drives {loads[:3]}")

        # OPEN DIODE
        diode = cells["diode"]
        check(not net_of.get((diode, "DIODE")), f"{diode} DIODE is on {net_of.get((diode, 'DIODE'))}, not open")

        # FLOP CLOCK AND RESET
        if flopless:
            flopless_centres.append((module, centres[-1]))
        for role in SPARE_FLOPS:
            if role not in cells:
                continue
            flop = cells[role]
            net = net_of.get((flop, "CLK"))
            clock = clock_of(net, wiring) if net else None
            on_port = net in (wiring["port_nets"].get(port) for port in CLOCK_PORTS)
            if check(clock is not None and (on_port or layout["net_use"].get(net) == "CLOCK"),
                     f"{flop} CLK is on {net or 'no net'}, neither a clock port net nor a clock net of the tree"):
                clocks[clock] += 1
                flop_centres.append((flop, clock, centres[-1]))
            reset = net_of.get((flop, "RESET_B"))
            root = buffered_root(reset, wiring, components) if reset else None
            check(root is not None and root in reset_roots,
                  f"{flop} RESET_B is on {reset or 'no net'}, whose reset reaches no flop of the logic")

    # LOGIC CELLS
    # A routed layout also holds the clock tree and the router's antenna
    # repair, which are left out like the flow's other buffers.
    # The SRAM port gates belong to the SRAM clock branches, beside their
    # macro pins.
    sram_nets = {net for (inst, pin), net in net_of.items()
                 if inst in components and components[inst]["master"].startswith("sky130_sram_")}

    def tree_buffer(name, master):
        if SRAM_PORT_GATE.search(master) and net_of.get((name, "GCLK")) in sram_nets:
            return True
        return ((BUFFER.search(master) or INVERTER.search(master))
                and any(layout["net_use"].get(net_of.get((name, pin))) == "CLOCK" for pin in ("X", "Y")))

    origin = (min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]))
    logic = []
    tiles = defaultdict(int)
    for name, component in components.items():
        master = masters.get(component["master"])
        if (master is None or master["block"] or component["x"] is None or SPARE.match(name)
                or NOT_LOGIC.search(component["master"]) or FLOW_BUFFER.match(name)
                or ANTENNA_REPAIR.match(name) or tree_buffer(name, component["master"])):
            continue
        box = component_box(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        logic.append((name, x, y))
        tiles[(math.floor((x - origin[0]) / TILE), math.floor((y - origin[1]) / TILE))] += 1
    by_tiles = sum(math.ceil(count / CELLS_PER_MODULE) for count in tiles.values())
    check(len(modules) >= MODULE_SHARE * by_tiles,
          f"{len(modules)} spare modules, under {MODULE_SHARE:.0%} of the {by_tiles} that the tile rule gives")
    notes.append(f"{len(modules)} spare modules, {len(centres)} of them complete; the tile rule gives "
                 f"{by_tiles} on {len(logic)} logic cells in {len(tiles)} tiles")
    if clocks:
        notes.append("spare flops on " + ", ".join(f"{port} {count}" for port, count in sorted(clocks.items())))

    # REACH
    if not check(centres, "no complete spare module, so no logic cell is within reach of one"):
        return
    farthest, worst = None, 0.0
    for name, x, y in logic:
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        if nearest > worst:
            farthest, worst = name, nearest
    beyond = sum(1 for name, x, y in logic if min(abs(x - cx) + abs(y - cy) for cx, cy in centres) > REACH)
    if hold_reach:
        check(worst <= REACH, f"logic cell {farthest} is {worst:.2f} um from the nearest spare module")
    notes.append(f"farthest logic cell {farthest}, {worst:.2f} um from a spare module, {beyond} beyond {REACH:.0f} um")
    if not hold_reach:
        # Repair after placement rebuilds logic and moves cells with it, so
        # the reach is held on the placed layout and only reported here.
        notes.append("reach reported, not held, on this layout")

    # FLOPS WHERE THE TREE STANDS
    # A module keeps its flops only with a logic flop of their clock within
    # FLOP_REACH.
    logic_flops = defaultdict(list)
    for name, x, y in logic:
        if re.search(r"__s?e?df", components[name]["master"]):
            net = net_of.get((name, "CLK"))
            logic_flops[clock_of(net, wiring) if net else None].append((x, y))

    def nearest_flop(clock_list, centre):
        distances = [abs(x - centre[0]) + abs(y - centre[1]) for clock in clock_list for x, y in logic_flops[clock]]
        return min(distances) if distances else float("inf")

    for flop, clock, centre in flop_centres:
        distance = nearest_flop([clock], centre)
        check(distance <= FLOP_REACH, f"{flop} runs on {clock} {distance:.1f} um from the nearest logic flop of it")
    # The flow decides on the global placement, so a module without flops
    # can end nearer a logic flop once the cells are legal. That only leaves
    # a flop unused, and is reported.
    if flopless_centres:
        nearest = min(nearest_flop(CLOCK_PORTS, centre) for module, centre in flopless_centres)
        notes.append(f"{len(flopless_centres)} spare modules without flops, the nearest "
                     f"{nearest:.1f} um from a logic flop")


def metal_revision(path):
    text = open(path).read()
    match = re.search(r"\bMETAL_REVISION\s*=\s*(?:\d+'([bdh]))?([0-9a-fA-F_]+)\s*;", text)
    if not match:
        return None
    digits = match.group(2).replace("_", "")
    return int(digits, {"b": 2, "h": 16}.get(match.group(1), 10))


def check_revision(layout, wiring, registers):
    components, nets, net_of = layout["components"], layout["nets"], wiring["net_of"]
    ties = {}
    for name, component in components.items():
        match = REVISION_TIE.match(name)
        if match:
            ties[int(match.group(1))] = name
        elif "g_revision" in name:
            failures.append(f"cell {name} stands in the revision field but is no revision tie")
    if not check(sorted(ties) == [0, 1, 2, 3], f"revision tie cells for bits {sorted(ties)}, not 0 to 3"):
        return

    value = 0
    outputs = []
    for bit, name in sorted(ties.items()):
        check(components[name]["master"] == "sky130_fd_sc_hd__conb_1",
              f"{name} is {components[name]['master']}, not sky130_fd_sc_hd__conb_1")
        driving = [pin for pin in ("HI", "LO")
                   if any(t != (name, pin) for t in nets.get(net_of.get((name, pin)), []))]
        if not check(len(driving) == 1, f"{name} drives loads from {driving or 'neither output'}, not one output"):
            continue
        outputs.append(driving[0])
        value |= (driving[0] == "HI") << bit

    expected = metal_revision(registers)
    if not check(expected is not None, f"no METAL_REVISION value was found in {registers}"):
        return
    if len(outputs) == 4:
        check(value == expected, f"revision tie cells give {value}, but METAL_REVISION is {expected}")
        notes.append(f"revision tie cells give {value} (bits 3 to 0 from {' '.join(reversed(outputs))}), "
                     f"METAL_REVISION {expected}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--registers", default=str(REGISTERS_RTL))
    parser.add_argument("--spares-only", action="store_true")
    parser.add_argument("--used", help="file that names the spare cells a metal change uses, one a line")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    tech, masters = read_lef(lefs)
    layout = read_def(arguments.def_file)
    wiring = connectivity(layout)
    halo = max(float(v) for v in settings["MACRO_PLACE_HALO"].split())

    if not arguments.spares_only:
        check_settings(settings)
        core = check_outline(layout, masters, settings, tech["row_height"])
        boxes = check_macros(layout, masters, core, halo)
        check_pins(layout, core)
        if boxes:
            check_clock_pin(layout, boxes, masters)
            check_reserved_tracks(layout, tech, boxes, core, halo)
        check_layers(layout)
        check_padding(layout, masters, tech["site"])
        check_chains(layout, wiring)
    used = frozenset()
    if arguments.used:
        used = frozenset(Path(arguments.used).read_text().split())
        unknown = sorted(name for name in used if not SPARE.match(name) or name not in layout["components"])
        check(not unknown, f"cells named as used spares are no spare cells of the layout: {unknown[:3]}")
        notes.append(f"{len(used)} spare cells in use, their inputs and outputs not held: {' '.join(sorted(used))}")
    check_spares(layout, masters, tech, wiring, hold_reach=not arguments.spares_only, used=used)
    check_revision(layout, wiring, arguments.registers)

    for note in notes:
        print(f"note: {note}")
    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if len(failures) > 50:
        print(f"FAIL: {len(failures) - 50} more")
    name = "spare cell check" if arguments.spares_only else "floorplan check"
    print(name, "FAILED" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
