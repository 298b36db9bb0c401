#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [os.path.join(KIT, name) for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeregfile_128x64.lef")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Targets of the specification's floorplan, by level
TARGETS = {
    "ecr_tile": {
        "utilization": (0.58, 0.70),
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "max_height": 114.0,
        "sides": [
            ("north", r"^(clk|rst_n|rec_.*|busy)$"),
            ("south", r"^(cov_.*|scan_.*)$"),
        ],
        "chains": 6,
        "chain_limit": 700,
    },
    "ecr_top": {
        "utilization": (0.52, 0.70),
        "top_layer": "M7",
        "supply_pin_layer": None,
        "max_height": None,
        "sides": [
            ("north", r"^(prim_.*|core_clk|core_rst_n)$"),
            ("south", r"^(replay_.*|cov_.*|scan_.*)$"),
            ("west", r"^apb_.*$"),
        ],
        "chains": 16,
        "chain_limit": 700,
        "tiles": 8,
        "max_channel": 10.0,
        "record_pairs": 4,
        "min_column": 10.0,
        "halo": 2.0,
    },
}


class Design:
    """The parts of a DEF that the checks read."""

    def __init__(self):
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    sizes.setdefault("class:" + macro, " ".join(words[1:]).rstrip(" ;"))
    return sizes


def read_def(path):
    design = Design()
    section = None
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*END\s+[A-Z]+)\s*$", r"\1 ;", text, flags=re.M)
    for statement in re.split(r";\s*\n", text):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "UNITS" and "MICRONS" in words:
            design.dbu = float(words[words.index("MICRONS") + 1])
        elif head == "DIEAREA":
            numbers = [float(word) / design.dbu for word in words if re.match(r"^-?\d+$", word)]
            design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "ROW":
            design.rows.append([float(word) / design.dbu for word in words[3:5]] + [words[2]] + words[5:])
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
            continue
        elif head == "END":
            section = None
            continue
        if section == "COMPONENTS" and head == "-":
            name, master = words[1], words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if place:
                design.components[name] = (master, float(place.group(2)) / design.dbu,
                                           float(place.group(3)) / design.dbu, place.group(4), place.group(1))
            else:
                design.components[name] = (master, None, None, None, "UNPLACED")
        elif section == "PINS" and head == "-":
            name = words[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            design.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": float(place.group(2)) / design.dbu if place else None,
                "y": float(place.group(3)) / design.dbu if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "net": net.group(1) if net else None,
            }
        elif section == "NETS" and head == "-":
            design.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        elif section == "SPECIALNETS" and head == "-":
            design.special_layers.update(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)\s+(M\d|Pad)\b", statement))
            design.special_layers.update(re.findall(r"\+\s+(?:ROUTED|FIXED)\s+(M\d|Pad)\b", statement))
    return design


def flow_signal_layers(paths):
    """The signal layers that the flow's scripts give the router."""
    found = []
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+(M\d)-(M\d)", handle.read()):
                found.append((path, match.group(1), match.group(2)))
    return found


def side_of(pin, die, tolerance=1.0):
    x0, y0, x1, y1 = die
    if pin["y"] is None:
        return None
    distances = {"south": pin["y"] - y0, "north": y1 - pin["y"], "west": pin["x"] - x0, "east": x1 - pin["x"]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else None


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print("%-5s %-22s %s" % ("pass" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def trace_chains(design):
    """Follow each scan input port through buffers, inverters and scan flops to a scan output port."""
    loads = {}
    drivers = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design.components.get(inst, ("",))[0]
            if pin in ("Y", "QN", "Q", "CON", "SN", "L", "H"):
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin, master))
    output_of = {}
    for (inst, pin), net in drivers.items():
        output_of.setdefault(inst, net)
    def next_stop(net):
        """The scan flop or output port that a net reaches through buffers and inverters."""
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for inst, port in design.nets.get(current, []):
                    if inst == "PIN" and port.startswith("scan_out"):
                        return ("port", port)
                for inst, load_pin, master in loads.get(current, []):
                    if master.startswith("SDFH") and load_pin == "SI":
                        return ("flop", inst)
                    if master.startswith(("BUF", "INV")) and load_pin == "A" and inst in output_of:
                        following.append(output_of[inst])
            frontier = following
        return (None, None)

    chains = {}
    for name, pin in design.pins.items():
        if not name.startswith("scan_in"):
            continue
        net = pin["net"]
        flops = 0
        end = None
        seen = set()
        while net:
            kind, what = next_stop(net)
            if kind == "port":
                end = what
                break
            if kind != "flop" or what in seen:
                break
            seen.add(what)
            flops += 1
            net = output_of.get(what)
        chains[name] = (flops, end)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", nargs="*", help="flow scripts that set the routing layers")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beside the kit's, such as a hardened tile's abstract")
    args = parser.parse_args()
    targets = TARGETS[args.level]
    report = Report()

    print("check_floorplan: reading %s" % args.def_path)
    design = read_def(args.def_path)
    sizes = read_lef_sizes(KIT_LEFS + args.lef)
    if design.die is None or not design.rows:
        report.check("def", False, "no die area or no rows")
        return 1

    # Utilization of the core, cells, taps and SRAMs, less the hardened tiles
    site_width, row_height = sizes.get("asap7sc7p5t", (0.054, 0.27))
    core_x0 = min(row[0] for row in design.rows)
    core_y0 = min(row[1] for row in design.rows)
    core_x1 = core_x0
    core_y1 = core_y0
    for row in design.rows:
        count = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)", " ".join(str(word) for word in row))
        sites = int(count.group(1)) if count else 0
        core_x1 = max(core_x1, row[0] + sites * site_width)
        core_y1 = max(core_y1, row[1] + row_height)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = 0.0
    block_area = 0.0
    unknown = set()
    for master, x, y, orient, status in design.components.values():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master == "ecr_tile":
            block_area += width * height
        else:
            cell_area += width * height
    report.check("cell_views", not unknown, "masters without a LEF size: %s" % (", ".join(sorted(unknown)) or "none"))
    low, high = targets["utilization"]
    utilization = cell_area / max(core_area - block_area, 1e-9)
    report.check("utilization", low - 0.005 <= utilization <= high,
                 "%.1f%% of %.0f um2 (target %.0f%% to %.0f%%)" % (100 * utilization, core_area - block_area, 100 * low, 100 * high))

    # Placement status
    unplaced = [name for name, comp in design.components.items() if comp[4] == "UNPLACED"]
    report.check("placed", not unplaced, "%d unplaced instances" % len(unplaced))

    # Height that the top leaves for a tile
    x0, y0, x1, y1 = design.die
    if targets["max_height"]:
        report.check("height", y1 - y0 <= targets["max_height"],
                     "die %.3f x %.3f um, at most %.0f um high" % (x1 - x0, y1 - y0, targets["max_height"]))

    # Pin sides
    for side, pattern in targets["sides"]:
        wrong = [name for name, pin in design.pins.items()
                 if pin["use"] == "SIGNAL" and re.match(pattern, name.split("[")[0]) and side_of(pin, design.die) != side]
        count = len([name for name in design.pins if re.match(pattern, name.split("[")[0])])
        report.check("pins_" + side, count > 0 and not wrong,
                     "%d pins, %d off the %s edge%s" % (count, len(wrong), side, (": " + ", ".join(sorted(wrong)[:4])) if wrong else ""))

    # Routing layers, in the flow's settings and in the layout
    top = LAYERS.index(targets["top_layer"])
    if args.settings is None:
        args.settings = sorted(glob.glob(os.path.join(os.path.dirname(__file__), "..", "flow", args.level, "*.tcl")))
    settings = flow_signal_layers(args.settings)
    over = [(path, high_layer) for path, low_layer, high_layer in settings if LAYERS.index(high_layer) > top]
    report.check("flow_layers", bool(settings) and not over,
                 "%d settings of the signal layers, top %s allowed%s" % (len(settings), targets["top_layer"],
                 "; over it: " + ", ".join("%s in %s" % (layer, os.path.basename(path)) for path, layer in over) if over else ""))
    high_pins = [name for name, pin in design.pins.items()
                 if pin["use"] == "SIGNAL" and pin["layer"] and LAYERS.index(pin["layer"]) > top]
    report.check("pin_layers", not high_pins, "%d signal pins above %s" % (len(high_pins), targets["top_layer"]))
    if targets["supply_pin_layer"]:
        supply = [pin for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")]
        wrong = [pin for pin in supply if pin["layer"] != targets["supply_pin_layer"]]
        high_special = [layer for layer in design.special_layers if LAYERS.index(layer) > top]
        report.check("supply_pins", bool(supply) and not wrong and not high_special,
                     "%d supply pins, %d off %s, grid layers %s" % (len(supply), len(wrong), targets["supply_pin_layer"],
                                                                    ",".join(sorted(design.special_layers))))

    # Hardened tiles in a row on the south edge, with narrow channels
    if "tiles" in targets:
        tiles = sorted((comp[1], comp[2], name) for name, comp in design.components.items() if comp[0] == "ecr_tile")
        width = sizes.get("ecr_tile", (0.0, 0.0))[0]
        gaps = [tiles[k + 1][0] - tiles[k][0] - width for k in range(len(tiles) - 1)]
        hub = gaps.index(max(gaps)) if gaps else None
        channels = [gap for k, gap in enumerate(gaps) if k != hub]
        report.check("tiles", len(tiles) == targets["tiles"] and all(abs(t[1] - tiles[0][1]) < 0.01 for t in tiles),
                     "%d tiles in one row" % len(tiles))
        report.check("channels", bool(channels) and hub == len(gaps) // 2 and all(0 <= c <= targets["max_channel"] for c in channels),
                     "channels %s um, at most %.0f, with the hub of %.2f um after tile %s" % (
                         ", ".join("%.2f" % c for c in channels), targets["max_channel"], max(gaps) if gaps else 0, hub))

    # Each tile's coverage port and scan chains on the edge under the tile
    if "tiles" in targets:
        spans = {}
        for name, comp in design.components.items():
            index = re.search(r"g_tile\\?\[(\d+)\\?\]", name)
            if comp[0] == "ecr_tile" and index and comp[1] is not None:
                spans[int(index.group(1))] = (comp[1], comp[1] + sizes.get("ecr_tile", (0.0, 0.0))[0])
        widths = {"cov_mask": 64, "cov_tag": 16, "cov_pos": 20, "cov_valid": 1, "cov_ready": 1, "scan_in": 6, "scan_out": 6}
        outside = []
        counted = 0
        for name, pin in design.pins.items():
            match = re.match(r"^(\w+)\[(\d+)\]$", name)
            if not match or match.group(1) not in widths:
                continue
            tile = int(match.group(2)) // widths[match.group(1)]
            if tile >= targets["tiles"]:
                continue
            counted += 1
            if tile not in spans or not spans[tile][0] <= pin["x"] <= spans[tile][1]:
                outside.append(name)
        report.check("ports_under_tiles", counted > 0 and not outside,
                     "%d coverage and scan pins, %d outside their tile's span%s" % (counted, len(outside), (": " + ", ".join(sorted(outside)[:4])) if outside else ""))

    # Record store as face-to-face pairs, each facing its own logic column.
    # DEF writes MY as FN and R0 as N.
    if "record_pairs" in targets:
        rams = sorted((comp[1], comp[2], comp[3], name) for name, comp in design.components.items() if comp[0] == "fakeram_256x128")
        width = sizes.get("fakeram_256x128", (16.72, 84.0))[0]
        pairs = 0
        for west, east in zip(rams, rams[1:]):
            if west[2] == "FN" and east[2] == "N" and abs(west[1] - east[1]) < 0.01 and east[0] - (west[0] + width) >= targets["min_column"] - 0.001:
                pairs += 1
        orients = sorted(ram[2] for ram in rams)
        report.check("record_store", len(rams) == 2 * targets["record_pairs"] and pairs == targets["record_pairs"],
                     "%d SRAMs (%s), %d face-to-face pairs with columns of at least %.0f um" % (len(rams), " ".join(orients), pairs, targets["min_column"]))

        # Keep-outs around every macro
        boxes = []
        for name, comp in design.components.items():
            if comp[0] in sizes and sizes.get("class:" + comp[0], "").startswith("BLOCK") and comp[1] is not None:
                w, h = sizes[comp[0]]
                if comp[3] in ("E", "W", "FE", "FW"):
                    w, h = h, w
                boxes.append((comp[1], comp[2], comp[1] + w, comp[2] + h))
        halo = targets["halo"]
        intruders = 0
        for name, comp in design.components.items():
            if comp[1] is None or sizes.get("class:" + comp[0], "").startswith("BLOCK") or comp[0] not in sizes:
                continue
            for bx0, by0, bx1, by1 in boxes:
                if bx0 - halo < comp[1] < bx1 + halo and by0 - halo < comp[2] < by1 + halo:
                    intruders += 1
                    break
        report.check("keep_outs", intruders == 0, "%d cells within %.0f um of a macro" % (intruders, halo))

    # Scan chains, once stitched
    flops = [name for name, comp in design.components.items() if comp[0].startswith("SDFH")]
    chains = trace_chains(design)
    stitched = {name: chain for name, chain in chains.items() if chain[0] > 0}
    if not stitched:
        report.check("chains", not flops, "%d scan flops and no stitched chain" % len(flops))
    else:
        longest = max(chain[0] for chain in stitched.values())
        total = sum(chain[0] for chain in stitched.values())
        open_ends = [name for name, chain in stitched.items() if chain[1] is None]
        report.check("chains", len(stitched) == targets["chains"] and longest <= targets["chain_limit"] and not open_ends and total == len(flops),
                     "%d chains, %d of %d scan flops, longest %d (at most %d), %d without an output" % (
                         len(stitched), total, len(flops), longest, targets["chain_limit"], len(open_ends)))

    print("check_floorplan: %s, %d failed" % ("pass" if report.failures == 0 else "FAIL", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
