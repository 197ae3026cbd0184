#!/usr/bin/env python3
"""Functional ECO plan: the logic that a changed RTL adds to a routed partition.

Compares the synthesized netlist of the released RTL with that of the patched
RTL, endpoint by endpoint. An endpoint is a register's data pin, a clock
gate's enable, a macro's input or an output port; its cone is the logic back
to registers, ports and tie cells. Synthesis maps unchanged logic differently
from run to run, so cones are compared by function: each netlist is simulated
on the same random values of every register output and input port (4,096
patterns, with the cells' Liberty functions), and an endpoint whose values
differ is changed, as is every new register. Equal values are taken as equal
logic here; the equivalence check of sign-off proves the result. Their cones are taken from the patched netlist whole, and written as
a script of database edits for the layout, which maps cone inputs to the
routed database by register name and port name only.

Output: the edit script (Tcl), and a summary of the changed endpoints and the
cone sizes. Fails if a register disappears or if a cone reaches something that
can't be mapped.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG", "fakeregfile")
CLOCK_PINS = {"CLK", "wclk", "rclk"}

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_base(name):
    """Register name without synthesis's cell-kind suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def common_prefix(a, b):
    length = 0
    while length < min(len(a), len(b)) and a[length] == b[length]:
        length += 1
    return a[:length]


# pin directions from Liberty, and the cells that are blocks of their own
DIRECTIONS = {}
BLOCKS = set()


def is_output(master, pin):
    if master in DIRECTIONS and pin in DIRECTIONS[master]:
        return DIRECTIONS[master][pin] == "output"
    if master in BLOCKS:
        raise SystemExit(f"block {master} has no pin {pin} in its Liberty view")
    if master.startswith("fakeregfile"):
        return pin.startswith("rdata")
    return pin in OUTPUT_PINS


def is_sequential(master):
    return master.startswith(SEQUENTIAL_PREFIXES) or master in BLOCKS


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths, blocks=()):
    """Output pin functions of every cell in the Liberty files, as Python
    expressions, and every pin's direction. Cells of the files in blocks are
    blocks: boundaries like registers."""
    functions = {}
    cell = pin = None
    for path in list(paths) + list(blocks):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    if path in blocks:
                        BLOCKS.add(cell)
                    continue
                if re.match(r"\s*bus\s*\(", line):
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)", line)
                if match and cell and pin:
                    DIRECTIONS.setdefault(cell, {})[pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = to_python(match.group(1))
    return functions


def to_python(text):
    """A Liberty function as a Python expression over pin names, in bit vectors."""
    text = text.replace("&", "*").replace("|", "+")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*+^']|[01]", text)
    out = []
    for index, token in enumerate(tokens):
        if token == "'":
            raise SystemExit(f"postfix negation in {text!r} is not read")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token in "01":
            out.append("MASK" if token == "1" else "0")
        else:
            out.append(f"v[{token!r}]")
        # juxtaposition means AND
        if index + 1 < len(tokens) and token not in "(!*+^" and tokens[index + 1] not in ")*+^'":
            out.append("&")
    return " ".join(out)


class Netlist:
    def __init__(self, path):
        self.cells = {}        # name -> (master, {pin: net})
        self.ports = {}        # bit name -> direction
        self.driver = {}       # net -> (cell, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        cell = None
        with open(path) as handle:
            for line in handle:
                if cell is None:
                    match = PORT.match(line)
                    if match:
                        direction, high, low, name = match.groups()
                        if high is None:
                            self.ports[name] = direction
                        else:
                            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                                self.ports[f"{name}[{bit}]"] = direction
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                        cell = (clean(match.group(2)), match.group(1), {})
                    continue
                if line.strip() == ");":
                    self.cells[cell[0]] = (cell[1], cell[2])
                    cell = None
                    continue
                match = PIN.match(line)
                if not match:
                    raise SystemExit(f"{path}: can't read line: {line.rstrip()}")
                text = match.group(2).strip()
                if text.startswith("{"):
                    parts = [clean(part) for part in text.strip("{}").split(",")]
                    for bit, net in enumerate(reversed(parts)):
                        cell[2][f"{match.group(1)}[{bit}]"] = net
                    continue
                net = clean(text)
                if net:
                    cell[2][match.group(1)] = net
        if cell is not None:
            raise SystemExit(f"{path}: incomplete cell {cell[0]}")
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    if net in self.driver and self.driver[net][0] != "PORT":
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register_base(n): n for n, (m, _) in self.cells.items() if is_sequential(m)}
        self.memo = {}
        self.values = {}

    def value(self, net, functions, leaf_value):
        """The net's values over the random patterns."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if source is None:
                raise SystemExit(f"undriven net {current}")
            if source[0] == "PORT":
                self.values[current] = leaf_value(f"port:{source[1]}")
                stack.pop()
                continue
            cell, pin = source
            master, pins = self.cells[cell]
            if is_sequential(master):
                self.values[current] = leaf_value(f"reg:{register_base(cell)}.{pin}")
                stack.pop()
                continue
            if master.startswith("TIEHI"):
                self.values[current] = MASK
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            missing = [n for p, n in pins.items() if not is_output(master, p) and n not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(self.cells) + 100:
                    raise SystemExit(f"combinational loop through {cell}")
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"no Liberty function for {master}/{pin}")
            v = {p: self.values[n] for p, n in pins.items() if not is_output(master, p)}
            self.values[current] = eval(function, {"MASK": MASK}, {"v": v}) & MASK
            stack.pop()
        return self.values[net]

    def signature(self, net):
        """Canonical expression of the logic that drives a net."""
        if net in self.memo:
            return self.memo[net]
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"undriven net {net}")
        if source[0] == "PORT":
            result = f"port:{source[1]}"
        else:
            cell, pin = source
            master, pins = self.cells[cell]
            if is_sequential(master):
                result = f"reg:{register_base(cell)}.{pin}"
            elif master.startswith("TIE"):
                result = master.split("_")[0]
            else:
                self.memo[net] = "..."  # a loop shows up as such
                inputs = ",".join(f"{p}={self.signature(n)}" for p, n in sorted(pins.items())
                                  if not is_output(master, p))
                result = f"{master}.{pin}({inputs})"
        self.memo[net] = result
        return result

    def endpoints(self):
        """Every endpoint: (kind, name, pin) -> net."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if not is_sequential(master):
                continue
            for pin, net in pins.items():
                if is_output(master, pin) or pin in CLOCK_PINS:
                    continue
                result[("cell", register_base(name), pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                result[("port", name, "")] = name
        return result

    def cone(self, net, cells):
        """The combinational cells behind a net, into a set."""
        source = self.driver.get(net)
        if source is None or source[0] == "PORT":
            return
        cell, _ = source
        master, pins = self.cells[cell]
        if is_sequential(master) or cell in cells:
            return
        cells.add(cell)
        for pin, input_net in pins.items():
            if not is_output(master, pin):
                self.cone(input_net, cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--prefix", default="eco_", help="name prefix of the new cells and nets")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--summary", required=True, help="summary to write")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--blocks", nargs="*", default=[], help="Liberty views of blocks that the netlist instantiates")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    functions = liberty_functions(args.liberty, args.blocks)
    old = Netlist(args.old)
    new = Netlist(args.new)
    lost = sorted(set(old.registers) - set(new.registers))
    if lost:
        raise SystemExit(f"registers removed by the patch, which this plan does not handle: {lost[:10]}")
    added = sorted(set(new.registers) - set(old.registers))

    leaves = {}
    generator = random.Random(1)

    def leaf_value(name):
        if name not in leaves:
            leaves[name] = generator.getrandbits(PATTERNS)
        return leaves[name]

    old_ends = old.endpoints()
    new_ends = new.endpoints()
    changed = []
    for key, net in sorted(new_ends.items()):
        if key[0] == "cell" and key[1] in added:
            changed.append(key)
            continue
        if key not in old_ends:
            raise SystemExit(f"endpoint {key} has no counterpart in the released netlist")
        if new.value(net, functions, leaf_value) != old.value(old_ends[key], functions, leaf_value):
            changed.append(key)
    for key in added:
        if is_sequential(new.cells[new.registers[key]][0]) and not new.cells[new.registers[key]][0].startswith(("DFF", "SDF")):
            raise SystemExit(f"new sequential cell {key} is not a flip-flop")

    # cones of the changed endpoints, copied whole from the patched netlist
    cone_cells = set()
    per_endpoint = {}
    for key in changed:
        cells = set()
        new.cone(new_ends[key], cells)
        per_endpoint[key] = len(cells)
        cone_cells |= cells

    # nets: internal ones are new, the rest map to the database by name
    internal = set()
    for cell in cone_cells:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if is_output(master, pin):
                internal.add(net)
    leaves = set()
    for cell in cone_cells:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if not is_output(master, pin) and net not in internal:
                leaves.add(net)
    for key in changed:
        if new_ends[key] not in internal:
            leaves.add(new_ends[key])
    leaf_map = {}
    for net in sorted(leaves):
        source = new.driver[net]
        if source[0] == "PORT":
            leaf_map[net] = ("port", source[1])
            continue
        cell, pin = source
        master = new.cells[cell][0]
        if master.startswith("TIE"):
            leaf_map[net] = ("tie", master)
        elif is_sequential(master):
            leaf_map[net] = ("register", register_base(cell), pin)
        else:
            raise SystemExit(f"cone input {net} is driven by {cell}, outside the cone")
    if any(kind[0] == "tie" for kind in leaf_map.values()):
        raise SystemExit("a cone reaches a tie cell, which this plan does not map")

    net_name = {}
    for index, net in enumerate(sorted(internal)):
        net_name[net] = f"{args.prefix}n{index}"
    cell_name = {cell: f"{args.prefix}g{index}" for index, cell in enumerate(sorted(cone_cells))}

    def tcl_net(net):
        if net in net_name:
            return f"[eco_new_net {net_name[net]}]"
        kind = leaf_map[net]
        if kind[0] == "port":
            return f"[eco_port_net {{{kind[1]}}}]"
        return f"[eco_register_net {{{kind[1]}}} {kind[2]}]"

    lines = [
        "# Generated by scripts/eco_plan.py from the synthesized netlists of the",
        "# released and the patched RTL. Sourced by the functional ECO stage, which",
        "# defines the eco_* procedures.",
        "",
    ]
    existing = [key[1] for key in changed if key[0] == "cell" and key[1] not in added]
    for key in added:
        master = new.cells[new.registers[key]][0]
        # the changed register with the longest common name prefix lends its clock,
        # scan enable and chain
        neighbour = max(existing, key=lambda name: len(common_prefix(name, key)), default=None)
        if neighbour is None:
            raise SystemExit(f"new register {key} has no changed register beside it")
        lines.append(f"eco_new_register {{{new.registers[key]}}} {master} {{{neighbour}}}")
    for cell in sorted(cone_cells):
        master = new.cells[cell][0]
        lines.append(f"eco_new_cell {cell_name[cell]} {master}")
    for cell in sorted(cone_cells):
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect {cell_name[cell]} {pin} {tcl_net(net)}")
    for key in changed:
        kind, name, pin = key
        if kind == "port":
            if new_ends[key] not in net_name:
                raise SystemExit(f"output port {name} changes to a net that no new cell drives")
            lines.append(f"eco_output_port {{{name}}} {tcl_net(new_ends[key])}")
            continue
        lines.append(f"eco_endpoint {{{name}}} {pin} {tcl_net(new_ends[key])}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.summary, "w") as handle:
        handle.write(f"registers added\t{len(added)}\t{' '.join(added)}\n")
        handle.write(f"endpoints changed\t{len(changed)}\n")
        for key in changed:
            handle.write(f"endpoint\t{key[1]}/{key[2]}\tcone {per_endpoint[key]}\n")
        handle.write(f"cone cells\t{len(cone_cells)}\n")
        released = set()
        for key in changed:
            if key in old_ends:
                old.cone(old_ends[key], released)
        handle.write(f"released cone cells\t{len(released)}\n")
        handle.write(f"cone nets\t{len(internal)}\n")
        # The ECO's targets, from the plan alone: the new cells; the released
        # cone at most; every cone net and cone input, each endpoint's old and
        # new net, each new register's clock, scan enable and scan net, the
        # output net of each released cell, which goes with it, and one kept
        # net in five new cells that the router may have to reroute.
        new_cells = len(cone_cells) + len(added)
        nets = (len(internal) + len(leaf_map) + 2 * len(changed) + 3 * len(added) + len(released)
                + -(-len(cone_cells) // 5))
        handle.write(f"goal cells_added\t{new_cells}\n")
        handle.write(f"goal cells_removed\t{len(released)}\n")
        handle.write(f"goal cells_moved\t0\n")
        handle.write(f"goal nets_rerouted\t{nets}\n")
        handle.write(f"cone inputs\t{len(leaf_map)}\n")
        masters = defaultdict(int)
        for cell in cone_cells:
            masters[new.cells[cell][0]] += 1
        for master, count in sorted(masters.items()):
            handle.write(f"cell\t{master}\t{count}\n")
    with open(args.summary) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
