#!/usr/bin/env python3
# ======================================================================
# equiv_job.py : inputs and job file of one eqcheck run
# ======================================================================
"""Lay out the inputs of one eqcheck run and write its job file, or sum up
a finished run.

The run folder and the libraries are named by their real paths, since
eqcheck refuses a path through a symbolic link. The reference of
`gatesyn ref` is expected in RUN/in/ref.v with its boxes in
RUN/in/ref.v.boxes. The netlist is copied to RUN/in/netlist.v without the
ports named by --drop-port, which become plain wires. Box pins named by
--drop-box-pin MODULE.PIN are cut from every instance of MODULE in both
designs and from the boxes file. The job goes to RUN/job.yaml. The
summary of a run is printed and kept in RUN/summary.txt.

Exit status: 0 when the job or summary is written, 2 on any input that is
missing or does not read as expected.
"""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path
from string import Template

TEMPLATE = Path(__file__).with_name("equiv.yaml.in")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# Verilog text
# ----------------------------------------------------------------------
def skip_name(text, pos):
    """End of the identifier at pos; an escaped one runs to white space."""
    if text[pos] == "\\":
        while pos < len(text) and not text[pos].isspace():
            pos += 1
        return pos
    match = re.compile(r"[\w$]+").match(text, pos)
    return match.end() if match else pos + 1


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    pos = start
    while pos < len(text):
        char = text[pos]
        if char == "\\":
            pos = skip_name(text, pos)
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
            if depth == 0:
                return pos
        pos += 1
    raise InputError(f"no closing parenthesis after offset {start}")


def module_span(text, name):
    """Start and end of module name, and the span of its port list."""
    match = re.search(rf"^\s*module\s+{re.escape(name)}\s*\(", text, re.MULTILINE)
    if not match:
        raise InputError(f"module {name} not found")
    open_paren = match.end() - 1
    close_paren = closing_paren(text, open_paren)
    end = text.find("endmodule", close_paren)
    if end < 0:
        raise InputError(f"module {name} has no endmodule")
    return match.start(), end, open_paren, close_paren


def drop_header_ports(text, name, ports):
    """Remove ports from the header of module name."""
    start, end, open_paren, close_paren = module_span(text, name)
    header = text[open_paren + 1:close_paren]
    kept = [item for item in header.split(",") if item.strip() not in ports]
    missing = set(ports) - {item.strip() for item in header.split(",")}
    if missing:
        raise InputError(f"module {name} has no port {' '.join(sorted(missing))}")
    return text[:open_paren + 1] + ",".join(kept).rstrip() + text[close_paren:]


def ports_to_wires(text, name, ports, delete):
    """Turn the declarations of ports into wires, or delete them."""
    start, end, _, _ = module_span(text, name)
    body = text[start:end]
    for port in ports:
        pattern = re.compile(rf"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;[^\n]*\n",
                             re.MULTILINE)
        body, count = pattern.subn("" if delete else rf"\1wire\2{port};\n", body)
        if count != 1:
            raise InputError(f"module {name}: {count} declarations of port {port}")
        if delete:
            body = re.sub(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;[^\n]*\n", "", body,
                          flags=re.MULTILINE)
    return text[:start] + body + text[end:]


def drop_instance_pins(text, module, pins):
    """Cut named connections from every instance of module; returns text and count."""
    instance = re.compile(rf"(?:^|;)\s*{re.escape(module)}\s+(?:\\\S+|[\w$]+)\s*\(", re.MULTILINE)
    pieces = []
    pos = 0
    count = 0
    for match in instance.finditer(text):
        if match.start() < pos:
            continue
        open_paren = match.end() - 1
        close_paren = closing_paren(text, open_paren)
        connections = text[open_paren + 1:close_paren]
        for pin in pins:
            pin_match = re.search(rf"\.{re.escape(pin)}\s*\(", connections)
            if not pin_match:
                raise InputError(f"an instance of {module} has no pin {pin}")
            pin_close = closing_paren(connections, pin_match.end() - 1)
            tail = connections[pin_close + 1:]
            comma = re.match(r"\s*,", tail)
            if comma:
                connections = connections[:pin_match.start()] + tail[comma.end():]
            else:
                connections = re.sub(r",\s*$", "", connections[:pin_match.start()]) + tail
        pieces.append(text[pos:open_paren + 1] + connections)
        pos = close_paren
        count += 1
    pieces.append(text[pos:])
    return "".join(pieces), count


# ----------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------
def real_folder(path):
    folder = Path(os.path.realpath(path))
    if not folder.is_dir():
        raise InputError(f"{path} is not a folder")
    return folder


def box_pins(specs):
    pins = {}
    for spec in specs:
        module, _, pin = spec.partition(".")
        if not module or not pin:
            raise InputError(f"box pin {spec} is not MODULE.PIN")
        pins.setdefault(module, []).append(pin)
    return pins


def findings_with_x(path):
    kinds = {"x", "undriven", "full_case", "parallel_case"}
    with open(path) as handle:
        return sorted({line.split()[0] for line in handle if line.split() and line.split()[0] in kinds})


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    run = real_folder(args.run)
    inputs = run / "in"
    ref = inputs / "ref.v"
    boxes = inputs / "ref.v.boxes"
    for path in (ref, boxes, Path(args.netlist), Path(args.guide), *map(Path, args.lib)):
        if not path.exists():
            raise InputError(f"{path} is missing")
    if not args.clock:
        raise InputError("no clock given")

    # Netlist copy without the scan outputs
    netlist_text = Path(args.netlist).read_text()
    netlist_text = drop_header_ports(netlist_text, args.top, args.drop_port)
    netlist_text = ports_to_wires(netlist_text, args.top, args.drop_port, delete=False)

    # Box pins cut in both designs and in the boxes file
    ref_text = ref.read_text()
    boxes_text = boxes.read_text()
    for module, pins in box_pins(args.drop_box_pin).items():
        ref_text, ref_count = drop_instance_pins(ref_text, module, pins)
        netlist_text, netlist_count = drop_instance_pins(netlist_text, module, pins)
        if ref_count == 0 or ref_count != netlist_count:
            raise InputError(f"{module}: {ref_count} instances in the reference, {netlist_count} in the netlist")
        boxes_text = drop_header_ports(boxes_text, module, pins)
        boxes_text = ports_to_wires(boxes_text, module, pins, delete=True)
        print(f"equiv_job: pins {' '.join(pins)} cut from {ref_count} instances of {module}")
    ref.write_text(ref_text)
    boxes.write_text(boxes_text)
    (inputs / "netlist.v").write_text(netlist_text)
    (inputs / "source.txt").write_text(f"{args.netlist}\n")
    if args.drop_port:
        print(f"equiv_job: ports {' '.join(args.drop_port)} of the netlist copy made wires")

    # Stages as hints, below the run folder
    hints = inputs / "stages"
    if hints.exists():
        shutil.rmtree(hints)
    shutil.copytree(args.guide, hints)

    control_rule = args.pulse_guard or ("on" if len(args.clock) == 1 else "off")
    if control_rule == "on" and len(args.clock) > 1:
        raise InputError("the control rule needs a single clock")
    constants = ", ".join(f"{name}: {value}" for name, _, value in (item.partition("=") for item in args.const))
    fields = {
        "ref":          "in/ref.v",
        "boxes":        "in/ref.v.boxes",
        "netlist":      "in/netlist.v",
        "top":          args.top,
        "libs":         yaml_list(os.path.realpath(lib) for lib in args.lib),
        "clocks":       yaml_list(args.clock),
        "control_rule": control_rule,
        "constants":    constants,
        "golden_x":     args.golden_x,
        "hints":        "in/stages",
        "threads":      args.threads,
        "wall":         args.wall,
    }
    text = Template(TEMPLATE.read_text()).substitute(fields)
    if args.reset:
        # The reset that a trace starts from, and the ticks it is held for
        resets = ", ".join(f"{name}: {value}" for name, _, value in (item.partition("=") for item in args.reset))
        text += f"\n# Reset named for the search\nreset:               {{{resets}}}\n"
        text += f"reset_cycles:        {args.reset_cycles}\n"
    (run / "job.yaml").write_text(text)

    marked = findings_with_x(inputs / "findings.txt") if (inputs / "findings.txt").exists() else []
    if marked and args.golden_x == "free":
        print(f"equiv_job: the reference holds x ({' '.join(marked)}); the netlist must agree for every value")
    print(f"equiv_job: {run / 'job.yaml'} written")
    return 0


def summary(args):
    run = real_folder(args.run)
    report_path = run / "report.json"
    if not report_path.exists():
        print(f"{args.run}: no report, the check did not run to its end")
        return 2
    report = json.loads(report_path.read_text())
    wall = (report.get("resources") or {}).get("wall_s") or 0.0
    source = run / "in" / "source.txt"
    lines = [
        f"{'run':<10} {args.run}",
        f"{'netlist':<10} {source.read_text().strip() if source.exists() else 'unknown'}",
        f"{'verdict':<10} {report.get('verdict', 'none')}",
        f"{'exit':<10} {report.get('exit_code', 'none')}",
        f"{'wall_s':<10} {wall:.1f}",
    ]
    lines += [f"{'why':<10} {report['why']}"] if report.get("why") else []
    lines += [f"{'assumes':<10} {item}" for item in report.get("assumes", [])]
    # Points that the search found to differ in some state, reached or not
    for point in (report.get("diagnosis") or {}).get("failing", []):
        lines.append(f"{'failing':<10} {point.get('golden', '?')} {point.get('candidate', '?')}")
    text = "\n".join(lines) + "\n"
    (run / "summary.txt").write_text(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="lay out the inputs and write the job")
    write.add_argument("--run", required=True, help="run folder")
    write.add_argument("--top", required=True)
    write.add_argument("--netlist", required=True)
    write.add_argument("--guide", required=True, help="stages folder of the synthesis run")
    write.add_argument("--lib", action="append", default=[])
    write.add_argument("--clock", action="append", default=[])
    write.add_argument("--const", action="append", default=[], help="input=0 or input=1")
    write.add_argument("--drop-port", action="append", default=[])
    write.add_argument("--drop-box-pin", action="append", default=[])
    write.add_argument("--pulse-guard", choices=["on", "off"], help="control_rule; on needs a single clock")
    write.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    write.add_argument("--reset", action="append", default=[], help="input=0 or input=1, held at the start")
    write.add_argument("--reset-cycles", type=int, default=2, help="ticks for which --reset is held")
    write.add_argument("--threads", type=int, default=4)
    write.add_argument("--wall", type=int, default=3600)
    write.set_defaults(action=write_job)

    report = commands.add_parser("summary", help="verdict, time and assumptions of a finished run")
    report.add_argument("run")
    report.set_defaults(action=summary)

    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"equiv_job: {error}", file=sys.stderr)
        sys.exit(2)
