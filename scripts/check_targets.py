#!/usr/bin/env python3
"""Hold the routed partitions, the placed strip and the sign-off drop figures to the specification's targets."""

import argparse
import glob
import json
import os
import re
import sys

# the specification's targets
UTILIZATION = {"dmc_channel": 0.53, "dmc_port": 0.50}
UTILIZATION_BAND = 0.01
MAX_CHANNEL_UM = 12.0
MAX_SLVT_SHARE = 0.32
STRIP_CELLS = 118000
STRIP_CELLS_BAND = 0.10
STRIP_MACROS = 20
MAX_IR_DROP_PCT = 2.5
RAILS = ("VDD", "VSS")

LEVELS = ("dmc_top", "dmc_port", "dmc_channel")
PARTITIONS = ("dmc_port", "dmc_channel")
INSTANCES = {"u_port": "dmc_port", "u_ch0": "dmc_channel", "u_ch1": "dmc_channel",
             "u_ch2": "dmc_channel", "u_ch3": "dmc_channel"}

# The strip along the south edge is the spine, the top's own placement
# region for link 3, the reset pipeline and the clock trunks, so it is
# reported but not held to the channel limit.
SPINE_EDGE = "south"

THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
EPSILON = 1e-6
LEF_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef") if os.environ.get("FLOW_HOME") else None
ERRORS = (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError, ZeroDivisionError)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_lef(paths):
    masters = {}
    for path in paths:
        name, in_pin = None, False
        with open(path) as handle:
            for line in handle:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name, in_pin = fields[1], False
                    masters[name] = {"class": None, "size": None, "file": path}
                elif name is None:
                    continue
                elif fields[0] == "PIN":
                    in_pin = True
                elif fields[0] == "CLASS" and not in_pin and masters[name]["class"] is None:
                    masters[name]["class"] = tuple(fields[1:])
                elif fields[0] == "SIZE" and not in_pin:
                    masters[name]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "END" and fields[1:] == [name]:
                    name = None
    for name, master in masters.items():
        if master["class"] is None or master["size"] is None:
            raise ValueError(f"{master['file']}: MACRO {name} has no CLASS or SIZE")
    return masters


def kind(master, masters):
    """What a master counts as: cell, filler, tap, macro or partition."""
    if master in PARTITIONS:
        return "partition"
    if master not in masters:
        raise ValueError(f"master {master} is in no LEF that was read")
    lef_class = masters[master]["class"]
    if lef_class[0] == "BLOCK":
        return "macro"
    if lef_class[0] == "ENDCAP" or lef_class[1:2] == ("WELLTAP",):
        return "tap"
    if lef_class[1:2] == ("SPACER",):
        return "filler"
    if lef_class[0] == "CORE":
        return "cell"
    raise ValueError(f"master {master} has LEF class {' '.join(lef_class)}, which no rule counts")


def read_def(path):
    with open(path) as handle:
        text = handle.read()

    # a DEF that another run is still writing ends early
    if not re.search(r"^END DESIGN\s*$", text, re.M):
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise ValueError(f"{path}: no UNITS")
    scale = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise ValueError(f"{path}: no DIEAREA as two corners")
    die = tuple(int(value) / scale for value in match.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups()[1:])
        rows.append((site, x / scale, y / scale, (x + columns * step_x) / scale, (y + (lines - 1) * step_y) / scale))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise ValueError(f"{path}: a ROW without DO and STEP, unparsed")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS")
    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not match or not place:
            raise ValueError(f"{path}: unplaced or unparsed component: {' '.join(entry.split())[:80]}")
        components.append({"name": match.group(1).replace("\\", ""), "master": match.group(2),
                           "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale,
                           "orient": place.group(3)})
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS states {section.group(1)}, {len(components)} read")
    return {"path": path, "die": die, "rows": rows, "components": components}


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_library(lef_dir):
    """Masters of the standard cells and register files, and the cell sites."""
    if not lef_dir:
        raise ValueError("FLOW_HOME is not set and no --lef-dir was given")
    cells = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    macros = sorted(glob.glob(os.path.join(lef_dir, "fakeregfile_*.lef")))
    if not cells or not macros:
        raise ValueError(f"no ASAP7 cell or register-file LEF in {lef_dir}")
    return read_lef(cells + macros), read_sites(cells)


def core_box(layout, sites):
    """Core as the floorplan sets it: the extent of the cell rows."""
    if not layout["rows"]:
        raise ValueError(f"{layout['path']}: no ROW, so no core area")
    unknown = sorted({row[0] for row in layout["rows"] if row[0] not in sites})
    if unknown:
        raise ValueError(f"{layout['path']}: row sites {unknown} are in no LEF that was read")
    return (min(row[1] for row in layout["rows"]), min(row[2] for row in layout["rows"]),
            max(row[3] for row in layout["rows"]), max(row[4] + sites[row[0]][1] for row in layout["rows"]))


def summarize(layout, masters):
    summary = {"path": layout["path"], "cells": 0, "slvt": 0, "macros": 0, "cell_area": 0.0,
               "tap_area": 0.0, "macro_area": 0.0, "partitions": [], "die": layout["die"]}
    for component in layout["components"]:
        master = component["master"]
        what = kind(master, masters)
        if what == "partition":
            summary["partitions"].append(component)
            continue
        width, height = masters[master]["size"]
        if what == "cell":
            threshold = THRESHOLD.search(master)
            if not threshold:
                raise ValueError(f"{layout['path']}: cell master {master} names no threshold voltage")
            summary["cells"] += 1
            summary["slvt"] += threshold.group(1) == "SL"
            summary["cell_area"] += width * height
        elif what == "tap":
            summary["tap_area"] += width * height
        elif what == "macro":
            summary["macros"] += 1
            summary["macro_area"] += width * height
    return summary


class Inputs:
    """Layouts and reports, each read once. A read that failed fails every check that uses it."""

    def __init__(self, args):
        self.args = args
        self.cache = {}

    def get(self, key, reader):
        if key not in self.cache:
            try:
                self.cache[key] = (reader(), None)
            except ERRORS as error:
                self.cache[key] = (None, error)
        value, error = self.cache[key]
        if error is not None:
            raise error
        return value

    def lefs(self):
        return self.get("lefs", lambda: read_library(self.args.lef_dir))

    def abstracts(self):
        paths = [os.path.join(self.args.pnr_dir, level, f"{level}.lef") for level in PARTITIONS]
        return self.get("abstracts", lambda: read_lef(paths))

    def def_path(self, level):
        """A partition is judged as routed; the top falls back to its placed DEF until it is routed."""
        final = os.path.join(self.args.pnr_dir, level, "final.def")
        if level != "dmc_top" or os.path.exists(final):
            return final, "routed"
        return os.path.join(self.args.pnr_dir, level, "place.def"), "placed, no final.def"

    def level(self, level):
        def reader():
            masters, sites = self.lefs()
            path, _ = self.def_path(level)
            layout = read_def(path)
            summary = summarize(layout, masters)
            summary["core"] = core_box(layout, sites)
            return summary
        return self.get(("level", level), reader)

    def source(self, level):
        path, state = self.def_path(level)
        return f"{path} ({state})"

    def report(self, level):
        def reader():
            folder = self.args.reports.get(level, os.path.join(self.args.signoff_dir, level))
            path = os.path.join(folder, "report.json")
            if not os.path.exists(path):
                raise ValueError(f"no sign-off report {path}")
            with open(path) as handle:
                report = json.load(handle)
            if report.get("top") != level:
                raise ValueError(f"{path} is the report of {report.get('top')}, not {level}")
            return path, report
        return self.get(("report", level), reader)


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(report, inputs, level):
    target = UTILIZATION[level]
    low = target - UTILIZATION_BAND
    high = target + UTILIZATION_BAND
    name = f"utilization {level}"
    try:
        summary = inputs.level(level)
    except ERRORS as error:
        report.check(name, False, f"not measured: {error}")
        return
    core = summary["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = summary["cell_area"] + summary["tap_area"] + summary["macro_area"]
    utilization = used / core_area
    report.check(name, low - EPSILON <= utilization <= high + EPSILON,
                 f"{100 * utilization:.2f}% (cells {summary['cell_area']:.1f}, taps {summary['tap_area']:.1f}, "
                 f"macros {summary['macro_area']:.1f} over core {core_area:.1f} um2), "
                 f"between {100 * low:.0f}% and {100 * high:.0f}%, {inputs.source(level)}")


def check_channels(report, inputs):
    name = "channels"
    try:
        masters = inputs.abstracts()
        top = inputs.level("dmc_top")
    except ERRORS as error:
        report.check(name, False, f"not measured: {error}")
        return
    placed = {component["name"]: component for component in top["partitions"]}
    missing = sorted(set(INSTANCES) - set(placed))
    wrong = sorted(instance for instance, level in INSTANCES.items()
                   if instance in placed and placed[instance]["master"] != level)
    if missing or wrong:
        report.check(name, False, f"partitions missing {missing}, of another master {wrong}, "
                     f"in {inputs.source('dmc_top')}")
        return
    boxes = {instance: box(component, masters) for instance, component in placed.items()}

    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON:
                overlaps.append(f"{first}/{second}")

    # nearest partition or die edge on each side of every partition
    x0, y0, x1, y1 = top["die"]
    gaps, margins = [], {"west": [], "east": [], "south": [], "north": []}
    for instance, own in boxes.items():
        others = [(other_name, other) for other_name, other in boxes.items() if other_name != instance]
        beside = [(n, o) for n, o in others if o[1] < own[3] - EPSILON and o[3] > own[1] + EPSILON]
        above = [(n, o) for n, o in others if o[0] < own[2] - EPSILON and o[2] > own[0] + EPSILON]
        east = [(o[0] - own[2], n) for n, o in beside if o[0] >= own[2] - EPSILON]
        west = [(own[0] - o[2], n) for n, o in beside if o[2] <= own[0] + EPSILON]
        north = [(o[1] - own[3], n) for n, o in above if o[1] >= own[3] - EPSILON]
        south = [(own[1] - o[3], n) for n, o in above if o[3] <= own[1] + EPSILON]
        if east:
            width, neighbour = min(east)
            gaps.append((width, f"{instance} to {neighbour}"))
        if north:
            width, neighbour = min(north)
            gaps.append((width, f"{instance} to {neighbour}"))
        for side, facing, edge in (("west", west, own[0] - x0), ("east", east, x1 - own[2]),
                                   ("south", south, own[1] - y0), ("north", north, y1 - own[3])):
            if not facing:
                margins[side].append(edge)

    if not gaps:
        report.check(name, False, f"no two partitions face each other in {inputs.source('dmc_top')}")
        return
    widest, where = max(gaps)
    held = {side: max(widths) for side, widths in margins.items() if widths and side != SPINE_EDGE}
    spine = max(margins[SPINE_EDGE]) if margins[SPINE_EDGE] else 0.0
    passed = not overlaps and widest <= MAX_CHANNEL_UM + EPSILON and all(
        width <= MAX_CHANNEL_UM + EPSILON for width in held.values())
    detail = (f"widest gap {widest:.3f} um ({where}) of {len(gaps)} gaps, die edge margins "
              + ", ".join(f"{side} {width:.3f}" for side, width in held.items())
              + f" um, at most {MAX_CHANNEL_UM:g} um; the {SPINE_EDGE} spine of {spine:.3f} um is not a channel")
    if overlaps:
        detail = f"partitions overlap: {' '.join(overlaps)}; " + detail
    report.check(name, passed, f"{detail}; {inputs.source('dmc_top')}")


def check_slvt(report, inputs):
    for level in LEVELS:
        name = f"slvt {level}"
        try:
            summary = inputs.level(level)
        except ERRORS as error:
            report.check(name, False, f"not measured: {error}")
            continue
        if not summary["cells"]:
            report.check(name, False, f"no cells counted in {inputs.source(level)}")
            continue
        share = summary["slvt"] / summary["cells"]
        report.check(name, share <= MAX_SLVT_SHARE + EPSILON,
                     f"{summary['slvt']:,} of {summary['cells']:,} cells ({100 * share:.2f}%), "
                     f"at most {100 * MAX_SLVT_SHARE:.0f}%, {inputs.source(level)}")
    try:
        strip = strip_totals(inputs)
    except ERRORS as error:
        report.check("slvt strip", False, f"not measured: {error}")
        return
    if not strip["cells"]:
        report.check("slvt strip", False, "no cells counted")
        return
    share = strip["slvt"] / strip["cells"]
    report.check("slvt strip", share <= MAX_SLVT_SHARE + EPSILON,
                 f"{strip['slvt']:,} of {strip['cells']:,} cells ({100 * share:.2f}%), "
                 f"at most {100 * MAX_SLVT_SHARE:.0f}%, {strip['formula']}")


def strip_totals(inputs):
    """The top's own cells and macros plus those of every placed partition instance."""
    top = inputs.level("dmc_top")
    copies = {level: 0 for level in PARTITIONS}
    for component in top["partitions"]:
        copies[component["master"]] += 1
    totals = {key: top[key] for key in ("cells", "slvt", "macros")}
    for level, count in copies.items():
        if count == 0:
            raise ValueError(f"no instance of {level} in {inputs.source('dmc_top')}")
        summary = inputs.level(level)
        for key in totals:
            totals[key] += count * summary[key]
    totals["copies"] = copies
    totals["formula"] = " + ".join(
        ["top {:,}".format(top["cells"])]
        + ["{}{} {:,}".format(f"{count} x " if count > 1 else "", level, inputs.level(level)["cells"])
           for level, count in copies.items()])
    return totals


def check_size(report, inputs):
    try:
        strip = strip_totals(inputs)
    except ERRORS as error:
        report.check("cells", False, f"not counted: {error}")
        report.check("macros", False, f"not counted: {error}")
        return
    low, high = STRIP_CELLS * (1 - STRIP_CELLS_BAND), STRIP_CELLS * (1 + STRIP_CELLS_BAND)
    ratio = strip["cells"] / STRIP_CELLS
    report.check("cells", low <= strip["cells"] <= high,
                 f"{strip['cells']:,} in the strip ({strip['formula']}), {ratio:.3f} times {STRIP_CELLS:,}, "
                 f"between {low:,.0f} and {high:,.0f}; top from {inputs.source('dmc_top')}")
    report.check("macros", strip["macros"] == STRIP_MACROS,
                 f"{strip['macros']} in the strip ({strip['copies']['dmc_channel']} x dmc_channel "
                 f"{inputs.level('dmc_channel')['macros']}, dmc_port {inputs.level('dmc_port')['macros']}, "
                 f"top {inputs.level('dmc_top')['macros']}), exactly {STRIP_MACROS}")


def rail_drop(inputs, level, rail):
    path, report = inputs.report(level)
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError(f"{path} has no ir check")
    items = [item for item in ir.get("items", []) if item.get("name") == f"drop/{rail}"]
    if len(items) != 1:
        raise ValueError(f"{path}: ir check has no item drop/{rail}")
    item = items[0]
    match = re.match(r"\s*(\d+(?:\.\d+)?) %", item.get("text", ""))
    if item.get("status") not in ("pass", "fail") or not match:
        raise ValueError(f"{path}: drop/{rail} is {item.get('status')}, unparsed: {item.get('text', '')[:60]}")
    return float(match.group(1))


def check_ir(report, inputs):
    for rail in RAILS:
        name = f"ir {rail}"
        drops, errors = {}, []
        for level in LEVELS:
            try:
                drops[level] = rail_drop(inputs, level, rail)
            except ERRORS as error:
                errors.append(str(error))
        known = ", ".join(f"{level} {drop:.3f}%" for level, drop in drops.items())
        if errors:
            report.check(name, False, f"not added: {'; '.join(errors)}" + (f" (read: {known})" if known else ""))
            continue
        worst = max(PARTITIONS, key=lambda level: drops[level])
        total = drops["dmc_top"] + drops[worst]
        report.check(name, total <= MAX_IR_DROP_PCT + EPSILON,
                     f"dmc_top {drops['dmc_top']:.3f}% + {worst} {drops[worst]:.3f}% = {total:.3f}%, "
                     f"at most {MAX_IR_DROP_PCT:g}% ({known})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr-dir", default="build/pnr")
    parser.add_argument("--signoff-dir", default="build/signoff")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off output folder of a level, instead of SIGNOFF_DIR/LEVEL")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    args = parser.parse_args()
    args.reports = {}
    for entry in args.report:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            parser.error(f"--report {entry}: expected LEVEL=FOLDER with LEVEL one of {' '.join(LEVELS)}")
        args.reports[level] = folder

    report = Report()
    inputs = Inputs(args)
    checks = [(f"utilization {level}", lambda level=level: check_utilization(report, inputs, level))
              for level in sorted(UTILIZATION)]
    checks += [("channels", lambda: check_channels(report, inputs)), ("slvt", lambda: check_slvt(report, inputs)),
               ("cells", lambda: check_size(report, inputs)), ("ir", lambda: check_ir(report, inputs))]
    for name, check in checks:
        try:
            check()
        except Exception as error:
            report.check(name, False, f"crashed: {type(error).__name__}: {error}")
    print(f"targets: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
