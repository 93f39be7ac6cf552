#!/usr/bin/env python3
# ======================================================================
# release_1_3.py : hand mutants of the release 1.3 change
# ======================================================================
"""Run hand-made mutants of the release 1.3 RTL through its tests.

Usage: tests/mutants/release_1_3.py [--out DIR] [NAME ...]

Run from the repository root. Each mutant is one edit of a fresh copy of
build/bdu_metal_eco/src. The unmutated copy runs first and must pass.

Exit status: 0 when the unmutated copy passes and every run could be
judged, 1 when the unmutated copy fails a run, 2 when an edit does not
apply or a run could not be judged.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BASE        = Path("build/bdu_metal_eco/src")
CONFIG      = Path("signoff/bdu_metal_eco.toml")
DESIGN      = Path("designs/bdu_metal_eco.json")
UNIT_LIST   = BASE / "tb/unit/hub_tb.f"
UNIT_PASS   = re.compile(r"(BENCH PASS|^PASS|passed, 0 failed)", re.M)
UNIT_OWN    = re.compile(r"hub_tb: ")
BENCH_RUNS  = ["calib", "config", "registers", "reset_apb", "stalls", "monitor"]
CORES       = 4
REFERENCE   = "reference"

# ----------------------------------------------------------------------
# Mutants: name, file under rtl/, text found exactly once, its stand-in
# ----------------------------------------------------------------------
FLAG_ASSIGN = "assign cal_uncalibrated = rec_found & ~calib_on;"
FLAG_FIELD  = "head_rec[1:0], cal_uncalibrated, cal_clamped"
FLAG_PORT   = ".cal_uncalibrated (cal_uncalibrated),"
ID_FIELD    = "{16'h5342, 8'd2, 8'(LAGS)}"

MUTANTS = [
    ("no_calib_term",   "bdu_calib.sv",  FLAG_ASSIGN, "assign cal_uncalibrated = rec_found;"),
    ("no_found_term",   "bdu_calib.sv",  FLAG_ASSIGN, "assign cal_uncalibrated = ~calib_on;"),
    ("calib_on",        "bdu_calib.sv",  FLAG_ASSIGN, "assign cal_uncalibrated = rec_found & calib_on;"),
    ("or_for_and",      "bdu_calib.sv",  FLAG_ASSIGN, "assign cal_uncalibrated = rec_found | ~calib_on;"),
    ("stuck_0",         "bdu_calib.sv",  FLAG_ASSIGN, "assign cal_uncalibrated = 1'b0;"),
    ("stuck_1",         "bdu_calib.sv",  FLAG_ASSIGN, "assign cal_uncalibrated = 1'b1;"),
    ("bit_7",           "bdu_detbuf.sv",
     "ping_number, 1'b0,\n                   head_rec[1:0], cal_uncalibrated,",
     "ping_number, cal_uncalibrated,\n                   head_rec[1:0], 1'b0,"),
    ("bit_5",           "bdu_detbuf.sv", FLAG_FIELD, "head_rec[1], cal_uncalibrated, head_rec[0], cal_clamped"),
    ("clamped_wired",   "bdu.sv",        FLAG_PORT,  ".cal_uncalibrated (cal_clamped),"),
    ("weak_in_field",   "bdu_detbuf.sv", "cal_uncalibrated, cal_clamped, cal_weak", "cal_weak, cal_clamped, cal_weak"),
    ("id_version_1",    "bdu_regs.sv",   ID_FIELD,   "{16'h5342, 8'd1, 8'(LAGS)}"),
    ("id_version_3",    "bdu_regs.sv",   ID_FIELD,   "{16'h5342, 8'd3, 8'(LAGS)}"),
    ("id_version_hex",  "bdu_regs.sv",   ID_FIELD,   "{16'h5342, 8'h20, 8'(LAGS)}"),
    ("last_ended_ping", "bdu_detbuf.sv", FLAG_FIELD, "head_rec[1:0], rec_found & ~calib_hist[0], cal_clamped"),
    ("ping_before",     "bdu_detbuf.sv", FLAG_FIELD, "head_rec[1:0], rec_found & ~calib_hist[1], cal_clamped"),
    ("staged_setting",  "bdu.sv",        FLAG_PORT,  ".cal_uncalibrated (rec_found & ~staged_calib),"),
    ("not_dropped",     "bdu_detbuf.sv", FLAG_FIELD, "head_rec[1:0], ~head_rec[2] & ~calib_on, cal_clamped"),
    ("count_for_found", "bdu_detbuf.sv", FLAG_FIELD, "head_rec[1:0], (|head_rec[1:0]) & ~calib_on, cal_clamped"),
]


class EditError(Exception):
    pass


# ----------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------
def moved(path, folder):
    text = str(path)
    prefix = f"{BASE}/"
    return f"{folder}/src/{text[len(prefix):]}" if text.startswith(prefix) else text


def lay(folder, edit):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(BASE, folder / "src")

    if edit:
        name, search, stand_in = edit
        source = folder / "src/rtl" / name
        text = source.read_text()
        found = text.count(search)
        if found != 1:
            raise EditError(f"{source}: search text found {found} times, not once:\n{search}")
        source.write_text(text.replace(search, stand_in))

    # Unit file list on the copy
    lines = [moved(line, folder) for line in UNIT_LIST.read_text().splitlines()]
    (folder / "hub_tb.f").write_text("\n".join(lines) + "\n")

    # Design with the copy's files and the chosen runs only
    design = json.loads(DESIGN.read_text())
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], folder)
    design["bench"]["plusargs"] = [entry for entry in design["bench"]["plusargs"]
                                   if run_name(entry) in BENCH_RUNS]
    if sorted(map(run_name, design["bench"]["plusargs"])) != sorted(BENCH_RUNS):
        raise EditError(f"{DESIGN}: runs {BENCH_RUNS} are not all listed")
    (folder / DESIGN.name).write_text(json.dumps(design, indent=2) + "\n")

    # The scratch configuration keeps its name, so the locked limits still apply
    config, count = re.subn(r'^design\s*=.*$', f'design   = "{folder / DESIGN.name}"',
                            CONFIG.read_text(), flags=re.M)
    if count != 1:
        raise EditError(f"{CONFIG}: {count} design lines")
    (folder / CONFIG.name).write_text(config)


def run_name(plusargs):
    match = re.search(r"\+test=(\w+)", plusargs)
    return match.group(1) if match else None


# ----------------------------------------------------------------------
# Hub unit test
# ----------------------------------------------------------------------
# The copy is laid from sources that main() has just brought up to date,
# so -o keeps make from laying build/bdu_metal_eco/src again mid-run.
def unit(folder):
    command = ["make", "--no-print-directory", "-o", str(BASE / "applied.txt"), "unit-meco",
               f"MECO_UNIT_TESTS=hub_tb:{folder}/hub_tb.f", f"MECO_UNIT_DIR={folder}/unit"]
    with open(folder / "unit.out", "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    log = folder / "unit/hub_tb.log"
    text = log.read_text(errors="replace") if log.exists() else ""
    if result.returncode == 0 and UNIT_PASS.search(text):
        return "survived"

    # A log without a line of the testbench never got past compilation
    return "caught" if UNIT_OWN.search(text) else "error"


# ----------------------------------------------------------------------
# Bench runs of the sign-off command
# ----------------------------------------------------------------------
def bench(folder):
    errors = {run: "error" for run in BENCH_RUNS}
    config = folder / CONFIG.name
    with open(folder / "signoff.out", "w") as out:
        if subprocess.run(["signoff", "validate", str(config)], stdout=out, stderr=subprocess.STDOUT).returncode:
            return errors
        subprocess.run(["signoff", "run", str(config), "--only", "lock,design,bench",
                        "--out", str(folder / "signoff"), "-j", str(CORES)],
                       stdout=out, stderr=subprocess.STDOUT)

    report = folder / "signoff/report.json"
    if not report.exists():
        return errors
    checks = json.loads(report.read_text()).get("checks", {})
    # The lock reads n/a in a checkout with no locked files beside it;
    # any other verdict than pass or n/a, or a design that fails, is an error.
    if checks.get("lock", {}).get("status") not in ("pass", "n/a") or checks.get("design", {}).get("status") != "pass":
        return errors
    if checks.get("bench", {}).get("status") not in ("pass", "fail"):
        return errors

    # Items are named after the plusargs (run/test=calib,case_dir=metal_eco)
    verdict = {"pass": "survived", "fail": "caught"}
    outcome = dict(errors)
    for item in checks["bench"].get("items", []):
        match = re.match(r"run/test=(\w+)", item.get("name", ""))
        if match and match.group(1) in outcome:
            outcome[match.group(1)] = verdict.get(item.get("status"), "error")
    return outcome


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------
COLUMNS = ["mutant", "file", "hub_tb"] + BENCH_RUNS + ["overall", "seconds"]

# The unmutated copy reads pass or fail
READING = {"survived": "pass", "caught": "fail"}


def overall(row):
    verdicts = [row["hub_tb"]] + [row[run] for run in BENCH_RUNS]
    if "caught" in verdicts:
        return "caught"
    return "error" if "error" in verdicts else "survived"


def write_table(path, rows):
    widths = {column: max(len(column), *(len(str(row[column])) for row in rows)) for column in COLUMNS}
    lines = ["  ".join(column.ljust(widths[column]) for column in COLUMNS).rstrip()]
    lines.append("  ".join("-" * widths[column] for column in COLUMNS))
    for row in rows:
        lines.append("  ".join(str(row[column]).ljust(widths[column]) for column in COLUMNS).rstrip())
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", type=Path, default=Path("build/meco_mutants"))
    parser.add_argument("names", nargs="*", help="mutants to run (default: all)")
    options = parser.parse_args()

    known = [mutant[0] for mutant in MUTANTS]
    unknown = [name for name in options.names if name not in known]
    if unknown:
        parser.error(f"unknown mutants {unknown}; known: {known}")
    chosen = [(REFERENCE, None, None, None)] + [mutant for mutant in MUTANTS
                                                if not options.names or mutant[0] in options.names]

    subprocess.run(["make", "--no-print-directory", "meco-src"], check=True)

    rows = []
    started = time.monotonic()
    for name, source, search, stand_in in chosen:
        folder = options.out / name
        begun = time.monotonic()
        try:
            lay(folder, (source, search, stand_in) if source else None)
        except EditError as error:
            print(f"release_1_3: {error}", file=sys.stderr)
            return 2

        row = {"mutant": name, "file": source or "-", "hub_tb": unit(folder)}
        row.update(bench(folder))
        row["overall"] = overall(row)
        if name == REFERENCE:
            row.update({column: READING.get(row[column], row[column]) for column in COLUMNS[2:-1]})
        row["seconds"] = round(time.monotonic() - begun)
        rows.append(row)
        write_table(options.out / "outcome.txt", rows)
        print(f"release_1_3: {name:<16} {row['overall']:<8} {row['seconds']:>4} s", flush=True)

        if name == REFERENCE and row["overall"] != "pass":
            print(f"release_1_3: the unmutated copy fails a run, see {options.out / 'outcome.txt'}",
                  file=sys.stderr)
            return 1

    print(f"release_1_3: {len(rows) - 1} mutants in {round(time.monotonic() - started)} s, "
          f"table in {options.out / 'outcome.txt'}")
    return 2 if any(row[column] == "error" for row in rows for column in COLUMNS[2:-1]) else 0


if __name__ == "__main__":
    sys.exit(main())
