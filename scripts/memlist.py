#!/usr/bin/env python3
# ======================================================================
# memlist.py : memory list from the installed kit's SRAM views
# ======================================================================
"""Write the SRAM shapes that the RTL names, with their kit views.

Usage: memlist.py --kit DIR --out DIR SOURCE...

A SOURCE is a SystemVerilog file or a file list (.f).  The output folder
receives memlist.mk (make include), memlist.txt (plain table) and
memlist.json.  Files are rewritten only when their content changes.
"""

import argparse
import json
import re
import sys
from pathlib import Path

WITHDRAWN = {"RM_IHPSG13_1P_1024x64_c2_bm_bist"}

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ":  "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}

SHAPE_PATTERN = re.compile(r"\bRM_IHPSG13_[12]P_\w+")
SIZE_PATTERN = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.MULTILINE)
GEOMETRY_PATTERN = re.compile(r"RM_IHPSG13_([12])P_(\d+)x(\d+)_")


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def read_file_list(path):
    entries = []
    for line in path.read_text().splitlines():
        line = line.split("//", 1)[0].split("#", 1)[0].strip()
        if line and not line.startswith(("+", "-")):
            entries.append(Path(line))
    return entries


def source_files(names):
    files = []
    for name in names:
        path = Path(name)
        if path.suffix == ".f":
            files.extend(read_file_list(path))
        else:
            files.append(path)
    return files


def shapes_named(files):
    found = {}
    for path in files:
        if not path.is_file():
            sys.exit(f"memlist: source {path} is missing")
        for name in SHAPE_PATTERN.findall(strip_comments(path.read_text())):
            found.setdefault(name, set()).add(str(path))
    return found


# ----------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------

def kit_views(kit, name):
    views = {
        "lef":     kit / "lef" / f"{name}.lef",
        "gds":     kit / "gds" / f"{name}.gds",
        "verilog": kit / "verilog" / f"{name}.v",
    }
    for corner, suffix in CORNERS.items():
        views[f"lib_{corner}"] = kit / "lib" / f"{name}_{suffix}.lib"
    missing = [str(path) for path in views.values() if not path.is_file()]
    return views, missing


def lef_size(path):
    match = SIZE_PATTERN.search(path.read_text())
    if not match:
        sys.exit(f"memlist: no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def kit_version(kit, entries):
    """Release heading of the kit's change log and the SRAM views' revision."""
    changelog = kit.parents[1] / "CHANGELOG.md"
    if not changelog.is_file():
        sys.exit(f"memlist: {changelog} is missing, so the kit's version is unknown")
    release = re.search(r"^##\s+(\[[^\]]+\].*)$", changelog.read_text(), re.MULTILINE)
    if not release:
        sys.exit(f"memlist: {changelog} names no release")
    revisions = set()
    for entry in entries:
        text = Path(entry["lib_typ"]).read_text()[:4000]
        revision = re.search(r"^\s*revision\s*:\s*([\w.]+)", text, re.MULTILINE)
        date = re.search(r'^\s*date\s*:\s*"([^"]+)"', text, re.MULTILINE)
        if not revision or not date:
            sys.exit(f"memlist: {entry['lib_typ']} has no revision or date")
        revisions.add(f"{revision.group(1)} of {date.group(1)}")
    return f"{kit.parents[1].name} {release.group(1).strip()}, SRAM views revision {', '.join(sorted(revisions))}"


def behavioral_models(kit, names):
    models = set()
    for name in names:
        text = (kit / "verilog" / f"{name}.v").read_text()
        for module in set(re.findall(r"^\s*(\w+_behavioral\w*)\s*(?:#|\w+\s*\()", text, re.MULTILINE)):
            for path in sorted((kit / "verilog").glob("*.v")):
                if re.search(rf"^\s*module\s+{module}\b", path.read_text(), re.MULTILINE):
                    models.add(path)
    return sorted(models)


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def write_if_changed(path, text):
    if path.is_file() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def make_list(variable, paths):
    lines = [f"{variable} := \\"]
    lines += [f"  {path} \\" for path in paths[:-1]]
    lines.append(f"  {paths[-1]}")
    return "\n".join(lines) + "\n"


def render_make(entries, models):
    text = [
        "# ======================================================================",
        "# memlist.mk : SRAM views of the shapes that the RTL names",
        "# ======================================================================",
        "",
        make_list("MEM_NAMES", [entry["name"] for entry in entries]),
        make_list("MEM_LEF", [entry["lef"] for entry in entries]),
        make_list("MEM_GDS", [entry["gds"] for entry in entries]),
    ]
    for corner in CORNERS:
        text.append(make_list(f"MEM_LIB_{corner.upper()}", [entry[f"lib_{corner}"] for entry in entries]))
    text.append(make_list("MEM_VERILOG", [entry["verilog"] for entry in entries] + [str(path) for path in models]))
    return "\n".join(text)


def render_table(entries, kit, version):
    header = ("shape", "ports", "words", "bits", "width_um", "height_um")
    rows = [(entry["name"], entry["ports"], str(entry["words"]), str(entry["bits"]),
             f"{entry['width_um']:.2f}", f"{entry['height_um']:.2f}") for entry in entries]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [f"# SRAM shapes named by the RTL, views from {kit}",
            f"# kit version: {version}",
            f"# withdrawn and never listed: {', '.join(sorted(WITHDRAWN))}",
            line(header), line(tuple("-" * width for width in widths))]
    text += [line(row) for row in rows]
    text.append("")
    for entry in entries:
        text.append(f"{entry['name']}")
        for view in ("lef", "gds", "verilog") + tuple(f"lib_{corner}" for corner in CORNERS):
            text.append(f"  {view:<9} {entry[view]}")
    return "\n".join(text) + "\n"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, type=Path, help="the kit's sg13g2_sram folder")
    parser.add_argument("--out", required=True, type=Path, help="output folder")
    parser.add_argument("sources", nargs="+", help="SystemVerilog files or file lists")
    args = parser.parse_args()

    if not args.kit.is_dir():
        sys.exit(f"memlist: kit folder {args.kit} is missing")

    named = shapes_named(source_files(args.sources))
    withdrawn = sorted(set(named) & WITHDRAWN)
    if withdrawn:
        for name in withdrawn:
            print(f"memlist: withdrawn shape {name} named in {', '.join(sorted(named[name]))}", file=sys.stderr)
        return 1
    if not named:
        sys.exit("memlist: the sources name no SRAM shape")

    entries = []
    for name in sorted(named):
        views, missing = kit_views(args.kit, name)
        if missing:
            sys.exit(f"memlist: {name} lacks kit views: {' '.join(missing)}")
        ports, words, bits = GEOMETRY_PATTERN.match(name).groups()
        width, height = lef_size(views["lef"])
        entry = {"name": name, "ports": f"{ports}P", "words": int(words), "bits": int(bits),
                 "width_um": width, "height_um": height}
        entry.update({view: str(path) for view, path in views.items()})
        entries.append(entry)

    models = behavioral_models(args.kit, [entry["name"] for entry in entries])
    version = kit_version(args.kit, entries)
    for entry in entries:
        entry["kit_version"] = version

    args.out.mkdir(parents=True, exist_ok=True)
    write_if_changed(args.out / "memlist.mk", render_make(entries, models))
    write_if_changed(args.out / "memlist.txt", render_table(entries, args.kit, version))
    write_if_changed(args.out / "memlist.json", json.dumps(entries, indent=2) + "\n")
    print(f"memlist: {len(entries)} shapes: {' '.join(entry['name'] for entry in entries)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
