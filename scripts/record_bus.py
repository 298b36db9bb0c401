#!/usr/bin/env python3
# Record broadcast wiring and repeaters

# Every record input of a tile (rec_valid, rec_record, rec_bin) is traced
# back through buffers and inverters to its real driver, which must be a
# launch register. A bit is one launch register with the tile pins that it
# reaches. Its repeaters are those on the paths from the register to those
# pins, and the spacing of two consecutive ones (or of the register and a
# repeater, or a repeater and a pin) is the Manhattan distance between the
# cells' centres, or to the pin's centre on the tile's abstract. It is not the
# routed length. The routed lengths come from the DEF's wire segments of the
# nets on those paths, taken along their centre lines, with patches left out.
# The parallel run is a sweep over the straight segments in each layer's
# preferred direction. Each net's segments on one track are merged first,
# then two nets of different bits on tracks one pitch apart (the technology
# LEF's pitch) count where their spans overlap. The longest run is the
# longest such overlap on one pair of tracks, so a run that jogs to another
# track pair counts as two. Tracks nearer than the pitch are counted apart.

import argparse
import bisect
import collections
import csv
import glob
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from repair_buffers import CAUSES, Library, RepairError, unescape  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
RECORD_PREFIX = "rec_"
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PATTERN", "XTALK", "ESTCAP", "FREQUENCY", "ORIGINAL")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class BusError(Exception):
    pass


def say(message=""):
    print(f"record bus: {message}", flush=True)


# Technology and abstracts

def read_lines(path):
    """Return a LEF's lines as word lists, without comments and quoted
    property strings."""
    if not os.path.isfile(path):
        raise BusError(f"missing LEF {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    return [line.split() for line in text.splitlines() if line.split()]


def read_technology(path):
    """Return each routing layer's direction, pitch, width and least spacing
    in microns."""
    layers = {}
    layer = None
    in_table = False
    for words in read_lines(path):
        if layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "direction": None, "pitch": None,
                         "width": None, "spacing": None}
            continue
        if in_table:
            # Take the least width's shortest parallel run from the table
            if words[0] == "WIDTH" and layer["spacing"] is None:
                layer["spacing"] = float(words[2])
            in_table = words[-1] != ";"
        elif words[0] == "END" and len(words) == 2 and words[1] == layer["name"]:
            if layer["type"] == "ROUTING":
                for field in ("direction", "pitch", "width", "spacing"):
                    if layer[field] is None:
                        raise BusError(f"{path}: routing layer {layer['name']} has no {field}")
                layers[layer["name"]] = layer
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif words[0] == "PITCH":
            # Take the pitch across the layer's own tracks where it gives x and y
            values = [float(value) for value in words[1:-1]]
            if len(values) == 2 and layer["direction"] is None:
                raise BusError(f"{path}: layer {layer['name']} gives two pitches before its direction")
            layer["pitch"] = values[1] if len(values) == 2 and layer["direction"] == "HORIZONTAL" else values[0]
        elif words[0] == "WIDTH" and len(words) == 3:
            layer["width"] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 3:
            spacing = float(words[1])
            layer["spacing"] = spacing if layer["spacing"] is None else min(layer["spacing"], spacing)
        elif words[0] == "SPACINGTABLE":
            in_table = True
    if not layers:
        raise BusError(f"{path}: no routing layer")
    return layers


def read_geometry(paths, pin_masters):
    """Return each master's size, and the centre of the first shape of every
    pin of the masters named in pin_masters."""
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for words in read_lines(path):
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                pin = None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif words[0] == "RECT" and pin is not None and macro in pin_masters and (macro, pin) not in pins:
                if words[1] == "MASK":
                    words = [words[0]] + words[3:]
                values = words[1:-1]
                if len(values) != 4 or words[-1] != ";":
                    raise BusError(f"{path}: unparsed shape of pin {pin} of {macro}")
                values = [float(value) for value in values]
                pins[(macro, pin)] = ((values[0] + values[2]) / 2, (values[1] + values[3]) / 2)
    return sizes, pins


def oriented(point, size, orientation):
    """Move a point of an abstract into its placed orientation, from the
    placed box's lower left corner."""
    x, y = point
    width, height = size
    if orientation == "N":
        return x, y
    if orientation == "FN":
        return width - x, y
    if orientation == "S":
        return width - x, height - y
    if orientation == "FS":
        return x, height - y
    raise BusError(f"orientation {orientation} of a block is not handled")


# Routed top

class Design:
    """The DEF's instances, ports and net connections, with the place of each
    net's statement for a second reading of its wires."""

    def __init__(self, path, library, sizes):
        self.path = path
        self.library = library
        self.sizes = sizes
        self.units = None
        self.components = {}
        self.places = {}
        self.orientations = {}
        self.ports = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.pin_nets = {}
        self.offsets = {}
        if not os.path.isfile(path):
            raise BusError(f"missing DEF {path}")
        self.read()

    def fail(self, number, message):
        raise BusError(f"{self.path}:{number}: {message}")

    def read(self):
        section = None
        expected = {}
        seen = set()
        statement = []
        net = None
        in_header = False
        in_net = False
        number = 0
        offset = 0
        with open(self.path, "rb") as handle:
            for number, raw in enumerate(handle, 1):
                start = offset
                offset += len(raw)
                words = raw.decode("ascii", "replace").split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                        section = words[0]
                        expected[section] = int(words[1])
                        seen.add(section)
                    elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
                                      "GROUPS", "FILLS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES"):
                        section = "SKIP " + words[0]
                    continue
                if words[0] == "END" and len(words) == 2 and (words[1] == section or section == f"SKIP {words[1]}"):
                    if statement:
                        self.fail(number, f"{section} ends inside a statement")
                    if section == "NETS" and in_net:
                        self.fail(number, f"NETS ends inside net {net}")
                    section = None
                    continue
                if section.startswith("SKIP"):
                    continue
                if section in ("COMPONENTS", "PINS"):
                    if not statement and words[0] != "-":
                        self.fail(number, f"unparsed line in {section}")
                    statement += words
                    if statement[-1] == ";":
                        if section == "COMPONENTS":
                            self.add_component(statement, number)
                        else:
                            self.add_port(statement, number)
                        statement = []
                    continue

                # Read a net's connections, and pass over its wires
                if words[0] == "-":
                    if in_net:
                        self.fail(number, f"net {net} has no closing ';'")
                    net = unescape(words[1])
                    if net in self.offsets:
                        self.fail(number, f"net {net} stands twice")
                    self.offsets[net] = (start, number)
                    self.sinks[net]
                    in_net = True
                    in_header = True
                    words = words[2:]
                elif not in_net:
                    self.fail(number, "unparsed line in NETS")
                elif words[0] not in ("+", "NEW", "(", ";"):
                    self.fail(number, f"unparsed line in net {net}")
                if in_header:
                    in_header = self.read_connections(net, words, number)
                if words and words[-1] == ";":
                    in_net = False
                    in_header = False
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in seen:
                raise BusError(f"{self.path}: no {name} section")
        if section is not None:
            raise BusError(f"{self.path}: section {section.replace('SKIP ', '')} has no END")
        if self.units is None:
            raise BusError(f"{self.path}: no UNITS line")
        if len(self.components) != expected["COMPONENTS"]:
            raise BusError(f"{self.path}: COMPONENTS says {expected['COMPONENTS']}, read {len(self.components)}")
        if len(self.ports) != expected["PINS"]:
            raise BusError(f"{self.path}: PINS says {expected['PINS']}, read {len(self.ports)}")
        if len(self.offsets) != expected["NETS"]:
            raise BusError(f"{self.path}: NETS says {expected['NETS']}, read {len(self.offsets)}")

    def add_component(self, words, number):
        if len(words) < 3:
            self.fail(number, "unparsed component")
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
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                    self.fail(number, f"unparsed place of instance {name}")
                self.places[name] = (int(words[index + 2]), int(words[index + 3]))
                self.orientations[name] = words[index + 5]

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
            else:
                instance = unescape(owner)
                master = self.components.get(instance)
                if master is None:
                    self.fail(number, f"net {net} names an unknown instance {instance}")
                endpoint = (instance, pin)
                try:
                    drives = self.library.direction(master, pin) == "output"
                except RepairError as error:
                    self.fail(number, f"net {net}: {error}")
                self.pin_nets[endpoint] = net
            if drives:
                if net in self.drivers:
                    self.fail(number, f"net {net} has two drivers, {self.drivers[net]} and {endpoint}")
                self.drivers[net] = endpoint
            else:
                self.sinks[net].append(endpoint)
        return True

    def centre(self, instance):
        """Return an instance's centre in database units."""
        place = self.places.get(instance)
        if place is None:
            raise BusError(f"{self.path}: instance {instance} has no place")
        width, height = self.sizes.get(self.components[instance], (0.0, 0.0))
        if self.orientations[instance] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (place[0] + width * self.units / 2, place[1] + height * self.units / 2)

    def read_wires(self, nets):
        """Return the straight wire segments of the given nets as (layer, x0,
        y0, x1, y1, net), and the nets that carry a non-default rule."""
        segments = []
        rules = {}
        order = sorted(nets, key=lambda name: self.offsets[name][0])
        with open(self.path, "rb") as handle:
            for net in order:
                start, number = self.offsets[net]
                handle.seek(start)
                words = []
                while not words or words[-1] != ";":
                    raw = handle.readline()
                    if not raw:
                        self.fail(number, f"net {net} has no closing ';'")
                    words += raw.decode("ascii", "replace").split()
                rule = self.parse_wires(net, words[2:], number, segments)
                if rule:
                    rules[net] = rule
        return segments, rules

    def parse_wires(self, net, words, number, segments):
        """Add the wire segments of one net's statement. Return its
        non-default rule, if it names one."""
        index = 0
        rule = None
        while index < len(words) and words[index] == "(":
            index += 4
        while index < len(words):
            word = words[index]
            if word == ";":
                return rule
            if word != "+" or index + 1 >= len(words):
                self.fail(number, f"unparsed word '{word}' in net {net}")
            keyword = words[index + 1]
            index += 2
            if keyword in NET_OPTIONS:
                index += 1
            elif keyword == "NONDEFAULTRULE":
                rule = words[index]
                index += 1
            elif keyword in ROUTING_KEYWORDS:
                index = self.parse_route(net, words, index, number, segments)
            else:
                self.fail(number, f"unparsed keyword '+ {keyword}' in net {net}")
        self.fail(number, f"net {net} has no closing ';'")

    def parse_route(self, net, words, index, number, segments):
        """Read the elements of one routing statement from its first layer
        name, and return the index after them."""
        while True:
            layer = words[index]
            index += 1
            while words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if words[index] == "TAPER" else 2
            previous = None
            via = None
            while True:
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3) or via is not None:
                        self.fail(number, f"unparsed point in net {net} on {layer}"
                                  + (f" after via {via}" if via is not None else ""))
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None and (x, y) != previous:
                        if x != previous[0] and y != previous[1]:
                            self.fail(number, f"diagonal wire in net {net} on {layer}")
                        segments.append((layer, previous[0], previous[1], x, y, net))
                    previous = (x, y)
                    index = end + 1
                elif word == "MASK":
                    index += 2
                elif word == "RECT":
                    index += 7
                elif word == "VIRTUAL":
                    end = words.index(")", index)
                    values = words[index + 2:end]
                    previous = (previous[0] if values[0] == "*" else int(values[0]),
                                previous[1] if values[1] == "*" else int(values[1]))
                    index = end + 1
                elif word in ("NEW", "+", ";"):
                    break
                elif word in ORIENTATIONS and via is not None:
                    index += 1
                else:
                    if previous is None:
                        self.fail(number, f"via {word} without a point in net {net}")
                    via = word
                    index += 1
            if word != "NEW":
                return index
            index += 1


# Tracing

class Tracer:
    def __init__(self, design, library, pin_places):
        self.design = design
        self.library = library
        self.pin_places = pin_places

    def repeater(self, instance):
        return self.library.repeater(self.design.components[instance])

    def register(self, instance):
        master = self.design.components[instance]
        if self.library.kind(master) != "logic":
            return False
        return any(pin["use"] == "clock" for pin in self.library.masters[master]["pins"].values())

    def net_of(self, instance, pin):
        return self.design.pin_nets.get((instance, pin))

    def path_to(self, tile, pin):
        """Return the launch register and the chain of nets and repeaters
        from it to a tile pin."""
        label = f"{tile}/{pin}"
        net = self.net_of(tile, pin)
        if net is None:
            raise BusError(f"tile pin {label} is on no net, so it has no driver")
        chain = []
        nets = []
        seen = set()
        while True:
            if net in seen:
                raise BusError(f"loop of buffers through net {net} behind {label}")
            seen.add(net)
            nets.append(net)
            driver = self.design.drivers.get(net)
            if driver is None:
                raise BusError(f"tile pin {label} has no driver: net {net} is undriven")
            if driver[0] == "port":
                raise BusError(f"tile pin {label} is driven by port {driver[1]}, not a launch register")
            if not self.repeater(driver[0]):
                break
            chain.append(driver[0])
            source, _ = self.library.repeater_pins(self.design.components[driver[0]])
            net = self.net_of(driver[0], source)
            if net is None:
                raise BusError(f"tile pin {label} has no driver: repeater {driver[0]} has an open input")
        if not self.register(driver[0]):
            master = self.design.components[driver[0]]
            raise BusError(f"tile pin {label} is driven by {driver[0]} ({master}), not a launch register")
        chain.reverse()
        nets.reverse()
        return driver[0], chain, nets

    def pin_place(self, tile, pin):
        master = self.design.components[tile]
        point = self.pin_places.get((master, pin))
        if point is None:
            raise BusError(f"the abstract of {master} has no shape for pin {pin}")
        x, y = oriented(point, self.design.sizes[master], self.design.orientations[tile])
        origin = self.design.places[tile]
        return (origin[0] + x * self.design.units, origin[1] + y * self.design.units)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def prefix_of(name):
    """Name the repair step by its name prefix. Cells of synthesis are
    numbered only."""
    if re.fullmatch(r"_\d+_", name):
        return "synthesis"
    return re.sub(r"_?\d+$", "", name) or name


def cause_of(name):
    if re.fullmatch(r"_\d+_", name):
        return "synthesis"
    for cause, pattern in CAUSES:
        if re.fullmatch(pattern, name):
            return cause
    return "other"


def trace_bits(design, library, tracer):
    """Return the bits, one a launch register, with their pins, repeaters,
    steps and nets."""
    tiles = sorted(name for name, master in design.components.items() if library.kind(master) == "tile")
    if not tiles:
        raise BusError(f"{design.path}: no tile instance")
    bits = {}
    pins_read = 0
    for tile in tiles:
        master = design.components[tile]
        record_pins = sorted(name for name, pin in library.signal_pins(master).items()
                             if name.startswith(RECORD_PREFIX) and pin["direction"] == "input")
        for pin in record_pins:
            register, chain, nets = tracer.path_to(tile, pin)
            bit = bits.setdefault(register, {"pins": [], "repeaters": set(), "steps": {}, "nets": set(),
                                             "series": {}})
            bit["pins"].append((tile, pin))
            bit["repeaters"].update(chain)
            bit["nets"].update(nets)
            nodes = [register] + chain + [(tile, pin)]
            for parent, child in zip(nodes, nodes[1:]):
                bit["steps"][(parent, child)] = None
            bit["series"][(tile, pin)] = len(chain)
            pins_read += 1
    if not pins_read:
        raise BusError(f"{design.path}: no record input pin ({RECORD_PREFIX}*) on any tile, so no record nets")
    return tiles, bits


def measure_bits(design, tracer, bits):
    """Give each bit its step lengths, its farthest pin and its tree length,
    in microns."""
    scale = float(design.units)
    rows = []
    for register, bit in sorted(bits.items()):
        place = {}

        def where(node):
            if node not in place:
                place[node] = tracer.pin_place(*node) if isinstance(node, tuple) else design.centre(node)
            return place[node]
        steps = [manhattan(where(parent), where(child)) / scale for parent, child in bit["steps"]]
        origin = where(register)
        farthest = max(bit["pins"], key=lambda pin: (manhattan(origin, where(pin)), pin))
        tiles = sorted({tile for tile, _ in bit["pins"]})
        rows.append({
            "register": register,
            "tiles": tiles,
            "pins": bit["pins"],
            "repeaters": sorted(bit["repeaters"]),
            "steps": steps,
            "largest": max(steps),
            "mean": sum(steps) / len(steps),
            "tree": sum(steps),
            "farthest": farthest,
            "farthest_distance": manhattan(origin, where(farthest)) / scale,
            "series_farthest": bit["series"][farthest],
            "series_most": max(bit["series"].values()),
            "nets": bit["nets"],
        })
    return rows


# Wiring

def wire_lengths(segments, layers, units):
    """Return each layer's routed length, and its part against the layer's
    preferred direction, in microns."""
    total = collections.Counter()
    wrong = collections.Counter()
    for layer, x0, y0, x1, y1, _ in segments:
        if layer not in layers:
            raise BusError(f"wire on {layer}, which the technology LEF has no routing layer for")
        length = (abs(x1 - x0) + abs(y1 - y0)) / units
        total[layer] += length
        horizontal = y0 == y1
        if horizontal != (layers[layer]["direction"] == "HORIZONTAL"):
            wrong[layer] += length
    return total, wrong


def merge(spans):
    spans.sort()
    merged = [list(spans[0])]
    for start, end in spans[1:]:
        if start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def parallel_runs(segments, layers, units, bit_of):
    """Sweep each layer's tracks for record nets of different bits side by
    side, at the pitch and nearer. Return per layer: longest run, its nets,
    total side by side, pairs of tracks, and the same for nearer than the
    pitch, all lengths in microns."""
    tracks = collections.defaultdict(lambda: collections.defaultdict(lambda: collections.defaultdict(list)))
    for layer, x0, y0, x1, y1, net in segments:
        horizontal = y0 == y1
        if horizontal != (layers[layer]["direction"] == "HORIZONTAL"):
            continue
        if horizontal:
            tracks[layer][y0][net].append((min(x0, x1), max(x0, x1)))
        else:
            tracks[layer][x0][net].append((min(y0, y1), max(y0, y1)))
    results = {}
    for layer, by_track in tracks.items():
        pitch = round(layers[layer]["pitch"] * units)
        spans = {track: [(start, end, net) for net, pieces in nets.items() for start, end in merge(pieces)]
                 for track, nets in by_track.items()}
        for track in spans:
            spans[track].sort()
        coordinates = sorted(spans)
        result = {"pitch": {"longest": 0.0, "nets": None, "total": 0.0, "pairs": 0},
                  "nearer": {"longest": 0.0, "nets": None, "total": 0.0, "pairs": 0}}
        for position, track in enumerate(coordinates):
            stop = bisect.bisect_right(coordinates, track + pitch)
            for other in coordinates[position + 1:stop]:
                kind = "pitch" if other - track == pitch else "nearer"
                for start, end, net in spans[track]:
                    for other_start, other_end, other_net in spans[other]:
                        if other_start >= end:
                            break
                        overlap = min(end, other_end) - max(start, other_start)
                        if overlap <= 0 or bit_of[net] == bit_of[other_net]:
                            continue
                        entry = result[kind]
                        entry["total"] += overlap / units
                        entry["pairs"] += 1
                        if overlap / units > entry["longest"]:
                            entry["longest"] = overlap / units
                            entry["nets"] = (net, other_net, track / units, other / units)
        results[layer] = result
    return results


# Report

def report(args):
    started = time.time()
    tile_lef = args.tile_lef
    technology = args.tech_lef or os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")

    # Read the technology, the kit's abstracts and the tile's
    layers = read_technology(technology)
    say("routing layers " + ", ".join(
        f"{name} {layer['direction'][0]} pitch {layer['pitch']:.3f}" for name, layer in layers.items()))
    library = Library(args.platform, [tile_lef])
    tile_masters = {name for name, view in library.masters.items() if view["origin"] == "tile"}
    if not tile_masters:
        raise BusError(f"{tile_lef} holds no macro")
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "*.lef"))) + [tile_lef]
    sizes, pin_places = read_geometry(lefs, tile_masters)
    say(f"read {len(library.masters)} masters, tile abstract {', '.join(sorted(tile_masters))}")

    # Read the routed top and trace every tile record pin to its register
    design = Design(args.def_path, library, sizes)
    say(f"{args.def_path}: {len(design.components)} instances, {len(design.offsets)} nets "
        f"({time.time() - started:.0f} s)")
    tracer = Tracer(design, library, pin_places)
    tiles, bits = trace_bits(design, library, tracer)
    rows = measure_bits(design, tracer, bits)
    pin_count = sum(len(row["pins"]) for row in rows)
    say(f"traced {pin_count} record pins on {len(tiles)} tiles to {len(rows)} launch registers")

    # Summarize the repeaters of every bit
    counts = [len(row["repeaters"]) for row in rows]
    steps = [step for row in rows for step in row["steps"]]
    say("")
    say("repeaters (buffers and inverters between launch register and tile pins)")
    say(f"bits                        {len(rows)}")
    say(f"tile pins                   {pin_count}")
    say(f"repeaters                   {sum(counts)}")
    say(f"repeaters per bit           min {min(counts)}, mean {sum(counts) / len(counts):.2f}, max {max(counts)}")
    series = [row["series_farthest"] for row in rows]
    say(f"in series to farthest pin   min {min(series)}, mean {sum(series) / len(series):.2f}, max {max(series)}")
    say(f"spacing (um)                mean {sum(steps) / len(steps):.1f}, max {max(steps):.1f} "
        f"over {len(steps)} steps")
    distances = [row["farthest_distance"] for row in rows]
    say(f"register to farthest pin    mean {sum(distances) / len(distances):.1f} um, max {max(distances):.1f} um")
    say("spacing is the Manhattan distance between cell centres (pin centre at a tile), not the routed length")

    # Group the bits by the tiles they feed
    say("")
    say(f"{'tiles fed':<40} {'bits':>5} {'repeaters':>10} {'per bit':>8} {'largest step':>13}")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[" ".join(re.sub(r"^g_tile\[(\d+)\]\..*", r"\1", tile) for tile in row["tiles"])].append(row)
    for key, members in sorted(groups.items()):
        total = sum(len(row["repeaters"]) for row in members)
        say(f"{key:<40} {len(members):>5} {total:>10} {total / len(members):>8.2f} "
            f"{max(row['largest'] for row in members):>12.1f}")

    # Count the repeaters by the name prefix of the step that made them
    repeaters = [name for row in rows for name in row["repeaters"]]
    prefixes = collections.Counter(prefix_of(name) for name in repeaters)
    inverters = collections.Counter(prefix_of(name) for name in repeaters
                                    if library.kind(design.components[name]) == "inverter")
    say("")
    say(f"{'name prefix':<16} {'cause':<14} {'repeaters':>9} {'inverters':>9} {'share':>6}")
    for prefix, count in prefixes.most_common():
        sample = next(name for name in repeaters if prefix_of(name) == prefix)
        say(f"{prefix:<16} {cause_of(sample):<14} {count:>9} {inverters[prefix]:>9} "
            f"{100.0 * count / len(repeaters):>5.1f}%")

    # Read the wires of the record nets
    bit_of = {net: row["register"] for row in rows for net in row["nets"]}
    segments, rules = design.read_wires(bit_of)
    if not segments:
        raise BusError(f"{args.def_path}: the record nets have no routed wire")
    total, wrong = wire_lengths(segments, layers, design.units)
    runs = parallel_runs(segments, layers, design.units, bit_of)
    say("")
    say(f"wiring of {len(bit_of)} record nets, {len(segments)} straight segments")
    if rules:
        say(f"{len(rules)} record nets carry a non-default rule ({', '.join(sorted(set(rules.values())))}); "
            "their spacing below is the layer's least one all the same")
    say(f"{'layer':<6} {'length um':>10} {'share':>6} {'wrong way':>10} {'pitch':>6} {'width':>6} "
        f"{'spacing':>7} {'longest run':>11} {'side by side':>12} {'overlaps':>8}")
    length = sum(total.values())
    for name in [layer for layer in layers if total[layer] or layer in runs]:
        layer = layers[name]
        run = runs.get(name, {"pitch": {"longest": 0.0, "total": 0.0, "pairs": 0}})["pitch"]
        say(f"{name:<6} {total[name]:>10.1f} {100.0 * total[name] / length:>5.1f}% {wrong[name]:>10.1f} "
            f"{layer['pitch']:>6.3f} {layer['width']:>6.3f} {layer['spacing']:>7.3f} "
            f"{run['longest']:>11.1f} {run['total']:>12.1f} {run['pairs']:>8}")
    say(f"{'all':<6} {length:>10.1f}")
    for name, run in runs.items():
        if run["pitch"]["nets"]:
            first, second, track, other = run["pitch"]["nets"]
            say(f"{name} longest run: {first} and {second}, tracks at {track:.3f} and {other:.3f} um")
        if run["nearer"]["pairs"]:
            say(f"{name}: {run['nearer']['pairs']} overlaps nearer than the pitch, "
                f"{run['nearer']['total']:.1f} um side by side, longest {run['nearer']['longest']:.1f} um")
    say("lengths are along wire centre lines; side by side counts record nets of different bits on tracks "
        "one pitch apart, each pair of tracks once, so a wire with neighbours on both sides counts twice")

    # Write one row a bit, and the farthest pin of each bit for the timer
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["register", "tiles", "pins", "repeaters", "in_series_to_farthest", "most_in_series",
                             "largest_spacing_um", "mean_spacing_um", "tree_um", "farthest_pin",
                             "farthest_distance_um", "repeater_names"])
            for row in rows:
                writer.writerow([row["register"], " ".join(row["tiles"]), len(row["pins"]), len(row["repeaters"]),
                                 row["series_farthest"], row["series_most"], f"{row['largest']:.2f}",
                                 f"{row['mean']:.2f}", f"{row['tree']:.2f}", "/".join(row["farthest"]),
                                 f"{row['farthest_distance']:.2f}", " ".join(row["repeaters"])])
        say(f"wrote {args.out}")
    if args.farthest_pins:
        os.makedirs(os.path.dirname(os.path.abspath(args.farthest_pins)), exist_ok=True)
        with open(args.farthest_pins, "w") as handle:
            for row in rows:
                handle.write("/".join(row["farthest"]) + "\n")
        say(f"wrote {args.farthest_pins}")
    say(f"done in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Report the record broadcast's repeaters and wiring")
    parser.add_argument("--def", dest="def_path", default="build/ecr_top/final.def", help="the routed top's DEF")
    parser.add_argument("--tile-lef", default="build/ecr_tile/views/ecr_tile.lef", help="the tile's abstract")
    parser.add_argument("--platform", default=PLATFORM, help="the kit's platform folder")
    parser.add_argument("--tech-lef", help="technology LEF (default: the platform's)")
    parser.add_argument("--out", help="CSV file, one row a bit")
    parser.add_argument("--farthest-pins", help="file for the farthest tile pin of each bit, one a line")
    args = parser.parse_args()
    try:
        report(args)
    except (BusError, RepairError) as error:
        say(f"FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
