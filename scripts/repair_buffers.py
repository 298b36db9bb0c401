#!/usr/bin/env python3
# Repair buffers of the top by stage

import argparse
import collections
import csv
import glob
import gzip
import os
import re
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STAGES = ("placed", "clock", "grt", "route", "eco", "final")

# Causes, from the names that each repair step gives its cells. The names
# of the clock stage's own SRAM and tile clock buffers start with clkbuf too.
CAUSES = (
    ("port buffers", r"(input|output)\d+"),
    ("design repair", r"(load_slew|max_length|wire|fanout|gain)\d+"),
    ("setup", r"(rebuffer|split|remap|clone)\d+"),
    ("hold", r"hold\d+"),
    ("clock tree", r"(clkbuf|clkload|delaybuf).*"),
)
SYNTHESIS = "synthesis"
PATCH = "ECO patch"
OTHER = "other"

# Net groups, in the order in which a net that matches several is placed
GROUPS = ("record bus", "tile returns", "tile coverage/scan", "SRAM pins", "ports",
          "clock enables", "clock nets", "other logic")
GROUP_HEADINGS = ("record", "returns", "cov/scan", "SRAM", "ports", "enables", "clock", "logic")
TILE_RECORD_PINS = ("rec_",)
TILE_PORT_PINS = ("cov_", "scan_")
BLOCK_CLOCK_PIN = "clk"
GATE_ENABLE_PIN = "ENA"
GATE_OUTPUT_PIN = "GCLK"
TOP_COUNT = 10

# Kinds of end that hold buffers serve, in print order
HOLD_END_KINDS = ("primitive input registers", "scan inputs", "other register data", "SRAM pins",
                  "tile pins", "ports", "other cell inputs")
SRAM_MASTERS = ("fakeram", "fakeregfile")
TILE_MASTER = "ecr_tile"
INPUT_REGISTERS = "u_writer.u_input."


class RepairError(Exception):
    pass


def say(message):
    print(f"repair buffers: {message}", flush=True)


def unescape(name):
    """Drop the escapes of DEF and Verilog names, so that both spell a name alike."""
    if name.startswith("\\") and " " not in name:
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# Library views

class Library:
    """Tell every master apart: buffer, inverter, clock gate, SRAM, tile,
    physical cell or other logic, with its pin directions."""

    def __init__(self, platform, tile_lefs):
        cell_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
        sram_lefs = sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
        if not cell_lefs:
            raise RepairError(f"no cell LEF under {platform}/lef")
        if not sram_lefs:
            raise RepairError(f"no SRAM LEF under {platform}/lef")
        self.masters = {}
        self.kinds = {}
        for path in cell_lefs:
            self.read_lef(path, "cell")
        for path in sram_lefs:
            self.read_lef(path, "sram")
        for path in tile_lefs:
            self.read_lef(path, "tile")
        self.functions = self.read_functions(platform)

    def read_lef(self, path, origin):
        if not os.path.isfile(path):
            raise RepairError(f"missing LEF {path}")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"class": "", "pins": {}, "origin": origin, "lef": path}
                    self.masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "input", "use": "signal"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1].lower()
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1].lower()
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None

    @staticmethod
    def read_functions(platform):
        """Return the output function of each buffer and inverter cell of the
        kit's Liberty, at the typical corner, every threshold."""
        paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_INVBUF_*_TT_*.lib*")))
        if not paths:
            raise RepairError(f"no buffer Liberty under {platform}/lib/NLDM")
        functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            cell = None
            for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"', text):
                if match.group(1):
                    cell = match.group(1)
                elif cell is not None and cell not in functions:
                    functions[cell] = match.group(2).replace(" ", "")
        return functions

    def signal_pins(self, master):
        pins = self.masters[master]["pins"]
        return {name: view for name, view in pins.items() if view["use"] not in ("power", "ground")}

    def kind(self, master):
        """Return a master's kind, and fail on a master that no LEF holds."""
        if master in self.kinds:
            return self.kinds[master]
        if master not in self.masters:
            raise RepairError(f"unknown master {master}: no LEF read holds it")
        view = self.masters[master]
        pins = self.signal_pins(master)
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        if view["origin"] == "tile":
            kind = "tile"
        elif view["origin"] == "sram" or view["class"].startswith("BLOCK"):
            kind = "sram"
        elif not pins:
            kind = "physical"
        elif GATE_ENABLE_PIN in inputs and GATE_OUTPUT_PIN in outputs:
            kind = "clock gate"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(master)
            if function in (inputs[0], f"({inputs[0]})"):
                kind = "buffer"
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
                kind = "inverter"
            elif function is None:
                raise RepairError(f"master {master} has one input and one output but no Liberty function")
            else:
                kind = "logic"
        else:
            kind = "logic"
        self.kinds[master] = kind
        return kind

    def repeater(self, master):
        return self.kind(master) in ("buffer", "inverter")

    def repeater_pins(self, master):
        pins = self.signal_pins(master)
        source = next(name for name, pin in pins.items() if pin["direction"] == "input")
        target = next(name for name, pin in pins.items() if pin["direction"] == "output")
        return source, target

    def clock_pin(self, master, pin):
        view = self.masters[master]["pins"].get(pin)
        if view is None:
            return False
        if view["use"] == "clock":
            return True
        return self.kind(master) in ("sram", "tile") and pin == BLOCK_CLOCK_PIN

    def direction(self, master, pin):
        view = self.masters[master]["pins"].get(pin)
        if view is None:
            raise RepairError(f"master {master} has no pin {pin}")
        return view["direction"]


# Netlist readers

def read_synthesis(path, library):
    """Return the instances of the synthesized netlist and their masters."""
    if not os.path.isfile(path):
        raise RepairError(f"missing netlist {path}")
    instances = {}
    modules = 0
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = statement.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master == "module":
                modules += 1
            if master in keywords:
                continue
            try:
                library.kind(master)
            except RepairError as error:
                raise RepairError(f"{path}:{number}: instance {unescape(name)}: {error}")
            instances[unescape(name)] = master
    if modules != 1:
        raise RepairError(f"{path} holds {modules} modules, and the census reads a flat netlist only")
    if not instances:
        raise RepairError(f"{path} holds no instance")
    return instances


class Layout:
    """One stage's DEF: instances with places, ports, and the nets' drivers
    and sinks."""

    def __init__(self, path, library, with_nets):
        self.path = path
        self.library = library
        self.units = None
        self.components = {}
        self.places = {}
        self.ports = {}
        self.port_places = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.pin_nets = {}
        self.port_nets = collections.defaultdict(list)
        self.clock_nets = set()
        self.net_count = None
        if not os.path.isfile(path):
            raise RepairError(f"missing DEF {path}")
        self.read(with_nets)

    def fail(self, number, message):
        raise RepairError(f"{self.path}:{number}: {message}")

    def read(self, with_nets):
        section = None
        expected = {}
        seen = set()
        entry = None
        header = False
        net = None
        number = 0
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = float(words[3])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                        section = words[0]
                        expected[section] = int(words[1])
                        seen.add(section)
                        entry = None
                        if section == "NETS" and not with_nets:
                            section = None
                            break
                    elif words[0] == "SPECIALNETS":
                        section = "SKIP"
                    continue
                if words[0] == "END" and len(words) >= 2 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if section == "PINS" and entry is not None:
                        self.add_port(entry, number)
                    section = None
                    continue
                if section == "SKIP":
                    continue
                if section == "COMPONENTS":
                    self.read_component(words, number)
                elif section == "PINS":
                    if words[0] == "-":
                        if entry is not None:
                            self.add_port(entry, number)
                        entry = list(words)
                    elif entry is not None:
                        entry += words
                    else:
                        self.fail(number, "unparsed line in PINS")
                elif section == "NETS":
                    if words[0] == "-":
                        net = unescape(words[1])
                        if net in self.drivers or net in self.sinks:
                            self.fail(number, f"net {net} stands twice")
                        self.sinks[net]
                        words = words[2:]
                        header = True
                    elif net is None:
                        self.fail(number, "unparsed line in NETS")
                    if "+" in words and "USE" in words and words[words.index("USE") - 1] == "+":
                        if words[words.index("USE") + 1] == "CLOCK":
                            self.clock_nets.add(net)
                    if header:
                        header = self.read_connections(net, words, number)
        if "COMPONENTS" not in seen:
            raise RepairError(f"{self.path}: no COMPONENTS section")
        if "PINS" not in seen:
            raise RepairError(f"{self.path}: no PINS section")
        if "NETS" not in seen:
            raise RepairError(f"{self.path}: no NETS section")
        if section is not None:
            raise RepairError(f"{self.path}: section {section} has no END")
        if self.units is None:
            raise RepairError(f"{self.path}: no UNITS line")
        if len(self.components) != expected["COMPONENTS"]:
            raise RepairError(f"{self.path}: COMPONENTS says {expected['COMPONENTS']}, read {len(self.components)}")
        if len(self.ports) != expected["PINS"]:
            raise RepairError(f"{self.path}: PINS says {expected['PINS']}, read {len(self.ports)}")
        if with_nets:
            if len(self.sinks) != expected["NETS"]:
                raise RepairError(f"{self.path}: NETS says {expected['NETS']}, read {len(self.sinks)}")
            self.net_count = len(self.sinks)

    def read_component(self, words, number):
        if words[0] != "-" or len(words) < 3:
            self.fail(number, "unparsed line in COMPONENTS")
        name = unescape(words[1])
        master = words[2]
        try:
            self.library.kind(master)
        except RepairError as error:
            self.fail(number, f"instance {name}: {error}")
        self.components[name] = master
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                index = words.index(keyword)
                self.places[name] = (int(words[index + 2]), int(words[index + 3]))

    def add_port(self, words, number):
        name = unescape(words[1])
        direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
        use = words[words.index("USE") + 1].lower() if "USE" in words else "signal"
        if use in ("power", "ground"):
            self.ports[name] = "supply"
            return
        if direction not in ("input", "output", "inout"):
            self.fail(number, f"port {name} has no direction")
        self.ports[name] = direction
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                index = words.index(keyword)
                self.port_places[name] = (int(words[index + 2]), int(words[index + 3]))

    def read_connections(self, net, words, number):
        """Take a net's pins from its header words. Return False once the
        header ends."""
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("+", ";"):
                return False
            if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                self.fail(number, f"unparsed connection of net {net} at '{' '.join(words[index:index + 4])}'")
            owner, pin = words[index + 1], unescape(words[index + 2])
            index += 4
            if owner == "PIN":
                direction = self.ports.get(pin)
                if direction is None:
                    self.fail(number, f"net {net} names an unknown port {pin}")
                endpoint = ("port", pin)
                drives = direction == "input"
                self.port_nets[pin].append(net)
            else:
                instance = unescape(owner)
                master = self.components.get(instance)
                if master is None:
                    self.fail(number, f"net {net} names an unknown instance {instance}")
                endpoint = (instance, pin)
                drives = self.library.direction(master, pin) == "output"
                self.pin_nets[endpoint] = net
            if drives:
                if net in self.drivers:
                    self.fail(number, f"net {net} has two drivers, {self.drivers[net]} and {endpoint}")
                self.drivers[net] = endpoint
            else:
                self.sinks[net].append(endpoint)
        return True


# Tracing through buffers and inverters

Summary = collections.namedtuple("Summary", "sinks flags box causes")


class Tracer:
    """Find each net's real driver and real sinks through chains of buffers
    and inverters."""

    def __init__(self, layout, library, cause_of):
        self.layout = layout
        self.library = library
        self.cause_of = cause_of
        self.summaries = {}
        self.roots = {}
        self.clock_ports = {}

    def place(self, endpoint):
        if endpoint[0] == "port":
            return self.layout.port_places.get(endpoint[1])
        return self.layout.places.get(endpoint[0])

    def is_repeater(self, instance):
        return self.library.repeater(self.layout.components[instance])

    def output_net(self, instance):
        _, target = self.library.repeater_pins(self.layout.components[instance])
        return self.layout.pin_nets.get((instance, target))

    def input_net(self, instance):
        source, _ = self.library.repeater_pins(self.layout.components[instance])
        return self.layout.pin_nets.get((instance, source))

    def sink_flags(self, endpoint):
        flags = set()
        if endpoint[0] == "port":
            flags.add("port")
            return flags
        instance, pin = endpoint
        master = self.layout.components[instance]
        kind = self.library.kind(master)
        if self.library.clock_pin(master, pin):
            flags.add("clock")
        elif kind == "tile" and pin.startswith(TILE_RECORD_PINS):
            flags.add("record")
        elif kind == "tile" and pin.startswith(TILE_PORT_PINS):
            flags.add("tile port")
        elif kind == "sram":
            flags.add("sram")
        elif kind == "clock gate" and pin == GATE_ENABLE_PIN:
            flags.add("enable")
        return flags

    def summary(self, net):
        """Return the real sinks behind a net: their count, what they are,
        their bounding box, and the repeaters on the way by cause."""
        if net in self.summaries:
            return self.summaries[net]
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.summaries:
                continue
            repeaters = [endpoint[0] for endpoint in self.layout.sinks.get(current, [])
                         if endpoint[0] != "port" and self.is_repeater(endpoint[0])]
            if not expanded:
                if current in active:
                    raise RepairError(f"{self.layout.path}: loop of buffers through net {current}")
                active.add(current)
                stack.append((current, True))
                for instance in repeaters:
                    following = self.output_net(instance)
                    if following is not None and following not in self.summaries:
                        stack.append((following, False))
                continue
            active.discard(current)
            sinks = 0
            flags = set()
            box = None
            causes = collections.Counter()
            if current in self.layout.clock_nets:
                flags.add("clock net")
            for endpoint in self.layout.sinks.get(current, []):
                if endpoint[0] != "port" and self.is_repeater(endpoint[0]):
                    causes[self.cause_of(endpoint[0])] += 1
                    following = self.output_net(endpoint[0])
                    if following is None:
                        continue
                    part = self.summaries[following]
                    sinks += part.sinks
                    flags |= part.flags
                    box = join_box(box, part.box)
                    causes.update(part.causes)
                    continue
                sinks += 1
                flags |= self.sink_flags(endpoint)
                box = join_box(box, self.place(endpoint))
            self.summaries[current] = Summary(sinks, frozenset(flags), box, causes)
        return self.summaries[net]

    def root(self, net):
        """Return the net that the real driver drives, and that driver."""
        path = []
        while net not in self.roots:
            path.append(net)
            driver = self.layout.drivers.get(net)
            if driver is None or driver[0] == "port" or not self.is_repeater(driver[0]):
                self.roots[net] = (net, driver)
                break
            earlier = self.input_net(driver[0])
            if earlier is None:
                self.roots[net] = (net, ("open", driver[0]))
                break
            if earlier in path:
                raise RepairError(f"{self.layout.path}: loop of buffers through net {net}")
            net = earlier
        result = self.roots[net]
        for visited in path:
            self.roots[visited] = result
        return result

    def driver_kind(self, driver):
        if driver is None or driver[0] == "open":
            return None
        if driver[0] == "port":
            return "port"
        return self.library.kind(self.layout.components[driver[0]])

    def clock_port(self, port):
        """Take an input port whose real sinks are clock pins as a clock source."""
        if port not in self.clock_ports:
            nets = self.layout.port_nets.get(port, [])
            self.clock_ports[port] = any("clock" in self.summary(net).flags for net in nets)
        return self.clock_ports[port]

    def group(self, instance):
        """Return the net group of a buffer or inverter, the first that its
        real driver and its own real sinks match."""
        source = self.input_net(instance)
        target = self.output_net(instance)
        root, driver = self.root(source) if source is not None else (None, None)
        below = self.summary(target) if target is not None else Summary(0, frozenset(), None, collections.Counter())
        kind = self.driver_kind(driver)
        driver_pin = driver[1] if driver is not None else ""
        flags = below.flags
        clock = ("clock" in flags or "clock net" in flags or source in self.layout.clock_nets
                 or (kind == "clock gate" and driver_pin == GATE_OUTPUT_PIN)
                 or (kind == "port" and self.clock_port(driver_pin)))
        if "record" in flags:
            return "record bus"
        if kind == "tile" and not driver_pin.startswith(TILE_PORT_PINS):
            return "tile returns"
        if "tile port" in flags or kind == "tile":
            return "tile coverage/scan"
        if "sram" in flags or kind == "sram":
            return "SRAM pins"
        if "port" in flags or (kind == "port" and not clock):
            return "ports"
        if "enable" in flags:
            return "clock enables"
        if clock:
            return "clock nets"
        return "other logic"

    def real_sinks(self, net):
        """Return the real sinks behind a net, one by one."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for endpoint in self.layout.sinks.get(current, []):
                if endpoint[0] != "port" and self.is_repeater(endpoint[0]):
                    following = self.output_net(endpoint[0])
                    if following is not None:
                        stack.append(following)
                else:
                    found.append(endpoint)
        return found


def join_box(box, place):
    if place is None:
        return box
    if len(place) == 2:
        place = (place[0], place[1], place[0], place[1])
    if box is None:
        return place
    return (min(box[0], place[0]), min(box[1], place[1]), max(box[2], place[2]), max(box[3], place[3]))


# Classes

def cause_function(synthesized, patch_prefix=None):
    patterns = [(cause, re.compile(pattern)) for cause, pattern in CAUSES]

    def cause_of(name):
        if name in synthesized:
            return SYNTHESIS
        if patch_prefix and name.startswith(patch_prefix):
            return PATCH
        for cause, pattern in patterns:
            if pattern.fullmatch(name):
                return cause
        return OTHER
    return cause_of


def pattern_of(name):
    return re.sub(r"\d+", "#", name)


def endpoint_group(layout, endpoint):
    """Name an endpoint's pin group, with bus and array indices folded."""
    if endpoint[0] == "port":
        return "port " + re.sub(r"\[\d+\]", "[*]", endpoint[1])
    instance, pin = endpoint
    master = layout.components[instance]
    pin = re.sub(r"\[\d+\]", "[*]", pin)
    if re.fullmatch(r"_\d+_|[a-z_]+\d+", instance):
        family = re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_\w+$", "", master)
        return f"{family} cells/{pin}"
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    return f"{instance}/{pin}"


def hold_end_kind(layout, endpoint):
    """Name the kind of end that a hold buffer serves."""
    if endpoint[0] == "port":
        return "ports"
    instance, pin = endpoint
    master = layout.components[instance]
    if master.startswith(SRAM_MASTERS):
        return "SRAM pins"
    if master == TILE_MASTER:
        return "tile pins"
    if pin == "SI":
        return "scan inputs"
    if pin == "D" and instance.startswith(INPUT_REGISTERS):
        return "primitive input registers"
    if pin == "D":
        return "other register data"
    return "other cell inputs"


def describe_driver(layout, driver):
    if driver is None:
        return "undriven"
    if driver[0] == "open":
        return f"open input of {driver[1]}"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{driver[0]}/{driver[1]} ({layout.components[driver[0]]})"


def stage_paths(build, text):
    """Return each stage's name and DEF. A stage is NAME, whose DEF is NAME.def
    in the build folder, or NAME=PATH for a DEF elsewhere."""
    stages = {}
    for entry in (item for item in text.split(",") if item):
        name, _, path = entry.partition("=")
        if not name or name in stages:
            raise RepairError(f"stage {entry!r} has no name or repeats one")
        stages[name] = path or os.path.join(build, f"{name}.def")
    if not stages:
        raise RepairError("no stage given")
    return stages


def census(args):
    """Class the new buffers and inverters of every stage and print the tables."""
    started = time.time()
    paths = stage_paths(args.build, args.stages)
    stages = list(paths)
    shown = {stage: f"{stage}.def" if path == os.path.join(args.build, f"{stage}.def") else path
             for stage, path in paths.items()}
    tile_lef = args.tile_lef or os.path.join(os.path.dirname(os.path.abspath(args.build)), "ecr_tile", "views", "ecr_tile.lef")

    # Read the views and the synthesized netlist
    library = Library(args.platform, [tile_lef])
    say(f"read {len(library.masters)} masters, {len(library.functions)} buffer and inverter functions")
    synthesized = read_synthesis(os.path.join(args.build, "synth.v"), library)
    say(f"synth.v: {len(synthesized)} instances")
    cause_of = cause_function(set(synthesized), args.patch_prefix)
    if args.patch_prefix:
        say(f"cells named {args.patch_prefix}* count as {PATCH}")
    logic = lambda masters: sum(1 for master in masters if library.kind(master) not in ("physical", "sram", "tile"))

    # Class each stage's new buffers and inverters on that stage's own nets
    previous = synthesized
    classed = []
    added = {}
    removed = {}
    totals = {}
    unnamed = collections.Counter()
    for index, stage in enumerate(stages):
        path = paths[stage]
        layout = Layout(path, library, with_nets=False)
        new = [name for name, master in layout.components.items()
               if name not in previous and library.repeater(master)]
        gone = [name for name, master in previous.items()
                if name not in layout.components and library.repeater(master)]
        added[stage] = new
        removed[stage] = collections.Counter(cause_of(name) for name in gone)
        totals[stage] = logic(layout.components.values())
        if new or index == len(stages) - 1:
            layout = Layout(path, library, with_nets=True)
        say(f"{shown[stage]}: {len(layout.components)} instances, {totals[stage]} logic cells, "
            f"{len(new)} buffers and inverters added, {len(gone)} dropped"
            + (f", {layout.net_count} nets read" if layout.net_count is not None else ""))
        if new:
            tracer = Tracer(layout, library, cause_of)
            for name in new:
                cause = cause_of(name)
                classed.append((stage, cause, tracer.group(name), library.kind(layout.components[name]), name))
                if cause == OTHER:
                    unnamed[pattern_of(name)] += 1
            say(f"{stage}: classed {len(new)} buffers and inverters")
        previous = layout.components
    final = layout
    rows = collections.Counter(entry[:4] for entry in classed)
    kept = collections.Counter(entry[:4] for entry in classed if entry[4] in final.components)

    # Print the table by stage and cause, with net groups as columns
    causes = [cause for cause, _ in CAUSES] + [SYNTHESIS, PATCH, OTHER]
    kinds = ("buffer", "inverter")
    say("")
    say(f"buffers and inverters added by each stage, by cause and net group (kept = still in {shown[stages[-1]]})")
    say(f"{'stage':<7} {'cause':<13} " + " ".join(f"{name:>8}" for name in GROUP_HEADINGS)
        + f" {'total':>7} {'inv':>5} {'kept':>6}")
    grand = collections.Counter()
    for stage in stages:
        if not added[stage]:
            say(f"{stage:<7} (none added)")
            continue
        for cause in causes:
            counts = [sum(rows[(stage, cause, group, kind)] for kind in kinds) for group in GROUPS]
            total = sum(counts)
            if not total:
                continue
            inverters = sum(rows[(stage, cause, group, "inverter")] for group in GROUPS)
            survivors = sum(kept[(stage, cause, group, kind)] for group in GROUPS for kind in kinds)
            say(f"{stage:<7} {cause:<13} " + " ".join(f"{count:>8}" for count in counts)
                + f" {total:>7} {inverters:>5} {survivors:>6}")
            grand.update(dict(zip(GROUPS, counts)))
            grand.update({"total": total, "inverters": inverters, "kept": survivors})
    say(f"{'all':<7} {'':<13} " + " ".join(f"{grand[group]:>8}" for group in GROUPS)
        + f" {grand['total']:>7} {grand['inverters']:>5} {grand['kept']:>6}")
    say("a buffer whose net matches several groups takes the first of: " + ", ".join(GROUPS))
    say("its net is its real driver, through buffers and inverters, and the real sinks behind it; "
        "clock ports and the clock pins of SRAMs and tiles count with the clock nets")
    for pattern, count in unnamed.most_common():
        say(f"other: {count} named {pattern}, a name that no repair step is known to give")

    # Print what each stage dropped, and the logic cells of each stage
    say("")
    say(f"{'stage':<7} {'logic cells':>11}  buffers and inverters dropped, by cause")
    say(f"{'synth':<7} {logic(synthesized.values()):>11}")
    for stage in stages:
        dropped = ", ".join(f"{cause} {count}" for cause, count in removed[stage].most_common()) or "none"
        say(f"{stage:<7} {totals[stage]:>11}  {dropped}")

    # Date the placement's rebuffer cells. The repair steps number their
    # cells from one counter, so a cell numbered below the first port buffer
    # was made before the ports were buffered.
    numbers = [int(match.group(1)) for name in added[stages[0]]
               for match in [re.fullmatch(r"(?:input|output)(\d+)", name)] if match]
    if numbers:
        early = [name for name in added[stages[0]]
                 if re.fullmatch(r"rebuffer\d+", name) and int(name[len("rebuffer"):]) < min(numbers)]
        say(f"{stages[0]}: {len(early)} rebuffer cells are numbered below the first port buffer, so global "
            "placement's own timing pass made them before the ports were buffered")

    # List the endpoints that the last stage's hold buffers serve
    tracer = Tracer(final, library, cause_of)
    holds = [name for name, master in final.components.items()
             if cause_of(name) == "hold" and library.repeater(master)]
    served = collections.defaultdict(lambda: (set(), set()))
    for name in holds:
        for endpoint in tracer.real_sinks(tracer.output_net(name)):
            buffers, endpoints = served[endpoint_group(final, endpoint)]
            buffers.add(name)
            endpoints.add(endpoint)
    say("")
    say(f"hold buffers in {shown[stages[-1]]}: {len(holds)}, top {TOP_COUNT} endpoint pin groups they serve "
        "(a buffer that serves several groups counts in each)")
    say(f"{'hold buffers':>12} {'endpoints':>9}  pin group")
    for group, (buffers, endpoints) in sorted(served.items(), key=lambda item: -len(item[1][0]))[:TOP_COUNT]:
        say(f"{len(buffers):>12} {len(endpoints):>9}  {group}")

    # Count the hold buffers by the kind of end that they serve
    kinds = collections.defaultdict(set)
    for name in holds:
        for endpoint in tracer.real_sinks(tracer.output_net(name)):
            kinds[hold_end_kind(final, endpoint)].add(name)
    say("hold buffers by the kind of end they serve (a buffer that serves several kinds counts in each)")
    for kind in HOLD_END_KINDS:
        say(f"{len(kinds[kind]):>12}  {kind}")

    # List the nets with the most design repair buffers, and the widest of them
    repairs = [name for name, master in final.components.items()
               if cause_of(name) == "design repair" and library.repeater(master)]
    repaired = {}
    for name in repairs:
        source = tracer.input_net(name)
        if source is None:
            raise RepairError(f"{final.path}: design repair buffer {name} has an open input")
        root, driver = tracer.root(source)
        if root in repaired:
            continue
        below = tracer.summary(root)
        box = join_box(below.box, tracer.place(driver) if driver and driver[0] != "open" else None)
        span = (box[2] - box[0]) + (box[3] - box[1]) if box else 0
        repaired[root] = (below.causes["design repair"], below.sinks, box, span, driver)
    say("")
    say(f"design repair buffers in {shown[stages[-1]]}: {len(repairs)} on {len(repaired)} nets")
    for title, key in (("most buffered", lambda item: (-item[1][0], -item[1][3])),
                       ("widest", lambda item: (-item[1][3], -item[1][0]))):
        say(f"top {TOP_COUNT} {title} nets: buffers, sinks, bounding box x0 y0 x1 y1 (um), net, driver")
        for root, (count, sinks, box, span, driver) in sorted(repaired.items(), key=key)[:TOP_COUNT]:
            corners = " ".join(f"{value / final.units:7.1f}" for value in box) if box else "no places"
            say(f"{count:>6} {sinks:>6}  {corners}  {root}  {describe_driver(final, driver)}")

    # Write the table
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        order = lambda item: (stages.index(item[0][0]), causes.index(item[0][1]), GROUPS.index(item[0][2]), item[0][3])
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["stage", "cause", "group", "kind", "added", "kept"])
            for key, count in sorted(rows.items(), key=order):
                writer.writerow(list(key) + [count, kept[key]])
        say(f"wrote {args.out}")
    say(f"done in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Class the buffers and inverters that each layout stage of the top added")
    parser.add_argument("--build", default="build/ecr_top", help="the top's build folder")
    parser.add_argument("--out", help="CSV file for the table")
    parser.add_argument("--tile-lef", help="LEF of the hardened tile (default: ecr_tile/views/ecr_tile.lef beside the build)")
    parser.add_argument("--platform", default=PLATFORM, help="the kit's platform folder")
    parser.add_argument("--stages", default=",".join(STAGES),
                        help="DEF stages in flow order, each NAME (NAME.def in the build folder) or NAME=PATH")
    parser.add_argument("--patch-prefix", help="name prefix of a functional ECO's own cells, counted as their own cause")
    args = parser.parse_args()
    try:
        census(args)
    except RepairError as error:
        say(f"FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
