#!/usr/bin/env python3
"""Fails a layout stage whose log shows an unconstrained endpoint, a
constraint that matched nothing, a faulty macro or a broken supply."""
import re
import sys

FAULTS = [
    (re.compile(r"\[WARNING STA-0\d+\] (port|pin|net|instance|clock|cell|lib cell) '.*' not found"), "constraint matches nothing"),
    (re.compile(r"\[WARNING STA-\d+\] .* does nothing"), "constraint matches nothing"),
    (re.compile(r"^Warning: There (is|are) \d+ unconstrained endpoints?"), "unconstrained endpoint"),
    (re.compile(r"^Warning: There (is|are) \d+ unclocked register"), "unclocked register"),
    (re.compile(r"^Warning: There (is|are) \d+ (input|output) ports? missing"), "port without a delay"),
    (re.compile(r"^CHECK-FAIL macro: "), "illegal macro"),
    (re.compile(r"\[(ERROR|WARNING) PSM-\d+\].*(unconnected|not connected|floating|no connection)", re.I), "unconnected supply"),
]
DONE = [
    re.compile(r"^macros checked: \d+, faults: \d+$"),
    re.compile(r"\[INFO PSM-0040\] All shapes on net VDD are connected"),
    re.compile(r"\[INFO PSM-0040\] All shapes on net VSS are connected"),
]


def main(path):
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error}")
        return 1
    failures = []
    for number, line in enumerate(lines, 1):
        for pattern, what in FAULTS:
            if pattern.search(line):
                failures.append(f"{path}:{number}: {what}: {line.strip()}")
    # a check that did not run must not pass
    for pattern in DONE:
        if not any(pattern.search(line) for line in lines):
            failures.append(f"{path}: check did not run: {pattern.pattern}")
    for failure in failures:
        print("FAIL " + failure)
    print(f"stage log {path}: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_stage_log.py STAGE.log")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
