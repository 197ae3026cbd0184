#!/usr/bin/env python3
"""Tables of where a layout's buffers, inverters, hold cells and ties sit and what made them."""

import csv
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census_db  # noqa: E402

LEVELS = ("dmc_channel", "dmc_port", "dmc_top")
TIMING_VIEWS = ("fast_func", "slow_func", "fast_shift")
# margin that hold repair keeps, and about one HB1 at FF
HOLD_TARGET = 10.0
HOLD_CELL_DELAY = 20.0
REPEATERS = ("BUF", "INV", "HB")
FLOPS = ("SDF", "DFF")
NON_INVERTING = ("AND", "OR", "AO", "OA", "MAJx", "XOR", "BUF")


def short(master):
    return re.sub(r"(x\d.*|xp.*)$", "", master.split("_ASAP7")[0]) if master else "-"


def family(name):
    name = re.sub(r"\$_.*", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def origin(inst):
    if inst.startswith("clkbuf") or "clock_delay" in inst:
        return "clock tree"
    if re.fullmatch(r"_\d+_", inst):
        return "synthesis"
    return re.sub(r"_?\d+_?$", "", inst)


def port_group(port):
    port = re.sub(r"\[\d+\]$", "", port)
    port = re.sub(r"^(host|xb|ch)\d", r"\1N", port)
    return port


class Level:
    def __init__(self, name, design, clocks):
        self.name = name
        self.d = design
        self.clocks = clocks

    def master(self, inst):
        return self.d.master(inst)

    def is_repeater(self, inst):
        return inst != "PIN" and self.master(inst).startswith(REPEATERS)

    def outputs(self, inst):
        master = self.master(inst)
        return [pin for pin, way in self.d.directions.get(master, {}).items() if way == "OUTPUT"]

    def root(self, inst, through=REPEATERS):
        """First driver upstream that is not a repeater, with the hops."""
        hops = 0
        while inst != "PIN" and self.master(inst).startswith(through):
            net = self.d.net_of(inst, "A")
            driver = self.d.driver.get(net)
            if driver is None:
                return None, None, hops
            inst, pin = driver
            hops += 1
            if inst == "PIN":
                return "PIN", pin, hops
        if inst == "PIN":
            return "PIN", None, hops
        return inst, None, hops

    def sinks(self, inst):
        """Loads past the repeaters downstream of a cell's outputs."""
        found = []
        stack = [inst]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for pin in self.outputs(cell):
                net = self.d.net_of(cell, pin)
                for load, load_pin in self.d.loads.get(net, []):
                    if self.is_repeater(load):
                        stack.append(load)
                    else:
                        found.append((load, load_pin))
        return found

    def location(self, inst, pin=None):
        if inst == "PIN":
            return self.d.ports.get(pin, {}).get("xy")
        cell = self.d.cells.get(inst)
        return (cell[1], cell[2]) if cell else None


def load_levels(pnr_dir, clock_dir, stage="final"):
    lefs = [os.path.join(pnr_dir, part, part + ".lef") for part in ("dmc_channel", "dmc_port")]
    cache = os.path.join(clock_dir, "cache")
    levels = {}
    for name in LEVELS:
        design = census_db.load(os.path.join(pnr_dir, name, stage + ".def"), cache, lefs)
        views = {}
        for view in TIMING_VIEWS:
            views[view] = {}
            path = os.path.join(clock_dir, "clock_%s_%s.tsv" % (name, view))
            if not os.path.exists(path):
                sys.exit("census: %s missing, run census_clock.tcl first" % path)
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    views[view][row["pin"]] = row
        level = Level(name, design, views["fast_func"])
        level.views = views
        levels[name] = level
    return levels


def table(out, title, header, rows):
    out.write("\n%s\n" % title)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    out.write("  ".join(str(h).ljust(w) for h, w in zip(header, widths)) + "\n")
    for row in rows:
        out.write("  ".join(str(item).ljust(w) for item, w in zip(row, widths)) + "\n")


def mean(values):
    values = [value for value in values if value is not None]
    return "%.1f" % statistics.mean(values) if values else "-"


# classes
def census(out, levels, syn_dir):
    classes = ["flops", "logic", "clock gates", "buffers", "inverters", "hold cells", "ties"]
    rows = []
    for name, level in levels.items():
        routed = Counter(census_db.cell_class(master) for master, x, y in level.d.cells.values())
        synthesized = {}
        counts = os.path.join(syn_dir, name, "counts.tsv")
        with open(counts) as handle:
            for line in handle:
                kind, number = line.split()
                synthesized[kind.replace("_", " ")] = int(number)
        for kind in classes:
            rows.append((name, kind, synthesized.get(kind, 0), routed.get(kind, 0)))
    table(out, "cells by class, synthesis and routed", ("level", "class", "synthesis", "routed"), rows)
    rows = []
    for name, level in levels.items():
        made = Counter()
        for inst, (master, x, y) in level.d.cells.items():
            kind = census_db.cell_class(master)
            if kind in ("buffers", "inverters", "hold cells", "ties"):
                made[(kind, origin(inst) if kind != "ties" else "tie repair")] += 1
        for (kind, name_origin), number in sorted(made.items()):
            rows.append((name, kind, name_origin, number))
    table(out, "routed repeaters, hold cells and ties by the name of what made them", ("level", "class", "made by", "count"), rows)


# inverters
INVERTING = {"AND": "NAND", "OR": "NOR", "AO": "AOI", "OA": "OAI", "XOR2": "XNOR2", "XNOR2": "XOR2", "MAJ": "MAJI", "BUF": "INV"}


def inverting_twin(master):
    base = short(master)
    for head, twin in INVERTING.items():
        if base.startswith(head) and (head not in ("AND", "OR") or base[len(head):].isdigit()):
            return twin + base[len(head):] if head not in ("XOR2", "XNOR2") else twin
    return None


def kit_masters():
    names = set()
    path = os.path.join(census_db.PLATFORM, "lef", census_db.CELL_LEFS[0])
    with open(path) as handle:
        for line in handle:
            if line.startswith("MACRO "):
                names.add(line.split()[1])
    return names


def barred(master):
    return bool(re.search(r"x1p|xp", master))


def inverters(out, levels, syn_dir):
    masters = kit_masters()
    rows = []
    for name, level in levels.items():
        syn = census_db.Netlist(os.path.join(syn_dir, name, "netlist.v"), [])
        for label, design in (("synthesis", syn), ("routed", level.d)):
            kinds = Counter()
            for inst, (master, x, y) in design.cells.items():
                if not master.startswith("INV"):
                    continue
                driver = design.driver.get(design.net_of(inst, "A"))
                if driver is None:
                    kinds["undriven"] += 1
                    continue
                if driver[0] == "PIN":
                    kinds["input port"] += 1
                    continue
                driving = design.master(driver[0])
                if driving.startswith(FLOPS):
                    kinds["register QN"] += 1
                elif driving.startswith("INV"):
                    kinds["inverter (pair)"] += 1
                elif driving.startswith(NON_INVERTING):
                    kinds["non-inverting gate"] += 1
                else:
                    kinds["other (%s)" % short(driving)] += 1
            for kind, number in sorted(kinds.items(), key=lambda item: -item[1]):
                rows.append((name, label, kind, number))
    table(out, "inverters by what drives them", ("level", "netlist", "driver", "count"), rows)

    # what a register's inverter feeds, through repeaters
    rows = []
    families = {}
    for name, level in levels.items():
        kinds = Counter()
        by_family = Counter()
        for inst, (master, x, y) in level.d.cells.items():
            if not master.startswith("INV") or origin(inst) != "synthesis":
                continue
            driver = level.d.driver.get(level.d.net_of(inst, "A"))
            if driver is None or driver[0] == "PIN" or not level.master(driver[0]).startswith(FLOPS):
                continue
            found = set()
            for load, pin in level.sinks(inst):
                load_master = level.master(load)
                if load == "PIN":
                    found.add("output port")
                elif load_master.startswith("dmc_"):
                    found.add("partition pin")
                elif load_master.startswith("fakeregfile"):
                    found.add("register file pin")
                elif load_master.startswith(FLOPS):
                    found.add("register D" if pin == "D" else "register " + pin)
                else:
                    found.add("logic")
            if found & {"output port", "partition pin", "register file pin"}:
                kind = "pin (port, partition, register file)"
            elif found == {"register D"}:
                kind = "register D only"
            elif "logic" in found and "register D" in found:
                kind = "logic and register D"
            elif found == {"logic"}:
                kind = "logic only"
            else:
                kind = ", ".join(sorted(found)) or "nothing"
            kinds[kind] += 1
            by_family[(kind, family(driver[0]))] += 1
        for kind, number in sorted(kinds.items(), key=lambda item: -item[1]):
            rows.append((name, kind, number))
        families[name] = by_family
    table(out, "inverters behind register QN, by what they feed (through repeaters)", ("level", "feeds", "count"), rows)
    rows = []
    for name, by_family in families.items():
        for (kind, registers), number in by_family.most_common(14):
            rows.append((name, kind, registers, number))
    table(out, "largest register families behind those inverters", ("level", "feeds", "register", "count"), rows)

    # gate and inverter, against the inverting twin
    rows = []
    totals = []
    for name, level in levels.items():
        twins = Counter()
        for inst, (master, x, y) in level.d.cells.items():
            if not master.startswith("INV"):
                continue
            driver = level.d.driver.get(level.d.net_of(inst, "A"))
            if driver is None or driver[0] == "PIN":
                continue
            driving = level.master(driver[0])
            if not driving.startswith(NON_INVERTING) or driving.startswith("BUF"):
                continue
            net = level.d.net_of(*driver)
            alone = len(level.d.loads.get(net, [])) == 1
            twin = inverting_twin(driving)
            sizes = sorted((level.d.sizes[m][0] * level.d.sizes[m][1], m.split("_ASAP7")[0]) for m in masters
                           if twin and re.fullmatch(twin + r"x[\dp]+", m.split("_ASAP7")[0]) and m.endswith("_L"))
            allowed = [item for item in sizes if not barred(item[1])]
            barred_sizes = [item for item in sizes if barred(item[1])]
            pair = level.d.sizes[driving][0] * level.d.sizes[driving][1] + level.d.sizes[master][0] * level.d.sizes[master][1]
            key = (short(driving), "%.3f" % pair,
                   "%s %.3f" % (allowed[0][1], allowed[0][0]) if allowed else "none",
                   "%s %.3f" % (barred_sizes[0][1], barred_sizes[0][0]) if barred_sizes else "none",
                   "sole load" if alone else "shared")
            twins[key] += 1
        for key, number in sorted(twins.items(), key=lambda item: -item[1]):
            if number >= 4:
                rows.append((name,) + key + (number,))
        sole = sum(number for key, number in twins.items() if key[4] == "sole load")
        sole_barred = sum(number for key, number in twins.items() if key[4] == "sole load" and key[3] != "none"
                          and float(key[3].split()[1]) < min(float(key[1]), float(key[2].split()[1]) if key[2] != "none" else 1e9))
        totals.append((name, sum(twins.values()), sole, sole_barred))
    table(out, "inverters after non-inverting gates: the pair's area against the smallest inverting twin, allowed and barred (um2, "
          "groups of 4 or more)", ("level", "gate", "gate + INV", "allowed twin", "barred twin", "inverter is", "count"), rows)
    table(out, "inverters after non-inverting gates: all, sole load of the gate, and sole load where a barred twin is the smallest",
          ("level", "inverters", "sole load", "barred twin smallest"), totals)

    # pairs in the port
    rows = []
    for name, level in levels.items():
        pairs = Counter()
        for inst, (master, x, y) in level.d.cells.items():
            if not master.startswith("INV"):
                continue
            driver = level.d.driver.get(level.d.net_of(inst, "A"))
            if driver is None or driver[0] == "PIN" or not level.master(driver[0]).startswith("INV"):
                continue
            start, _, _ = level.root(driver[0])
            start_kind = "port" if start == "PIN" else short(level.master(start)) if start else "-"
            pairs[(origin(inst), origin(driver[0]), start_kind)] += 1
        for (mine, theirs, start_kind), number in pairs.most_common(8):
            rows.append((name, mine, theirs, start_kind, number))
    table(out, "inverter driven by inverter: origin of each, and the first non-repeater upstream", ("level", "inverter", "its driver", "source", "count"), rows)


# repair buffers
def buffers(out, levels, pnr_dir, clock_dir):
    rows = []
    lefs = [os.path.join(pnr_dir, part, part + ".lef") for part in ("dmc_channel", "dmc_port")]
    for stage in ("place", "cts", "route", "final"):
        design = census_db.load(os.path.join(pnr_dir, "dmc_port", stage + ".def"), os.path.join(clock_dir, "cache"), lefs)
        kinds = Counter()
        for inst, (master, x, y) in design.cells.items():
            kind = census_db.cell_class(master)
            if kind in ("buffers", "inverters", "hold cells"):
                kinds[(kind, origin(inst))] += 1
        for (kind, name), number in sorted(kinds.items()):
            rows.append((stage, kind, name, number))
    table(out, "dmc_port repeaters by name after each stage", ("stage", "class", "origin", "count"), rows)

    port = levels["dmc_port"]
    groups = defaultdict(lambda: {"cells": Counter(), "roots": set(), "distance": [], "fanout": [], "masters": Counter()})
    for inst, (master, x, y) in port.d.cells.items():
        if not master.startswith(("BUF", "INV")) or origin(inst) in ("synthesis", "clock tree"):
            continue
        start, pin, hops = port.root(inst)
        if start is None:
            key = "undriven"
        elif start == "PIN":
            key = "input " + port_group(pin)
        elif port.master(start).startswith(FLOPS):
            key = "register " + family(start)
        else:
            key = "gate " + short(port.master(start))
        group = groups[key]
        group["cells"][origin(inst)] += 1
        group["masters"][short(master)] += 1
        group["roots"].add((start, pin))
    for key, group in groups.items():
        for start, pin in group["roots"]:
            if start is None:
                continue
            if start == "PIN":
                here = port.location("PIN", pin)
                net = port.d.ports[pin]["net"]
                loads = []
                stack = [net]
                while stack:
                    for load, load_pin in port.d.loads.get(stack.pop(), []):
                        if port.is_repeater(load):
                            stack.extend(port.d.net_of(load, out_pin) for out_pin in port.outputs(load))
                        else:
                            loads.append((load, load_pin))
            else:
                here = port.location(start)
                loads = port.sinks(start)
            group["fanout"].append(len(loads))
            far = 0
            for load, load_pin in loads:
                there = port.location(load, load_pin)
                if here and there:
                    far = max(far, abs(there[0] - here[0]) + abs(there[1] - here[1]))
            group["distance"].append(far / 1000.0)
    rows = []
    for key, group in sorted(groups.items(), key=lambda item: -sum(item[1]["cells"].values()))[:24]:
        total = sum(group["cells"].values())
        made = ", ".join("%s %d" % item for item in group["cells"].most_common(3))
        rows.append((key, total, len(group["roots"]), "%.1f" % (total / len(group["roots"])),
                     max(group["fanout"]) if group["fanout"] else "-", mean(group["distance"]), made))
    table(out, "dmc_port repair buffers and inverters by the net's source (clock tree, synthesis and hold cells left out)",
          ("source", "cells", "nets", "per net", "largest fanout", "farthest load um (mean)", "made by"), rows)

    # placement of storage against its readers and writers
    rows = []
    wanted = ("g_ingress[*].u_ingress.u_wdata.g_entry[*].value", "g_ingress[*].u_ingress.u_wdata.read_slot",
              "g_ingress[*].u_ingress.u_wdata.write_slot", "g_egress[*].u_egress.xb_wdata",
              "g_response[*].u_buffer.u_buffer.g_entry[*].value", "g_host_response[*].u_response.host_rsp_data",
              "g_ingress[*].u_ingress.u_ingress.g_entry[*].value", "g_egress[*].u_egress.xb_req")
    places = defaultdict(list)
    for inst, (master, x, y) in port.d.cells.items():
        if master.startswith(FLOPS):
            places[family(inst)].append((x / 1000.0, y / 1000.0))
    for key in wanted:
        points = places.get(key, [])
        if not points:
            rows.append((key, 0, "-", "-"))
            continue
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        rows.append((key, len(points), "%.0f / %.0f / %.0f" % (xs[len(xs) // 10], statistics.median(xs), xs[9 * len(xs) // 10]),
                     "%.0f / %.0f / %.0f" % (ys[len(ys) // 10], statistics.median(ys), ys[9 * len(ys) // 10])))
    pins = defaultdict(list)
    for name, record in port.d.ports.items():
        if "xy" in record:
            pins[port_group(name)].append((record["xy"][0] / 1000.0, record["xy"][1] / 1000.0))
    for key in ("hostN_wdata", "hostN_rsp_data", "xbN_wdata", "xbN_rsp_data", "xbN_req"):
        points = pins[key]
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        rows.append(("pins " + key, len(points), "%.0f / %.0f / %.0f" % (xs[len(xs) // 10], statistics.median(xs), xs[9 * len(xs) // 10]),
                     "%.0f / %.0f / %.0f" % (ys[len(ys) // 10], statistics.median(ys), ys[9 * len(ys) // 10])))
    table(out, "dmc_port registers and pins, x and y in um (10th percentile / median / 90th), die 175.4 x 88.6",
          ("group", "count", "x", "y"), rows)


# hold cells
def start_kind(level, start, pin):
    if start is None:
        return "undriven", None
    if start == "PIN":
        return "input " + port_group(pin), None
    master = level.master(start)
    if master.startswith(FLOPS):
        return "register", start
    if master.startswith("dmc_"):
        return "partition output", start
    if master.startswith("fakeregfile"):
        return "register file output", start
    return "gate", start


def end_kind(level, load, pin):
    if load == "PIN":
        return "output port"
    master = level.master(load)
    if master.startswith("fakeregfile"):
        return "register file " + re.sub(r"\[\d+\]", "", pin)
    if master.startswith("dmc_"):
        return "partition pin"
    if master.startswith(FLOPS):
        return "register " + pin
    return "gate"


def arrival(level, pin):
    row = level.clocks.get(pin)
    if row is None or row["arrival_min"] in ("", "-"):
        return None
    value = float(row["arrival_min"])
    return value if abs(value) < 1e6 else None


def hold(out, levels):
    for name, level in levels.items():
        categories = defaultdict(lambda: {"cells": 0, "ends": set(), "capture": [], "launch": [], "slack": [], "worst": [],
                                          "skew": []})
        chains = defaultdict(list)
        for inst, (master, x, y) in level.d.cells.items():
            if not master.startswith("HB"):
                continue
            start, pin, _ = level.root(inst)
            start_label, start_cell = start_kind(level, start, pin)
            ends = level.sinks(inst)
            end_labels = Counter(end_kind(level, load, load_pin) for load, load_pin in ends)
            end_label = end_labels.most_common(1)[0][0] if end_labels else "nothing"
            if start_label.startswith("input"):
                group = start_label
                if name == "dmc_top":
                    group = "top " + start_label
            elif name == "dmc_top":
                if end_label == "partition pin":
                    group = "top: %s to partition pin" % start_label
                else:
                    group = "top: %s to %s" % (start_label, end_label)
            elif end_label.startswith("register file"):
                group = end_label
            elif end_label == "register SI":
                group = "scan link (SI)"
            else:
                group = "%s to %s" % (start_label, end_label)
            record = categories[group]
            record["cells"] += 1
            chain_worst = None
            for load, load_pin in ends:
                pin_name = "port:" + load_pin if load == "PIN" else load + "/" + load_pin
                for view in level.views.values():
                    if pin_name in view and view[pin_name]["slack_min"] not in ("", "-"):
                        value = float(view[pin_name]["slack_min"])
                        if value < 1e6:
                            chain_worst = value if chain_worst is None else min(chain_worst, value)
            chains[(group, tuple(sorted(ends)))].append(chain_worst)
            for load, load_pin in ends:
                record["ends"].add((load, load_pin))
            if start_cell and level.master(start_cell).startswith(FLOPS):
                record["launch"].append(arrival(level, start_cell + "/CLK"))
            elif start == "PIN":
                record["launch"].append(arrival(level, "port:" + pin))
            for load, load_pin in ends[:1]:
                pin_name = "port:" + load_pin if load == "PIN" else load + "/" + load_pin
                row = level.clocks.get(pin_name)
                if row:
                    record["slack"].append(float(row["slack_min"]))
                    worst = min(float(view[pin_name]["slack_min"]) for view in level.views.values() if pin_name in view)
                    if worst < 1e6:
                        record["worst"].append(worst)
                if load == "PIN":
                    continue
                load_master = level.master(load)
                if load_master.startswith(FLOPS):
                    record["capture"].append(arrival(level, load + "/CLK"))
                    if start_cell and level.master(start_cell).startswith(FLOPS):
                        launch = arrival(level, start_cell + "/CLK")
                        capture = arrival(level, load + "/CLK")
                        if launch is not None and capture is not None:
                            record["skew"].append(capture - launch)
                elif load_master.startswith("fakeregfile"):
                    record["capture"].append(arrival(level, load + "/wclk"))
                elif load_master.startswith("dmc_"):
                    record["capture"].append(arrival(level, load + "/core_clk"))
        for (group, ends), worsts in chains.items():
            known = [value for value in worsts if value is not None]
            if known:
                categories[group]["removable"] = categories[group].get("removable", 0) + \
                    min(len(worsts), max(0, int((min(known) - HOLD_TARGET) // HOLD_CELL_DELAY)))
        rows = []
        for group, record in sorted(categories.items(), key=lambda item: -item[1]["cells"]):
            later = sum(1 for value in record["skew"] if value > 0)
            rows.append((group, record["cells"], len(record["ends"]),
                         mean(record["launch"]), mean(record["capture"]),
                         "%s (%d of %d later)" % (mean(record["skew"]), later, len(record["skew"])) if record["skew"] else "-",
                         mean(record["slack"]), mean(record["worst"]), record.get("removable", 0)))
        table(out, "%s hold cells (HB1, HB2) by path; early clock arrival at FF in ps; hold slack at the first end pin, FF func and worst of "
              "FF func, SS func, FF shift; cells that the worst slack of their ends would spare at %.0f ps a cell above %.0f ps (estimate)"
              % (name, HOLD_CELL_DELAY, HOLD_TARGET),
              ("path", "cells", "end pins", "launch clock", "capture clock", "capture - launch", "slack FF", "worst slack", "removable"), rows)


# top links
def link_group(level, inst, pin):
    if inst == "PIN":
        return "top port " + port_group(pin)
    master = level.master(inst)
    if master.startswith("dmc_"):
        return "%s/%s" % (inst, port_group(pin))
    return family(inst)


def top_links(out, levels):
    top = levels["dmc_top"]
    groups = defaultdict(lambda: {"nets": 0, "wire": Counter(), "repeaters": Counter(), "names": Counter(), "length": []})
    seen = set()
    for net, (inst, pin) in top.d.driver.items():
        if inst != "PIN" and top.is_repeater(inst) and origin(inst) != "synthesis":
            continue
        # follow the net through the repeaters to the ends
        wire = Counter()
        repeaters = []
        ends = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for layer, length in top.d.wire.get(current, {}).items():
                wire[layer] += length / 1000.0
            for load, load_pin in top.d.loads.get(current, []):
                if top.is_repeater(load) and not (top.master(load).startswith("INV") and origin(load) == "synthesis"):
                    repeaters.append(load)
                    stack.extend(top.d.net_of(load, out_pin) for out_pin in top.outputs(load))
                else:
                    ends.append((load, load_pin))
        if not repeaters and sum(wire.values()) < 50:
            continue
        if inst == "PIN":
            source = "top port " + port_group(pin)
        elif top.master(inst).startswith("dmc_"):
            source = "%s/%s" % (inst, port_group(pin))
        else:
            source = "station " + re.sub(r"g_link\[(\d)\]\.", r"link\1 ", family(top.root(inst, ("INV",))[0] or inst))
        targets = Counter(link_group(top, load, load_pin) for load, load_pin in ends)
        target = targets.most_common(1)[0][0] if targets else "-"
        target = re.sub(r"g_link\[(\d)\]\.", r"link\1 ", target)
        key = (re.sub(r"\.q$", "", source.split(" / ")[0]), re.sub(r"\.q$", "", target))
        group = groups[key]
        group["nets"] += 1
        group["wire"].update(wire)
        group["length"].append(sum(wire.values()))
        for repeater in repeaters:
            group["repeaters"][short(top.master(repeater)) + top.master(repeater).split("_ASAP7")[0][len(short(top.master(repeater))):]] += 1
            group["names"][origin(repeater)] += 1
    rows = []
    for (source, target), group in sorted(groups.items(), key=lambda item: -sum(item[1]["repeaters"].values())):
        count = sum(group["repeaters"].values())
        if count < 8:
            continue
        total = sum(group["wire"].values())
        layers = ", ".join("%s %d%%" % (layer, round(100 * length / total)) for layer, length in group["wire"].most_common(3)) if total else "-"
        spacing = total / (count + group["nets"]) if count else 0
        rows.append((source, target, group["nets"], mean(group["length"]), layers, count, "%.2f" % (count / group["nets"]),
                     "%.0f" % spacing, ", ".join("%s %d" % item for item in group["repeaters"].most_common(3)),
                     ", ".join("%s %d" % item for item in group["names"].most_common(3))))
    table(out, "top links: wire from each driver through its repeaters to the ends",
          ("from", "to", "nets", "um per net", "layers", "repeaters", "per net", "um per stage", "sizes", "made by"), rows)


# ties
def ties(out, levels, clock_dir):
    rows = []
    for name, level in levels.items():
        kinds = Counter()
        for inst, (master, x, y) in level.d.cells.items():
            if not master.startswith("TIE"):
                continue
            for pin in level.outputs(inst):
                for load, load_pin in level.d.loads.get(level.d.net_of(inst, pin), []):
                    load_master = level.master(load)
                    where = load_master if load_master.startswith(("fakeregfile", "dmc_")) else short(load_master)
                    kinds[(short(master), where, re.sub(r"\[\d+\]", "[*]", load_pin))] += 1
        for (tie, where, pin), number in sorted(kinds.items(), key=lambda item: -item[1]):
            rows.append((name, tie, where, pin, number))
    table(out, "tie cells by load pin", ("level", "tie", "load master", "load pin", "pins"), rows)

    channel = levels["dmc_channel"]
    rows = []
    for inst, (master, x, y) in channel.d.cells.items():
        if not master.startswith("fakeregfile"):
            continue
        tied = Counter()
        for (cell, pin), net in channel.d.pin_net.items():
            if cell != inst:
                continue
            driver = channel.d.driver.get(net)
            if driver and driver[0] != "PIN" and channel.master(driver[0]).startswith("TIE"):
                tied[(re.sub(r"\[\d+\]", "", pin), short(channel.master(driver[0])))] += 1
        rows.append((inst, master, "; ".join("%s %s %d" % (pin, tie, number) for (pin, tie), number in sorted(tied.items()))))
    table(out, "dmc_channel register file pins on tie cells", ("instance", "macro", "tied pins"), rows)

    rows = []
    path = os.path.join(clock_dir, "ties.log")
    if not os.path.exists(path):
        sys.exit("census: %s missing" % path)
    for step, count in re.findall(r"^census ties (\S+) (\d+)$", open(path).read(), re.M):
        rows.append((step, count))
    if len(rows) != 3:
        sys.exit("census: %s has %d of its 3 counts" % (path, len(rows)))
    table(out, "dmc_channel tie cells from the release floorplan, without repair_tie_fanout", ("after", "ties"), rows)


# placement with and without the placer's repair
def placement_variants(out, clock_dir):
    rows = []
    for level in ("dmc_channel", "dmc_port"):
        for variant in ("as_released", "no_repair"):
            path = os.path.join(clock_dir, "place", "%s_%s.def" % (level, variant))
            if not os.path.exists(path):
                sys.exit("census: %s missing" % path)
            design = census_db.load(path, os.path.join(clock_dir, "cache"))
            kinds = Counter(census_db.cell_class(master) for master, x, y in design.cells.values())
            made = Counter(origin(inst) for inst, (master, x, y) in design.cells.items()
                           if census_db.cell_class(master) in ("buffers", "inverters"))
            log = open(path[:-4] + ".log").read()
            hpwl = re.findall(r"GPL-1018\] Final HPWL \(um\): ([\d.]+)", log)
            wns = re.findall(r"^worst slack max (\S+)", log, re.M)
            rows.append((level, variant, kinds["buffers"], kinds["inverters"], kinds["buffers"] + kinds["inverters"],
                         hpwl[0] if hpwl else "-", wns[-1] if wns else "-",
                         ", ".join("%s %d" % item for item in made.most_common(5))))
    table(out, "global placement and the place stage's repair_design, ideal clocks, from each release floorplan",
          ("level", "placer repair", "buffers", "inverters", "sum", "HPWL um", "WNS after", "by name"), rows)


# synthesis with the inverting xp gates allowed
def synthesis_variant(out, syn_dir, clock_dir):
    rows = []
    for level in ("dmc_channel", "dmc_port"):
        for label, folder in (("release", os.path.join(syn_dir, level)), ("xp inverting gates allowed", os.path.join(clock_dir, "synth", level))):
            counts = {}
            with open(os.path.join(folder, "counts.tsv")) as handle:
                for line in handle:
                    kind, number = line.split()
                    counts[kind] = int(number)
            results = open(os.path.join(folder, "results.txt")).read()
            area = re.search(r"^area (\S+)", results, re.M).group(1)
            slack = re.search(r"^worst slack (\S+)", results, re.M).group(1)
            rows.append((level, label, counts["all"], counts["logic"], counts["inverters"], counts["buffers"], area, slack))
    table(out, "synthesis, release against the inverting xp gates allowed (slack is the synthesizer's SS estimate, ps)",
          ("level", "dont-use", "cells", "logic", "inverters", "buffers", "area um2", "worst slack"), rows)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: census.py PNR_DIR SYN_DIR CENSUS_DIR OUT_FILE")
    pnr_dir, syn_dir, clock_dir, out_path = sys.argv[1:5]
    levels = load_levels(pnr_dir, clock_dir)
    with open(out_path, "w") as out:
        out.write("# generated by scripts/census.py from %s\n" % pnr_dir)
        census(out, levels, syn_dir)
        inverters(out, levels, syn_dir)
        buffers(out, levels, pnr_dir, clock_dir)
        hold(out, levels)
        top_links(out, levels)
        ties(out, levels, clock_dir)
        placement_variants(out, clock_dir)
        synthesis_variant(out, syn_dir, clock_dir)


if __name__ == "__main__":
    main()
