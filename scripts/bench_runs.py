#!/usr/bin/env python3
"""Write one plusargs file per run of a design's testbench, and its source list."""
import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", help="write only the runs whose test is this one")
    args = parser.parse_args()

    bench = json.loads(pathlib.Path(args.design).read_text()).get("bench")
    if not bench or not bench.get("plusargs") or not bench.get("files"):
        sys.exit(f"{args.design}: no bench with files and runs")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sources.txt").write_text(" ".join(bench["files"]) + "\n")

    written = 0
    for index, plusargs in enumerate(bench["plusargs"]):
        match = re.search(r"\+test=(\w+)", plusargs)
        if not match:
            sys.exit(f"{args.design}: run {index} names no test: {plusargs}")
        test = match.group(1)
        if args.only and test != args.only:
            continue
        (out / f"run{index:02d}_{test}.f").write_text("\n".join(plusargs.split()) + "\n")
        written += 1
    if written == 0:
        sys.exit(f"{args.design}: no run of test {args.only}")
    print(f"{written} runs of {bench['top']} from {args.design}")


if __name__ == "__main__":
    main()
