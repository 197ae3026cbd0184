#!/usr/bin/env python3
"""PHY pin order of each channel as placed on the routed top, against the order file."""

import argparse
import csv
import re
import sys

CHANNELS = 4
PIN = re.compile(r"-\s+(\S+)\s+\+\s+NET\s")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)


class DefError(Exception):
    pass


def statements(handle, section):
    """Statements of one section of a DEF, each up to its semicolon."""
    inside = False
    text = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if re.match(rf"{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise DefError(f"no complete {section} section")


def read_def(path, instances=()):
    """Die, placed instances of interest and signal pins of a DEF."""
    die = None
    scale = None
    components = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise DefError(f"{path}: unparsed DIEAREA: {line.strip()}")
                die = numbers
            elif re.match(r"COMPONENTS\s+\d+\s*;", line):
                break
        if scale is None or die is None:
            raise DefError(f"{path}: no UNITS or DIEAREA ahead of COMPONENTS")
        handle.seek(0)
        wanted = set(instances)
        if wanted:
            for statement in statements(handle, "COMPONENTS"):
                name = statement.split()[1].replace("\\", "")
                if name not in wanted:
                    continue
                match = COMPONENT.match(statement)
                if not match:
                    raise DefError(f"{path}: {name} is not placed")
                components[name] = {"master": match.group(2), "x": int(match.group(3)) / scale,
                                    "y": int(match.group(4)) / scale, "orient": match.group(5)}
        handle.seek(0)
        for statement in statements(handle, "PINS"):
            match = PIN.match(statement)
            if not match:
                raise DefError(f"{path}: unparsed pin: {statement[:100]}")
            name = match.group(1).replace("\\", "")
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                continue
            layer = LAYER.search(statement)
            placed = PLACED.search(statement)
            if not layer or not placed:
                raise DefError(f"{path}: pin {name} has no placed shape")
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            x, y = int(placed.group(1)), int(placed.group(2))
            if placed.group(3) not in ("N", "FN", "S", "FS"):
                raise DefError(f"{path}: pin {name} in orientation {placed.group(3)}, which this check does not read")
            sign = -1 if placed.group(3) in ("S", "FN") else 1
            sign_y = -1 if placed.group(3) in ("S", "FS") else 1
            pins[name] = {"layer": layer.group(1),
                          "x": (x + sign * (x1 + x2) / 2) / scale,
                          "y": (y + sign_y * (y1 + y2) / 2) / scale}
    die = [value / scale for value in die]
    return die, components, pins


def edge_of(die, pin):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def order_fault(label, names, expected):
    """None if the placed order is the expected one, else what differs."""
    if names == expected:
        return None
    wrong = [index for index, (got, want) in enumerate(zip(names, expected)) if got != want]
    if len(wrong) == 2 and names[wrong[0]] == expected[wrong[1]] and names[wrong[1]] == expected[wrong[0]]:
        first, second = sorted((names[wrong[0]], names[wrong[1]]), key=expected.index)
        return f"{first} and {second} swapped"
    return (f"{len(wrong)} pins out of order, first {names[wrong[0]]} at position {wrong[0] + 1} "
            f"where the order file has {expected[wrong[0]]}")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def check_strip(report, path, order, rows):
    instances = [f"u_ch{channel}" for channel in range(CHANNELS)]
    die, components, pins = read_def(path, instances)
    reference = None
    for channel in range(CHANNELS):
        prefix = f"ch{channel}_"
        label = f"ch{channel}"
        expected = [prefix + name for name in order]
        missing = [name for name in expected if name not in pins]
        extra = sorted(name for name in pins if name.startswith(prefix + "phy_") and name not in expected)
        if missing or extra:
            report.check(f"{label} pins", False, f"{len(missing)} missing {missing[:3]}, "
                         f"{len(extra)} not in the order file {extra[:3]}")
            continue
        report.check(f"{label} pins", True, f"{len(expected)} pins, as the order file lists")

        off_edge = [name for name in expected if edge_of(die, pins[name]) != "north"]
        report.check(f"{label} edge", not off_edge,
                     "every pin on the north edge" if not off_edge else f"{len(off_edge)} off it {off_edge[:3]}")

        placed = sorted(expected, key=lambda name: pins[name]["x"])
        xs = [pins[name]["x"] for name in placed]
        shared = [name for name, x, nearest in zip(placed[1:], xs[1:], xs) if abs(x - nearest) < 1e-4]
        fault = order_fault(label, placed, expected)
        if shared:
            fault = f"{len(shared)} pins share a position with their neighbour, first {shared[0]}"
        report.check(f"{label} order", fault is None, fault or "west to east as in the order file")

        origin = components.get(f"u_ch{channel}", {}).get("x")
        offsets = [pins[name]["x"] - origin if origin is not None else None for name in expected]
        for index, name in enumerate(expected):
            pin = pins[name]
            rows.append({"channel": channel, "pin": name, "port": order[index], "position": index + 1,
                         "layer": pin["layer"], "x_um": f"{pin['x']:.3f}", "y_um": f"{pin['y']:.3f}",
                         "offset_um": "" if offsets[index] is None else f"{offsets[index]:.3f}"})
        if origin is None:
            report.check(f"{label} offsets", False, f"u_ch{channel} not placed in {path}")
            continue
        if reference is None:
            reference = offsets
            layers = sorted({pins[name]["layer"] for name in expected})
            print(f"{label}: {' '.join(layers)}, from {min(offsets):.3f} to {max(offsets):.3f} um over u_ch{channel}")
            continue
        spread = max(abs(a - b) for a, b in zip(offsets, reference))
        print(f"{label}: offsets within {spread:.3f} um of ch0's")


def check_partition(report, path, order, rows):
    die, _, pins = read_def(path)
    expected = list(order)
    missing = [name for name in expected if name not in pins]
    if missing:
        report.check("dmc_channel pins", False, f"{len(missing)} missing {missing[:3]}")
        return
    placed = sorted(expected, key=lambda name: pins[name]["x"])
    fault = order_fault("dmc_channel", placed, expected)
    report.check("dmc_channel order", fault is None, fault or "west to east as in the order file")
    for index, name in enumerate(expected):
        pin = pins[name]
        rows.append({"channel": "dmc_channel", "pin": name, "port": name, "position": index + 1,
                     "layer": pin["layer"], "x_um": f"{pin['x']:.3f}", "y_um": f"{pin['y']:.3f}",
                     "offset_um": f"{pin['x'] - die[0]:.3f}"})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="strip", required=True, help="routed DEF of dmc_top")
    parser.add_argument("--channel-def", help="routed DEF of dmc_channel, whose own order is checked too")
    parser.add_argument("--order", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    with open(args.order) as handle:
        order = [line.strip() for line in handle if line.strip()]
    report = Report()
    rows = []
    try:
        check_strip(report, args.strip, order, rows)
        if args.channel_def:
            check_partition(report, args.channel_def, order, rows)
            own = {row["port"]: float(row["offset_um"]) for row in rows if row["channel"] == "dmc_channel"}
            for channel in range(CHANNELS):
                gaps = [abs(float(row["offset_um"]) - own[row["port"]]) for row in rows
                        if row["channel"] == channel and row["offset_um"] and row["port"] in own]
                if gaps:
                    print(f"ch{channel}: within {max(gaps):.3f} um of the partition's own pins")
    except (OSError, DefError) as error:
        report.check("read", False, str(error))

    with open(args.table, "w", newline="") as handle:
        handle.write("# PHY pins west to east, written by scripts/handoff_phy_pins.py from the routed DEF of the strip\n")
        writer = csv.DictWriter(handle, ["channel", "position", "port", "pin", "layer", "x_um", "offset_um", "y_um"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"phy pins: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
