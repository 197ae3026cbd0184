#!/usr/bin/env python3
"""Compare the MANIFESTs of two hand-off folders and list the files that differ."""

import argparse
import re
import sys

ROW = re.compile(r"^([0-9a-f]{64})\t(\d+)\t([0-9a-f]{40})\t(clean|modified)\t(\S.*)$")


def read_manifest(path, faults):
    files = {}
    commits = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line.startswith("sha256\t"):
                continue
            match = ROW.match(line)
            if not match:
                faults.append(f"FAIL unparsed {path}:{number}: {line[:80]}")
                continue
            digest, size, commit, tree, name = match.groups()
            files[name] = (digest, int(size))
            commits.add(f"{commit[:12]} {tree}")
    if not files:
        faults.append(f"FAIL empty {path}: no file listed")
    return files, commits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="MANIFEST of the first build (a)")
    parser.add_argument("second", help="MANIFEST of the second build (b)")
    args = parser.parse_args()

    faults = []
    try:
        first, first_commits = read_manifest(args.first, faults)
        second, second_commits = read_manifest(args.second, faults)
    except OSError as error:
        print(f"FAIL read: {error}")
        sys.exit(1)
    print(f"a: {args.first}, {len(first)} files, {', '.join(sorted(first_commits))}")
    print(f"b: {args.second}, {len(second)} files, {', '.join(sorted(second_commits))}")

    same = 0
    differ = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differ.append(f"only in a {name}")
        elif name not in first:
            differ.append(f"only in b {name}")
        elif first[name][0] != second[name][0]:
            differ.append(f"differs {name} ({first[name][1]} and {second[name][1]} bytes)")
        else:
            same += 1
    for line in differ + faults:
        print(line)
    print(f"compare: {same} files equal, {len(differ)} differ or are missing, {len(faults)} faults")
    sys.exit(1 if differ or faults else 0)


if __name__ == "__main__":
    main()
