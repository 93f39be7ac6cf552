#!/usr/bin/env python3
# ======================================================================
# make_cases.py : writer of the floorplan check's cases
# ======================================================================
"""Write good.def and the bad_*.def cases, each with its .expect file.

Usage: make_cases.py [--check]

With --check nothing is written, and the exit status is 1 when a file
differs from what this script writes.
"""

import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

SLICES = [420960 + k * 1459200 for k in range(4)]

COMPONENTS = [
    "- u_slice{k} bdu_slice + FIXED ( {x} {y} ) N ;",
    "- u_calib.u_mem.g_256x32.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 8840 706860 ) W ;",
    "- u_detbuf.u_mem.g_256x64.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 287180 340200 ) E ;",
    "- u_ingress.bf_ready_reg sg13g2_sdfrbpq_1 + PLACED ( 380160 200340 ) N ;",
    "- u_regs.prdata_reg sg13g2_sdfrbpq_1 + PLACED ( 60000 400680 ) N ;",
    "- clock_buffer sg13g2_buf_8 + PLACED ( 2000160 7560 ) N ;",
]

PINS = [
    ("bf_valid", "INPUT", "Metal2", "( -100 -360 ) ( 100 360 )", (300000, 0)),
    ("det_valid", "OUTPUT", "Metal2", "( -100 -360 ) ( 100 360 )", (200160, 1130220)),
    ("clk", "INPUT", "Metal3", "( -360 -100 ) ( 360 100 )", (0, 10000)),
    ("apb_psel", "INPUT", "Metal3", "( -360 -100 ) ( 360 100 )", (0, 520000)),
    ("scan_out[0]", "OUTPUT", "Metal3", "( -360 -100 ) ( 360 100 )", (6272640, 658880)),
]

BLOCKAGES = [
    "- PLACEMENT RECT ( 3840 691860 ) ( 142620 1126440 ) ;",
    "- PLACEMENT RECT ( 272180 325200 ) ( 420960 1126440 ) ;",
] + [f"- PLACEMENT RECT ( {x - 4800} 22680 ) ( {x + 1450080 + 4800} 1126440 ) ;" for x in SLICES] + [
    "- PLACEMENT RECT ( 420960 22680 ) ( 6248640 1126440 ) ;",
    "- PLACEMENT + SOFT RECT ( 416160 3780 ) ( 6268800 22680 ) ;",
]


def design(title, die=(6272640, 1130220), slices=None, slice_y=22680, swap=None, extra=(), pins=None, layer="TopMetal1"):
    slices = slices or SLICES
    parts = []
    for line in COMPONENTS:
        if line.startswith("- u_slice"):
            parts += [line.format(k=k, x=x, y=slice_y) for k, x in enumerate(slices)]
        else:
            parts.append(line)
    for old, new in (swap or {}).items():
        parts = [new if line == old else line for line in parts]
    parts += list(extra)
    pin_lines = []
    for name, direction, pin_layer, rect, (x, y) in (pins or PINS):
        pin_lines += [f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                      f"  + LAYER {pin_layer} {rect}",
                      f"  + PLACED ( {x} {y} ) N ;"]
    sites = (die[0] - 2 * 3840) // 480
    text = [
        "# " + "=" * 70,
        f"# {title}",
        "# " + "=" * 70,
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN bdu ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
        f"ROW ROW_0 CoreSite 3840 3780 N DO {sites} BY 1 STEP 480 0 ;",
        f"ROW ROW_296 CoreSite 3840 1122660 FS DO {sites} BY 1 STEP 480 0 ;",
        f"COMPONENTS {len(parts)} ;", *parts, "END COMPONENTS",
        f"PINS {len(pin_lines) // 3} ;", *pin_lines, "END PINS",
        f"BLOCKAGES {len(BLOCKAGES)} ;", *BLOCKAGES, "END BLOCKAGES",
        "SPECIALNETS 1 ;",
        "- VDD ( * VDD ) + USE POWER",
        f"  + ROUTED {layer} 2200 + SHAPE STRIPE ( 70000 3780 ) ( 70000 1126440 ) ;",
        "END SPECIALNETS",
        "NETS 0 ;",
        "END NETS",
        "END DESIGN",
    ]
    return "\n".join(text) + "\n"


def moved_pin(name, at):
    return [pin if pin[0] != name else pin[:4] + (at,) for pin in PINS]


CALIB = COMPONENTS[1]
DETBUF = COMPONENTS[2]
INGRESS = COMPONENTS[3]

# Enough registers to fill the hub's free core beyond the 62% ceiling
CROWD = [f"- u_crowd.reg{n} sg13g2_sdfrbpq_1 ;" for n in range(3600)]

CASES = {
    "good": ("floorplan that keeps every rule", {}, None),
    "bad_channel": ("slices raised above a 20 um channel", {"slice_y": 41580}, "MISS south channel"),
    "bad_gap": ("slice 2 moved 30 um east",
                {"slices": SLICES[:2] + [SLICES[2] + 30000, SLICES[3]]}, "MISS slice gaps"),
    "bad_halo": ("a gate inside the calibration halo",
                 {"extra": ["- u_calib.read_gate sg13g2_nand2_1 + PLACED ( 130080 800100 ) N ;"]}, "MISS keep-out"),
    "bad_layer": ("a supply strap on TopMetal2", {"layer": "TopMetal2"}, "MISS routing layers"),
    "bad_pin": ("bf_valid on the north edge", {"pins": moved_pin("bf_valid", (300000, 1130220))}, "MISS pin side"),
    "bad_west": ("apb_psel beside the calibration table",
                 {"pins": moved_pin("apb_psel", (0, 900000))}, "MISS pin side"),
    "bad_scan": ("one register without a scan twin",
                 {"swap": {INGRESS: INGRESS.replace("sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1")}}, "MISS scan"),
    "bad_turn": ("detection buffer left upright",
                 {"swap": {DETBUF: DETBUF.replace(") E ;", ") N ;")}}, "MISS orientation"),
    "bad_upright": ("calibration table upright along the north edge",
                    {"swap": {CALIB: CALIB.replace("( 8840 706860 ) W", "( 8840 1005480 ) N")}}, "MISS orientation"),
    "bad_face": ("calibration table turned with its pins to the west edge",
                 {"swap": {CALIB: CALIB.replace(") W ;", ") E ;")}}, "MISS orientation"),
    "bad_hub": ("hub widened by one site column",
                {"die": (6273120, 1130220), "slices": [x + 480 for x in SLICES]}, "MISS hub width"),
    "bad_die": ("die drawn 30 um taller than its rows", {"die": (6272640, 1160220)}, "MISS die area"),
    "bad_fill": ("hub logic beyond the 62% ceiling", {"extra": CROWD}, "MISS utilization"),
}


def main():
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] and not check:
        sys.exit(__doc__)
    stale = []
    for name, (title, options, expect) in CASES.items():
        files = {f"{name}.def": design(f"{name}.def : {title}", **options)}
        if expect:
            files[f"{name}.expect"] = f"# expect: {expect}\n"
        for file, text in files.items():
            path = HERE / file
            if check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(file)
            else:
                path.write_text(text)
    if stale:
        print(f"make_cases: {len(stale)} files differ from their generator: {', '.join(stale)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
