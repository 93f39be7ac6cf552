#!/usr/bin/env python3
# ======================================================================
# make_cases.py : writer of the spare check's cases
# ======================================================================
"""Write good.def and the bad_*.def and broken_*.def cases, each with its
.expect file, beside this script.

Usage: make_cases.py [--check]

With --check nothing is written, and the exit status is 1 when a file
differs from what this script writes.
"""

import copy
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

UNITS    = 1000
DIE      = (480000, 120960)
ROW      = 3780
SITE     = 480
CORE_X   = 1920
ROWS     = 31
MAX_LOAD = 4                          # [tie] max_loads of settings.toml

# Widths and signal pins of the kit's cells, as the kit LEF gives them
WIDTH = {"sg13g2_tielo": 1920, "sg13g2_inv_1": 1440, "sg13g2_nand2_1": 1920, "sg13g2_sdfrbpq_1": 16800}
INPUTS = {"sg13g2_inv_1": ["A"], "sg13g2_nand2_1": ["A", "B"],
          "sg13g2_sdfrbpq_1": ["CLK", "RESET_B", "SCD", "D", "SCE"]}
MIX = ["sg13g2_inv_1", "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_sdfrbpq_1"]

# Cluster targets of settings.toml, in dbu
CLUSTERS = {"c00": (60000, 24000), "c01": (180000, 24000), "c02": (300000, 24000)}

LOGIC = [
    ("u_core.clk_buf",   "sg13g2_buf_8",     "PLACED", 30240,  3780,  "N"),
    ("u_core.count_q_0", "sg13g2_sdfrbpq_1", "PLACED", 40320,  7560,  "FS"),
    ("u_core.count_q_1", "sg13g2_sdfrbpq_1", "PLACED", 160320, 7560,  "FS"),
    ("u_core.count_q_2", "sg13g2_sdfrbpq_1", "PLACED", 280320, 7560,  "FS"),
    ("u_core.next_0",    "sg13g2_inv_1",     "PLACED", 60000,  11340, "N"),
    ("u_core.carry_1",   "sg13g2_and2_1",    "PLACED", 150240, 11340, "N"),
    ("u_core.next_1",    "sg13g2_xor2_1",    "PLACED", 180000, 11340, "N"),
    ("u_core.next_2",    "sg13g2_xor2_1",    "PLACED", 300000, 11340, "N"),
    ("u_core.done_buf",  "sg13g2_buf_1",     "PLACED", 330240, 15120, "FS"),
    ("u_mem.macro",      "RM_IHPSG13_1P_256x8_c3_bm_bist", "FIXED", 236160, 41580, "N"),
]

# Fill and decap lie beyond reach, so the exclude patterns are exercised.
FILL = [
    ("FILLER_0_913", "sg13g2_fill_8",  440160, 3780),
    ("FILLER_0_921", "sg13g2_decap_4", 444000, 3780),
]

PORTS = [
    ("clk",      "INPUT",  "CLOCK",  (0, 9450)),
    ("rst_n",    "INPUT",  "SIGNAL", (0, 20790)),
    ("scan_en",  "INPUT",  "SIGNAL", (0, 32130)),
    ("scan_in",  "INPUT",  "SIGNAL", (0, 43470)),
    ("scan_out", "OUTPUT", "SIGNAL", (480000, 9450)),
    ("done",     "OUTPUT", "SIGNAL", (480000, 20790)),
]

FLOPS = ["u_core.count_q_0", "u_core.count_q_1", "u_core.count_q_2"]

NETS = {
    "clk":      ("CLOCK", [("PIN", "clk"), ("u_core.clk_buf", "A")]),
    "clk_core": ("CLOCK", [("u_core.clk_buf", "X"), ("u_mem.macro", "A_CLK")] + [(f, "CLK") for f in FLOPS]),
    "rst_n":    ("SIGNAL", [("PIN", "rst_n")] + [(f, "RESET_B") for f in FLOPS]),
    "scan_en":  ("SIGNAL", [("PIN", "scan_en")] + [(f, "SCE") for f in FLOPS]),
    "scan_in":  ("SIGNAL", [("PIN", "scan_in"), ("u_core.count_q_0", "SCD")]),
    "count[0]": ("SIGNAL", [("u_core.count_q_0", "Q"), ("u_core.count_q_1", "SCD"), ("u_core.next_0", "A"),
                            ("u_core.carry_1", "A"), ("u_core.next_1", "B")]),
    "count[1]": ("SIGNAL", [("u_core.count_q_1", "Q"), ("u_core.count_q_2", "SCD"), ("u_core.carry_1", "B"),
                            ("u_core.next_1", "A")]),
    "count[2]": ("SIGNAL", [("u_core.count_q_2", "Q"), ("u_core.next_2", "A"), ("u_core.done_buf", "A"),
                            ("PIN", "scan_out")]),
    "carry[1]": ("SIGNAL", [("u_core.carry_1", "X"), ("u_core.next_2", "B")]),
    "next[0]":  ("SIGNAL", [("u_core.next_0", "Y"), ("u_core.count_q_0", "D")]),
    "next[1]":  ("SIGNAL", [("u_core.next_1", "X"), ("u_core.count_q_1", "D")]),
    "next[2]":  ("SIGNAL", [("u_core.next_2", "X"), ("u_core.count_q_2", "D")]),
    "done":     ("SIGNAL", [("u_core.done_buf", "X"), ("PIN", "done")]),
}


# ----------------------------------------------------------------------
# Good layout
# ----------------------------------------------------------------------
def row_orient(y):
    return "N" if (y // ROW - 1) % 2 == 0 else "FS"


def spare_clusters():
    """Cells and tie nets of every cluster, tied as scripts/spare_plan.py ties them."""
    components, nets = [], {}
    for cluster, (tx, ty) in CLUSTERS.items():
        spares = [(f"spare_{cluster}_{index:02d}", master) for index, master in enumerate(MIX)]
        loads = [(name, pin) for name, master in spares for pin in INPUTS[master]]
        ties = -(-len(loads) // MAX_LOAD)
        cells = [(f"spare_{cluster}_tie{k}", "sg13g2_tielo") for k in range(ties)] + spares
        width = sum(WIDTH[master] for _, master in cells)
        y = (ty // ROW) * ROW
        x = CORE_X + (tx - width // 2 - CORE_X) // SITE * SITE
        for name, master in cells:
            components.append((name, master, "PLACED", x, y, row_orient(y)))
            x += WIDTH[master]
        for k in range(ties):
            nets[f"spare_{cluster}_lo{k}"] = ("SIGNAL", [(f"spare_{cluster}_tie{k}", "L_LO")]
                                              + loads[k * MAX_LOAD:(k + 1) * MAX_LOAD])
    return components, nets


def good():
    components, nets = spare_clusters()
    design = {"components": list(LOGIC) + components, "fill": list(FILL),
              "nets": copy.deepcopy(NETS), "broken": None}
    design["nets"].update(nets)
    return design


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------
def move_pin(design, pin, source, target):
    use, pins = design["nets"][source]
    pins.remove(pin)
    design["nets"][target][1].append(pin)


def drop_cluster(design, cluster):
    design["components"] = [c for c in design["components"] if not c[0].startswith(f"spare_{cluster}_")]
    design["nets"] = {n: v for n, v in design["nets"].items() if not n.startswith(f"spare_{cluster}_")}


def open_input(design):
    design["nets"]["spare_c00_lo0"][1].remove(("spare_c00_02", "B"))


def scan_chain(design):
    move_pin(design, ("spare_c01_03", "SCD"), "spare_c01_lo1", "count[1]")


def clock_buffer(design):
    move_pin(design, ("spare_c02_03", "CLK"), "spare_c02_lo1", "clk_core")


def clock_port(design):
    move_pin(design, ("spare_c00_03", "CLK"), "spare_c00_lo1", "clk")


def far_cell(design):
    design["components"].append(("u_core.far_buf", "sg13g2_buf_1", "PLACED", 420000, 3780, "N"))
    design["nets"]["count[2]"][1].append(("u_core.far_buf", "A"))


def over_loads(design):
    move_pin(design, ("spare_c00_03", "SCE"), "spare_c00_lo2", "spare_c00_lo0")


def output_used(design):
    design["nets"]["count[1]"][1].remove(("u_core.carry_1", "B"))
    design["nets"]["eco_1"] = ("SIGNAL", [("spare_c01_00", "Y"), ("u_core.carry_1", "B")])


def stray_cell(design):
    design["components"].append(("spare_c03_00", "sg13g2_inv_1", "PLACED", 330240, 22680, "FS"))


def unplaced(design):
    design["components"] = [(c[0], c[1], None, 0, 0, None) if c[0] == "spare_c02_01" else c
                            for c in design["components"]]


def bad_placement(design):
    design["broken"] = ("+ PLACED ( 160320 7560 ) FS", "+ PLACED ( 160320 ) FS")


def unknown_master(design):
    design["components"] = [(c[0], "sg13g2_xor2_9") + c[2:] if c[0] == "u_core.next_1" else c
                            for c in design["components"]]


def bad_net(design):
    design["broken"] = ("( u_core.next_2 X )", "( u_core.next_2 X")


CASES = {
    "good":           ("three complete clusters, every rule holds", None, None),
    "bad_cluster":    ("cluster c01 removed", lambda d: drop_cluster(d, "c01"), "MISS cluster: c01 is missing"),
    "bad_open":       ("input B of spare_c00_02 left open", open_input,
                       "MISS tie: spare_c00_02 B is an open input"),
    "bad_scan":       ("SCD of spare flop spare_c01_03 on the Q of u_core.count_q_1", scan_chain,
                       "MISS scan: spare flop spare_c01_03 is on a scan chain, its SCD is on net count[1] "
                       "with u_core.count_q_1 Q"),
    "bad_clock":      ("CLK of spare flop spare_c02_03 on the clock buffer's net", clock_buffer,
                       "MISS clock: spare flop spare_c02_03 is on a clock net, its CLK is on net clk_core"),
    "bad_clock_port": ("CLK of spare flop spare_c00_03 on the clock port's net", clock_port,
                       "MISS clock: spare flop spare_c00_03 is on a clock net, its CLK is on net clk,"),
    "bad_reach":      ("a buffer 146 um from the nearest cluster", far_cell,
                       "MISS reach: u_core.far_buf (sg13g2_buf_1) at (420.96, 5.67) is"),
    "bad_loads":      ("five loads on tie net spare_c00_lo0", over_loads,
                       "MISS tie: tie net spare_c00_lo0 of c00 has 5 loads, over 4"),
    "bad_output":     ("output Y of spare_c01_00 driving u_core.carry_1", output_used,
                       "MISS output: spare_c01_00 Y is connected, net eco_1 joins 1 other pin"),
    "bad_stray":      ("a spare of cluster c03, which the settings do not plan", stray_cell,
                       "MISS cluster: spare_c03_00 is named as a spare but belongs to no planned cluster"),
    "bad_unplaced":   ("spare_c02_01 without a placement", unplaced,
                       "MISS cluster: c02 cell spare_c02_01 is not placed"),
    "broken_parse":   ("a placement without its y coordinate", bad_placement, "cannot parse component"),
    "broken_master":  ("a master that the kit lacks", unknown_master, "masters in no LEF: sg13g2_xor2_9"),
    "broken_net":     ("a connection without its closing parenthesis", bad_net, "cannot parse net"),
}


# ----------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------
def component_line(name, master, status, x, y, orient):
    if status is None:
        return f"    - {name} {master} ;"
    return f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;"


def net_lines(name, use, pins, places):
    joined = [f"( {instance} {pin} )" for instance, pin in pins]
    x, y = places.get(pins[0][0], (CORE_X, ROW)) if pins else (CORE_X, ROW)
    lines = [f"    - {name} " + " ".join(joined[:3])]
    for start in range(3, len(joined), 3):
        lines.append("      " + " ".join(joined[start:start + 3]))
    lines[-1] += f" + USE {use}"
    lines.append(f"      + ROUTED Metal2 ( {x + SITE} {y + ROW // 2} ) ( * {y + ROW + ROW // 2} )")
    lines.append(f"      NEW Metal1 ( {x + SITE} {y + ROW // 2} ) Via1_YY ;")
    return lines


def text(name, title, design):
    components = [component_line(*c) for c in design["components"]]
    for fill, master, x, y in design["fill"]:
        components += [f"    - {fill} {master}", f"      + SOURCE DIST + PLACED ( {x} {y} ) {row_orient(y)} ;"]
    count = len(design["components"]) + len(design["fill"])
    rows = [f"ROW ROW_{k} CoreSite {CORE_X} {ROW * (k + 1)} {row_orient(ROW * (k + 1))} "
            f"DO {(DIE[0] - 2 * CORE_X) // SITE} BY 1 STEP {SITE} 0 ;" for k in range(ROWS)]
    pins = []
    for port, direction, use, (x, y) in PORTS:
        pins += [f"    - {port} + NET {port} + DIRECTION {direction} + USE {use}",
                 "      + PORT", "        + LAYER Metal3 ( -360 -100 ) ( 360 100 )",
                 f"        + PLACED ( {x} {y} ) N ;"]
    places = {c[0]: (c[3], c[4]) for c in design["components"]}
    places.update({port: at for port, _, _, at in PORTS})
    nets = []
    for net, (use, connections) in design["nets"].items():
        nets += net_lines(net, use, connections, places)
    lines = [
        "# " + "=" * 70,
        f"# {name}.def : {title}",
        "# " + "=" * 70,
        "# Written by make_cases.py beside this file. Edit the script, not the file.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN spare_case ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
        *rows,
        f"COMPONENTS {count} ;", *components, "END COMPONENTS",
        f"PINS {len(PORTS)} ;", *pins, "END PINS",
        "SPECIALNETS 2 ;",
        "    - VDD ( * VDD ) + USE POWER",
        f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( {CORE_X} {ROW * 2} ) ( {DIE[0] - CORE_X} {ROW * 2} ) ;",
        "    - VSS ( * VSS ) + USE GROUND",
        f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( {CORE_X} {ROW} ) ( {DIE[0] - CORE_X} {ROW} ) ;",
        "END SPECIALNETS",
        f"NETS {len(design['nets'])} ;", *nets, "END NETS",
        "END DESIGN",
    ]
    body = "\n".join(lines) + "\n"
    if design["broken"]:
        old, new = design["broken"]
        if old not in body:
            sys.exit(f"make_cases: {name}: '{old}' is not in the good layout")
        body = body.replace(old, new, 1)
    return body


def main():
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] and not check:
        sys.exit(__doc__)
    stale = []
    for name, (title, fault, expect) in CASES.items():
        design = good()
        if fault:
            fault(design)
        files = {f"{name}.def": text(name, title, design)}
        if expect:
            files[f"{name}.expect"] = f"# Written by make_cases.py beside this file.\n# expect: {expect}\n"
        for file, content in files.items():
            path = HERE / file
            if check:
                if not path.is_file() or path.read_text() != content:
                    stale.append(file)
            else:
                path.write_text(content)
    if stale:
        print(f"make_cases: {len(stale)} files differ from their generator: {', '.join(stale)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
