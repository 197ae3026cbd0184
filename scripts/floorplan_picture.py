#!/usr/bin/env python3
"""Draw the strip's floorplan from the routed top DEF and the partitions' DEFs as a PNG."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


class InputError(Exception):
    pass


# fill, decap and tap cells are left out
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "COVER"}

# the first pattern that matches decides, so the ring's clock and reset go ahead of its bus
PIN_CLASSES = [
    ("clock, reset, scan", re.compile(r"(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_(en|in|out)\b)")),
    ("PHY pins", re.compile(r"ch\d+_phy_")),
    ("host pins", re.compile(r"host\d+_")),
    ("ring pins", re.compile(r"ring_")),
]

# rotation in quarter turns after an optional mirror at the x axis
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}

# drawing order, with fill and frame colours
STYLES = [
    ("die", 0xf4f4f4, 0xf4f4f4),
    ("dmc_port", 0xf4eac0, 0x6b5a1e),
    ("dmc_channel", 0xcde8bc, 0x3f6b2c),
    ("other block", 0xe2e2e2, 0x555555),
    ("M9", 0xddcdee, 0xddcdee),
    ("M8", 0xa9cdf0, 0xa9cdf0),
    ("partition frame", 0xffffff, 0x333333),
    ("cells", 0x8c8c8c, 0x8c8c8c),
    ("macro", 0xc8944a, 0x6e4a17),
    ("station", 0xe0201c, 0xe0201c),
    ("outline", 0xffffff, 0x000000),
    ("clock, reset, scan", 0xf07c00, 0xf07c00),
    ("PHY pins", 0x14967a, 0x14967a),
    ("host pins", 0x1f4ea8, 0x1f4ea8),
    ("ring pins", 0x9b30b8, 0x9b30b8),
    ("other pins", 0x606060, 0x606060),
    ("label back", 0xffffff, 0xffffff),
    ("label", 0xffffff, 0x111111),
    ("legend text", 0xffffff, 0x333333),
]


def fail(message):
    print(f"floorplan_picture: error: {message}", file=sys.stderr)
    sys.exit(1)


def lines(path):
    if not os.path.exists(path):
        raise InputError(f"missing input {path}")
    if not os.path.isfile(path):
        raise InputError(f"{path} is not a file")
    try:
        with open(path, encoding="utf-8") as text:
            yield from text
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    except UnicodeDecodeError:
        raise InputError(f"{path} is not a text file")


# class and size of every LEF macro

def read_lef(path, masters):
    current = None
    in_body = False
    for line in lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            current = {"class": None, "size": None}
            masters[words[1]] = current
            in_body = True
        elif current is None:
            continue
        elif words[0] in ("PIN", "OBS"):
            in_body = False
        elif words[0] == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is current:
            current = None
        elif in_body and words[0] == "CLASS" and current["class"] is None:
            current["class"] = " ".join(w for w in words[1:] if w != ";")
        elif in_body and words[0] == "SIZE":
            try:
                current["size"] = (um(words[1]), um(words[3]))
            except (IndexError, ValueError):
                raise InputError(f"{path}: unreadable SIZE line: {line.strip()}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if os.path.isdir(path):
            files = sorted(f for f in os.listdir(path) if f.endswith(".lef"))
            if not files:
                raise InputError(f"no LEF files in {path}")
            for name in files:
                read_lef(os.path.join(path, name), masters)
        else:
            read_lef(path, masters)
    return masters


def um(text):
    return int(round(float(text) * 1000))


# DEF reading

def def_statements(path, wanted):
    """Yield (section, tokens) for each statement of the wanted sections and the header."""
    section = None
    tokens = []
    remaining = set(wanted)
    for line in lines(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                break
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES",
                            "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                            "SCANCHAINS", "STYLES", "PINPROPERTIES"):
                section = words[0]
                continue
            tokens.extend(words)
            if tokens[-1].endswith(";"):
                yield "HEADER", tokens
                tokens = []
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            if tokens:
                raise InputError(f"{path}: unterminated statement in {section}")
            remaining.discard(section)
            section = None
            if not remaining:
                return
            continue
        if section not in wanted:
            continue
        tokens.extend(words)
        if tokens[-1].endswith(";"):
            yield section, tokens
            tokens = []
    if remaining:
        raise InputError(f"{path}: no complete {' or '.join(sorted(remaining))} section")


def point(tokens, index, path):
    """Read '( x y )' at index and return the point and the index after it."""
    if tokens[index] != "(":
        raise InputError(f"{path}: expected '(' near {' '.join(tokens[index:index + 6])}")
    return (tokens[index + 1], tokens[index + 2]), tokens.index(")", index) + 1


class Def:
    def __init__(self, path, sections, keep_master=None):
        self.path = path
        self.units = None
        self.die = None
        self.components = []
        self.unplaced = 0
        self.pins = []
        self.unplaced_pins = 0
        self.wires = []
        for section, tokens in def_statements(path, sections):
            if section == "HEADER":
                self.header(tokens)
            elif section == "COMPONENTS":
                self.component(tokens, keep_master)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "SPECIALNETS":
                self.special_net(tokens)
        if self.units is None or self.die is None:
            raise InputError(f"{path}: no UNITS or DIEAREA")

    def coord(self, text):
        return int(round(int(text) * 1000 / self.units))

    def header(self, tokens):
        if tokens[0] == "UNITS":
            self.units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [t for t in tokens[1:] if t not in ("(", ")", ";")]
            if len(numbers) != 4 or self.units is None:
                raise InputError(f"{self.path}: DIEAREA is not a rectangle: {' '.join(tokens)}")
            x0, y0, x1, y1 = (self.coord(n) for n in numbers)
            self.die = db.Box(x0, y0, x1, y1)

    def component(self, tokens, keep_master):
        if tokens[0] != "-" or len(tokens) < 3:
            raise InputError(f"{self.path}: unreadable component: {' '.join(tokens[:8])}")
        name, master = tokens[1].replace("\\", ""), tokens[2]
        if keep_master is not None and not keep_master(master):
            return
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                index = tokens.index(status) + 1
                (x, y), index = point(tokens, index, self.path)
                orient = tokens[index]
                if orient not in ORIENTATIONS:
                    raise InputError(f"{self.path}: component {name} has orientation {orient}")
                self.components.append((name, master, self.coord(x), self.coord(y), orient))
                return
        self.unplaced += 1

    def pin(self, tokens):
        name = tokens[1].replace("\\", "")
        if "SPECIAL" in tokens or re.search(r"\bUSE (POWER|GROUND)\b", " ".join(tokens)):
            return
        ports = [{"rects": [], "place": None}]
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "PORT":
                if ports[-1]["rects"] or ports[-1]["place"]:
                    ports.append({"rects": [], "place": None})
                index += 1
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                while tokens[index] != "(":
                    index += 2
                (x0, y0), index = point(tokens, index, self.path)
                (x1, y1), index = point(tokens, index, self.path)
                ports[-1]["rects"].append((layer, db.Box(*(self.coord(v) for v in (x0, y0, x1, y1)))))
            elif word in ("PLACED", "FIXED", "COVER"):
                (x, y), index = point(tokens, index + 1, self.path)
                ports[-1]["place"] = (self.coord(x), self.coord(y), tokens[index])
                index += 1
            else:
                index += 1
        if not any(port["place"] and port["rects"] for port in ports):
            self.unplaced_pins += 1
        for port in ports:
            if port["place"] is None or not port["rects"]:
                continue
            x, y, orient = port["place"]
            if orient not in ORIENTATIONS:
                raise InputError(f"{self.path}: pin {name} has orientation {orient}")
            transform = db.Trans(*ORIENTATIONS[orient], x, y)
            for layer, rect in port["rects"]:
                self.pins.append((name, layer, rect.transformed(transform)))

    def special_net(self, tokens):
        net = tokens[1]
        layer = width = None
        previous = None
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                if word == "SHIELD":
                    index += 1
                layer, width = tokens[index + 1], self.coord(tokens[index + 2])
                previous = None
                index += 3
            elif word == "RECT" and tokens[index - 1] == "+":
                rect_layer = tokens[index + 1]
                (x0, y0), after = point(tokens, index + 2, self.path)
                (x1, y1), after = point(tokens, after, self.path)
                self.wires.append((net, rect_layer, db.Box(*(self.coord(v) for v in (x0, y0, x1, y1)))))
                index = after
            elif word == "(" and layer is not None:
                (x, y), index = point(tokens, index, self.path)
                x = previous[0] if x == "*" else self.coord(x)
                y = previous[1] if y == "*" else self.coord(y)
                if previous is not None and width:
                    self.wires.append((net, layer, segment_box(previous, (x, y), width // 2)))
                previous = (x, y)
            elif word in ("POLYGON", "VIA"):
                layer = None
                previous = None
                index += 1
            else:
                index += 1


def segment_box(start, end, half):
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        return db.Box(min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    if x0 == x1:
        return db.Box(x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    return db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def at_least(box, size):
    minimum = int(size * 1000)
    grow_x = max(0, minimum - box.width()) // 2
    grow_y = max(0, minimum - box.height()) // 2
    return box.enlarged(grow_x, grow_y)


def placed(box, size, orient, x, y):
    """Map a box in a master's own frame to where the instance puts it."""
    rotation = db.Trans(*ORIENTATIONS[orient], 0, 0)
    outline = db.Box(0, 0, size[0], size[1]).transformed(rotation)
    return box.transformed(rotation).moved(x - outline.left, y - outline.bottom)


# the drawing

def build(args):
    masters = read_lefs(args.lef)
    top = Def(args.top_def, ["COMPONENTS", "PINS", "SPECIALNETS"])
    die = top.die

    def master_class(master, path=args.top_def):
        if master not in masters:
            raise InputError(f"{path}: master {master} is in no LEF given")
        return masters[master]["class"] or ""

    partitions = [c for c in top.components if master_class(c[1]).startswith("BLOCK")]
    if not partitions:
        raise InputError(f"{args.top_def}: no partition instances")
    cells = [c for c in top.components
             if c not in partitions and not any(master_class(c[1]).startswith(k) for k in PHYSICAL_ONLY)]

    partition_defs = {}
    for entry in args.partition_def:
        master, _, path = entry.partition("=")
        if not path:
            raise InputError(f"--partition-def wants MASTER=DEF, not {entry}")
        partition_defs[master] = path

    macros = {}
    for master, path in partition_defs.items():
        if master not in masters or masters[master]["size"] is None:
            raise InputError(f"partition {master} has no size in the LEFs given")
        inner = Def(path, ["COMPONENTS"], keep_master=lambda m: master_class(m, path).startswith("BLOCK"))
        size = masters[master]["size"]
        if (inner.die.width(), inner.die.height()) != size:
            raise InputError(f"{path}: die {inner.die.width() / 1000} x {inner.die.height() / 1000} um "
                             f"differs from the abstract of {master}, {size[0] / 1000} x {size[1] / 1000} um")
        macros[master] = []
        for _, macro, x, y, orient in inner.components:
            if masters[macro]["size"] is None:
                raise InputError(f"macro {macro} has no SIZE in the LEFs given")
            box = placed(db.Box(0, 0, *masters[macro]["size"]), masters[macro]["size"], orient, x, y)
            macros[master].append(box.moved(-inner.die.left, -inner.die.bottom))

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("floorplan")
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(STYLES)}

    def shapes(name):
        return cell.shapes(layers[name])

    shapes("die").insert(die)
    shapes("outline").insert(db.Path([db.Point(die.left, die.bottom), db.Point(die.left, die.top),
                                      db.Point(die.right, die.top), db.Point(die.right, die.bottom),
                                      db.Point(die.left, die.bottom)], 0))

    # partitions and their macros
    summary = []
    for name, master, x, y, orient in partitions:
        size = masters[master]["size"]
        outline = placed(db.Box(0, 0, *size), size, orient, x, y)
        style = master if master in ("dmc_port", "dmc_channel") else "other block"
        shapes(style).insert(outline)
        shapes("partition frame").insert(outline)
        for box in macros.get(master, []):
            shapes("macro").insert(placed(box, size, orient, x, y))
        summary.append(f"{name} ({master}, {orient}): {len(macros.get(master, []))} macros"
                       + ("" if master in macros else ", no DEF given"))

    # top cells and link stations, grown to dots that show at the picture's scale
    stations = 0
    for name, master, x, y, orient in cells:
        size = masters[master]["size"]
        if size is None:
            raise InputError(f"master {master} has no SIZE in the LEFs given")
        box = placed(db.Box(0, 0, *size), size, orient, x, y)
        if name.startswith(args.station_prefix):
            stations += 1
            shapes("station").insert(at_least(box, args.station_size))
        else:
            shapes("cells").insert(at_least(box, args.cell_size))
    summary.append(f"top cells: {len(cells) - stations}, link stations: {stations}, unplaced: {top.unplaced}")

    # supply straps
    strap_layers = args.strap_layers.split(",")
    straps = {layer: 0 for layer in strap_layers}
    for net, layer, box in top.wires:
        if net in args.supply_nets.split(",") and layer in straps:
            shapes(layer).insert(box)
            straps[layer] += 1
    for layer, count in straps.items():
        if count == 0:
            raise InputError(f"{args.top_def}: no {layer} straps on {args.supply_nets}")
    summary.append("straps: " + ", ".join(f"{layer} {count}" for layer, count in straps.items()))

    # pin ticks, each pushed out from its nearest edge
    tick = int(args.tick * 1000)
    pin_counts = {}
    seen = set()
    for name, _, rect in top.pins:
        if name in seen:
            continue
        seen.add(name)
        kind = next((label for label, pattern in PIN_CLASSES if pattern.match(name)), "other pins")
        centre = rect.center()
        distances = {"west": centre.x - die.left, "east": die.right - centre.x,
                     "south": centre.y - die.bottom, "north": die.top - centre.y}
        edge = min(distances, key=distances.get)
        if edge in ("north", "south"):
            half = max(rect.width(), args.tick_width * 1000) // 2
            y0 = die.top if edge == "north" else die.bottom - tick
            box = db.Box(centre.x - half, y0, centre.x + half, y0 + tick)
        else:
            half = max(rect.height(), args.tick_width * 1000) // 2
            x0 = die.left - tick if edge == "west" else die.right
            box = db.Box(x0, centre.y - half, x0 + tick, centre.y + half)
        shapes(kind).insert(box)
        pin_counts.setdefault(kind, {}).setdefault(edge, 0)
        pin_counts[kind][edge] += 1
    for kind, edges in pin_counts.items():
        summary.append(f"{kind}: " + ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items())))
    if top.unplaced_pins:
        summary.append(f"pins without a place, not drawn: {top.unplaced_pins}")

    return layout, cell, layers, die, partitions, masters, pin_counts, summary


def render(args, layout, cell, layers, die, partitions, masters, pin_counts):
    margin = int(args.margin * 1000)
    left, right = die.left - margin, die.right + margin
    scale = args.width / ((right - left) / 1000)          # pixels per um
    pixel = 1000 / scale                                   # dbu per pixel
    char_width = args.char_width * pixel
    line_height = args.line_height * pixel

    def write(layer, text, x, y, halign):
        shape = db.Text(text, db.Trans(int(x), int(y)))
        shape.halign = halign
        shape.valign = db.VAlign.VAlignCenter
        cell.shapes(layers[layer]).insert(shape)

    def label(text, x, y):
        width = len(text) * char_width
        cell.shapes(layers["label back"]).insert(db.Box(int(x - width / 2 - 2 * pixel), int(y - line_height / 2),
                                                        int(x + width / 2 + 2 * pixel), int(y + line_height / 2)))
        write("label", text, x, y, db.HAlign.HAlignCenter)

    # names in the upper half of each partition, clear of the macro rows
    for name, master, x, y, orient in partitions:
        size = masters[master]["size"]
        outline = placed(db.Box(0, 0, *size), size, orient, x, y)
        middle = outline.center().x
        upper = outline.bottom + outline.height() * 0.7
        label(name, middle, upper + line_height * 0.55)
        label(master, middle, upper - line_height * 0.55)

    # legend below the strip, in rows that wrap at the picture's edge
    masters_drawn = {master for _, master, _, _, _ in partitions}
    entries = [("dmc_port", "port partition"), ("dmc_channel", "channel partition")]
    if masters_drawn - {"dmc_port", "dmc_channel"}:
        entries.append(("other block", "other block"))
    entries += [("macro", "register file"), ("cells", "top cells"), ("station", "link station"),
                ("M8", "M8 strap"), ("M9", "M9 strap")]
    entries += [(kind, kind) for kind, _ in PIN_CLASSES + [("other pins", None)] if kind in pin_counts]
    swatch_w, swatch_h, gap, spacing = 12 * pixel, 8 * pixel, 4 * pixel, 14 * pixel
    row_pitch = line_height * 1.25
    x = left + 6 * pixel
    y = die.bottom - int(args.tick * 1000) - 4 * pixel - row_pitch / 2
    for style, text in entries:
        width = swatch_w + gap + len(text) * char_width
        if x + width > right - 4 * pixel:
            x = left + 6 * pixel
            y -= row_pitch
        box = db.Box(int(x), int(y - swatch_h / 2), int(x + swatch_w), int(y + swatch_h / 2))
        if style in ("M8", "M9"):
            box = db.Box(box.left, int(y - 1.5 * pixel), box.right, int(y + 1.5 * pixel)) if style == "M8" else \
                db.Box(int(x + swatch_w / 2 - 1.5 * pixel), box.bottom, int(x + swatch_w / 2 + 1.5 * pixel), box.top)
        cell.shapes(layers[style]).insert(box)
        if style in ("dmc_port", "dmc_channel", "other block"):
            cell.shapes(layers["partition frame"]).insert(box)
        write("legend text", text, x + swatch_w + gap, y, db.HAlign.HAlignLeft)
        x += width + spacing
    size_note = f"outline {die.width() / 1000:.1f} x {die.height() / 1000:.1f} um"
    if x + len(size_note) * char_width > right - 4 * pixel:
        x = left + 6 * pixel
        y -= row_pitch
    write("legend text", size_note, x, y, db.HAlign.HAlignLeft)

    bottom = y - row_pitch / 2 - 2 * pixel
    top = die.top + int(args.tick * 1000) + 4 * pixel
    height = int(round((top - bottom) / pixel))
    view_box = db.DBox(left / 1000, bottom / 1000, right / 1000, top / 1000)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", str(args.font))
    view.set_config("default-text-size", "10")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 2 if name == "outline" else 1
        properties.name = name
        if name in ("partition frame", "outline", "label", "legend text"):
            properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(view_box)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image_with_options(args.out, args.width, height, 0, args.oversampling, 0, view_box, False)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        raise InputError(f"no picture written to {args.out}")
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", action="append", default=[], metavar="MASTER=DEF")
    parser.add_argument("--lef", action="append", required=True, metavar="FILE_OR_FOLDER")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--oversampling", type=int, default=3)
    parser.add_argument("--font", type=int, default=0)
    parser.add_argument("--char-width", type=float, default=8.0, help="pixels a character of the font")
    parser.add_argument("--line-height", type=float, default=13.0, help="pixels a line of the font")
    parser.add_argument("--margin", type=float, default=9.0, help="um beside the outline")
    parser.add_argument("--tick", type=float, default=6.0, help="um a pin tick stands out")
    parser.add_argument("--tick-width", type=float, default=0.5, help="least um a pin tick is wide")
    parser.add_argument("--station-size", type=float, default=1.5, help="least um a station is drawn")
    parser.add_argument("--cell-size", type=float, default=1.0, help="least um a top cell is drawn")
    parser.add_argument("--station-prefix", default="g_link[")
    parser.add_argument("--supply-nets", default="VDD,VSS")
    parser.add_argument("--strap-layers", default="M8,M9")
    args = parser.parse_args()

    try:
        layout, cell, layers, die, partitions, masters, pin_counts, summary = build(args)
        height = render(args, layout, cell, layers, die, partitions, masters, pin_counts)
    except InputError as error:
        fail(str(error))
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        fail(f"{type(error).__name__}: {error}")
    for line in summary:
        print(line)
    print(f"wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
