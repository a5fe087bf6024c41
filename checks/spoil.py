#!/usr/bin/env python3
"""Write a copy of a netlist, layout or harness with one fault in it."""

import argparse
import re
import sys

import layout as lay


def cut_chain(text):
    """Leave the scan input of one flop in the middle of the netlist open."""
    matches = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
    if not matches:
        raise lay.LayoutError("the netlist has no scan inputs")
    match = matches[len(matches) // 2]
    print(f"spoil: open scan input at character {match.start()}, was {match.group(1)}")
    return text[:match.start()] + ".SCD()" + text[match.end():]


def force_unknown(text):
    """Make the harness see out_sof unknown for one cycle after the traffic starts."""
    fault = ("  initial begin\n    #20_000;\n    force out_sof = 1'bx;\n"
             "    #11.111;\n    release out_sof;\n  end\n\nendmodule")
    print("spoil: out_sof forced unknown at 20 us")
    return text[:text.rindex("endmodule")] + fault + text[text.rindex("endmodule") + len("endmodule"):]


def rewrite_section(text, section, extra_statements, edit=None):
    match = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}", text, re.S | re.M)
    body = match.group(2)
    if edit:
        body = edit(body)
    count = int(match.group(1)) + len(extra_statements)
    body += "".join(statement + "\n" for statement in extra_statements)
    return text[:match.start()] + f"{section} {count} ;\n" + body + text[match.end() - len(f"END {section}"):]


def delay_leaf(text):
    """Put four delay cells in front of the clock pin of one scan flop."""
    flop = re.search(r"^\s*- (\S+) (sky130_fd_sc_hd__sdfxtp_\d) \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;",
                     text, re.M)
    name, _, x, y, orient = flop.groups()
    net = re.search(rf"^\s*- (\S+)((?:(?!;).)*?)\( {re.escape(name)} CLK \)", text, re.M | re.S)
    components = [f"- spoil_delay_{k} sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( {x} {y} ) {orient} ;"
                  for k in range(4)]
    nets = [f"- spoil_delay_net_{k} ( spoil_delay_{k} X ) ( spoil_delay_{k + 1} A ) ;" for k in range(3)]
    nets.append(f"- spoil_delay_net_3 ( spoil_delay_3 X ) ( {name} CLK ) ;")

    def move_leaf(body):
        return body.replace(f"( {name} CLK )", "( spoil_delay_0 A )", 1)

    print(f"spoil: four delay cells before {name}/CLK on net {net.group(1)}")
    text = rewrite_section(text, "COMPONENTS", components)
    return rewrite_section(text, "NETS", nets, move_leaf)


def crowd_padding(text, masters):
    """Move one cell with six or more signal pins against its left neighbour."""
    placed = re.compile(r"^\s*- (\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\w+) ;", re.M)
    rows = {}
    for match in placed.finditer(text):
        rows.setdefault(match.group(4), []).append(match)
    for cells in rows.values():
        cells.sort(key=lambda m: int(m.group(3)))
        for left, cell in zip(cells, cells[1:]):
            if masters.get(cell.group(2), {}).get("signal_pins", 0) < 6 or cell.group(2) not in masters:
                continue
            if re.search(r"__(fill|decap)_", left.group(2)):
                continue
            width = round(masters[left.group(2)]["size"][0] * 1000)
            x = int(left.group(3)) + width
            print(f"spoil: {cell.group(1)} moved from x {cell.group(3)} to {x}, against {left.group(1)}")
            moved = cell.group(0).replace(f"( {cell.group(3)} {cell.group(4)} )", f"( {x} {cell.group(4)} )")
            return text[:cell.start()] + moved + text[cell.end():]
    raise lay.LayoutError("no cell with six or more signal pins has a left neighbour")


def wire_on_track(text, settings, tech):
    """Route one signal net across the first reserved met4 track inside the core."""
    layout = lay.read_def(settings["DEF"], tech, with_nets=False)
    core = lay.core_box(layout, tech)
    start, count, step = layout["tracks"][("met4", "X")]
    scale = round(1 / layout["scale"])
    x = next(start + k * step for k in range(0, count, 4) if start + k * step > core[0] + 10)
    y = core[1] + 20
    segment = f" + ROUTED met4 ( {round(x * scale)} {round(y * scale)} ) ( * {round((y + 30) * scale)} )"
    match = re.search(r"^(\s*- (?!clk\b)\S+ [^;]*?\+ USE SIGNAL)\s*;", text, re.M)
    print(f"spoil: net {match.group(1).split()[1]} gets a met4 wire at x {x:.3f} um")
    return text[:match.start()] + match.group(1) + segment + " ;" + text[match.end():]


def trunk_on_met2(text, trunk_nets):
    """Route every trunk net on met4, and the first one on met2 for 20 um."""
    def add(body):
        for index, name in enumerate(trunk_nets):
            layer = "met2" if index == 0 else "met4"
            pattern = re.compile(rf"^(\s*- {re.escape(name)} (?:(?!;).)*?)\s*;", re.M | re.S)
            body = pattern.sub(lambda m: m.group(1) + f" + ROUTED {layer} ( 10000 10000 ) ( * 30000 ) ;",
                               body, count=1)
        return body
    print(f"spoil: {trunk_nets[0]} routed on met2, {len(trunk_nets) - 1} other trunk nets on met4")
    return rewrite_section(text, "NETS", [], add)


def shrink_core(text):
    """Drop the top tenth of the rows, so that the core shrinks."""
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)
    heights = sorted({int(y) for y in rows})
    limit = heights[len(heights) * 9 // 10]
    kept = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n",
                  lambda m: m.group(0) if int(m.group(1)) < limit else "", text, flags=re.M)
    print(f"spoil: rows from y {limit} up removed")
    return kept


def filter_section(text, section, keep):
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise lay.LayoutError(f"the layout has no {section} section")
    found = re.findall(r"^\s*- .*?;[ \t]*\n", match.group(1), re.S | re.M)
    if "".join(found) != match.group(1):
        raise lay.LayoutError(f"the {section} section holds lines that are no statements")
    kept = [s for s in map(keep, found) if s]
    end = match.end() - len(f"END {section}")
    return text[:match.start()] + f"{section} {len(kept)} ;\n" + "".join(kept) + text[end:]


def drop_cells(text, dropped):
    """Remove the cells whose names match, their terminals, and the nets left empty."""
    names = set()

    def component(statement):
        name = statement.split()[1].replace("\\", "")
        if dropped.match(name):
            names.add(name)
            return None
        return statement

    def net(statement):
        head, plus, tail = statement.partition("+")
        if not plus:
            head, tail = statement[:statement.rindex(";")], statement[statement.rindex(";"):]
        terminals = re.findall(r"\( (\S+) (\S+) \)", head)
        kept = [t for t in terminals if t[0].replace("\\", "") not in names]
        if len(kept) == len(terminals):
            return statement
        if not kept:
            return None
        start = head.split("(")[0]
        return start + " ".join(f"( {inst} {pin} )" for inst, pin in kept) + " " + plus + tail

    text = filter_section(text, "COMPONENTS", component)
    if not names:
        raise lay.LayoutError(f"no cell matches {dropped.pattern}")
    print(f"spoil: {len(names)} cells removed, such as {sorted(names)[0]}")
    return filter_section(text, "NETS", net)


def untie_input(text):
    """Take the first input of the xor2 of the middle spare module off its tie net."""
    modules = sorted(set(re.findall(r"^\s*- (spare_\d{3})_xor2 ", text, re.M)))
    if not modules:
        raise lay.LayoutError("the layout has no spare modules")
    module = modules[len(modules) // 2]
    pattern = re.compile(rf"^(\s*- {module}_low_0 (?:(?!;).)*?)\( {module}_xor2 A \) ?", re.M | re.S)
    spoiled, count = pattern.subn(lambda m: m.group(1), text, count=1)
    if not count:
        raise lay.LayoutError(f"net {module}_low_0 does not reach {module}_xor2 A")
    print(f"spoil: {module}_xor2 A taken off {module}_low_0")
    return spoiled


def delay_enable(text):
    """Put four delay cells between the scan_en port and its loads."""
    net = re.search(r"^(\s*- scan_en )(\( .*?)(\+ USE|;)", text, re.M | re.S)
    if not net:
        raise lay.LayoutError("the layout has no scan_en net")
    loads = [c for c in re.findall(r"\( (\S+) (\S+) \)", net.group(2)) if c[0] != "PIN"]
    if not loads:
        raise lay.LayoutError("scan_en drives nothing")
    first = re.search(rf"^\s*- {re.escape(loads[0][0])} \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;",
                      text, re.M)
    x, y, orient = first.groups()
    components = [f"- spoil_enable_{k} sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( {x} {y} ) {orient} ;"
                  for k in range(4)]
    loads_text = " ".join(f"( {inst} {pin} )" for inst, pin in loads)
    nets = [f"- spoil_enable_net_{k} ( spoil_enable_{k} X ) ( spoil_enable_{k + 1} A ) ;" for k in range(3)]
    nets.append(f"- spoil_enable_net_3 ( spoil_enable_3 X ) {loads_text} ;")
    start, end = net.span(2)
    text = text[:start] + "( PIN scan_en ) ( spoil_enable_0 A ) " + text[end:]
    print(f"spoil: four delay cells between scan_en and its {len(loads)} loads")
    text = rewrite_section(text, "COMPONENTS", components)
    return rewrite_section(text, "NETS", nets)


def move_pin(text):
    """Move the first signal pin by 0.46 um."""
    match = re.search(r"^(\s*- (?!VDD|VSS)(\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+ ;)", text, re.M | re.S)
    if not match:
        raise lay.LayoutError("the layout has no placed signal pin")
    x, y = int(match.group(3)), int(match.group(4))
    print(f"spoil: pin {match.group(2)} moved from ( {x} {y} ) to ( {x} {y + 460} )")
    return text[:match.start(3)] + f"{x} {y + 460}" + text[match.end(4):]


# GDS
SITE_DBU = 460
GDS_FAULTS = ("poly", "shift", "cell", "met2", "via")


def free_corner(db, layout, top, layer, datatype):
    """A 1 um square inside the die corner that holds no shape on the layer."""
    corner = top.bbox().p1
    box = db.Box(corner.x + 1000, corner.y + 1000, corner.x + 2000, corner.y + 2000)
    index = layout.layer(layer, datatype)
    if not db.Region(db.RecursiveShapeIterator(layout, top, index, box, True)).is_empty():
        raise lay.LayoutError(f"the die corner already holds {layer}/{datatype}")
    return index, box


def logic_instance(layout, top):
    """The middle standard cell instance of the top cell, without taps, fill and decap."""
    found = [inst for inst in top.each_inst()
             if re.match(r"sky130_fd_sc_hd__(?!fill|decap|tap|diode)", inst.cell.name)]
    if not found:
        raise lay.LayoutError("the top cell has no standard cell instances")
    return found[len(found) // 2]


def spoil_gds(fault, source, copy):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    if fault in ("poly", "met2"):
        layer = 66 if fault == "poly" else 69
        index, box = free_corner(db, layout, top, layer, 20)
        top.shapes(index).insert(box)
        print(f"spoil: rectangle {box} added on {layer}/20 in {top.name}")
    elif fault == "shift":
        inst = logic_instance(layout, top)
        before = inst.trans
        inst.transform(db.Trans(db.Vector(SITE_DBU, 0)))
        print(f"spoil: {inst.cell.name} moved by one site from {before} to {inst.trans}")
    elif fault == "cell":
        cell = logic_instance(layout, top).cell
        index = layout.find_layer(67, 20)
        shape = next(iter(cell.shapes(index).each()))
        before = str(shape)
        shape.transform(db.Trans(db.Vector(0, 10)))
        print(f"spoil: in every {cell.name}, li1 shape {before} moved up by 10 nm")
    else:
        # A rotated copy of the li1 to met1 via, placed over an existing one,
        # leaves li1 and mcon as they are and turns the met1 pad.
        via = layout.cell("VIA_L1M1_PR")
        turned = layout.create_cell("VIA_L1M1_PR_R")
        for index in layout.layer_indexes():
            for shape in via.shapes(index).each():
                turned.shapes(index).insert(shape).transform(db.Trans(db.Trans.R90))
        inst = next(inst for inst in top.each_inst() if inst.cell_index == via.cell_index())
        top.insert(db.CellInstArray(turned.cell_index(), inst.trans))
        print(f"spoil: {turned.name} placed over the VIA_L1M1_PR at {inst.trans}")
    layout.write(copy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["chain", "unknown", "leaf", "core", "padding", "track", "trunk",
                                          "spares", "revision", "untied", "pin", "enable"] + list(GDS_FAULTS))
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--settings")
    arguments = parser.parse_args()

    if arguments.fault in GDS_FAULTS:
        spoil_gds(arguments.fault, arguments.source, arguments.copy)
        return 0

    text = open(arguments.source).read()
    if arguments.fault == "chain":
        text = cut_chain(text)
    elif arguments.fault == "unknown":
        text = force_unknown(text)
    elif arguments.fault == "leaf":
        text = delay_leaf(text)
    elif arguments.fault == "core":
        text = shrink_core(text)
    elif arguments.fault == "spares":
        text = drop_cells(text, re.compile(r"spare_\d{3}_"))
    elif arguments.fault == "revision":
        text = drop_cells(text, re.compile(r"u_regs\.g_revision\[\d+\]\.u_tie\.u_cell$"))
    elif arguments.fault == "untied":
        text = untie_input(text)
    elif arguments.fault == "pin":
        text = move_pin(text)
    elif arguments.fault == "enable":
        text = delay_enable(text)
    else:
        settings = lay.read_settings(arguments.settings)
        settings["DEF"] = arguments.source
        tech, masters = lay.read_lef(lay.lef_paths(settings))
        if arguments.fault == "padding":
            text = crowd_padding(text, masters)
        elif arguments.fault == "track":
            text = wire_on_track(text, settings, tech)
        else:
            import trunk_layers
            found, _ = trunk_layers.clock_nets(lay.read_def(arguments.source, tech), "clk")
            text = trunk_on_met2(text, sorted(name for name, kind in found.items() if kind == "trunk"))
    open(arguments.copy, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
