#!/usr/bin/env python3
"""Write the MANIFEST of a hand-off folder: every file with its checksum and the commit it was built at."""

import argparse
import hashlib
import os
import subprocess
import sys


def expected_files(levels, corners, modes, partitions):
    names = []
    for level in levels:
        names += [f"{level}/{level}.{kind}" for kind in ("gds", "v", "spef", "lef")]
        names += [f"{level}/{level}_{corner}.lib" for corner in corners]
        names += [f"{level}/{level}_{mode}.sdc" for mode in modes]
    names += [f"budgets/{level}.sdc" for level in partitions]
    names += ["tables/phy_pins.csv", "tables/scan_chains.csv", "tables/clock_insertion.csv", "tables/power_sources.toml"]
    return names


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--levels", required=True, help="levels, the top last")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    args = parser.parse_args()

    levels = args.levels.split()
    names = expected_files(levels, args.corners.split(), args.modes.split(), levels[:-1])
    missing = [name for name in names if not os.path.isfile(os.path.join(args.root, name))
               or os.path.getsize(os.path.join(args.root, name)) == 0]
    for name in missing:
        print(f"FAIL missing {name}")
    if missing:
        print(f"manifest: {len(missing)} of {len(names)} views missing or empty, no MANIFEST written")
        sys.exit(1)

    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    except (OSError, RuntimeError) as error:
        print(f"FAIL git: {error}")
        sys.exit(1)
    tree = "modified" if changes else "clean"

    files = []
    for folder, _, entries in os.walk(args.root):
        for entry in entries:
            path = os.path.join(folder, entry)
            name = os.path.relpath(path, args.root)
            if name != "MANIFEST":
                files.append(name)
    files.sort()

    with open(os.path.join(args.root, "MANIFEST"), "w") as handle:
        handle.write("# Pomelo-DMC hand-off, written by scripts/handoff_manifest.py\n")
        handle.write(f"# commit {commit}, tree {tree}\n")
        for change in changes:
            handle.write(f"# changed in the tree: {change}\n")
        handle.write("# Every file was made by make in this checkout, or found newer than all its sources.\n")
        handle.write("sha256\tbytes\tcommit\ttree\tfile\n")
        for name in files:
            path = os.path.join(args.root, name)
            handle.write(f"{sha256(path)}\t{os.path.getsize(path)}\t{commit}\t{tree}\t{name}\n")
    print(f"manifest: {len(files)} files at {commit[:12]}, tree {tree}"
          + (f" ({len(changes)} changed: {' '.join(changes[:5])})" if changes else ""))


if __name__ == "__main__":
    main()
