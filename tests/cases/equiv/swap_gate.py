#!/usr/bin/env python3
# ======================================================================
# swap_gate.py : bad netlist with one gate swapped for its dual
# ======================================================================
"""Write a copy of a netlist in which one gate computes the wrong function.

Usage: swap_gate.py --level LEVEL --netlist IN.v --out OUT.v

The register of LEVEL is read from swaps.txt beside this script. The gate
that drives its D pin, past any buffers, is swapped for its dual (NAND for
NOR, XOR for XNOR and so on), so that the copy is no longer equivalent to
the RTL. Exit status: 0 when the copy is written, 2 when the level, the
register or a gate that can be swapped is not found.
"""

import argparse
import re
import sys
from pathlib import Path

SWAPS = Path(__file__).with_name("swaps.txt")

INSTANCE = re.compile(r"^[ \t]*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")
CELL = re.compile(r"sg13g2_(\w+?)_(\d+)$")

# Dual cell and the renamed output pin
DUALS = {
    "nand2": ("nor2",  {}),
    "nor2":  ("nand2", {}),
    "and2":  ("or2",   {}),
    "or2":   ("and2",  {}),
    "nand3": ("nor3",  {}),
    "nor3":  ("nand3", {}),
    "a21oi": ("o21ai", {}),
    "o21ai": ("a21oi", {}),
    "xor2":  ("xnor2", {"X": "Y"}),
    "xnor2": ("xor2",  {"Y": "X"}),
    "inv":   ("buf",   {"Y": "X"}),
}
PASSED = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")


class CaseError(Exception):
    pass


def register_of(level):
    for line in SWAPS.read_text().splitlines():
        fields = line.split("#")[0].split()
        if len(fields) == 2 and fields[0] == level:
            return fields[1]
    raise CaseError(f"no register for level {level} in {SWAPS.name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    register = register_of(args.level)
    text = Path(args.netlist).read_text()

    # Instances, their pins and the driver of each net
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match, pins))
        for pin in ("Y", "X"):
            if pin in pins:
                driver[pins[pin].strip()] = len(instances) - 1

    flops = [pins for match, pins in instances
             if match.group(2).lstrip("\\").startswith(register + "$") and "D" in pins]
    if len(flops) != 1:
        raise CaseError(f"{len(flops)} flops named {register}")

    # Gate behind the D pin, past buffers
    net = flops[0]["D"].strip()
    for _ in range(16):
        if net not in driver:
            raise CaseError(f"net {net} has no gate driver")
        match, pins = instances[driver[net]]
        if not PASSED.match(match.group(1)):
            break
        net = pins["A"].strip()

    cell = match.group(1)
    base = CELL.match(cell)
    if not base or base.group(1) not in DUALS:
        raise CaseError(f"{match.group(2)} is a {cell}, which has no dual here")
    dual, renames = DUALS[base.group(1)]
    new_cell = f"sg13g2_{dual}_1"

    connections = match.group(3)
    for old, new in renames.items():
        connections = re.sub(rf"\.{old}(\s*\()", rf".{new}\1", connections)
    statement = match.group(0)
    swapped = (statement[:match.start(1) - match.start()] + new_cell
               + statement[match.end(1) - match.start():match.start(3) - match.start()]
               + connections + statement[match.end(3) - match.start():])

    Path(args.out).write_text(text[:match.start()] + swapped + text[match.end():])
    print(f"swap_gate: {match.group(2)} {cell} -> {new_cell}, before the D pin of {register}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CaseError, OSError) as error:
        print(f"swap_gate: {error}", file=sys.stderr)
        sys.exit(2)
