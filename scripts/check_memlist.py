#!/usr/bin/env python3
# ======================================================================
# check_memlist.py : hand-off memory list against the final DEFs
# ======================================================================

import argparse
import json
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"


def main():
    parser = argparse.ArgumentParser(description="Check the memory list of the hand-off against the SRAMs that the DEFs place.")
    parser.add_argument("--list", required=True, type=Path, help="memlist.txt")
    parser.add_argument("--json", required=True, type=Path, help="memlist.json")
    parser.add_argument("defs", nargs="+", type=Path)
    arguments = parser.parse_args()

    for path in [arguments.list, arguments.json] + arguments.defs:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"check_memlist: cannot run: {path} is missing or empty")
            return 2
    misses = []
    table = arguments.list.read_text()
    try:
        entries = json.loads(arguments.json.read_text())
    except json.JSONDecodeError as error:
        print(f"check_memlist: cannot run: {arguments.json}: {error}")
        return 2

    version = re.search(r"^# kit version: (.+)$", table, re.M)
    if not version:
        misses.append("memlist.txt: no kit version line")
    listed = {entry.get("name") for entry in entries}
    if any(not entry.get("kit_version") for entry in entries):
        misses.append("memlist.json: an entry without its kit version")
    rows = set(re.findall(r"^(RM_IHPSG13_\w+)\s+\dP\s", table, re.M))
    if rows != listed:
        misses.append(f"memlist.txt lists {', '.join(sorted(rows))}, memlist.json {', '.join(sorted(listed))}")
    body = "\n".join(line for line in table.splitlines() if not line.startswith("#"))
    if WITHDRAWN in listed or WITHDRAWN in body:
        misses.append(f"the withdrawn shape {WITHDRAWN} is listed")

    placed = set()
    for path in arguments.defs:
        placed |= set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)\s", path.read_text(), re.M))
    for name in sorted(placed - listed):
        misses.append(f"{name} is placed but not listed")
    for name in sorted(listed - placed):
        misses.append(f"{name} is listed but placed in no DEF")
    print(f"memlist: {len(listed)} shapes listed, {len(placed)} placed, kit version "
          f"{version.group(1) if version else 'missing'}")
    for miss in misses:
        print(f"MISS memlist: {miss}")
    print(f"FAIL: {len(misses)} miss{'es' if len(misses) != 1 else ''}" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
