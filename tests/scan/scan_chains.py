#!/usr/bin/env python3
"""Walks the scan chains of a gate netlist and writes their lengths as plusargs.

usage: scan_chains.py TOP OUT.f NETLIST [NETLIST ...]
"""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)\s
  | (?P<number>\d+'[bdhBDH][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[(){}\[\]:;,.=])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"can't read '{skipped.strip()[:40]}'")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        yield ("name" if kind == "escaped" else kind), value
    if text[position:].strip():
        raise NetlistError(f"can't read '{text[position:].strip()[:40]}'")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else (None, None)

    def take(self, value=None):
        kind, token = self.peek()
        if token is None or (value is not None and token != value):
            raise NetlistError(f"expected '{value}' at '{token}'")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            self.take("module")
            module = self.module(self.take())
            found[module.name] = module
        return found

    def module(self, name):
        module = Module(name)
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.take())
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    signal = self.take()
                    if bits:
                        module.ranges[signal] = bits
                    if word != "wire":
                        module.directions[signal] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.aliases.append((left, right))
            else:
                instance = self.take()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[instance] = (word, pins)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        """A list of bit references, most significant first."""
        kind, token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            width, value = token.split("'")
            digits = bin(int(value[1:], {"b": 2, "d": 10, "h": 16}[value[0].lower()]))[2:]
            return [f"1'b{d}" for d in digits.zfill(int(width))[-int(width):]]
        name = self.take()
        if self.peek()[1] != "[":
            return [(name, None)]
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def bits_of(module, reference):
    """Whole-bus references become their bits."""
    if isinstance(reference, tuple):
        name = reference[0]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]
    return [reference]


def pin_bits(definition, pin):
    if definition is not None and pin in definition.ranges:
        high, low = definition.ranges[pin]
        step = -1 if high >= low else 1
        return [f"{pin}[{i}]" for i in range(high, low + step, step)]
    return [pin]


class Level:
    """One module with its connectivity, and the chains through it."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        for left, right in module.aliases:
            left_bits = [b for r in left for b in bits_of(module, r)]
            right_bits = [b for r in right for b in bits_of(module, r)]
            for a, b in zip(left_bits, right_bits):
                self.join(a, b)
        for name, (master, pins) in module.instances.items():
            definition = modules.get(master)
            for pin, expression in pins.items():
                nets = [b for r in expression for b in bits_of(module, r)]
                names = pin_bits(definition, pin)
                if len(names) != len(nets):
                    if definition is not None:
                        raise NetlistError(f"{name}.{pin}: {len(nets)} nets for {len(names)} bits")
                    continue
                for pin_name, net in zip(names, nets):
                    net = self.find(net)
                    self.pin_net[(name, pin_name)] = net
                    output = (definition.directions.get(pin_name.split("[")[0]) == "output"
                              if definition is not None else pin_name in OUTPUT_PINS)
                    if output:
                        self.driver[net] = (name, pin_name)
                    else:
                        self.loads[net].append((name, pin_name))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def master(self, instance):
        return self.module.instances[instance][0]

    def port_bits(self, direction, name):
        return [b for p in self.module.ports if p == name and self.module.directions.get(p) == direction
                for b in bits_of(self.module, (p, None))]

    def flops(self):
        return sorted(i for i, (master, pins) in self.module.instances.items() if "SCD" in pins)

    def next_element(self, net, inverted):
        """The chain element that the net feeds, through buffers and inverters."""
        found = []
        pending = [(self.find(net), inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_bits("output", "scan_out"):
                if self.find(port) == net:
                    found.append(("port", port, inverted))
            for instance, pin in self.loads[net]:
                master = self.master(instance)
                if pin == "SCD":
                    found.append(("flop", instance, inverted))
                elif pin == "D" and LATCH.match(master):
                    found.append(("latch", instance, inverted))
                elif master in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    out = self.pin_net.get((instance, "X" if BUFFER.match(master) else "Y"))
                    if out is not None:
                        pending.append((out, inverted ^ bool(INVERTER.match(master))))
        return found


def walk(level, chain_lengths):
    """Follows every chain from scan_in[k]; returns a record per chain."""
    records = []
    visited = defaultdict(int)
    starts = sorted(level.port_bits("input", "scan_in"), key=lambda b: int(b[b.index("[") + 1:-1]))
    for start in starts:
        record = {"start": start, "flops": 0, "latches": 0, "parts": [], "end": None, "faults": []}
        segment = 0
        net, inverted = start, False
        for _ in range(len(level.module.instances) + 2):
            found = level.next_element(net, inverted)
            if len(found) != 1:
                record["faults"].append(f"{'no' if not found else len(found)} elements after net {net}")
                break
            kind, element, inverted = found[0]
            if kind == "port":
                record["end"] = element
                break
            if kind == "flop":
                visited[element] += 1
                if visited[element] > 1:
                    record["faults"].append(f"{element} reached twice")
                    break
                record["flops"] += 1
                segment += 1
                net = level.pin_net.get((element, "Q"))
            elif kind == "latch":
                record["latches"] += 1
                net = level.pin_net.get((element, "Q"))
            else:
                instance, pin = element
                index = int(pin[pin.index("[") + 1:-1])
                if segment:
                    record["parts"].append(("segment", segment))
                segment = 0
                length = chain_lengths[level.master(instance)][index]
                record["parts"].append((f"{instance}.{index}", length))
                record["flops"] += length
                net = level.pin_net.get((instance, f"scan_out[{index}]"))
            if net is None:
                record["faults"].append(f"open output after {element}")
                break
        if segment:
            record["parts"].append(("segment", segment))
        if inverted:
            record["faults"].append("inverted")
        records.append(record)
    missing = [f for f in level.flops() if not visited[f]]
    return records, missing


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip())
        return 2
    top, out_path, paths = argv[0], argv[1], argv[2:]
    modules = {}
    try:
        for path in paths:
            with open(path) as handle:
                modules.update(Reader(handle.read()).modules())
        if top not in modules:
            raise NetlistError(f"no module {top} in {' '.join(paths)}")
    except (OSError, NetlistError, ValueError) as error:
        print(f"scan chains: {error}")
        return 1

    # Blocks first, so the top can count through them
    chain_lengths = {}
    lines = []
    good = True
    order = [name for name in modules if name != top and name in
             {m for m, _ in modules[top].instances.values()}] + [top]
    for name in order:
        level = Level(modules[name], modules)
        records, missing = walk(level, chain_lengths)
        chain_lengths[name] = [r["flops"] for r in records]
        flop_count = len(level.flops())
        print(f"{name}: {flop_count} scan flops, {len(records)} chains")
        print(f"  {'chain':<12} {'length':>7} {'latches':>8}  parts, end")
        for index, record in enumerate(records):
            parts = ", ".join(f"{p} {n}" for p, n in record["parts"])
            faults = "; ".join(record["faults"])
            expected_end = f"scan_out[{index}]"
            ok = not record["faults"] and record["end"] == expected_end
            good &= ok
            print(f"  {record['start']:<12} {record['flops']:>7} {record['latches']:>8}  {parts}, out at "
                  f"{record['end']}{'  ' + faults if faults else ''}{'' if ok else '  FAULT'}")
        if missing:
            good = False
            print(f"  FAULT {len(missing)} scan flops on no chain, first {missing[0]}")
        if not records:
            good = False
            print("  FAULT no scan_in port")
        if name == top:
            with open(out_path, "w") as out:
                out.write(f"+chains={len(records)}\n")
                for index, record in enumerate(records):
                    out.write(f"+chain_length_{index}={record['flops']}\n")
                    first = record["parts"][0] if record["parts"] else ("segment", 0)
                    segment = first[1] if first[0] == "segment" else 0
                    out.write(f"+segment_length_{index}={segment}\n")
                for block, lengths in chain_lengths.items():
                    if block != top:
                        for index, length in enumerate(lengths):
                            out.write(f"+block_chain_length_{index}={length}\n")
    print("scan chains: " + ("all traced" if good else "FAULT"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
