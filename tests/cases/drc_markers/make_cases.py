#!/usr/bin/env python3
# ======================================================================
# make_cases.py : marker reports for the top DRC marker check
# ======================================================================
"""Writes the marker reports of this folder. The first marker of each
lies on the west pin edge of the 512x64 bank in slice 0 of top.def."""

from pathlib import Path

HEAD = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <description>Written by make_cases.py, test case of the top DRC marker check</description>
 <top-cell>bdu</top-cell>
 <categories>
  <category><name>metal1_pin_Offgrid</name></category>
  <category><name>M1.b</name></category>
 </categories>
 <cells><cell><name>bdu</name></cell></cells>
"""
TAIL = "</report-database>\n"


def item(category, x, y):
    return f"""  <item>
   <category>{category}</category>
   <cell>bdu</cell>
   <values><value>edge-pair: ({x},{y};{x},{y})/({x},{y};{x},{y})</value></values>
  </item>
"""


def report(*items):
    return HEAD + " <items>\n" + "".join(items) + " </items>\n" + TAIL


def main():
    here = Path(__file__).parent
    inside = item("metal1_pin_Offgrid", 1298.911, 183.6)
    cases = {
        "good.lyrdb": report(inside),
        "outside.lyrdb": report(inside, item("metal1_pin_Offgrid", 300.0, 500.0)),
        "category.lyrdb": report(inside, item("M1.b", 1298.911, 183.6)),
        "no_items.lyrdb": HEAD + TAIL,
    }
    for name, text in cases.items():
        (here / name).write_text(text)


if __name__ == "__main__":
    main()
