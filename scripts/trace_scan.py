#!/usr/bin/env python3
"""Trace every scan chain of the layout's netlists for its length and polarity."""

import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUFx\w+|HB\d\w*|CKBUFx\w*)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (left bit, right bit)
        self.loads = None
        self.alias = None


def tokens_of(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def bits_of(expression, widths):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        if token[0].isdigit():
            bits.append("const:" + token)
            index += 1
            continue
        name = token
        if index + 1 < len(expression) and expression[index + 1] == "[":
            close = expression.index("]", index)
            inner = expression[index + 2:close]
            if ":" in inner:
                msb, lsb = int(inner[0]), int(inner[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(f"{name}[{inner[0]}]")
            index = close + 1
            continue
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        else:
            bits.append(name)
        index += 1
    return bits


def statements_of(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse(path, modules):
    module = None
    for statement in statements_of(tokens_of(path)):
        if not statement:
            continue
        head = statement[0]
        if head == "endmodule":
            module = None
            continue
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        if head in ("input", "output", "inout", "wire"):
            msb = lsb = None
            names = statement[1:]
            if names and names[0] == "[":
                msb, lsb = int(names[1]), int(names[3])
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if head != "wire":
                    module.ports[name] = (head, msb, lsb)
            continue
        if head == "assign":
            equal = statement.index("=")
            left = bits_of(statement[1:equal], module.widths)
            right = bits_of(statement[equal + 1:], module.widths)
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign widths differ: {' '.join(statement)}")
            module.assigns.extend(zip(left, right))
            continue
        # instance, pins by name
        if len(statement) < 3 or statement[2] != "(":
            raise NetlistError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
        cell, name = statement[0], statement[1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                cursor = index + 2
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                pins[pin] = bits_of(statement[start:cursor], module.widths)
                index = cursor + 1
            else:
                index += 1
        module.instances.append((cell, name, pins))
    return modules


def build_loads(module, modules):
    """Map each net to the instance inputs that it drives, assigns resolved."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in module.assigns:
        parent[find(left)] = find(right)
    module.alias = find
    loads = defaultdict(list)
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            if cell in modules:
                port = modules[cell].ports.get(pin)
                if port is None or port[0] != "input":
                    continue
                msb, lsb = port[1], port[2]
                labels = [pin] if msb is None else [f"{pin}[{bit}]" for bit in
                                                     range(msb, lsb + (-1 if msb >= lsb else 1), -1 if msb >= lsb else 1)]
                if len(labels) != len(bits):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(labels)}")
                for label, bit in zip(labels, bits):
                    loads[find(bit)].append((cell, name, label))
            elif pin in ("SI", "A") and len(bits) == 1:
                loads[find(bits[0])].append((cell, name, pin))
    module.loads = loads
    msb, lsb = module.widths.get("scan_out", (-1, 0))
    module.outputs = {find(f"scan_out[{bit}]"): bit for bit in range(min(msb, lsb), max(msb, lsb) + 1)}
    module.drivers = {}
    for cell, name, pins in module.instances:
        for pin in ("Y", "QN"):
            if pin in pins:
                module.drivers[name] = find(pins[pin][0])


def follow(module, net, modules, cache, path_name):
    """Walk one chain from a net to a scan_out port of the module."""
    flops = 0
    inverters = 0
    members = []
    visited = set()
    while True:
        net = module.alias(net)
        if net in visited:
            raise NetlistError(f"{path_name}: loop at net {net}")
        visited.add(net)
        successors = []
        stack = [(net, 0)]
        while stack:
            current, inverted = stack.pop()
            if current in module.outputs:
                successors.append(("port", module.outputs[current], inverted, None))
            for cell, name, pin in module.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    successors.append(("flop", name, inverted, cell))
                elif cell in modules and pin.startswith("scan_in["):
                    successors.append(("partition", name, inverted, (cell, int(pin[8:-1]))))
                elif pin == "A" and BUFFER.match(cell):
                    stack.append((module.drivers[name], inverted))
                elif pin == "A" and INVERTER.match(cell):
                    stack.append((module.drivers[name], inverted ^ 1))
        if len(successors) != 1:
            what = "ends" if not successors else "forks to " + ", ".join(str(item[1]) for item in successors[:4])
            raise NetlistError(f"{path_name}: chain {what} after {flops} flops, at net {net}")
        kind, name, inverted, extra = successors[0]
        inverters += inverted
        if kind == "port":
            return flops, inverters, members, name
        if kind == "flop":
            flops += 1
            members.append(name)
            net = module.drivers[name]
            continue
        cell, chain = extra
        key = (cell, chain)
        if key not in cache:
            inner = modules[cell]
            length, inner_inverters, _, out_chain = follow(inner, f"scan_in[{chain}]", modules, cache,
                                                          f"{cell} chain {chain}")
            if out_chain != chain:
                raise NetlistError(f"{cell}: scan_in[{chain}] leaves at scan_out[{out_chain}]")
            cache[key] = (length, inner_inverters)
        length, inner_inverters = cache[key]
        flops += length
        inverters += inner_inverters
        members.append(f"{name}:{chain}")
        outputs = [pins["scan_out"] for c, n, pins in module.instances if n == name][0]
        width = len(outputs)
        net = outputs[width - 1 - chain]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains at the top")
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            parse(path, modules)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {args.netlists}")
        for module in modules.values():
            build_loads(module, modules)
        cache = {}
        rows = []
        for chain in range(args.chains):
            flops, inverters, members, out = follow(modules[args.top], f"scan_in[{chain}]", modules, cache,
                                                    f"chain {chain}")
            if out != chain:
                raise NetlistError(f"chain {chain} leaves at scan_out[{out}]")
            inverted = (flops + inverters) % 2
            top_flops = sum(1 for member in members if ":" not in member)
            parts = " ".join(member for member in members if ":" in member)
            rows.append((chain, flops, inverted, top_flops, inverters, parts))
    except NetlistError as error:
        print(f"FAIL trace: {error}")
        sys.exit(1)

    # every scan flop must sit on a chain
    total = {name: sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
             for name, module in modules.items()}
    traced = {name: sum(length for (cell, _), (length, _) in cache.items() if cell == name) for name in modules}
    traced[args.top] = sum(row[3] for row in rows)
    unchained = [f"{name}: {total[name] - traced[name]} of {total[name]}"
                 for name in modules if traced[name] != total[name]]

    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as file:
        file.write("chain\tflops\tinverted\ttop_flops\tinverters\tpartitions\n")
        for row in rows:
            file.write("\t".join(str(item) for item in row) + "\n")
        for (cell, chain), (length, inverters) in sorted(cache.items()):
            file.write(f"# {cell} chain {chain}: {length} flops, {inverters} inverters\n")
    with open(args.plusargs, "w") as file:
        for chain, flops, inverted, *_ in rows:
            file.write(f"+chain_length{chain}={flops} +chain_inverted{chain}={inverted}\n")
    for row in rows:
        print(f"chain {row[0]}: {row[1]} flops, {'inverted' if row[2] else 'true'} "
              f"({row[3]} at the top, {row[4]} inverters; {row[5]})")
    if unchained:
        print("FAIL trace: scan flops on no chain: " + ", ".join(unchained))
        sys.exit(1)
    print(f"trace: {len(rows)} chains, every scan flop on a chain")


if __name__ == "__main__":
    main()
