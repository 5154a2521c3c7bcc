#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<literal>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{}.,;:=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: direction
        self.ranges = {}       # name: (msb, lsb) of a bus
        self.instances = []    # (master, name, {pin: [bit nets]})
        self.aliases = []      # (net, net) of each assigned bit


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            want = value if value is not None else kind
            raise NetlistError(f"{self.path}:{token[2]}: expected {want}, found {token[1]!r}")
        self.index += 1
        return token

    def range_(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take(kind="literal")[1])
        self.take(":")
        lsb = int(self.take(kind="literal")[1])
        self.take("]")
        return (msb, lsb)

    def reference(self, module):
        """A net expression as a list of bit nets, most significant first."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.reference(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "literal":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token[1])
            if not match:
                raise NetlistError(f"{self.path}:{token[2]}: bare number {token[1]} as a net")
            width = int(match.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["const_x"] * width
            value = int(digits, base)
            return [f"const_{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = self.take(kind="name")[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take(kind="literal")[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take(kind="literal")[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        declared = module.ranges.get(name)
        if declared:
            msb, lsb = declared
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take(kind="name")[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                return module
            if token[0] == "end":
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if token[1] in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range_()
                while True:
                    name = self.take(kind="name")[1]
                    if span:
                        module.ranges[name] = span
                    if token[1] != "wire":
                        module.ports[name] = token[1]
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif token[1] == "assign":
                self.take()
                left = self.reference(module)
                self.take("=")
                right = self.reference(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}:{token[2]}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            elif token[0] == "name":
                master = self.take()[1]
                name = self.take(kind="name")[1]
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take(kind="name")[1]
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.reference(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))
            else:
                raise NetlistError(f"{self.path}:{token[2]}: unexpected {token[1]!r}")


def read_netlist(path):
    text = Path(path).read_text()
    parser = Parser(tokenize(text, path), path)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Design:
    """Connectivity of one module, with assigned nets merged."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.instances = {}
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            for pin, bits in pins.items():
                width = len(bits)
                for position, net in enumerate(bits):
                    pin_bit = pin if width == 1 and master not in blocks else f"{pin}[{width - 1 - position}]"
                    self.loads.setdefault(self.find(net), []).append((name, master, pin_bit))
        self.out_ports = {}
        for name, direction in module.ports.items():
            if direction != "output":
                continue
            span = module.ranges.get(name)
            bits = [name] if not span else [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
            for bit in bits:
                self.out_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b

    def pin_net(self, instance, pin_bit):
        master, pins = self.instances[instance]
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_bit)
        if pin_bit in pins and pins[pin_bit]:
            return self.find(pins[pin_bit][0])
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            position = len(bits) - 1 - int(match.group(2))
            if 0 <= position < len(bits):
                return self.find(bits[position])
        return None

    def endpoints(self, net):
        """Chain endpoints that a net reaches through repeaters and inverters."""
        found = []
        queue = [(self.find(net), 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for port in self.out_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, master, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inversions))
                elif (REPEATER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        queue.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, chain):
        """Flops, inversions and members of one chain, or an error text."""
        net = self.find(f"scan_in[{chain}]")
        flops = 0
        inversions = 0
        members = []
        visited = set()
        while True:
            ends = self.endpoints(net)
            if not ends:
                return None, f"chain {chain} open after {flops} flops"
            if len(ends) > 1:
                return None, f"chain {chain} forks after {flops} flops to {len(ends)} endpoints"
            kind, what, through = ends[0]
            inversions += through
            if kind == "port":
                if what != f"scan_out[{chain}]":
                    return None, f"chain {chain} ends on {what}"
                return (flops, inversions, members), None
            if kind == "flop":
                if what in visited:
                    return None, f"chain {chain} loops at {what}"
                visited.add(what)
                members.append(what)
                flops += 1
                inversions += 1
                net = self.pin_net(what, "QN")
                if net is None:
                    return None, f"chain {chain} stops at {what}, whose QN is open"
                continue
            instance, pin = what
            master = self.instances[instance][0]
            inner = int(re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1))
            table = self.blocks[master]
            if inner not in table:
                return None, f"chain {chain} enters {instance} on {pin}, which has no chain"
            length, block_inversions, _ = table[inner]
            flops += length
            inversions += block_inversions
            members.append(f"{instance}:{inner}")
            net = self.pin_net(instance, f"scan_out[{inner}]")
            if net is None:
                return None, f"chain {chain} stops at {instance}, whose scan_out[{inner}] is open"


def chain_table(path, top, blocks):
    modules = read_netlist(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    design = Design(modules[top], blocks)
    count = 0
    for name, direction in design.module.ports.items():
        if name == "scan_in" and direction == "input":
            span = design.module.ranges.get(name)
            count = abs(span[0] - span[1]) + 1 if span else 1
    if count == 0:
        raise NetlistError(f"{path}: {top} has no scan_in port")

    table = {}
    errors = []
    for chain in range(count):
        result, error = design.trace(chain)
        if error:
            errors.append(error)
        else:
            table[chain] = result

    chained = set()
    for flops, inversions, members in table.values():
        chained.update(members)
    scan_flops = [name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master)]
    plain = [name for name, (master, _) in design.instances.items() if PLAIN_FLOP.match(master)]
    outside = [name for name in scan_flops if name not in chained]
    if outside:
        errors.append(f"{len(outside)} scan flops outside the chains, first {outside[0]}")
    return table, errors, len(scan_flops), len(plain)


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, from scan_in[i] to scan_out[i]")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hard block whose chains pass through")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    parser.add_argument("--members", help="flops of each chain, one a line")
    args = parser.parse_args()

    blocks = {}
    try:
        for entry in args.block:
            name, _, path = entry.partition("=")
            table, errors, scan_flops, _ = chain_table(path, name, {})
            for error in errors:
                print(f"scan_chains: {name}: {error}", file=sys.stderr)
            if errors:
                return 1
            blocks[name] = table
            print(f"scan_chains: {name}: {len(table)} chains, {scan_flops} scan flops")
        table, errors, scan_flops, plain = chain_table(args.netlist, args.top, blocks)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    for chain, (flops, inversions, members) in sorted(table.items()):
        print(f"scan_chains: {args.top} chain {chain}: {flops} flops, {inversions} inversions")
    for error in errors:
        print(f"scan_chains: {args.top}: {error}", file=sys.stderr)
    if errors:
        return 1

    with open(args.out, "w") as handle:
        for chain, (flops, inversions, _) in sorted(table.items()):
            handle.write(f"{chain} {flops} {inversions}\n")
    if args.members:
        with open(args.members, "w") as handle:
            handle.write("# chain\tposition\tflop\n")
            for chain, (_, _, members) in sorted(table.items()):
                for position, member in enumerate(members):
                    handle.write(f"{chain}\t{position}\t{member}\n")
    print(f"scan_chains: {args.top}: {len(table)} chains, {scan_flops} scan flops, "
          f"{plain} plain flops outside the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
