#!/usr/bin/env python3
"""Copy the RTL with the SRAM port clock gates taken out of both wrappers."""

import argparse
import pathlib
import re
import sys

WRAPPERS = ("c2d_sram_512x32.sv", "c2d_sram_1024x8.sv")

# The section that holds the two gates goes whole, and it may hold nothing
# else but comments. Each pattern must match exactly once.
SECTION = re.compile(r"\n  // PORT CLOCKS\n(.*?)\n(?=  // MACRO\n)", re.S)
SECTION_PARTS = (
    ("gated clock wires", r"  logic write_clk;\n  logic read_clk;\n"),
    ("write gate", r"  c2d_clock_gate u_write_gate \([^;]*?\);\n"),
    ("read gate", r"  c2d_clock_gate u_read_gate \([^;]*?\);\n"),
)
CONNECTIONS = (
    ("write port clock", r"\.clk0  \(write_clk\),", ".clk0  (clk),"),
    ("read port clock", r"\.clk1  \(read_clk\),", ".clk1  (clk),"),
)

# None of these may be left in an edited wrapper.
LEFTOVERS = ("c2d_clock_gate", "write_clk", "read_clk")


class EditError(Exception):
    pass


def ungate(path, text):
    sections = list(SECTION.finditer(text))
    if len(sections) != 1:
        raise EditError(f"{path}: port clock section found {len(sections)} times, not once")
    rest = sections[0].group(1)
    for name, pattern in SECTION_PARTS:
        rest, count = re.subn(pattern, "", rest)
        if count != 1:
            raise EditError(f"{path}: {name} found {count} times, not once")
    if re.sub(r"\s*//[^\n]*", "", rest).strip():
        raise EditError(f"{path}: the port clock section holds more than its gates: {rest.strip()}")
    text = text[: sections[0].start()] + "\n" + text[sections[0].end() :]
    for name, pattern, replacement in CONNECTIONS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise EditError(f"{path}: {name} found {count} times, not once")
    for word in LEFTOVERS:
        if re.search(rf"\b{word}\b", text):
            raise EditError(f"{path}: {word} is still used after the edit")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    parser.add_argument("files", nargs="+", help="RTL files in compile order")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    names = [pathlib.Path(path).name for path in args.files]
    try:
        repeated = sorted({name for name in names if names.count(name) > 1})
        if repeated:
            raise EditError(f"more than one file named {', '.join(repeated)}")
        missing = [name for name in WRAPPERS if name not in names]
        if missing:
            raise EditError(f"no file {', '.join(missing)} among the RTL files")
        out.mkdir(parents=True, exist_ok=True)
        written = []
        for path, name in zip(args.files, names):
            text = pathlib.Path(path).read_text()
            if name in WRAPPERS:
                text = ungate(path, text)
            target = out / name
            target.write_text(text)
            written.append(target)
    except (EditError, OSError) as error:
        print(f"ungated_rtl: {error}", file=sys.stderr)
        return 1

    (out / "files.txt").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"ungated_rtl: {len(written)} files, port clock gates taken out of {', '.join(WRAPPERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
