#!/usr/bin/env python3
# ======================================================================
# compare_latency.py : probe latency against the bench figure
# ======================================================================
"""Exit 0 when the sum-bank probe and the bench report the same latency."""

import json
import re
import sys


def probe_figure(path):
    pattern = re.compile(r"^FIGURE probe_latency_cycles (\d+)\s*$")
    found = [int(m.group(1)) for line in open(path) for m in [pattern.match(line)] if m]
    if len(found) != 1:
        sys.exit(f"compare_latency: {path} holds {len(found)} probe figures, expected 1")
    return found[0]


def bench_figure(path):
    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key == "bench_pair_latency_cycles" and isinstance(value, (int, float)):
                    yield value
                yield from search(value)
        elif isinstance(node, list):
            for value in node:
                yield from search(value)

    values = set(search(json.load(open(path))))
    if len(values) != 1:
        sys.exit(f"compare_latency: {path} holds {len(values)} values of bench_pair_latency_cycles, expected 1")
    return values.pop()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_latency.py PROBE_LOG BENCH_REPORT_JSON")
    probe = probe_figure(sys.argv[1])
    bench = bench_figure(sys.argv[2])
    print(f"compare_latency: probe {probe}, bench {bench}")
    if probe != bench:
        sys.exit("compare_latency: the sum-bank probe and the bench disagree")


if __name__ == "__main__":
    main()
