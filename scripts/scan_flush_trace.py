#!/usr/bin/env python3
# ======================================================================
# scan_flush_trace.py : scan chain lengths traced through a netlist
# ======================================================================
"""Trace every scan chain of a structural netlist from SI/Q connections.

Chain k runs from scan_in[k] to scan_out[k]. Buffers, inverters and
lockup latches are crossed, and an instance of a --block counts that
block's own chain k. Flops named with the --spares prefix must lie on no
chain. Exit status: 0 when every chain is whole and every other scan flop
lies on one, 1 for a broken chain or a spare on a chain, 2 when a
netlist is missing or cannot be read.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class NetlistError(Exception):
    """A netlist that cannot be read."""


class ChainError(Exception):
    """A chain that is broken or malformed."""


# ----------------------------------------------------------------------
# Cells crossed by a chain
# ----------------------------------------------------------------------
# Scan flops: the chain enters at SCD and leaves at Q (or Q_N, inverted).
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
SCAN_FLOP_OUTPUTS = {"Q": False, "Q_N": True}

# Cells that pass data through in shift: input pin, output pin, inversion
PASS_CELLS = [
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_dlygate\w+$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]

# Lockup latches: crossed, but hold no cycle of their own
LOCKUP_CELLS = [
    (re.compile(r"^sg13g2_dllrq_\d+$"), "D", "Q", False),
    (re.compile(r"^sg13g2_dllr_\d+$"), "D", "Q", False),
]

# ----------------------------------------------------------------------
# Structural Verilog reader
# ----------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

KEYWORDS_SKIPPED = {"supply0", "supply1", "tri", "reg", "wand", "wor"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.MULTILINE)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        return ["1'b" + bit for bit in format(int(text), "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend([digit.replace("?", "z")] * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return ["1'b" + bit for bit in bits[-width:]]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text)
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found {value!r}")
        return value

    def modules(self):
        result = {}
        while self.position < len(self.items):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                result[module.name] = module
            elif kind == "name" and value in ("primitive", "table"):
                raise NetlistError(f"{self.path}: {value} is not structural")
        return result

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: module {module.name} has parameters")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    raise NetlistError(f"{self.path}: ANSI port lists are not read")
                if kind in ("name", "escaped"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire") or value in KEYWORDS_SKIPPED:
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in {module.name}")

    def declaration(self, module):
        _, keyword = self.take()
        width = None
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.identifier()
            if width is not None:
                module.ranges[name] = width
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits_of(name)

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: instance of {cell} with parameters")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(path):
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path}: missing")
    modules = Parser(path.read_text(errors="replace"), path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------
def pin_bits(pins, pin, block_ports):
    """Bits connected to a bus pin of a block, keyed by the pin's own bit name."""
    bits = pins.get(pin, [])
    names = block_ports.get(pin, [pin])
    if len(bits) != len(names):
        raise NetlistError(f"pin {pin} connects {len(bits)} bits, the block has {len(names)}")
    return dict(zip(names, bits))


class Design:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.flops = []
        self.pin_net = {}

        aliases = {}
        for left, right in module.assigns:
            aliases.setdefault(right, []).append(left)
        self.aliases = aliases

        for cell, name, pins in module.instances:
            if cell in blocks:
                ports = blocks[cell]["ports"]
                for pin in pins:
                    for own, net in pin_bits(pins, pin, ports).items():
                        self.loads[net].append((cell, name, own))
                        self.pin_net[(name, own)] = net
                continue
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.loads[bits[0]].append((cell, name, pin))
                    self.pin_net[(name, pin)] = bits[0]
            if SCAN_FLOP.match(cell):
                self.flops.append(name)

        self.outputs = set()
        for port in module.ports:
            if module.direction.get(port) == "output":
                self.outputs.update(module.bits_of(port))

    def sinks(self, net, inverted):
        """Chain sinks reached from a net through buffers and inverters."""
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, None, inverted))
            for alias in self.aliases.get(net, []):
                pending.append((alias, inverted))
            for cell, name, pin in self.loads.get(net, []):
                if cell in self.blocks:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        found.append(("block", name, (cell, int(match.group(1))), inverted))
                    continue
                if SCAN_FLOP.match(cell):
                    if pin == "SCD":
                        found.append(("flop", name, cell, inverted))
                    continue
                for pattern, input_pin, output_pin, inverts in LOCKUP_CELLS:
                    if pattern.match(cell) and pin == input_pin:
                        found.append(("latch", name, output_pin, inverted ^ inverts))
                for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                    if pattern.match(cell) and pin == input_pin:
                        output = self.pin_net.get((name, output_pin))
                        if output is not None:
                            pending.append((output, inverted ^ inverts))
        return found

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if self.module.direction.get("scan_in") != "input":
            raise ChainError(f"{self.module.name} has no input scan_in")
        net = start
        inverted = False
        stages = []
        length = 0
        latches = 0
        visited = set()
        where = start
        while True:
            found = self.sinks(net, inverted)
            if not found:
                raise ChainError(f"chain {chain} breaks after {where}: no scan load")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found)
                raise ChainError(f"chain {chain} forks after {where}: {names}")
            kind, name, detail, inverted = found[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {name}")
                return {"length": length, "latches": latches, "inverted": inverted,
                        "stages": stages}
            if name in visited:
                raise ChainError(f"chain {chain} loops at {name}")
            visited.add(name)
            where = name
            if kind == "flop":
                length += 1
                stages.append(("flop", name, 1))
                net = None
                for output, inverts in SCAN_FLOP_OUTPUTS.items():
                    if (name, output) in self.pin_net:
                        if net is not None:
                            raise ChainError(f"chain {chain}: {name} drives both Q and Q_N")
                        net = self.pin_net[(name, output)]
                        inverted ^= inverts
                if net is None:
                    raise ChainError(f"chain {chain} breaks at {name}: output unconnected")
            elif kind == "latch":
                latches += 1
                stages.append(("latch", name, 0))
                net = self.pin_net.get((name, detail))
                if net is None:
                    raise ChainError(f"chain {chain} breaks at latch {name}: output unconnected")
            else:
                cell, index = detail
                block_chain = self.blocks[cell]["chains"].get(index)
                if block_chain is None:
                    raise ChainError(f"chain {chain} enters {name} at scan_in[{index}], which it does not trace")
                if index != chain:
                    raise ChainError(f"chain {chain} enters {name} at scan_in[{index}]")
                length += block_chain["length"]
                latches += block_chain["latches"]
                inverted ^= block_chain["inverted"]
                stages.append(("block", f"{name}/chain{index}", block_chain["length"]))
                net = self.pin_net.get((name, f"scan_out[{index}]"))
                if net is None:
                    raise ChainError(f"chain {chain} breaks at {name}: scan_out[{index}] unconnected")


def chain_count(module):
    widths = []
    for port in ("scan_in", "scan_out"):
        if port not in module.direction:
            raise NetlistError(f"{module.name} has no port {port}")
        widths.append(len(module.bits_of(port)))
    if widths[0] != widths[1]:
        raise NetlistError(f"{module.name} has {widths[0]} scan inputs and {widths[1]} scan outputs")
    return widths[0]


def trace_module(module, blocks, spares=None):
    chains = chain_count(module)
    design = Design(module, blocks)
    traced = {}
    errors = []
    for chain in range(chains):
        try:
            traced[chain] = design.trace(chain)
        except ChainError as error:
            errors.append(str(error))
    on_chain = set()
    for result in traced.values():
        for kind, name, _ in result["stages"]:
            if kind == "flop":
                if name in on_chain:
                    errors.append(f"{name} lies on two chains")
                on_chain.add(name)
    spare = [name for name in design.flops if spares and name.startswith(spares)]
    for name in spare:
        if name in on_chain:
            errors.append(f"spare flop {name} lies on a chain")
    if not errors:
        left = [name for name in design.flops if name not in on_chain and name not in spare]
        if left:
            errors.append(f"{len(left)} scan flops on no chain, first {left[0]}")
    return traced, errors, len(design.flops) - len(spare)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="name prefix of spare flops, which belong to no chain")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.txt", "lengths.f"):
        (out / stale).unlink(missing_ok=True)

    try:
        blocks = {}
        report = []
        for entry in args.block:
            name, _, path = entry.partition("=")
            modules = read_modules(path)
            if name not in modules:
                raise NetlistError(f"{path}: no module {name}")
            module = modules[name]
            traced, errors, flops = trace_module(module, {}, args.spares)
            if errors:
                for error in errors:
                    print(f"scan_flush_trace: {name}: {error}", file=sys.stderr)
                return 1
            ports = {port: module.bits_of(port) for port in module.ports}
            blocks[name] = {"chains": traced, "ports": ports}
            report.append(f"block {name} ({path}): {flops} scan flops")
            for chain, result in traced.items():
                report.append(f"  chain {chain}: {result['length']} flops, {result['latches']} latches")

        modules = read_modules(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"{args.netlist}: no module {args.top}")
        traced, errors, flops = trace_module(modules[args.top], blocks, args.spares)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"scan_flush_trace: {error}", file=sys.stderr)
        return 2

    if errors:
        for error in errors:
            print(f"scan_flush_trace: {args.top}: {error}", file=sys.stderr)
        return 1

    report.insert(0, f"design {args.top} ({args.netlist}): {flops} scan flops of its own")
    plusargs = []
    for chain, result in traced.items():
        total = result["length"]
        own = sum(count for kind, _, count in result["stages"] if kind == "flop")
        report.append(f"chain {chain:<2d} {total:6d} flops ({own} own), {result['latches']} latches, "
                      f"{'inverting' if result['inverted'] else 'non-inverting'}")
        plusargs.append(f"+chain_length_{chain}={total}")
        plusargs.append(f"+chain_invert_{chain}={int(result['inverted'])}")
    for chain, result in traced.items():
        report.append(f"# chain {chain}")
        report.extend(f"  {kind:<5s} {count:5d} {name}" for kind, name, count in result["stages"])

    (out / "chains.txt").write_text("\n".join(report) + "\n")
    (out / "lengths.f").write_text("\n".join(plusargs) + "\n")
    for line in report:
        if line.startswith("chain") or line.startswith("design") or line.startswith("block"):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
