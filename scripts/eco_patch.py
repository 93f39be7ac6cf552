#!/usr/bin/env python3
# ======================================================================
# eco_patch.py : functional patch from two synthesized netlists
# ======================================================================
"""Work out a functional ECO patch from the netlist of the released RTL
(old) and the netlist of the patched RTL (new), both from synthesis.

Registers, clock gates, macros and ports keep their names in both
netlists; gate and net names do not, and synthesis may restructure logic
far from the change. Both netlists are therefore simulated together on
the same random values at every named cell output and input port (a
signature of --patterns bits a net). An input pin of a named cell, or an
output port, whose net has another signature in the new netlist than in
the old one is a changed pin. The patch is the fan-in cone of the changed
pins in the new netlist, cut at every net whose signature equals that of
an old net, which the patch then reads. Old gates that feed nothing once
the changed pins are moved are dead.

Equal signatures are evidence, not proof: the equivalence check of the
ECO's netlist against the patched RTL is what proves the patch. The patch
holds gates only; a register, clock gate or macro that the old netlist
lacks is refused.

The patch file gives, one a line:
  cell NEW_INSTANCE MASTER PIN=REF ...   a gate to add, its output first
  move INSTANCE PIN REF                  a named cell's input to move
  dead OLD_INSTANCE                      an old gate left without loads
where REF is new:NET (a net of the patch), old:INSTANCE/PIN (the net at
the driving pin of an old cell), port:NAME, const:0 or const:1.

Usage: eco_patch.py --old OLD.v --new NEW.v --lib LIB ... --patch OUT
                    [--estimate OUT.txt] [--prefix eco_] [--patterns N]
Exit status 0 with a patch written, 1 when no pin changed or the patch
cannot be formed, 2 on bad input.
"""

import argparse
import random
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty: pin directions and output functions
# ----------------------------------------------------------------------
def read_liberty(paths):
    """Return {cell: {pin: direction}}, {cell: {pin: function}}, sequential cells."""
    pins = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(str(error))
        cell = None
        pin = None
        for line in text.splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                pins[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin:
                functions[cell][pin] = match.group(1)
                continue
            if re.match(r'\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', line):
                sequential.add(cell)
    return pins, functions, sequential


def compile_function(text, inputs):
    """Liberty function (! * + ^, parentheses) as a Python expression."""
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    names = set(re.findall(r'[A-Za-z_]\w*', expression))
    unknown = names - set(inputs)
    if unknown:
        raise InputError(f"function {text!r} names {sorted(unknown)}")
    if re.search(r"[^\w\s~&|^()]", expression):
        raise InputError(f"function {text!r} is not read")
    return compile(expression, '<liberty>', 'eval')


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}          # bit name -> direction
        self.cells = {}          # instance -> (master, {pin: net})
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(str(error))
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = re.search(r'\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule', text, flags=re.S)
        if not body:
            raise InputError(f"{path}: no module")
        for statement in (s.strip() for s in body.group(1).split(';')):
            if not statement or re.match(r'(wire|reg)\b', statement):
                continue
            match = re.match(r'(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$', statement)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if statement.startswith('assign'):
                raise InputError(f"{path}: assign statements are not read: {statement[:60]}")
            match = re.match(r'([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$', statement, flags=re.S)
            if not match:
                raise InputError(f"{path}: unparsed statement: {statement[:80]}")
            master, name, connections = match.groups()
            name = name[1:] if name.startswith('\\') else name
            pins = {}
            for pin, value in re.findall(r'\.([\w$\[\]]+)\s*\(\s*((?:\{[^{}]*\})|\\\S+\s|[^()\s]*)\s*\)',
                                         connections):
                value = value.strip()
                if value.startswith('{'):
                    # A concatenation, most significant bit first
                    nets = [n.strip() for n in value[1:-1].split(',')]
                    for index, net in enumerate(nets):
                        net = net[1:] if net.startswith('\\') else net
                        if net:
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                    continue
                net = value[1:] if value.startswith('\\') else value
                if net:
                    pins[pin] = net
            self.cells[name] = (master, pins)


class Design:
    """A netlist with drivers, loads and a random simulation."""

    def __init__(self, netlist, library):
        pins, functions, sequential = library
        self.netlist = netlist
        self.driver = {}            # net -> (instance, pin) or ('port', name)
        self.outputs = {}           # instance -> [(pin, net)]
        self.inputs = {}            # instance -> {pin: net}
        self.gates = {}             # instance -> compiled function (one output)
        self.named = set()          # registers, clock gates, macros, ties
        for name, direction in netlist.ports.items():
            if direction == 'input':
                self.driver[name] = ('port', name)
        for instance, (master, connections) in netlist.cells.items():
            if master not in pins:
                raise InputError(f"{netlist.path}: no Liberty view of {master} ({instance})")
            outs, ins = [], {}
            for pin, net in connections.items():
                direction = pins[master].get(pin, pins[master].get(re.sub(r'\[\d+\]$', '', pin)))
                if direction is None:
                    raise InputError(f"{netlist.path}: {master} has no pin {pin}")
                if direction == 'output':
                    if net in self.driver:
                        raise InputError(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    outs.append((pin, net))
                else:
                    ins[pin] = net
            self.outputs[instance] = outs
            self.inputs[instance] = ins
            function = functions[master].get(outs[0][0]) if len(outs) == 1 else None
            if master not in sequential and function and function not in ('0', '1') \
                    and 'IQ' not in function:
                self.gates[instance] = compile_function(function, list(pins[master]))
            else:
                self.named.add(instance)

    def master(self, instance):
        return self.netlist.cells[instance][0]

    def simulate(self, sources, width):
        """Signatures of every net from the values of the named outputs."""
        mask = (1 << width) - 1
        value = {}
        for net, (instance, pin) in self.driver.items():
            if instance == 'port':
                value[net] = sources[('port', pin)]
            elif instance in self.named:
                master = self.master(instance)
                if master.startswith('sg13g2_tie'):
                    value[net] = mask if 'tiehi' in master else 0
                else:
                    value[net] = sources[(instance, pin)]
        order = self.order()
        for instance in order:
            env = {}
            for pin, net in self.inputs[instance].items():
                if net not in value:
                    raise InputError(f"{self.netlist.path}: net {net} at {instance}/{pin} has no driver")
                env[pin] = value[net]
            value[self.outputs[instance][0][1]] = eval(self.gates[instance], {}, env) & mask
        return value

    def order(self):
        """Gates in topological order; a combinational loop is refused."""
        state = {}
        order = []
        for start in self.gates:
            if start in state:
                continue
            stack = [(start, iter(self.inputs[start].values()))]
            state[start] = 1
            while stack:
                instance, nets = stack[-1]
                advanced = False
                for net in nets:
                    driver = self.driver.get(net, ('', ''))[0]
                    if driver in self.gates:
                        if state.get(driver) == 1:
                            raise InputError(f"{self.netlist.path}: combinational loop at {driver}")
                        if driver not in state:
                            state[driver] = 1
                            stack.append((driver, iter(self.inputs[driver].values())))
                            advanced = True
                            break
                if not advanced:
                    state[instance] = 2
                    order.append(instance)
                    stack.pop()
        return order


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
def run(args):
    library = read_liberty(args.lib)
    old = Design(Netlist(args.old), library)
    new = Design(Netlist(args.new), library)

    # Named cells and ports must be the same in both. Synthesis may size a
    # register differently in the two runs (sg13g2_dfrbpq_1 or _2), and the
    # layout keeps the old cell, so the drive strength is not compared.
    def family(master):
        return re.sub(r'_\d+$', '', master)

    for instance in new.named:
        master = new.master(instance)
        if master.startswith('sg13g2_tie'):
            continue
        if instance not in old.netlist.cells or family(old.master(instance)) != family(master):
            raise InputError(f"named cell {instance} ({master}) is not in the old netlist")
    if set(old.netlist.ports) != set(new.netlist.ports):
        raise InputError("the ports differ")

    # Random values at every named output and input port, the same in both
    generator = random.Random(args.seed)
    sources = {}
    for design in (old, new):
        for instance in design.named:
            for pin, _ in design.outputs[instance]:
                sources.setdefault((instance, pin), generator.getrandbits(args.patterns))
        for port, direction in design.netlist.ports.items():
            if direction == 'input':
                sources.setdefault(('port', port), generator.getrandbits(args.patterns))
    old_value = old.simulate(sources, args.patterns)
    new_value = new.simulate(sources, args.patterns)
    mask = (1 << args.patterns) - 1

    # Old nets by signature: a named or port driver first, then the gate
    # nearest the inputs
    by_signature = {}
    for net in sorted(old_value, key=lambda n: (old.driver[n][0] in old.gates, n)):
        by_signature.setdefault(old_value[net], net)

    # Changed pins
    moves = []
    for instance in sorted(new.named):
        if new.master(instance).startswith('sg13g2_tie'):
            continue
        for pin, net in sorted(new.inputs[instance].items()):
            old_net = old.netlist.cells[instance][1].get(pin)
            if old_net is None:
                raise InputError(f"{instance}/{pin} is connected only in the new netlist")
            if new_value.get(net) != old_value.get(old_net):
                moves.append((instance, pin, net))
    for port, direction in sorted(new.netlist.ports.items()):
        if direction != 'output' or (port not in new_value and port not in old_value):
            continue
        if new_value.get(port) != old_value.get(port):
            moves.append(('port', port, port))
    if not moves:
        raise LookupError("no input of a named cell and no output port changed")

    def reference(net):
        signature = new_value[net]
        if signature == 0:
            return 'const:0'
        if signature == mask:
            return 'const:1'
        old_net = by_signature.get(signature)
        if old_net is None:
            return f"new:{args.prefix}{net}"
        instance, pin = old.driver[old_net]
        return f"port:{pin}" if instance == 'port' else f"old:{instance}/{pin}"

    # Cone of the new netlist behind the changed pins, cut at old nets
    patch = []
    seen = set()
    stack = [net for _, _, net in moves]
    while stack:
        net = stack.pop()
        if not reference(net).startswith('new:'):
            continue
        instance = new.driver[net][0]
        if instance == 'port' or instance not in new.gates:
            raise LookupError(f"net {net} is new but driven by {instance}, not by a gate")
        if instance in seen:
            continue
        seen.add(instance)
        patch.append(instance)
        stack.extend(new.inputs[instance].values())

    # Old gates that feed nothing once the changed pins are moved
    moved = {(instance, pin) for instance, pin, _ in moves}
    stack = [net for instance in old.named for pin, net in old.inputs[instance].items()
             if (instance, pin) not in moved]
    stack += [port for port, direction in old.netlist.ports.items()
              if direction == 'output' and ('port', port) not in moved and port in old.driver]
    for instance in patch:
        for net in new.inputs[instance].values():
            ref = reference(net)
            if ref.startswith('old:'):
                old_instance, old_pin = ref[4:].rsplit('/', 1)
                stack.append(dict(old.outputs[old_instance])[old_pin])
    for _, _, net in moves:
        ref = reference(net)
        if ref.startswith('old:'):
            old_instance, old_pin = ref[4:].rsplit('/', 1)
            stack.append(dict(old.outputs[old_instance])[old_pin])
    live = set()
    while stack:
        net = stack.pop()
        instance = old.driver.get(net, ('port', ''))[0]
        if instance in old.gates and instance not in live:
            live.add(instance)
            stack.extend(old.inputs[instance].values())
    dead = sorted(instance for instance in old.gates if instance not in live)

    def number(name):
        digits = re.sub(r'\D', '', name)
        return (int(digits) if digits else 0, name)

    order = sorted(patch, key=number)
    with open(args.patch, 'w') as handle:
        handle.write(f"# eco_patch.py --old {args.old} --new {args.new} --patterns {args.patterns} --seed {args.seed}\n")
        handle.write(f"# {len(order)} cells to add, {len(moves)} pins to move, {len(dead)} old gates dead\n")
        for instance in order:
            (out_pin, out_net), = new.outputs[instance]
            fields = [f"{out_pin}=new:{args.prefix}{out_net}"]
            fields += [f"{pin}={reference(net)}" for pin, net in sorted(new.inputs[instance].items())]
            handle.write(f"cell {args.prefix}{instance} {new.master(instance)} {' '.join(fields)}\n")
        for instance, pin, net in moves:
            handle.write(f"move {instance} {pin} {reference(net)}\n")
        for instance in dead:
            handle.write(f"dead {instance}\n")

    # Nets whose pins change: the patch's own, old nets that gain a load,
    # and old nets that lose one to a dead gate or a moved pin
    gaining = set()
    for instance in patch:
        for net in new.inputs[instance].values():
            ref = reference(net)
            if ref.startswith('old:'):
                old_instance, old_pin = ref[4:].rsplit('/', 1)
                gaining.add(dict(old.outputs[old_instance])[old_pin])
            elif ref.startswith('port:'):
                gaining.add(ref[5:])
    dead_outputs = {old.outputs[i][0][1] for i in dead}
    losing = {net for i in dead for net in old.inputs[i].values()} - dead_outputs
    losing |= {old.netlist.cells[i][1][p] for i, p, _ in moves if i != 'port'} - dead_outputs
    losing -= gaining

    masters = defaultdict(int)
    for instance in order:
        masters[new.master(instance)] += 1
    lines = [f"{'changed_pins':28s} {len(moves):8d}",
             f"{'cells_to_add':28s} {len(order):8d}",
             f"{'flops_to_add':28s} {sum(1 for i in order if i in new.named):8d}",
             f"{'old_gates_dead':28s} {len(dead):8d}",
             f"{'nets_new':28s} {len(order):8d}",
             f"{'nets_gaining_a_load':28s} {len(gaining):8d}",
             f"{'nets_losing_a_load':28s} {len(losing):8d}",
             f"{'nets_removed':28s} {len(dead_outputs):8d}"]
    lines += [f"  pin {instance}/{pin} <- {reference(net)}" for instance, pin, net in moves]
    lines += [f"  add {master} x{count}" for master, count in sorted(masters.items())]
    lines += [f"  dead {instance} ({old.master(instance)})" for instance in dead]
    text = "\n".join(lines) + "\n"
    if args.estimate:
        open(args.estimate, 'w').write(text)
    print(text, end='')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--patch', required=True)
    parser.add_argument('--estimate')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--patterns', type=int, default=8192)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    try:
        run(args)
    except InputError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 2
    except LookupError as error:
        print(f"eco_patch: {error.args[0]}", file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
