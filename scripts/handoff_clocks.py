#!/usr/bin/env python3
"""Insertion delay of each clock pin, from the clock tree tables of the timing models."""

import argparse
import csv
import os
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TREE = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;")
VALUES = re.compile(r'values\s*\(\s*"([^)]*)"\s*\)', re.S)


def clock_trees(path):
    """{clock pin: {'min': [ps], 'max': [ps]}} of one Liberty file."""
    with open(path) as handle:
        lines = handle.readlines()
    found = {}
    pin = None
    is_clock = False
    depth = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = PIN.match(line)
        if match and pin is None:
            pin, is_clock, depth = match.group(1), False, 0
        if pin is not None:
            if re.search(r"\bclock\s*:\s*true\s*;", line):
                is_clock = True
            tree = TREE.search(line)
            if tree and is_clock:
                block = []
                level = 0
                while index < len(lines):
                    block.append(lines[index])
                    level += lines[index].count("{") - lines[index].count("}")
                    if level < 0:
                        break
                    index += 1
                text = "".join(block)
                numbers = [float(value) for group in VALUES.findall(text)
                           for value in re.split(r'[",\s\\]+', group) if value]
                found.setdefault(pin, {"min": [], "max": []})[tree.group(1)] += numbers
                depth += text.count("{") - text.count("}")
                index += 1
                continue
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                pin = None
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("models", nargs="+", help="LEVEL_CORNER.lib files")
    args = parser.parse_args()

    rows = []
    faults = []
    for path in args.models:
        name = os.path.basename(path)
        match = re.fullmatch(r"(\w+?)_(slow|typical|fast)\.lib", name)
        if not match:
            faults.append(f"FAIL {path}: not named LEVEL_CORNER.lib")
            continue
        try:
            trees = clock_trees(path)
        except OSError as error:
            faults.append(f"FAIL {path}: {error}")
            continue
        if not trees:
            faults.append(f"FAIL {path}: no clock pin with clock tree tables")
        for clock, tables in sorted(trees.items()):
            if not tables["min"] or not tables["max"]:
                faults.append(f"FAIL {path}: {clock} lacks its min or max clock tree table")
                continue
            rows.append({"level": match.group(1), "corner": match.group(2), "clock": clock,
                         "early_ps": f"{min(tables['min']):.1f}", "late_ps": f"{max(tables['max']):.1f}"})

    with open(args.table, "w", newline="") as handle:
        handle.write("# insertion delay of each clock pin over the models' input slews, rise and fall, "
                     "written by scripts/handoff_clocks.py from the timing models\n")
        writer = csv.DictWriter(handle, ["level", "corner", "clock", "early_ps", "late_ps"])
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['level']} {row['corner']} {row['clock']}: {row['early_ps']} to {row['late_ps']} ps")
    for line in faults:
        print(line)
    print(f"clocks: {len(rows)} clock pins, {len(faults)} faults")
    sys.exit(1 if faults or not rows else 0)


if __name__ == "__main__":
    main()
