#!/usr/bin/env python3
# ======================================================================
# metal_eco_plan.py : metal-only fix bound to spare cells
# ======================================================================
"""Bind a gate-level fix to the spare cells of a routed level and check it.

The start netlist is the one that the final database holds; the fix file
is written against its names. The new netlist is the synthesized RTL of
the fixed release. Registers, clock gates and macros keep their names in
both; a scan flop of the start netlist stands for the plain flop of the
same name in the new one.

Fix file, one statement a line:
  gate NAME MASTER OUT=NET IN=NET ...   a function to place on a spare
  move INSTANCE PIN NET                 a load pin to join to a new net
A NET of the start netlist may be replaced by any net that buffers or
delay cells drive from it, and one with --max-fanout loads already is
not joined; a NET that no cell drives is new and takes the
prefix given by --prefix.

Each changed pin, and each pin of a named cell that the fix reaches
through gates, is then compared over every value of the named outputs
and ports that it depends on in either netlist, when there are at most
--support-limit of them; random values are weak evidence for a decode of
many address bits. The script finds the pins whose function differs (both netlists
simulated on the same random values at every named output and input
port), chooses one spare of the gate's master for every gate and one copy
of every input net so that the sum of distances from each spare to the
nearest pin of each net that it joins is least, applies the bound fix to
the start netlist and simulates again. Every input pin of a named cell
must then match the new netlist, and the fix must change no pin of a
named cell but the changed ones, those proved equal over every value and
the spares'. Pins given by --ignore
(the slices' scan inputs, which only the layout's chains drive) are not
compared. Distances are taken between cell origins.

Usage: metal_eco_plan.py --old START.v --new NEW.v --lib LIB ... --fix FIX
                         --def START.def --settings SPARES.toml --out BOUND
                         [--report REPORT] [--prefix meco_] [--ignore INSTANCE/PIN ...]
                         [--exclude SPARE ...]
                         [--patterns N] [--seed S]
Exit status 0 when the bound fix matches the new netlist, 1 when it does
not or cannot be bound, 2 on bad input.
"""

import argparse
import fnmatch
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_spares import InputError as SpareInputError, read_def, read_settings  # noqa: E402
from eco_patch import Design, InputError, Netlist, read_liberty  # noqa: E402

BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")

# Masks of a via: its cut and the metals below and above
VIA_LAYERS = {
    "Via1":    {"Metal1", "Via1", "Metal2"},
    "Via2":    {"Metal2", "Via2", "Metal3"},
    "Via3":    {"Metal3", "Via3", "Metal4"},
    "Via4":    {"Metal4", "Via4", "Metal5"},
    "TopVia1": {"Metal5", "TopVia1", "TopMetal1"},
    "TopVia2": {"TopMetal1", "TopVia2", "TopMetal2"},
}
FLOP = re.compile(r"sg13g2_s?dfrbpq_\d+$")


class FixError(Exception):
    pass


# ----------------------------------------------------------------------
# Fix file
# ----------------------------------------------------------------------
class Gate:
    def __init__(self, name, master, pins, line):
        self.name, self.master, self.line = name, master, line
        self.pins = pins            # [(pin, net)], output first


def read_fix(path, prefix):
    gates, moves = [], []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "gate" and len(words) >= 5:
            pins = []
            for field in words[3:]:
                pin, _, net = field.partition("=")
                if not pin or not net:
                    raise InputError(f"{where}: '{field}' is not PIN=NET")
                pins.append((pin, net))
            gates.append(Gate(words[1], words[2], pins, where))
        elif words[0] == "move" and len(words) == 4:
            moves.append((words[1], words[2], words[3], where))
        else:
            raise InputError(f"{where}: cannot parse '{line.strip()}'")
    if not gates or not moves:
        raise InputError(f"{path}: a fix needs at least one gate and one move")
    outputs = {gate.pins[0][1] for gate in gates}
    for gate in gates:
        if not gate.pins[0][1].startswith(prefix):
            raise InputError(f"{gate.line}: new net {gate.pins[0][1]} lacks the prefix {prefix}")
    for _, _, net, where in moves:
        if net not in outputs:
            raise InputError(f"{where}: {net} is no gate's output")
    return gates, moves


def def_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def wiring_layers(path):
    """Routing layers of every net's regular wiring in a DEF."""
    text = Path(path).read_text(errors="replace")
    head = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    tail = re.search(r"^END NETS", text, re.M)
    if not head or not tail:
        raise InputError(f"{path}: no NETS section")
    layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text[head.end():tail.start()], re.M | re.S):
        used = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
        for via in set(re.findall(r"\b((?:Top)?[Vv]ia\d)\w*", match.group(2))):
            used |= VIA_LAYERS[via.capitalize() if via[0] in "Vv" else via]
        layers[def_name(match.group(1))] = used
    return layers


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
def check_named(old, new):
    for instance in new.named:
        master = new.master(instance)
        if master.startswith("sg13g2_tie"):
            continue
        if instance not in old.netlist.cells:
            raise InputError(f"named cell {instance} ({master}) is not in the start netlist")
        old_master = old.master(instance)
        if old_master != master and not (FLOP.match(old_master) and FLOP.match(master)):
            raise InputError(f"named cell {instance} is {old_master} in the start netlist and {master} in the new")
    if set(old.netlist.ports) != set(new.netlist.ports):
        raise InputError("the ports differ")


def signatures(old, new, patterns, seed):
    generator = random.Random(seed)
    sources = {}
    for design in (old, new):
        for instance in sorted(design.named):
            for pin, _ in design.outputs[instance]:
                sources.setdefault((instance, pin), generator.getrandbits(patterns))
        for port, direction in sorted(design.netlist.ports.items()):
            if direction == "input":
                sources.setdefault(("port", port), generator.getrandbits(patterns))
    return old.simulate(sources, patterns), new.simulate(sources, patterns)


def changed_pins(old, new, old_value, new_value, ignore):
    """Input pins of named cells, and output ports, whose function differs."""
    changed = []
    for instance in sorted(new.named):
        if new.master(instance).startswith("sg13g2_tie"):
            continue
        for pin, net in sorted(new.inputs[instance].items()):
            if any(fnmatch.fnmatchcase(f"{instance}/{pin}", pattern) for pattern in ignore):
                continue
            old_net = old.netlist.cells[instance][1].get(pin)
            if old_net is None:
                raise InputError(f"{instance}/{pin} is connected only in the new netlist")
            if new_value.get(net) != old_value.get(old_net):
                changed.append((instance, pin))
    for port, direction in sorted(new.netlist.ports.items()):
        if direction == "output" and new_value.get(port) != old_value.get(port):
            changed.append(("port", port))
    return changed


def cone(design, net):
    """Gates and sources (named outputs and input ports) behind a net."""
    gates, sources, stack, seen = set(), set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        instance, pin = design.driver.get(current, (None, None))
        if instance is None:
            raise InputError(f"{design.netlist.path}: net {current} has no driver")
        if instance == "port" or instance in design.named:
            sources.add((instance, pin))
            continue
        gates.add(instance)
        stack.extend(design.inputs[instance].values())
    return gates, sources


def pins_behind(design, touched):
    """Input pins of named cells that the touched pins reach through gates."""
    loads = {}
    for instance, inputs in design.inputs.items():
        for pin, net in inputs.items():
            loads.setdefault(net, []).append((instance, pin))
    reached, seen = set(), set()
    stack = []
    for instance, pin in touched:
        if instance in design.named:
            reached.add((instance, pin))
        else:
            stack.append(instance)
    while stack:
        instance = stack.pop()
        if instance in seen:
            continue
        seen.add(instance)
        for _, net in design.outputs.get(instance, []):
            for load, pin in loads.get(net, []):
                if load in design.gates:
                    stack.append(load)
                elif load in design.named:
                    reached.add((load, pin))
    return reached


def exhaustive(old, new, instance, pin, limit):
    """Compare one pin over every value of its joint support, if small enough."""
    old_net = old.netlist.cells[instance][1][pin]
    new_net = new.inputs[instance][pin]
    old_gates, old_sources = cone(old, old_net)
    new_gates, new_sources = cone(new, new_net)
    support = sorted(old_sources | new_sources)
    if len(support) > limit:
        return len(support), None
    width = 1 << len(support)
    patterns = {}
    for index, source in enumerate(support):
        word = ((1 << (1 << index)) - 1) << (1 << index)
        length = 2 << index
        while length < width:
            word |= word << length
            length *= 2
        patterns[source] = word
    mask = (1 << width) - 1
    results = []
    for design, net, gates in ((old, old_net, old_gates), (new, new_net, new_gates)):
        value = {}
        for current, (driver, driver_pin) in design.driver.items():
            if (driver, driver_pin) in patterns:
                value[current] = patterns[(driver, driver_pin)]
            elif driver != "port" and driver in design.named and design.master(driver).startswith("sg13g2_tie"):
                value[current] = mask if "tiehi" in design.master(driver) else 0
        for gate in [g for g in design.order() if g in gates]:
            env = {p: value[n] for p, n in design.inputs[gate].items()}
            value[design.outputs[gate][0][1]] = eval(design.gates[gate], {}, env) & mask
        results.append(value[net])
    return len(support), results[0] == results[1]


# ----------------------------------------------------------------------
# Binding
# ----------------------------------------------------------------------
def net_copies(design, net):
    """The net and every net that buffers or delay cells drive from it."""
    copies, stack = [], [net]
    loads = {}
    for instance, inputs in design.inputs.items():
        for pin, load_net in inputs.items():
            loads.setdefault(load_net, []).append(instance)
    while stack:
        current = stack.pop()
        copies.append(current)
        for instance in loads.get(current, []):
            if BUFFERS.match(design.master(instance)):
                stack.extend(out for _, out in design.outputs[instance])
    return copies


def bind(gates, moves, old, placement, spares, wiring, allowed, max_fanout):
    """Spare and net copy of every gate, least total distance first.

    A net whose wiring the fix redoes must lie on the allowed layers: the
    copies of the input nets, the nets that lose a moved pin and the tie
    nets of the spares used.
    """
    new_nets = {gate.pins[0][1] for gate in gates}

    def on_allowed(net):
        return wiring.get(net, set()) <= allowed

    fanout = {}
    for instance, inputs in old.inputs.items():
        for load_net in inputs.values():
            fanout[load_net] = fanout.get(load_net, 0) + 1
    # A pin that the fix moves leaves its net, which gains room for it
    for instance, pin, _, _ in moves:
        start_net = old.netlist.cells.get(instance, (None, {}))[1].get(pin)
        if start_net is not None:
            fanout[start_net] = fanout.get(start_net, 0) - 1

    def pins_at(net):
        points = []
        for instance, pin in placement["pins"].get(net, []):
            if instance in placement["at"]:
                points.append(placement["at"][instance])
        return points

    # An input port may meet a buffer alone (sign-off's port_buffers), so a
    # net that a gate other than a buffer reads is not taken at its port
    logic_reads = {net for gate in gates if not BUFFERS.match(gate.master) for _, net in gate.pins[1:]}

    # Candidates of every input net that the start netlist has
    copies = {}
    for gate in gates:
        for pin, net in gate.pins[1:]:
            if net in new_nets or net in copies:
                continue
            if net not in old.driver:
                raise FixError(f"{gate.line}: net {net} is not in the start netlist")
            copies[net] = [(copy, pins_at(copy)) for copy in net_copies(old, net)
                           if on_allowed(copy) and fanout.get(copy, 0) < max_fanout
                           and not (net in logic_reads and old.netlist.ports.get(copy) == "input")]
            if not any(points for _, points in copies[net]):
                raise FixError(f"{gate.line}: net {net} has no copy with placed pins on the allowed layers "
                               f"and fewer than {max_fanout} loads")

    # Spares of every gate's master, and the load pins of its output
    choices = []
    for gate in gates:
        free = [name for name, master in spares if master == gate.master
                and all(on_allowed(net) for pin, net in old.netlist.cells[name][1].items())]
        if not free:
            raise FixError(f"{gate.line}: no spare of {gate.master} whose tie nets lie on the allowed layers")
        choices.append(free)
    loads = {}
    for instance, pin, net, where in moves:
        if instance not in placement["at"]:
            raise FixError(f"{where}: {instance} is not placed")
        start_net = old.netlist.cells.get(instance, (None, {}))[1].get(pin)
        if start_net is None:
            raise FixError(f"{where}: {instance}/{pin} is not in the start netlist")
        if not on_allowed(start_net):
            raise FixError(f"{where}: net {start_net}, which {instance}/{pin} leaves, has wiring on "
                           f"{' '.join(sorted(wiring[start_net] - allowed))}")
        loads.setdefault(net, []).append(placement["at"][instance])

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Each gate's terms at each spare, for the nets of the start netlist
    # and the moved loads; a new net's term needs its driver placed first.
    order = {gate.pins[0][1]: index for index, gate in enumerate(gates)}
    for index, gate in enumerate(gates):
        for pin, net in gate.pins[1:]:
            if net in new_nets and order[net] >= index:
                raise FixError(f"{gate.line}: {net} is driven by a gate given after this one")
    fixed = []
    for gate, free in zip(gates, choices):
        terms = {}
        for spare in free:
            here = placement["at"][spare]
            pins = []
            for pin, net in gate.pins[1:]:
                if net in new_nets:
                    pins.append((pin, net, None))
                    continue
                options = [(min(distance(here, p) for p in points), copy) for copy, points in copies[net] if points]
                length, copy = min(options)
                pins.append((pin, copy, length))
            out = sum(distance(here, p) for p in loads.get(gate.pins[0][1], []))
            terms[spare] = (pins, out)
        fixed.append(terms)

    # Least bound of the gates still to place: their terms on nets of the
    # start netlist alone, since a new net's distance is at least 0
    floor = [min(sum(length for _, _, length in pins if length is not None) + out
                 for pins, out in terms.values()) for terms in fixed]
    rest = [sum(floor[index:]) for index in range(len(gates) + 1)]

    # Depth-first in the order of the choices, so that the first least
    # total found is the one that a plain enumeration finds
    best = None
    picked = []

    def search(index, total, chosen):
        nonlocal best
        if best is not None and total + rest[index] >= best[0]:
            return
        if index == len(gates):
            added = {}
            for _, _, pins, _ in chosen:
                for _, net, _ in pins:
                    if net not in new_nets:
                        added[net] = added.get(net, 0) + 1
            if any(fanout.get(net, 0) + count > max_fanout for net, count in added.items()):
                return
            best = (total, list(chosen))
            return
        gate = gates[index]
        for spare in choices[index]:
            if spare in picked:
                continue
            here = placement["at"][spare]
            fixed_pins, out = fixed[index][spare]
            running, pins = total, []
            for pin, net, length in fixed_pins:
                if length is None:
                    length = distance(here, placement["at"][picked[order[net]]])
                running += length
                pins.append((pin, net, length))
            running += out
            picked.append(spare)
            chosen.append((gate, spare, pins, out))
            search(index + 1, running, chosen)
            chosen.pop()
            picked.pop()

    search(0, 0.0, [])
    if best is None:
        raise FixError(f"no choice of spares keeps every joined net within {max_fanout} loads")
    return best


def apply_fix(netlist, chosen, moves):
    """The start netlist with the bound fix; returns the pins it changed."""
    touched = []
    for gate, spare, pins, _ in chosen:
        master, connections = netlist.cells[spare]
        out_pin, out_net = gate.pins[0]
        if connections.get(out_pin):
            raise FixError(f"spare {spare} already drives {connections[out_pin]}")
        connections[out_pin] = out_net
        for pin, net, _ in pins:
            if pin not in connections:
                raise FixError(f"spare {spare} ({master}) has no connected pin {pin}")
            connections[pin] = net
            touched.append((spare, pin))
    for instance, pin, net, where in moves:
        if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
            raise FixError(f"{where}: {instance}/{pin} is not in the start netlist")
        netlist.cells[instance][1][pin] = net
        touched.append((instance, pin))
    return touched


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def run(args):
    library = read_liberty(args.lib)
    gates, moves = read_fix(args.fix, args.prefix)
    try:
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
    except SpareInputError as error:
        raise InputError(str(error))
    prefix = settings["prefix"] if isinstance(settings, dict) and "prefix" in settings else "spare_"

    old_netlist = Netlist(args.old)
    old = Design(old_netlist, library)
    new = Design(Netlist(args.new), library)
    check_named(old, new)
    old_value, new_value = signatures(old, new, args.patterns, args.seed)
    changed = changed_pins(old, new, old_value, new_value, args.ignore)
    if not changed:
        raise FixError("no pin of the start netlist differs from the new netlist")

    # Placement: cell centres from the DEF, nets from its connections
    placement = {"at": {}, "pins": {}}
    for name, component in design.components.items():
        placement["at"][def_name(name)] = (component.x, component.y)
    for name, pins in design.nets.items():
        placement["pins"][def_name(name)] = [(def_name(i), p) for i, p in pins]
    spares = []
    for name, (master, connections) in sorted(old_netlist.cells.items()):
        if name.startswith(prefix) and "_tie" not in name and name in placement["at"]:
            outputs = [pin for pin, direction in library[0][master].items() if direction == "output"]
            if not any(connections.get(pin) for pin in outputs) \
                    and not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude):
                spares.append((name, master))

    allowed = set(args.layers.split(","))
    total, chosen = bind(gates, moves, old, placement, spares, wiring_layers(args.def_file), allowed,
                         args.max_fanout)
    touched = apply_fix(old_netlist, chosen, moves)

    # The fixed start netlist against the new one
    fixed = Design(old_netlist, library)
    fixed_value, new_again = signatures(fixed, new, args.patterns, args.seed)
    remaining = changed_pins(fixed, new, fixed_value, new_again, args.ignore)
    # The named pins behind the fix are proved as well, since random values
    # can miss a change on both sides of a decode of many address bits
    behind = sorted(pins_behind(fixed, touched) - set(changed))
    proofs = []
    for instance, pin in changed + behind:
        if instance == "port":
            continue
        size, equal = exhaustive(fixed, new, instance, pin, args.support_limit)
        proofs.append((instance, pin, size, equal))
        if equal is False and (instance, pin) not in remaining:
            remaining.append((instance, pin))
    spare_names = {spare for _, spare, _, _ in chosen}
    proved = {(i, p) for i, p, _, equal in proofs if equal}
    stray = [(i, p) for i, p in touched if i in old.named and i not in spare_names
             and (i, p) not in changed and (i, p) not in proved]

    lines = [f"# metal_eco_plan.py --fix {args.fix} --old {args.old} --new {args.new} "
             f"--patterns {args.patterns} --seed {args.seed}",
             f"# {len(changed)} changed pins, {len(chosen)} spares, total distance {total:.1f} um"]
    for gate, spare, pins, _ in chosen:
        lines.append(f"use {spare} {gate.master} {gate.name}")
    for instance, pin, net, _ in moves:
        lines.append(f"use {instance} {old.master(instance)} load")
    for gate, spare, pins, _ in chosen:
        for pin, net, _ in pins:
            if net in old.driver and old.driver[net][0] != "port":
                driver = old.driver[net][0]
                lines.append(f"use {driver} {old.master(driver)} driver")
    for gate in gates:
        lines.append(f"new {gate.pins[0][1]}")
    for gate, spare, pins, _ in chosen:
        lines.append(f"connect {spare} {gate.pins[0][0]} {gate.pins[0][1]}")
        for pin, net, _ in pins:
            lines.append(f"connect {spare} {pin} {net}")
    for instance, pin, net, _ in moves:
        lines.append(f"connect {instance} {pin} {net}")
    seen = set()
    with open(args.out, "w") as handle:
        for line in lines:
            if line.startswith("use") and line in seen:
                continue
            seen.add(line)
            handle.write(line + "\n")

    report = [f"{'pins_ignored':28s} {' '.join(args.ignore) or 'none'}",
              f"{'spares_excluded':28s} {' '.join(args.exclude) or 'none'}",
              f"{'changed_pins':28s} {len(changed):8d}",
              f"{'pins_behind_fix':28s} {len(behind):8d}",
              f"{'spares_used':28s} {len(chosen):8d}",
              f"{'new_nets':28s} {len(gates):8d}",
              f"{'total_distance_um':28s} {total:8.1f}",
              f"{'pins_left_different':28s} {len(remaining):8d}",
              f"{'pins_changed_outside_fix':28s} {len(stray):8d}"]
    report += [f"  changed {i}/{p}" for i, p in changed]
    report += [f"  behind the fix {i}/{p}" for i, p in behind]
    for instance, pin, size, equal in proofs:
        outcome = {True: "equal over all values", False: "DIFFERENT", None: "too wide, random values only"}[equal]
        report.append(f"  support of {instance}/{pin}: {size} sources, {outcome}")
    for gate, spare, pins, out_length in chosen:
        x, y = placement["at"][spare]
        joined = ", ".join(f"{pin}={net} {length:.1f} um" for pin, net, length in pins)
        report.append(f"  {gate.name}: {spare} {gate.master} at ({x:.2f}, {y:.2f}), {joined}, "
                      f"output {gate.pins[0][1]} {out_length:.1f} um")
    report += [f"  still different {i}/{p}" for i, p in remaining]
    report += [f"  outside the fix {i}/{p}" for i, p in stray]
    verdict = "FIX MATCHES" if not remaining and not stray else "FIX DIFFERS"
    report.append(verdict)
    text = "\n".join(report) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")
    return 0 if verdict == "FIX MATCHES" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    parser.add_argument("--prefix", default="meco_")
    parser.add_argument("--max-fanout", type=int, default=8,
                        help="most loads of a net that the fix joins, the kit's fanout limit")
    parser.add_argument("--layers", required=True,
                        help="comma-separated layers on which the fix may change wiring, vias included")
    parser.add_argument("--exclude", action="append", default=[],
                        help="spare name pattern that the fix may not take")
    parser.add_argument("--ignore", action="append", default=[],
                        help="INSTANCE/PIN pattern that scan wires only in the start netlist")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--support-limit", type=int, default=27,
                        help="widest support of a changed pin that is compared over all its values "
                             "(27 took 1.8 GB and 8 s)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f"metal_eco_plan: {error}", file=sys.stderr)
        return 2
    except FixError as error:
        print(f"metal_eco_plan: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
