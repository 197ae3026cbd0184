#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys

# the specification's targets
TARGETS = {
    "dmc_channel": {"utilization": 0.53, "top_layer": "M5"},
    "dmc_port": {"utilization": 0.50, "top_layer": "M5"},
    "dmc_top": {"top_layer": "M7", "max_channel_um": 12.0},
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB\d)")
CLOCK_PORTS = ("core_clk", "ring_clk")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def tcl_words(text):
    """Split Tcl text into commands of words, keeping braced words whole."""
    commands, words, word, depth, quoted = [], [], "", 0, False
    for char in text:
        if depth:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    words.append(word)
                    word = ""
                    continue
            word += char
        elif char == "{" and not word:
            depth = 1
        elif char == '"' and not word and not quoted:
            quoted = True
        elif char == '"' and quoted:
            quoted = False
            words.append(word)
            word = ""
        elif quoted:
            word += char
        elif char in " \t":
            if word:
                words.append(word)
                word = ""
        elif char == "\n":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append(words)
            words = []
        else:
            word += char
    if word:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def read_settings(flow_dir, level, pnr_dir):
    settings = {"flow_dir": flow_dir, "pnr_dir": pnr_dir}
    for path in (os.path.join(flow_dir, "common", "settings.tcl"),
                 os.path.join(flow_dir, level, "settings.tcl")):
        with open(path) as handle:
            text = re.sub(r"^\s*#.*$", "", handle.read(), flags=re.M)
        for words in tcl_words(text):
            if words[0] != "set" or len(words) != 3:
                raise ValueError(f"{path}: unparsed line: {' '.join(words)}")
            value = re.sub(r"\$(\w+)", lambda m: settings[m.group(1)], words[2])
            settings[words[1]] = value
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    cells[name] = {"size": None, "pins": {}, "class": None}
                elif name and fields[0] == "SIZE":
                    cells[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "CLASS" and cells[name]["class"] is None:
                    cells[name]["class"] = fields[1]
                elif name and fields[0] == "PIN":
                    pin = fields[1]
                    cells[name]["pins"][pin] = {"direction": None, "rects": []}
                elif name and fields[0] == "DIRECTION" and pin:
                    cells[name]["pins"][pin]["direction"] = fields[1]
                elif name and fields[0] == "RECT" and pin:
                    cells[name]["pins"][pin]["rects"].append(tuple(float(v) for v in fields[1:5]))
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif name and fields[0] == "OBS":
                    pin = None
    return cells


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path}: no UNITS")
    scale = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = tuple(int(v) / scale for v in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = {
                "master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
        elif entry.strip():
            raise ValueError(f"{path}: unplaced or unparsed component: {entry.strip()[:80]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS")
    for entry in re.split(r"\n\s*-\s+", "\n" + section.group(1)):
        if not entry.strip():
            continue
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT") if "+ PORT" in entry else [entry]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                shapes.append((layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no NETS")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[1].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                       if not inst.lstrip("-").isdigit() and inst != "*"]
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["wire_layers"].add(layer)
    return design


def core_box(design):
    if not design["rows"]:
        return design["die"]
    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    return (min(xs), min(ys), max(xs), max(ys) + 0.27)


def instance_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, cell):
    """Edge of the placed macro that carries its signal pins."""
    xs = []
    for pin in cell["pins"].values():
        if pin["direction"] in ("INPUT", "OUTPUT"):
            xs += [(rect[0] + rect[2]) / 2 for rect in pin["rects"]]
    width = cell["size"][0]
    if not xs:
        return None
    if max(xs) < width / 2:
        edge = "west"
    elif min(xs) > width / 2:
        edge = "east"
    else:
        return None
    if component["orient"] in ("FN", "S"):
        edge = {"west": "east", "east": "west"}[edge]
    return edge


def layer_index(layer):
    return LAYERS.index(layer) if layer in LAYERS else len(LAYERS)


def pin_side(design, name):
    x0, y0, x1, y1 = design["die"]
    shapes = design["pins"][name]["shapes"]
    if not shapes:
        return None, None
    _, x, y = shapes[0]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    return side, (x, y)


def match_any(name, patterns):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


def check_pins(report, design, cells, level, settings, flow_dir):
    rules = {
        "dmc_channel": [("link", [r"xb_.*"], "west"), ("ring input", [r"ring_in_.*"], "west"),
                        ("ring output", [r"ring_out_.*"], "east"), ("PHY", [r"phy_.*"], "north")],
        "dmc_port": [("host", [r"host\d_.*"], "west"), ("ring input", [r"ring_in_.*"], "west"),
                     ("ring output", [r"ring_out_.*"], "east"), ("links 0 to 2", [r"xb[012]_.*"], "east"),
                     ("link 3", [r"xb3_.*"], "south")],
        "dmc_top": [("host", [r"host\d_.*"], "west"), ("ring", [r"ring_(in|out)_.*"], "west"),
                    ("PHY", [r"ch\d_phy_.*"], "north")],
    }[level]
    signal_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    for label, patterns, side in rules:
        names = [name for name in signal_pins if match_any(name, patterns)]
        wrong = [name for name in names if pin_side(design, name)[0] != side]
        report.check(f"pins {label}", names and not wrong,
                     f"{len(names)} on the {side} edge" if names and not wrong
                     else f"{len(wrong)} of {len(names)} not on the {side} edge {wrong[:3]}")

    order_file = settings.get("phy_pin_order", os.path.join(flow_dir, "dmc_channel", "phy_pins.txt"))
    if level == "dmc_port":
        return
    with open(order_file) as handle:
        order = [line.strip() for line in handle if line.strip()]
    groups = [("", None)] if level == "dmc_channel" else [(f"ch{n}_", f"u_ch{n}") for n in range(4)]
    for prefix, instance in groups:
        names = [prefix + name for name in order]
        missing = [name for name in names if name not in design["pins"]]
        extra = [name for name in signal_pins if re.fullmatch(prefix + r"phy_.*", name) and name not in names]
        if missing or extra:
            report.check(f"PHY order {prefix or 'channel'}", False, f"missing {missing[:3]}, not in the order file {extra[:3]}")
            continue
        xs = [pin_side(design, name)[1][0] for name in names]
        ordered = all(a < b for a, b in zip(xs, xs[1:]))
        detail = "west to east as in the order file" if ordered else "not in the order of the order file"
        if instance:
            component = design["components"].get(instance)
            if component is None:
                report.check(f"PHY order {prefix}", False, f"{instance} not in the layout")
                continue
            width = cells[component["master"]]["size"][0]
            inside = component["x"] <= min(xs) and max(xs) <= component["x"] + width
            detail += ", over " + instance if inside else f", outside {instance}"
            ordered = ordered and inside
        report.check(f"PHY order {prefix or 'channel'}", ordered, detail)


def check_macros(report, design, cells, settings):
    halo = float(settings.get("macro_halo", 0))
    min_row = float(settings.get("min_row_length", 14.0))
    core = core_box(design)
    macros = {name: component for name, component in design["components"].items()
              if cells[component["master"]]["class"] == "BLOCK"}
    report.check("macro count", len(macros) == 5, f"{len(macros)} macros")
    boxes = {name: instance_box(component, cells) for name, component in macros.items()}
    for name, component in sorted(macros.items(), key=lambda item: item[1]["x"]):
        box = boxes[name]
        report.check(f"macro {name} orientation", component["orient"] in ("N", "FN"),
                     f"{component['orient']} (R0 is N, MY is FN)")
        report.check(f"macro {name} row", abs(box[1] - core[1]) < 1e-3, f"south edge at {box[1]:.3f}, core at {core[1]:.3f}")
        edge = pin_edge(component, cells[component["master"]])
        if edge is None:
            report.check(f"macro {name} pin edge", False, "pins not on one side edge")
            continue
        if edge == "west":
            neighbours = [other[2] for other_name, other in boxes.items()
                          if other_name != name and other[2] <= box[0] + 1e-3 and other[1] < box[3] and other[3] > box[1]]
            room = box[0] - max(neighbours + [core[0]])
        else:
            neighbours = [other[0] for other_name, other in boxes.items()
                          if other_name != name and other[0] >= box[2] - 1e-3 and other[1] < box[3] and other[3] > box[1]]
            room = min(neighbours + [core[2]]) - box[2]
        need = min_row + 2 * halo
        report.check(f"macro {name} pin edge", room >= need - 1e-3,
                     f"faces {edge} onto {room:.2f} um of logic (at least {need:.2f})")

    blocked = []
    for name, component in design["components"].items():
        if name in macros:
            continue
        box = instance_box(component, cells)
        for macro, macro_box in boxes.items():
            if (box[0] < macro_box[2] + halo - 1e-3 and box[2] > macro_box[0] - halo + 1e-3
                    and box[1] < macro_box[3] + halo - 1e-3 and box[3] > macro_box[1] - halo + 1e-3):
                blocked.append(f"{name} at {macro}")
    report.check("macro halos", not blocked, f"{halo} um kept clear" if not blocked else f"{len(blocked)} cells inside: {blocked[:3]}")


def check_utilization(report, design, cells, level, settings):
    target = TARGETS[level]["utilization"]
    report.check("utilization target", abs(float(settings["target_utilization"]) - target) < 1e-6,
                 f"settings {settings['target_utilization']}, specification {target}")
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1] for c in design["components"].values())
    utilization = area / core_area
    growth = float(settings["placement_growth"])
    low = target / (1 + growth) - 0.05
    report.check("utilization placed", low <= utilization <= target,
                 f"{100 * utilization:.1f}% of {core_area:.0f} um2, between {100 * low:.1f}% and {100 * target:.0f}% leaves the growth to routing")


def check_layers(report, design, level, settings):
    limit = TARGETS[level]["top_layer"]
    setting = settings.get("signal_layers", "")
    report.check("routing layers setting", setting.split("-")[-1] == limit, f"signal_layers {setting}, top {limit}")
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and any(layer_index(shape[0]) > layer_index(limit) for shape in pin["shapes"])]
    report.check("routing layers pins", not high_pins, f"no signal pin above {limit}" if not high_pins else f"{high_pins[:3]} above {limit}")
    high_wires = sorted(layer for layer in design["wire_layers"] if layer_index(layer) > layer_index(limit))
    report.check("routing layers wires", not high_wires, f"no signal wire above {limit}" if not high_wires else f"wires on {high_wires}")


def check_chains(report, design, cells, level, settings):
    components = design["components"]
    pin_nets = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_nets[connection] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "INPUT" if design["pins"].get(pin) else None
        master = cells.get(components[inst]["master"], {"pins": {}})
        return master["pins"].get(pin, {}).get("direction")

    def clock_root(inst):
        """Port that clocks an instance, through buffers, inverters and clock gates."""
        net = pin_nets.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in CLOCK_PORTS and ("PIN", net) in design["nets"][net]:
                return net
            drivers = [(i, p) for i, p in design["nets"][net] if i != "PIN" and direction(i, p) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            pins = cells[components[driver]["master"]]["pins"]
            inputs = [p for p in ("CLK", "A") if p in pins]
            if not inputs:
                return None
            net = pin_nets.get((driver, inputs[0]))
        return None

    def scan_loads(net):
        """Scan inputs and ports that a net reaches, through repair buffers."""
        targets, ends, nets = [], [], [net]
        for _ in range(16):
            following = []
            for current in nets:
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN":
                        ends.append(pin)
                    elif (inst in flops and pin == "SI") or (inst in blocks and pin.startswith("scan_in[")):
                        targets.append((inst, pin))
                    elif REPEATER.match(components[inst]["master"]) and pin == "A":
                        following.append(pin_nets.get((inst, "Y")))
            nets = [n for n in following if n]
            if not nets:
                break
        return targets, ends

    flops = {name for name, component in components.items() if SCAN_FLOP.match(component["master"])}
    blocks = {name for name, component in components.items()
              if cells[component["master"]]["class"] == "BLOCK" and "scan_in[0]" in cells[component["master"]]["pins"]}
    excluded = [p.replace(".", r"\.").replace("*", ".*") for p in settings.get("scan_exclude_patterns", "").split()]
    report.check("scan flops", flops or blocks, f"{len(flops)} scan flops")
    plain = [name for name, component in components.items()
             if re.match(r"DFFH", component["master"]) and not match_any(name, excluded)]
    report.check("scan coverage", not plain, "every functional flop is a scan flop" if not plain
                 else f"{len(plain)} plain flops outside the synchronizers: {plain[:3]}")
    chains = {}
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        members, clocks, net, end = [], set(), port, None
        for _ in range(len(flops) + len(blocks) + 2):
            targets, ends = scan_loads(net)
            if f"scan_out[{index}]" in ends:
                end = net
            if len(targets) != 1:
                break
            inst, pin = targets[0]
            members.append(inst)
            if inst in flops:
                clocks.add(clock_root(inst))
                net = pin_nets.get((inst, "QN"))
            else:
                clocks.add(f"{inst}.{pin}")
                net = pin_nets.get((inst, pin.replace("scan_in", "scan_out")))
        chains[index] = members
        stitched = end is not None and members
        report.check(f"scan chain {index}", stitched,
                     f"{len(members)} stages from scan_in[{index}] to scan_out[{index}]" if stitched else "not stitched to scan_out")
        flop_clocks = {clock for clock in clocks if clock in CLOCK_PORTS or clock is None}
        if flop_clocks or level != "dmc_top":
            report.check(f"scan chain {index} clock", len(flop_clocks) == 1 and None not in flop_clocks,
                         f"flops clocked by {sorted(map(str, flop_clocks))}")
        bad = [name for name in members if match_any(name, excluded)]
        report.check(f"scan chain {index} synchronizers", not bad, "none in the chain" if not bad else f"{bad[:3]}")
    chained = set(member for members in chains.values() for member in members)
    missing = flops - chained
    report.check("scan chains cover", not missing, "every scan flop is in one chain" if not missing else f"{len(missing)} scan flops in no chain")


def check_top(report, design, cells, settings):
    boxes = sorted((instance_box(component, cells), name) for name, component in design["components"].items()
                   if cells[component["master"]]["class"] == "BLOCK")
    limit = TARGETS["dmc_top"]["max_channel_um"]
    for (left, left_name), (right, right_name) in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        report.check(f"channel {left_name} to {right_name}", 0 <= gap <= limit, f"{gap:.2f} um (at most {limit})")
    names = [name for _, name in boxes]
    expected = ["u_port", "u_ch0", "u_ch1", "u_ch2", "u_ch3"]
    report.check("partition order", names == expected, " ".join(names))
    orients = {design["components"][name]["orient"] for name in names}
    report.check("partition orientation", orients == {"N"}, f"{sorted(orients)}")



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pnr-dir", default="build/pnr")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as a partition's abstract")
    args = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(args.flow, args.level, args.pnr_dir)
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
        lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in settings.get("macro_masters", "").split()]
        lefs += settings.get("partition_abstracts", "").split() + args.lef
        cells = read_lef_cells(lefs)
        design = read_def(args.def_file)
        unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in cells})
        if unknown:
            raise ValueError(f"masters without LEF: {unknown[:5]}")
        if args.level != "dmc_top":
            check_utilization(report, design, cells, args.level, settings)
        if args.level == "dmc_channel":
            check_macros(report, design, cells, settings)
        if args.level == "dmc_top":
            check_top(report, design, cells, settings)
        check_pins(report, design, cells, args.level, settings, args.flow)
        check_layers(report, design, args.level, settings)
        check_chains(report, design, cells, args.level, settings)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        report.check("check ran", False, f"{type(error).__name__}: {error}")
    print(f"{args.level}: {'FAIL' if report.failures else 'PASS'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
