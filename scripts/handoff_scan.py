#!/usr/bin/env python3
"""List every scan chain of the routed netlists: its ports, clock, length and polarity."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_scan  # noqa: E402

CLOCK_INPUT = ("A", "CLK")
CLOCK_OUTPUT = ("Y", "GCLK")


def output_drivers(module, modules):
    """Net to the instance that drives it through a buffer, inverter or clock gate output."""
    drivers = {}
    for cell, name, pins in module.instances:
        if cell in modules:
            continue
        for pin in CLOCK_OUTPUT:
            if pin in pins and len(pins[pin]) == 1:
                drivers[module.alias(pins[pin][0])] = (cell, name, pins)
    return drivers


def clock_port(module, net, drivers, what):
    """Input port of the module whose clock reaches the net."""
    seen = set()
    while True:
        net = module.alias(net)
        port = net.split("[")[0]
        if port in module.ports and module.ports[port][0] == "input":
            return net
        if net in seen or net not in drivers[module.name]:
            raise trace_scan.NetlistError(f"{what}: clock net {net} of {module.name} has no driver that leads to a port")
        seen.add(net)
        cell, name, pins = drivers[module.name][net]
        inputs = [pin for pin in CLOCK_INPUT if pin in pins]
        if not inputs:
            raise trace_scan.NetlistError(f"{what}: clock net {net} is driven by {name} ({cell}), which has no clock input")
        net = pins[inputs[0]][0]


def instance_pins(module, name):
    if not hasattr(module, "by_name"):
        module.by_name = {instance: (cell, pins) for cell, instance, pins in module.instances}
    if name not in module.by_name:
        raise trace_scan.NetlistError(f"{module.name}: no instance {name}")
    return module.by_name[name]


def flop_clock(module, name, drivers):
    cell, pins = instance_pins(module, name)
    if "CLK" not in pins:
        raise trace_scan.NetlistError(f"{module.name}: {name} ({cell}) has no CLK pin")
    return clock_port(module, pins["CLK"][0], drivers, f"{module.name}/{name}")


def first_flop(module, chain, modules, cache):
    _, _, members, _ = trace_scan.follow(module, f"scan_in[{chain}]", modules, cache, f"{module.name} chain {chain}")
    flops = [member for member in members if ":" not in member]
    if not flops:
        raise trace_scan.NetlistError(f"{module.name} chain {chain} holds no flop of its own")
    return flops[0], flops[-1]


def sdc_clocks(path):
    """Clock of each scan port, from the set_input_delay and set_output_delay lines."""
    clocks = {}
    pattern = re.compile(r"set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(scan_(?:in|out)\[\d+\])\}\]")
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                clocks.setdefault(match.group(2), set()).add(match.group(1))
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True, help="shift-mode constraints of the top, for the clock of each scan port")
    parser.add_argument("--table", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    rows = []
    failed = []
    try:
        modules = {}
        for path in args.netlists:
            trace_scan.parse(path, modules)
        if args.top not in modules:
            raise trace_scan.NetlistError(f"no module {args.top} in the netlists")
        for module in modules.values():
            trace_scan.build_loads(module, modules)
        drivers = {name: output_drivers(module, modules) for name, module in modules.items()}
        top = modules[args.top]
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise trace_scan.NetlistError(f"{args.top} has no scan_in or scan_out port")
        _, msb, lsb = top.ports["scan_in"]
        chains = abs(msb - lsb) + 1
        _, msb, lsb = top.ports["scan_out"]
        if abs(msb - lsb) + 1 != chains:
            raise trace_scan.NetlistError(f"{args.top}: {chains} scan inputs and {abs(msb - lsb) + 1} scan outputs")
        constrained = sdc_clocks(args.sdc)

        cache = {}
        for chain in range(chains):
            flops, inverters, members, out = trace_scan.follow(top, f"scan_in[{chain}]", modules, cache, f"chain {chain}")
            if out != chain:
                raise trace_scan.NetlistError(f"chain {chain} leaves at scan_out[{out}]")

            # clock of every flop at the top and of both ends of every partition segment
            clocks = set()
            for member in members:
                if ":" not in member:
                    clocks.add(flop_clock(top, member, drivers))
                    continue
                instance, segment = member.split(":")
                cell, pins = instance_pins(top, instance)
                inner = modules[cell]
                for flop in first_flop(inner, int(segment), modules, {}):
                    port = flop_clock(inner, flop, drivers)
                    if port not in pins or len(pins[port]) != 1:
                        raise trace_scan.NetlistError(f"{instance}.{port} is not connected at {args.top}")
                    clocks.add(clock_port(top, pins[port][0], drivers, f"{instance}.{port}"))
            clock = " ".join(sorted(clocks))
            if len(clocks) != 1:
                failed.append(f"FAIL chain {chain} clock: flops of {clock}")
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                given = constrained.get(port, set())
                if given != clocks:
                    failed.append(f"FAIL chain {chain} constraints: {port} is timed on "
                                  f"{' '.join(sorted(given)) or 'no clock'}, its flops on {clock}")
            inverted = (flops + inverters) % 2
            segments = " ".join(member for member in members if ":" in member)
            rows.append({"chain": chain, "scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]",
                         "clock": clock, "flops": flops, "polarity": "inverted" if inverted else "true",
                         "top_flops": sum(1 for member in members if ":" not in member),
                         "inverters": inverters, "segments": segments})
    except (OSError, trace_scan.NetlistError) as error:
        failed.append(f"FAIL trace: {error}")

    with open(args.table, "w", newline="") as handle:
        handle.write(f"# scan chains of {args.top}, written by scripts/handoff_scan.py from the routed netlists; "
                     "polarity is scan_out against scan_in\n")
        writer = csv.DictWriter(handle, ["chain", "scan_in", "scan_out", "clock", "flops", "polarity",
                                         "top_flops", "inverters", "segments"])
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"chain {row['chain']}: {row['scan_in']} to {row['scan_out']} on {row['clock']}, {row['flops']} flops, "
              f"{row['polarity']} ({row['segments'] or 'top only'})")
    for line in failed:
        print(line)
    print(f"scan chains: {len(rows)} traced, {len(failed)} faults")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
