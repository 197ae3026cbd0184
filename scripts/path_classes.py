#!/usr/bin/env python3
"""Sort the worst setup paths of a level (scripts/path_classes.tcl) into the
path classes of the specification's timing plan, and print the worst path of
each class. A path that no class takes, or a line that can't be read, fails."""
import argparse
import re
import sys

# level, class, start pattern, end pattern, first match wins
CLASSES = [
    ("*", "scan ports", r"^scan_in", r""),
    ("*", "scan ports", r"", r"^scan_out"),
    ("dmc_channel", "reset fan-out", r"^(core_rst|cold_rst|ring_rst)$", r""),
    ("dmc_channel", "ring hold gating", r"^ring_hold$", r""),
    ("dmc_channel", "link inputs", r"^xb_", r""),
    ("dmc_channel", "link outputs", r"", r"^xb_"),
    ("dmc_channel", "PHY inputs", r"^phy_", r""),
    ("dmc_channel", "PHY outputs", r"", r"^phy_"),
    ("dmc_channel", "ring side", r"^(ring_in|node_id)|^u_ring_node\.", r""),
    ("dmc_channel", "ring side", r"", r"^ring_out"),
    ("dmc_channel", "register files", r"u_macro", r""),
    ("dmc_channel", "register files", r"", r"u_macro"),
    ("dmc_channel", "scheduler pick", r"", r"^u_pick\."),
    ("dmc_channel", "queue, age and timers", r"", r"^u_(queue|timers)\."),
    ("dmc_channel", "command and sequencer", r"", r"^u_(command|sequencer)\."),
    ("dmc_channel", "buffers and registers", r"", r"^(u_read_buffer|u_write_buffer|u_regs|u_ring_node)\.|^[a-z_]+_q"),
    ("dmc_port", "reset fan-out", r"^(core_rst|ring_rst)$", r""),
    ("dmc_port", "ring hold gating", r"^ring_hold$", r""),
    ("dmc_port", "host inputs", r"^host", r""),
    ("dmc_port", "host outputs", r"", r"^host"),
    ("dmc_port", "link inputs", r"^xb", r""),
    ("dmc_port", "link outputs", r"", r"^xb"),
    ("dmc_port", "ring side", r"^ring_|^u_config\.u_node\.", r""),
    ("dmc_port", "ring side", r"", r"^ring_"),
    ("dmc_port", "arbitration and crossbar", r"", r"^g_(egress|host_response)\["),
    ("dmc_port", "host ingress", r"", r"^g_ingress\["),
    ("dmc_port", "response buffers", r"", r"^g_response\["),
    ("dmc_port", "configuration", r"", r"^u_config\."),
    ("dmc_top", "reset fan-out", r"^(core_rst_n|ring_rst_n)$|^u_reset\.", r""),
    ("dmc_top", "host inputs", r"^host", r""),
    ("dmc_top", "host outputs", r"", r"^host"),
    ("dmc_top", "PHY inputs", r"^ch\d_phy_", r""),
    ("dmc_top", "PHY outputs", r"", r"^ch\d_phy_"),
    ("dmc_top", "ring side", r"^(ring_|u_ring\.)", r""),
    ("dmc_top", "ring side", r"", r"^(ring_|u_ring\.)"),
    ("dmc_top", "link stations", r"^g_link\[", r""),
    ("dmc_top", "link stations", r"", r"^g_link\["),
    ("dmc_top", "partition to partition", r"^u_(port|ch\d)/", r"^u_(port|ch\d)/"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("paths")
    args = parser.parse_args()
    classes = [(name, re.compile(start), re.compile(end)) for level, name, start, end in CLASSES
               if level in ("*", args.level)]
    worst = {}
    counts = {}
    faults = 0
    with open(args.paths) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[0])
                start, end = fields[1], fields[2]
            except (IndexError, ValueError):
                print(f"{args.paths}:{number}: unreadable line: {line.strip()}")
                faults += 1
                continue
            for name, start_re, end_re in classes:
                if start_re.search(start) and end_re.search(end):
                    break
            else:
                print(f"{args.paths}:{number}: no class for {start} -> {end}")
                faults += 1
                continue
            counts[name] = counts.get(name, 0) + 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
    if not worst:
        print(f"{args.paths}: no paths")
        faults += 1
    for name, (slack, start, end) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{args.level}\t{name}\t{slack:.1f}\t{counts[name]}\t{start}\t{end}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
