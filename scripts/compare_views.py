#!/usr/bin/env python3
# ======================================================================
# compare_views.py : port timing of two hand-offs compared
# ======================================================================
"""Compare the port timing behind the views of two hand-offs.

Usage: compare_views.py OLD.tsv NEW.tsv

Each file is the layout timing that the hand-off writes for one level at
one corner (kind, pin, related pin, value in ns), against which its
Liberty view is checked. For every kind (minimum period, setup, hold,
clock-to-output and so on) the largest change is printed with its pin,
then the entries that only one side has. Exit status 0 when both were
read, 2 when one is missing or holds no entry.
"""

import sys


def read_table(path):
    entries = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"compare_views: {error}", file=sys.stderr)
        sys.exit(2)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            print(f"compare_views: {path}:{number}: cannot parse '{line}'", file=sys.stderr)
            sys.exit(2)
        kind, pin, related, value = fields
        try:
            entries.setdefault((kind, pin, related), []).append(float(value))
        except ValueError:
            print(f"compare_views: {path}:{number}: no value in '{line}'", file=sys.stderr)
            sys.exit(2)
    if not entries:
        print(f"compare_views: {path} holds no entry", file=sys.stderr)
        sys.exit(2)
    return entries


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    old, new = read_table(sys.argv[1]), read_table(sys.argv[2])
    largest = {}
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print(f"entries differ in number: {' '.join(key)}")
            continue
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        kind = key[0]
        if kind not in largest or change > largest[kind][0]:
            largest[kind] = (change, key, old[key][0], new[key][0])
    for kind in sorted(largest):
        change, key, before, after = largest[kind]
        print(f"{kind:16s} largest change {change:.4f} ns at {key[1]} from {key[2]} ({before:.4f} to {after:.4f})")
    for key in sorted(set(old) ^ set(new)):
        print(f"only in {'old' if key in old else 'new'}: {' '.join(key)}")
    print(f"entries compared: {len(set(old) & set(new))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
