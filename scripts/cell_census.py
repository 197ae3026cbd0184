#!/usr/bin/env python3
"""Count the placed cells of every routed level and of the strip by class of master."""

import argparse
import os
import sys

from check_targets import ERRORS, LEF_DIR, PARTITIONS, kind, read_def, read_library

LEVELS = ("dmc_channel", "dmc_port", "dmc_top")
CLASSES = (
    ("flops", ("SDF", "DFF", "DHL", "DLL")),
    ("logic", ()),
    ("clock gates", ("ICG",)),
    ("buffers", ("BUF",)),
    ("inverters", ("INV",)),
    ("hold", ("HB",)),
    ("ties", ("TIEHI", "TIELO")),
)


def cell_class(master):
    for name, prefixes in CLASSES:
        if master.startswith(prefixes):
            return name
    return "logic"


def census(path, masters):
    """Counts by class, and the partition instances by master."""
    layout = read_def(path)
    counts = {name: 0 for name, _ in CLASSES}
    counts.update(macros=0, partitions=0)
    instances = {level: 0 for level in PARTITIONS}
    problems = set()
    for component in layout["components"]:
        master = component["master"]
        try:
            what = kind(master, masters)
        except ValueError as error:
            problems.add(str(error))
            continue
        if what == "cell":
            counts[cell_class(master)] += 1
        elif what == "macro":
            counts["macros"] += 1
        elif what == "partition":
            counts["partitions"] += 1
            instances[master] += 1
    if problems:
        raise ValueError(f"{path}: " + "; ".join(sorted(problems)))
    counts["all"] = sum(counts[name] for name, _ in CLASSES)
    return counts, instances


def fail(faults, tsv):
    print("\n".join(faults))
    print(f"cell census: FAIL ({len(faults)} {'fault' if len(faults) == 1 else 'faults'})")
    if tsv and os.path.exists(tsv):
        os.remove(tsv)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr-dir", default="build/pnr")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--tsv", help="table to write, removed when the census fails")
    args = parser.parse_args()

    try:
        masters, _ = read_library(args.lef_dir)
    except ERRORS as error:
        return fail([f"FAIL libraries: {error}"], args.tsv)

    # a level that can't be read or classified fails the census, so no count stands in for it
    counts, faults = {}, []
    for level in LEVELS:
        path = os.path.join(args.pnr_dir, level, "final.def")
        try:
            if not os.path.exists(path):
                raise ValueError(f"{path}: no routed DEF")
            counts[level], instances = census(path, masters)
        except ERRORS as error:
            faults.append(f"FAIL {level}: {error}")
            continue
        if level == "dmc_top":
            copies = instances
            faults += [f"FAIL strip: no instance of {partition} in {path}"
                       for partition, count in copies.items() if count == 0]
    if faults:
        return fail(faults, args.tsv)

    # the strip is the top's own cells plus every partition's times its copies
    rows = [name for name, _ in CLASSES] + ["all", "macros", "partitions"]
    counts["strip"] = {row: counts["dmc_top"][row] + sum(copies[level] * counts[level][row] for level in PARTITIONS)
                       for row in rows}
    columns = list(LEVELS) + ["strip"]
    formula = " + ".join(f"{copies[level]} x {level}" if copies[level] > 1 else level for level in sorted(copies))

    print(f"cell census of {args.pnr_dir}/LEVEL/final.def, strip = {formula} + dmc_top")
    print(f"{'class':<12}" + "".join(f"{column:>13}" for column in columns))
    for row in rows:
        if row == "macros":
            print("not cells:")
        print(f"{row:<12}" + "".join(f"{counts[column][row]:>13,}" for column in columns))

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\t".join(["class"] + columns) + "\n")
            for row in rows:
                handle.write("\t".join([row] + [str(counts[column][row]) for column in columns]) + "\n")
        print(f"cell census: {args.tsv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
