#!/usr/bin/env python3
"""Write a release's RTL with every module renamed, to run beside the current RTL."""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

PREFIX = "ref_"


class SourceError(Exception):
    pass


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SourceError(f"{path} is missing at {commit}: {result.stderr.strip()}")
    return result.stdout


def code_only(text):
    """Blank out comments and strings, keeping every offset."""
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)
    return pattern.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def patched(sources, patch):
    """Apply a patch to the release's sources in a scratch folder."""
    targets = re.findall(r"^\+\+\+ b/(\S+)", pathlib.Path(patch).read_text(), re.M)
    if not targets:
        raise SourceError(f"{patch} changes no file")
    missing = [path for path in targets if path not in sources]
    if missing:
        raise SourceError(f"{patch} changes files that the release does not list: {', '.join(missing)}")
    with tempfile.TemporaryDirectory() as folder:
        for path, text in sources.items():
            target = pathlib.Path(folder) / path
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", folder, "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SourceError(f"{patch} does not apply: {(result.stdout + result.stderr).strip()}")
        changed = {path: (pathlib.Path(folder) / path).read_text() for path in sources}
    unchanged = [path for path in targets if changed[path] == sources[path]]
    if unchanged:
        raise SourceError(f"{patch} left unchanged: {', '.join(unchanged)}")
    return changed, targets


DECLARATION = re.compile(r"\bmodule\s+(\w+)")

# A module name at the start of a statement, followed by parameters or by an
# instance name and its connections.
INSTANCE = re.compile(r"(?:^|[;\s])(\w+)(?=\s*#\s*\(|\s+\w+\s*(?:\[[^\]]*\]\s*)?\()", re.M)


def rename(text, modules):
    names = "|".join(sorted(modules, key=len, reverse=True))
    code = code_only(text)
    spans = set()
    for match in re.finditer(rf"\bmodule\s+({names})\b", code):
        spans.add(match.span(1))
    for match in INSTANCE.finditer(code):
        if match.group(1) in modules:
            spans.add(match.span(1))
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + PREFIX + text[start:end] + text[end:]
    return text, len(spans)


def leftovers(text, modules):
    """Module references named c2d or c2d_* that carry no prefix."""
    code = code_only(text)
    found = []
    for match in DECLARATION.finditer(code):
        if re.fullmatch(r"c2d(_\w+)?", match.group(1)):
            found.append(f"module {match.group(1)}")
    for match in INSTANCE.finditer(code):
        if re.fullmatch(r"c2d(_\w+)?", match.group(1)):
            found.append(f"instance of {match.group(1)}")
    # Any other use of a module's own name, in a form the patterns above do
    # not know, is reported too.
    for match in re.finditer(r"(?<![\w$`])c2d(?:_\w+)?\b", code):
        if match.group(0) in modules and not any(match.group(0) in entry for entry in found):
            found.append(f"name {match.group(0)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--commit", default="afbc471")
    parser.add_argument("--out", required=True, help="folder for the renamed files and their list")
    parser.add_argument("--patch", help="patch applied to the release's RTL before renaming")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    try:
        design = json.loads(git_show(args.commit, "design.json"))
        files = design["files"]
        if not files:
            raise SourceError(f"design.json at {args.commit} lists no files")
        sources = {path: git_show(args.commit, path) for path in files}
        patched_files = []
        if args.patch:
            sources, patched_files = patched(sources, args.patch)

        modules = set()
        for path, text in sources.items():
            declared = DECLARATION.findall(code_only(text))
            if not declared:
                raise SourceError(f"{path}: no module was renamed, since it declares none")
            modules.update(declared)
        kit = sorted(name for name in modules if name.startswith(("sky130_fd_sc_hd__", "sky130_sram_")))
        if kit:
            raise SourceError(f"the RTL declares kit modules: {', '.join(kit)}")

        out.mkdir(parents=True, exist_ok=True)
        written = []
        total = 0
        for path, text in sources.items():
            renamed, count = rename(text, modules)
            left = leftovers(renamed, modules)
            if left:
                raise SourceError(f"{path}: left unrenamed: {', '.join(left)}")
            target = out / path
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(renamed)
            written.append(target)
            total += count
    except (SourceError, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"reference_rtl: {error}", file=sys.stderr)
        return 1

    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"reference_rtl: {args.commit}, {len(written)} files, {len(modules)} modules, "
          f"{total} names prefixed {PREFIX}")
    if patched_files:
        print(f"reference_rtl: {args.patch} applied to {', '.join(patched_files)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
