#!/usr/bin/env python3
"""Write a copy of a SPEF file with every resistance multiplied by a factor."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    scaled = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*") and not words[0][1:2].isdigit():
                section = words[0]
            elif section == "*RES" and len(words) == 4:
                words[3] = f"{float(words[3]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)
    if not scaled:
        sys.exit(f"{args.source}: no resistance found")
    print(f"{args.target}: {scaled} resistances scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
