#!/usr/bin/env python3
"""Write the late and early timing views of the block at one corner from its own port timing."""

import argparse
import re
import sys

CHECKS = {"setup": "setup_rising", "hold": "hold_rising"}
OUTPUTS = {"late_output": "max", "early_output": "min"}
INSERTION_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


def spans(text, name, start=0, end=None):
    """(group start, body start, group end, argument) of each group NAME(...) { ... } in text[start:end]."""
    end = len(text) if end is None else end
    for found in re.compile(rf"\b{name}\s*\(([^)]*)\)\s*\{{").finditer(text, start, end):
        depth = 1
        position = found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield found.start(), found.end(), position, found.group(1).strip('"')


def read_log(path, problems):
    figures = {}
    slews = {}
    clocks = {}
    counted = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if line.startswith("clock: ") and len(fields) >= 3:
            clocks[fields[1]] = fields[2:]
        elif line.startswith("port: ") and len(fields) == 6:
            figures[tuple(fields[1:5])] = float(fields[5])
        elif line.startswith("slew: ") and len(fields) == 5:
            slews[tuple(fields[1:4])] = float(fields[4])
        elif line.startswith("port: ") and len(fields) == 3 and fields[2] in ("none", "clock"):
            pass
        elif re.match(r"^check: .*: (\d+) port figures at (\d+) ports$", line.strip()):
            counted = int(re.search(r"(\d+) port figures", line).group(1))
        elif line.startswith(("port: ", "slew: ")):
            problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
    if counted != len(figures):
        problems.append(f"{path}: {counted} port figures announced, {len(figures)} read")
    return figures, slews, clocks


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


def check_group(pin_clock, timing_type, constraints):
    lines = ["      timing() {", f'        related_pin : "{pin_clock}";', f"        timing_type : {timing_type};"]
    for rf, value in constraints:
        lines += [f"        {rf}_constraint(scalar) {{", f'          values("{value:.5f}");', "        }"]
    return lines + ["      }"]


def output_group(pin_clock, tables, loads):
    lines = ["      timing() {", f'        related_pin : "{pin_clock}";', "        timing_type : rising_edge;"]
    for rf, delays, transitions in tables:
        for table, values in ((f"cell_{rf}", delays), (f"{rf}_transition", transitions)):
            lines += [f"        {table}(port_load) {{", f'          index_1("{numbers(loads)}");',
                      f'          values("{numbers(values)}");', "        }"]
    return lines + ["      }"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the model writer's view, which gives cell, pins and clock arcs")
    parser.add_argument("--figures", required=True, nargs="+", metavar="LOAD=LOG",
                        help="block port figures at each output load in pF")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--guard", required=True, type=float,
                        help="ns added to late and taken off early outputs, for the error between loads")
    arguments = parser.parse_args()

    problems = []
    logs = {}
    for item in arguments.figures:
        load, _, path = item.partition("=")
        logs[float(load)] = read_log(path, problems)
    loads = sorted(logs)
    keys = set(logs[loads[0]][0])
    clocks = logs[loads[0]][2]
    for load in loads:
        if set(logs[load][0]) != keys or logs[load][2] != clocks:
            problems.append(f"the figures at {load} pF hold other arcs or clocks than at {loads[0]} pF")
    source = {name: sources[0] for name, sources in clocks.items() if len(sources) == 1}
    if len(source) != len(clocks):
        problems.append("a clock has no single source port")

    text = open(arguments.model).read()
    library = re.match(r'library\s*\(\s*"?([^")]+)"?\s*\)', text)
    if not library:
        problems.append(f"{arguments.model} does not open with a library group")

    # The writer's own port arcs, for comparison with the block's
    written = set()
    for _, body_start, group_end, pin in spans(text, "pin"):
        for _, timing_start, timing_end, _ in spans(text, "timing", body_start, group_end):
            timing = text[timing_start:timing_end]
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            if timing_type in INSERTION_TYPES:
                continue
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(timing_type)
            if kind is None or related is None:
                problems.append(f"{pin}: {timing_type} arc not written")
                continue
            clock = next((name for name, port in source.items() if port == related.group(1)), related.group(1))
            tables = ("rise_constraint", "fall_constraint") if kind != "output" else ("cell_rise", "cell_fall")
            for table in tables:
                if re.search(rf"\b{table}\s*\(", timing):
                    written.add((pin, kind, clock, "rise" if "rise" in table else "fall"))
    measured = {(port, "output" if kind in OUTPUTS else kind, clock, rf) for port, kind, clock, rf in keys}
    for key in sorted(written ^ measured):
        side = "the model writer" if key in written else "the block"
        problems.append(f"{' '.join(key)}: only {side} has this arc")

    views = {}
    for view, kind in (("late", "late_output"), ("early", "early_output")):
        side = OUTPUTS[kind]
        pieces = []
        position = 0
        for _, body_start, group_end, pin in spans(text, "pin"):
            capacitance = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", text[body_start:group_end], re.M)
            kept = []
            body_position = body_start
            for timing_start, _, timing_end, _ in spans(text, "timing", body_start, group_end):
                timing = text[timing_start:timing_end]
                if not any(name in timing for name in INSERTION_TYPES):
                    kept.append(text[body_position:timing_start].rstrip(" "))
                    body_position = timing_end
            closing = text.rindex("}", body_start, group_end)
            kept.append(text[body_position:closing].rstrip())
            lines = []
            for clock in sorted(source):
                for check, timing_type in CHECKS.items():
                    constraints = [(rf, max(logs[load][0][(pin, check, clock, rf)] for load in loads))
                                   for rf in ("rise", "fall") if (pin, check, clock, rf) in keys]
                    if constraints:
                        lines += check_group(source[clock], timing_type, constraints)
                tables = []
                for rf in ("rise", "fall"):
                    if (pin, kind, clock, rf) in keys:
                        if capacitance is None:
                            problems.append(f"{pin}: no capacitance")
                            continue
                        guard = arguments.guard if view == "late" else -arguments.guard
                        delays = [logs[load][0][(pin, kind, clock, rf)] + guard for load in loads]
                        transitions = [logs[load][1].get((pin, side, rf)) for load in loads]
                        if None in transitions:
                            problems.append(f"{pin}: no {side} {rf} slew")
                            continue
                        tables.append((rf, delays, transitions))
                if tables:
                    total = [float(capacitance.group(1)) + load for load in loads]
                    lines += output_group(source[clock], tables, total)
            pieces.append(text[position:body_start])
            body = re.sub(r"\n\s*\n", "\n", "".join(kept)).rstrip()
            pieces.append(body + "\n" + "".join(line + "\n" for line in lines) + "    ")
            position = closing
        pieces.append(text[position:])
        view_text = "".join(pieces)

        # The output tables have one load axis, given in each table.
        template = ("  lu_table_template(port_load) {\n    variable_1 : total_output_net_capacitance;\n"
                    f'    index_1("{numbers(loads)}");\n  }}\n')
        first_template = view_text.find("  lu_table_template(")
        if first_template < 0:
            problems.append(f"{arguments.model} has no table template")
        view_text = view_text[:first_template] + template + view_text[first_template:]
        if library and view == "early":
            view_text = view_text.replace(library.group(0), f"library ({library.group(1)}_early)", 1)
        views[view] = view_text

    if problems:
        for problem in problems:
            print(f"views: FAIL {problem}")
        return 1
    for view, path in (("late", arguments.late), ("early", arguments.early)):
        with open(path, "w") as stream:
            stream.write(views[view])
    print(f"views: {len(keys)} port arcs from the block at {', '.join(f'{load:g}' for load in loads)} pF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
