import os
import pickle
import re
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_128x64.lef",
]

NET_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)")


def unescape(name):
    return name.replace("\\", "")


def read_lef_directions(paths):
    """Pin directions of every macro in the given LEF files."""
    directions = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][unescape(pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, sizes


class Design:
    """Cells, nets and routed wire of one DEF."""

    def __init__(self, def_path, extra_lefs=()):
        lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS] + list(extra_lefs)
        self.directions, self.sizes = read_lef_directions(lefs)
        self.cells = {}
        self.nets = {}
        self.wire = {}
        self.ports = {}
        self.read(def_path)
        self.index()

    def read(self, def_path):
        section = None
        net = None
        connections = []
        wire = defaultdict(float)
        with open(def_path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                if line.startswith("PINS"):
                    section = "pins"
                    continue
                if line.startswith("NETS"):
                    section = "nets"
                    continue
                if line.startswith("END "):
                    if section == "nets" and net is not None:
                        self.nets[net] = connections
                        self.wire[net] = dict(wire)
                    section = None
                    continue
                if section == "components":
                    match = COMPONENT.match(line)
                    if match:
                        name, master, x, y, orient = match.groups()
                        self.cells[unescape(name)] = (master, int(x), int(y))
                elif section == "pins":
                    match = PIN_START.match(line)
                    if match:
                        port = unescape(match.group(1))
                        self.ports[port] = {"net": unescape(match.group(2))}
                        current_port = port
                    if "DIRECTION" in line:
                        words = line.split()
                        self.ports[current_port]["direction"] = words[words.index("DIRECTION") + 1]
                    if "PLACED" in line or "FIXED" in line:
                        point = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                        if point:
                            self.ports[current_port]["xy"] = (int(point.group(1)), int(point.group(2)))
                elif section == "nets":
                    match = NET_START.match(line)
                    if match:
                        if net is not None:
                            self.nets[net] = connections
                            self.wire[net] = dict(wire)
                        net = unescape(match.group(1))
                        connections = []
                        wire = defaultdict(float)
                    if "ROUTED" not in line and "NEW" not in line:
                        for inst, pin in CONNECTION.findall(line):
                            connections.append((unescape(inst), unescape(pin)))
                    else:
                        for layer, x1, y1, x2, y2 in SEGMENT.findall(line):
                            x2 = x1 if x2 == "*" else x2
                            y2 = y1 if y2 == "*" else y2
                            wire[layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if self.ports.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = self.cells.get(inst, ("?",))[0]
                direction = self.directions.get(master, {}).get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.cells[inst][0] if inst in self.cells else "PORT"

    def net_of(self, inst, pin):
        return self.pin_net.get((inst, pin))


def load(def_path, cache_dir, extra_lefs=()):
    """A parsed DEF, kept as a pickle beside the build."""
    os.makedirs(cache_dir, exist_ok=True)
    key = def_path.strip("/").replace("/", "_") + ".pickle"
    path = os.path.join(cache_dir, key)
    if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(def_path):
        with open(path, "rb") as handle:
            return pickle.load(handle)
    design = Design(def_path, extra_lefs)
    with open(path, "wb") as handle:
        pickle.dump(design, handle)
    return design


def cell_class(master):
    """The census classes, with fill, decap and taps as None."""
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if master.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("HB"):
        return "hold cells"
    if master.startswith("TIE"):
        return "ties"
    if master.startswith("BUF"):
        return "buffers"
    if master.startswith(("INV", "CKINV")):
        return "inverters"
    if master.startswith(("fakeregfile", "dmc_")):
        return "macros"
    return "logic"


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PORT_PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist(Design):
    """Cells and nets of a flat gate-level Verilog netlist."""

    def __init__(self, verilog_path, extra_lefs=()):
        lefs = [os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS] + list(extra_lefs)
        self.directions, self.sizes = read_lef_directions(lefs)
        self.cells = {}
        self.nets = defaultdict(list)
        self.wire = {}
        self.ports = {}
        with open(verilog_path) as handle:
            text = handle.read()
        for direction, body in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
            for word in body.replace(",", " ").split():
                if not word.startswith("["):
                    self.ports[word] = {"net": word, "direction": direction.upper()}
        inst = None
        for line in text.splitlines():
            match = INSTANCE.match(line)
            if match:
                master, name = match.groups()
                inst = unescape(name)
                self.cells[inst] = (master, 0, 0)
                continue
            if inst is None:
                continue
            for pin, net in PORT_PIN.findall(line):
                net = unescape(net.strip())
                if net:
                    self.nets[net].append((inst, pin))
            if line.strip() == ");":
                inst = None
        for port, record in self.ports.items():
            self.nets[port].append(("PIN", port))
        self.nets = dict(self.nets)
        self.index()
