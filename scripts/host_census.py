#!/usr/bin/env python3
"""Hold cells, buffers and inverters between the host inputs and their first logic."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census_db  # noqa: E402

REPEATERS = ("BUF", "INV", "HB")
KINDS = (("hold cells", "HB"), ("buffers", "BUF"), ("inverters", "INV"))
HOST_INPUT = re.compile(r"^host\d_(req_valid|req|wdata_valid|wdata)(\[\d+\])?$")


def group(port):
    return re.sub(r"^host\d", "hostN", re.sub(r"\[\d+\]$", "", port))


def repeaters_behind(design, net):
    """Repeaters in the fan-out tree of a net, up to the first cell that is not one."""
    found = Counter()
    ends = 0
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in design.loads.get(current, []):
            master = design.master(load)
            if load == "PIN" or not master.startswith(REPEATERS):
                ends += 1
                continue
            for kind, prefix in KINDS:
                if master.startswith(prefix):
                    found[kind] += 1
            for out_pin, way in design.directions.get(master, {}).items():
                if way == "OUTPUT":
                    out_net = design.net_of(load, out_pin)
                    if out_net is not None:
                        stack.append(out_net)
    return found, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEF of the port partition or of the top")
    parser.add_argument("--cache", default=os.path.join(os.environ.get("BUILD", "build"), "census", "cache"))
    args = parser.parse_args()

    status = 0
    for path in args.defs:
        if not os.path.exists(path):
            print(f"{path}: missing")
            status = 1
            continue
        design = census_db.load(path, args.cache)
        totals = {}
        for port, record in sorted(design.ports.items()):
            if record.get("direction") != "INPUT" or not HOST_INPUT.match(port):
                continue
            entry = totals.setdefault(group(port), Counter())
            entry["pins"] += 1
            if not design.loads.get(record["net"]):
                entry["unused"] += 1
                continue
            found, ends = repeaters_behind(design, record["net"])
            if ends == 0:
                print(f"{path}: {port} ends in a repeater without a load")
                status = 1
            entry.update(found)
        if not totals:
            print(f"{path}: no host input")
            status = 1
            continue
        print(path)
        print("  %-18s %6s %7s %11s %8s %10s" % ("group", "pins", "unused", "hold cells", "buffers", "inverters"))
        rows = sorted(totals.items()) + [("all", sum(totals.values(), Counter()))]
        for name, entry in rows:
            print("  %-18s %6d %7d %11d %8d %10d" % (name, entry["pins"], entry["unused"], entry["hold cells"],
                                                     entry["buffers"], entry["inverters"]))
    return status


if __name__ == "__main__":
    sys.exit(main())
