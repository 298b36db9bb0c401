#!/usr/bin/env python3
# Static drop of the tile and the top, summed per rail

import argparse
import csv
import json
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib

import numpy as np

from power_ratio import changed_inputs, fingerprint

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETS = ("VDD", "VSS")
TILES = 8
SRAMS = ("fakeram_256x128", "fakeregfile_128x64")
TILE_NAME = re.compile(r"g_tile\[(\d+)\]\.u_tile")
LEVELS = ("tile", "top", "summed")

# Map bins in microns, and pixels a bin
TILE_STEP = 1.0
TOP_STEP = 2.0
TILE_PIXELS = 4
TOP_PIXELS = 3

# Glyphs of the map labels, five columns by seven rows
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "%": "11001 11010 00010 00100 01000 01011 10011", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
    "m": "00000 00000 11010 10101 10101 10101 10101", "t": "01000 01000 11100 01000 01000 01001 00110",
    "i": "00100 00000 01100 00100 00100 00100 01110", "l": "01100 00100 00100 00100 00100 00100 01110",
    "e": "00000 00000 01110 10001 11111 10000 01110", "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000", "s": "00000 00000 01111 10000 01110 00001 11110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
}


def fail(message):
    print(f"ir: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"ir: {message}", flush=True)


def sram_power(limits):
    """Return the full-load power of each SRAM macro in mW, from the top's limits."""
    with open(limits, "rb") as handle:
        powers = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if any(name not in powers for name in SRAMS):
        fail(f"{limits} gives no [power] macro_mw for every one of {', '.join(SRAMS)}")
    return {name: float(powers[name]) for name in SRAMS}


def feed_points(config):
    """Return the configured feed points of each rail, following the configuration's includes."""
    points = {}
    pending = [config]
    while pending:
        path = pending.pop()
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        included = settings.get("include", [])
        pending += [os.path.join(ROOT, name) for name in ([included] if isinstance(included, str) else included)]
        for net, entries in settings.get("power", {}).get("sources", {}).items():
            for entry in entries:
                if len(entry) != 3 or not isinstance(entry[0], str):
                    fail(f"{path}: unread source {entry} of {net}")
                points.setdefault(net, []).append((entry[0], float(entry[1]), float(entry[2])))
    return points


def check_feed_points(points, config):
    """Refuse a rail without feed points, or a point off M9, the top's highest layer."""
    for net in NETS:
        if not points.get(net):
            fail(f"no {net} feed point in {config} or its includes")
        if any(layer != "M9" for layer, _, _ in points[net]):
            fail(f"{net}: a configured feed point is not on M9, the top's highest layer")


def write_points(path, points, size, voltage):
    """Write feed points as square sources of the given size."""
    with open(path, "w") as handle:
        for _, x, y in points:
            handle.write(f"{x:.3f}, {y:.3f}, {size:.3f}, {voltage}\n")
    return len(points)


def die_area(def_path):
    """Return the die of a DEF in microns."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"{def_path}: no UNITS or two-corner DIEAREA before COMPONENTS")


def number(text):
    """Return a decimal number, or None where the text is not one."""
    try:
        return float(text)
    except ValueError:
        return None


def read_instance_power(path):
    """Read an instance power listing of the power run: name and watts."""
    if not os.path.isfile(path):
        fail(f"missing instance power {path}")
    powers = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            watts = number(fields[1]) if len(fields) == 2 else None
            if watts is None:
                fail(f"{path}:{line_number}: unparsed line '{line.rstrip()}'")
            powers[fields[0]] = watts
    if not powers:
        fail(f"{path}: empty")
    return powers


def write_power(path, powers, scale):
    with open(path, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts * scale:.6e}\n")
    return sum(powers.values()) * scale


def read_session(text, label, log):
    """Read a grid session's log: its power, blocks and the solver's reports."""
    figures = re.search(r"^ir figures power_w (\S+) set_w (\S+) missing (\d+)$", text, re.M)
    if not figures:
        fail(f"{label}: no figures line in {log}")
    if int(figures.group(3)):
        fail(f"{label}: {figures.group(3)} logic instances have no power (log {log})")
    blocks = {}
    for line in re.findall(r"^ir block .*$", text, re.M):
        fields = line.split()
        if len(fields) != 9:
            fail(f"{label}: unparsed line '{line}' in {log}")
        blocks[fields[2]] = {"master": fields[3], "orient": fields[4], "box": [float(value) for value in fields[5:]]}
    totals = re.findall(r"Total power\s*:\s*(\S+) W", text)
    worst = re.findall(r"Worstcase IR drop:\s*(\S+) V", text)
    if len(totals) != len(NETS) or len(worst) != len(NETS):
        fail(f"{label}: {len(worst)} drop reports in {log}, not {len(NETS)}")

    # Hold the solver's power to the power set, which it reports to three
    # digits. The set power leaves out the leakage that the solver adds.
    watts, solved = float(figures.group(1)), float(figures.group(2))
    for net, total in zip(NETS, totals):
        if abs(float(total) - solved) > 0.01 * solved:
            fail(f"{label}: {net} was solved at {float(total):.3e} W, not the {solved:.3e} W set (log {log})")
    return watts, blocks, {net: float(value) for net, value in zip(NETS, worst)}


def run_grid(label, work, environment, openroad):
    """Solve one level's rails in one OpenROAD session and return its figures."""
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    for net in NETS:
        stale = os.path.join(folder, f"{net}.voltage.csv")
        if os.path.exists(stale):
            os.remove(stale)
    settings = dict(os.environ)
    settings.update(environment)
    settings["IR_OUT"] = folder
    log = os.path.join(work, f"{label}.log")
    say(f"{label}: solving VDD and VSS (log {log})")
    with open(log, "w") as handle:
        status = subprocess.run([openroad, "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(ROOT, "scripts", "ir_grid.tcl")],
                                cwd=ROOT, env=settings, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0:
        fail(f"{label}: the grid session failed (exit {status}, log {log})")
    watts, blocks, reported = read_session(text, label, log)
    return folder, watts, blocks, reported


def read_voltages(path):
    """Read the solver's voltage of every instance: names, x and y in microns, and volts."""
    if not os.path.isfile(path):
        fail(f"missing voltage file {path}")
    names, values = [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for line_number, row in enumerate(reader, 2):
            fields = [number(text) for text in row[3:]] if len(row) == 6 else [None]
            if None in fields:
                fail(f"{path}:{line_number}: unparsed line '{','.join(row)}'")
            names.append(row[0].replace("\\", ""))
            values.append(fields)
    if not names:
        fail(f"{path}: no terminals")
    return names, np.array(values)


def drop_of(net, voltage, supply):
    return supply - voltage if net == "VDD" else voltage


def place(block, x, y):
    """Return a block's local point in the level above it, for the four upright orientations."""
    x0, y0, x1, y1 = block["box"]
    flips = {"R0": (False, False), "MY": (True, False), "MX": (False, True), "R180": (True, True)}
    if block["orient"] not in flips:
        fail(f"block orientation {block['orient']} is not handled")
    mirror_x, mirror_y = flips[block["orient"]]
    return (x1 - x if mirror_x else x0 + x), (y1 - y if mirror_y else y0 + y)


def tile_blocks(blocks):
    """Return the tile copies of the top by index."""
    tiles = {}
    for name, block in blocks.items():
        match = TILE_NAME.fullmatch(name)
        if match:
            tiles[int(match.group(1))] = (name, block)
    if sorted(tiles) != list(range(TILES)):
        fail(f"the top holds tiles {sorted(tiles)}, not 0 to {TILES - 1}")
    return tiles


def worst_point(names, drops, xs, ys):
    index = int(np.argmax(drops))
    return {"mv": 1e3 * float(drops[index]), "at": names[index], "x": float(xs[index]), "y": float(ys[index])}


def sum_levels(top, tile, tiles, scales):
    """Sum the tile's drop onto the top's drop at each tile copy's supply node.

    top and tile are (names, drops in V, x, y). The tile's drop is scaled by
    each copy's power against the solved copy's. Return the worst point, the
    top's drop at each copy and the summed points of every copy."""
    names, drops, xs, ys = top
    where = {name: index for index, name in enumerate(names)}
    copies = []
    for index, (name, block) in sorted(tiles.items()):
        if name not in where:
            fail(f"no voltage for {name} in the top's solution")
        node = float(drops[where[name]])
        tile_x, tile_y = place(block, tile[2], tile[3])
        copies.append({"tile": index, "name": name, "node_v": node, "scale": scales[index],
                       "drops": node + scales[index] * tile[1], "x": tile_x, "y": tile_y})
    own = np.array([TILE_NAME.fullmatch(name) is None for name in names])
    worst = worst_point([names[i] for i in np.flatnonzero(own)], drops[own], xs[own], ys[own])
    for copy in copies:
        candidate = worst_point([f"{copy['name']}/{name}" for name in tile[0]], copy["drops"], copy["x"], copy["y"])
        if candidate["mv"] > worst["mv"]:
            worst = candidate
    return worst, copies


def bin_grid(die, step, xs, ys, values, grid=None):
    """Keep the largest value in each square bin of the die, with empty bins as NaN."""
    columns = int(np.ceil((die[2] - die[0]) / step))
    rows = int(np.ceil((die[3] - die[1]) / step))
    if grid is None:
        grid = np.full((rows, columns), np.nan)
    column = np.clip(((np.asarray(xs) - die[0]) / step).astype(int), 0, columns - 1)
    row = np.clip(((np.asarray(ys) - die[1]) / step).astype(int), 0, rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, np.asarray(values, dtype=float))
    flat = flat.reshape(rows, columns)
    filled = np.isfinite(flat)
    grid[filled] = np.fmax(grid[filled], flat[filled])
    return grid


def fill_box(grid, die, step, box, value):
    """Set every bin whose centre lies in a box to one value."""
    rows, columns = grid.shape
    centres_x = die[0] + step * (np.arange(columns) + 0.5)
    centres_y = die[1] + step * (np.arange(rows) + 0.5)
    inside_x = (centres_x >= box[0]) & (centres_x <= box[2])
    inside_y = (centres_y >= box[1]) & (centres_y <= box[3])
    grid[np.ix_(inside_y, inside_x)] = value


def colour(values):
    """Map values from 0 to 1 onto blue, cyan, green, yellow and red."""
    stops = np.array([[20, 30, 140], [0, 170, 220], [40, 190, 60], [240, 220, 30], [220, 30, 30]], dtype=float)
    position = np.clip(values, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def draw_text(image, text, x, y, scale):
    for index, char in enumerate(text):
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + (index * 6 + column) * scale
                    image[top:top + scale, left:left + scale] = 0


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, grid, die, step, labels, pixels_per_bin, worst=None, supply=0.7):
    """Draw a grid of drops in mV, with a scale of 0 to its worst and a ring at the worst point."""
    rows = grid.shape[0]
    worst_mv = float(np.nanmax(grid))
    picture = np.full(grid.shape + (3,), 235, dtype=np.uint8)
    known = ~np.isnan(grid)
    picture[known] = colour(grid[known] / worst_mv if worst_mv > 0 else grid[known] * 0)
    picture = picture[::-1].repeat(pixels_per_bin, axis=0).repeat(pixels_per_bin, axis=1)

    # Ring the worst point
    if worst is not None:
        centre_x = (worst[0] - die[0]) / step * pixels_per_bin
        centre_y = (rows - (worst[1] - die[1]) / step) * pixels_per_bin
        yy, xx = np.mgrid[0:picture.shape[0], 0:picture.shape[1]]
        distance = np.hypot(xx - centre_x, yy - centre_y)
        picture[(distance >= 5) & (distance <= 7)] = 0

    # Add the scale and its labels to the right
    height = picture.shape[0]
    scale = 2
    label_width = 6 * scale * 10
    margin = np.full((max(height, 7 * scale * 9), 24 + label_width + 8, 3), 255, dtype=np.uint8)
    bar = colour(np.linspace(1, 0, margin.shape[0] - 30))[:, None, :]
    margin[15:margin.shape[0] - 15, 6:20] = bar
    draw_text(margin, f"{worst_mv:.2f} mV", 26, 12, scale)
    draw_text(margin, f"{100 * worst_mv * 1e-3 / supply:.2f} %", 26, 12 + 9 * scale, scale)
    draw_text(margin, "0 mV", 26, margin.shape[0] - 26, scale)
    for index, label in enumerate(labels):
        draw_text(margin, label, 26, margin.shape[0] // 2 - 7 * scale + index * 9 * scale, scale)
    canvas = np.full((margin.shape[0], picture.shape[1] + margin.shape[1], 3), 255, dtype=np.uint8)
    canvas[:height, :picture.shape[1]] = picture
    canvas[:, picture.shape[1]:] = margin
    write_png(path, canvas)
    return worst_mv


def signoff_drops(report):
    """Read the drop of each rail from a sign-off run's report."""
    if not os.path.isfile(report):
        fail(f"missing sign-off report {report}")
    with open(report) as handle:
        check = json.load(handle).get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{report}: no ir check with items")
    drops = {}
    pattern = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)")
    for item in check["items"]:
        net = item.get("name", "").removeprefix("drop/")
        match = pattern.fullmatch(item.get("text", ""))
        if net not in NETS or not match:
            fail(f"{report}: unparsed ir item {item}")
        drops[net] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)), "mv": float(match.group(3)),
                      "at": match.group(4), "x": float(match.group(5)), "y": float(match.group(6))}
    if sorted(drops) != sorted(NETS):
        fail(f"{report}: ir items for {sorted(drops)}, not {list(NETS)}")
    return drops


def judge(net, summed_pct, limit_pct):
    """Return the miss of one rail's summed drop against the limit."""
    if summed_pct > limit_pct:
        return [f"{net}: the summed drop is {summed_pct:.2f}%, over {limit_pct}%"]
    return []


def table(results, scale, supply, signoff):
    """Format the worst point of each rail and level, with sign-off's figure beside it."""
    lines = [f"{'rail':<5} {'level':<7} {f'at {scale} x':>9} {'at 1.0 x':>9}  {'location (um)':<66} sign-off at 1.0 x"]
    for net in NETS:
        for level in LEVELS:
            worst = results[net][level]
            pct = 100 * worst["mv"] * 1e-3 / supply
            where = f"{worst['at']} ({worst['x']:.1f}, {worst['y']:.1f})"
            if not signoff:
                beside = "not given"
            elif level == "summed":
                beside = f"{signoff['tile'][net]['pct'] + signoff['top'][net]['pct']:.2f}% (sum of both levels)"
            else:
                beside = f"{signoff[level][net]['pct']:.2f}%"
            lines.append(f"{net:<5} {level:<7} {pct:>8.2f}% {pct / scale:>8.2f}%  {where:<66} {beside}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of the tile, the top and their sum, with maps")
    parser.add_argument("--power-work", default=os.path.join(ROOT, "build", "power"),
                        help="work folder of the power run, with the full-load instance powers")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "ir"))
    parser.add_argument("--maps", default=None, help="folder for the map pictures; default: the work folder")
    parser.add_argument("--tile-def", default=os.path.join(ROOT, "build", "signoff", "ecr_tile", "layout", "final.def"))
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build", "ecr_top", "placed.def"))
    parser.add_argument("--tile-lef", default=os.path.join(ROOT, "build", "ecr_tile", "views", "ecr_tile.lef"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "ecr_top.limits.toml"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "ecr_top.toml"),
                        help="sign-off configuration of the top, whose [power] sources feed the rails")
    parser.add_argument("--signoff-tile", default=None, help="report of the tile's sign-off run, to print beside")
    parser.add_argument("--signoff-top", default=None, help="report of the top's sign-off run, to print beside")
    parser.add_argument("--scale", type=float, default=1.25, help="times full-load power")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the typical corner, V")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--point-size", type=float, default=2.0, help="side of the square at each feed point, um")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    # Refuse missing inputs and feed points before any run
    work = os.path.abspath(args.work)
    maps = os.path.abspath(args.maps or args.work)
    os.makedirs(work, exist_ok=True)
    os.makedirs(maps, exist_ok=True)
    power_work = os.path.abspath(args.power_work)
    summary_path = os.path.join(power_work, "power_ratio.top.json")
    needed = [args.tile_def, args.top_def, args.tile_lef, summary_path, args.limits, args.config]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if bool(args.signoff_tile) != bool(args.signoff_top):
        fail("give both sign-off reports or neither")
    points = feed_points(args.config)
    check_feed_points(points, args.config)
    inputs = fingerprint(needed)

    # Take the full-load run of the same top layout
    with open(summary_path) as handle:
        power = json.load(handle)
    if power.get("level") != "top" or "workload" not in power.get("runs", {}):
        fail(f"{summary_path} is not a top-level power run with a workload")
    if inputs[args.top_def] not in power.get("inputs", {}).values():
        fail(f"the power run in {power_work} priced another top layout than {args.top_def}")
    tiles_mw = power["runs"]["workload"]["tiles_mw"]
    if len(tiles_mw) != TILES or min(tiles_mw) <= 0:
        fail(f"{summary_path} prices {len(tiles_mw)} tiles, not {TILES} with power")
    signoff = None
    if args.signoff_top:
        signoff = {"tile": signoff_drops(args.signoff_tile), "top": signoff_drops(args.signoff_top)}

    # Load the tile with u_tile[0]'s cells, fed over its supply pins
    tile_listing = read_instance_power(os.path.join(power_work, "workload", "tile0.instances.tsv"))
    top_powers = read_instance_power(os.path.join(power_work, "workload", "top.instances.tsv"))
    tile_power = os.path.join(work, "tile.power.tsv")
    tile_watts = write_power(tile_power, tile_listing, args.scale)
    say(f"tile: {tile_watts * 1e3:.3f} mW, {args.scale} times the full-load power of u_tile[0]")
    tile_folder, _, _, tile_reported = run_grid("tile", work, {
        "IR_DEF": os.path.abspath(args.tile_def), "IR_POWER": tile_power, "IR_MASTER_POWER": "",
        "IR_SUPPLY": str(args.supply)}, args.openroad)
    tile_die = die_area(args.tile_def)

    # Load the top's cells, each tile copy with its own power and each SRAM
    # with the specification's figure in place of its Liberty power
    for tile, milliwatts in enumerate(tiles_mw):
        name = f"g_tile[{tile}].u_tile"
        if name not in top_powers:
            fail(f"no instance {name} in the top's power listing")
        top_powers[name] = milliwatts * 1e-3
    top_powers = {name: watts for name, watts in top_powers.items() if not name.endswith(".u_macro")}
    top_power = os.path.join(work, "top.power.tsv")
    cell_watts = write_power(top_power, top_powers, args.scale)
    sram_mw = sram_power(args.limits)
    masters = " ".join(f"{master} {milliwatts * 1e-3 * args.scale:.6e}" for master, milliwatts in sram_mw.items())
    environment = {"IR_DEF": os.path.abspath(args.top_def), "IR_LEF": os.path.abspath(args.tile_lef),
                   "IR_POWER": top_power, "IR_MASTER_POWER": masters, "IR_SUPPLY": str(args.supply)}
    for net in NETS:
        path = os.path.join(work, f"sources.{net}.csv")
        count = write_points(path, points[net], args.point_size, args.supply if net == "VDD" else 0.0)
        say(f"top: {count} {net} feed points of {args.point_size} um from {os.path.relpath(args.config, ROOT)}")
        environment[f"IR_SOURCES_{net}"] = path
    say(f"top: {cell_watts * 1e3:.3f} mW of cells and tiles, and SRAMs at "
        + ", ".join(f"{milliwatts * args.scale:.3f} mW a {master}" for master, milliwatts in sram_mw.items()))
    top_folder, top_watts, blocks, top_reported = run_grid("top", work, environment, args.openroad)
    say(f"top: {top_watts * 1e3:.3f} mW in all")
    tiles = tile_blocks(blocks)
    srams = {name: block for name, block in blocks.items() if block["master"] in SRAMS}
    if len(srams) != 12:
        fail(f"the top holds {len(srams)} SRAMs, not 12")
    top_die = die_area(args.top_def)

    # Find each level's worst point and the summed one, and draw the maps.
    # A copy's tile drop is scaled by its power against u_tile[0]'s, since
    # the copies' powers differ by a few percent.
    scales = {index: tiles_mw[index] / tiles_mw[0] for index in range(TILES)}
    results = {}
    misses = []
    for net in NETS:
        tile_names, tile_values = read_voltages(os.path.join(tile_folder, f"{net}.voltage.csv"))
        tile_drops = drop_of(net, tile_values[:, 2], args.supply)
        tile = (tile_names, tile_drops, tile_values[:, 0], tile_values[:, 1])
        top_names, top_values = read_voltages(os.path.join(top_folder, f"{net}.voltage.csv"))
        top_drops = drop_of(net, top_values[:, 2], args.supply)
        top = (top_names, top_drops, top_values[:, 0], top_values[:, 1])
        summed, copies = sum_levels(top, tile, tiles, scales)
        results[net] = {"tile": worst_point(*tile), "top": worst_point(*top), "summed": summed,
                        "tile_reported_mv": 1e3 * tile_reported[net], "top_reported_mv": 1e3 * top_reported[net],
                        "top_at_tiles_mv": [1e3 * copy["node_v"] for copy in copies]}

        # Draw the tile, then the top with each SRAM and tile copy at the drop of its own supply node
        tile_grid = bin_grid(tile_die, TILE_STEP, tile[2], tile[3], 1e3 * tile_drops)
        worst = results[net]["tile"]
        draw_map(os.path.join(maps, f"ir_tile_{net}.png"), tile_grid, tile_die, TILE_STEP, [net, "tile"],
                 TILE_PIXELS, (worst["x"], worst["y"]), args.supply)
        own = np.array([name not in blocks for name in top_names])
        top_grid = bin_grid(top_die, TOP_STEP, top[2][own], top[3][own], 1e3 * top_drops[own])
        where = {name: index for index, name in enumerate(top_names)}
        for name, block in blocks.items():
            if name not in where:
                fail(f"no voltage for {name} in the top's solution")
            fill_box(top_grid, top_die, TOP_STEP, block["box"], 1e3 * top_drops[where[name]])
        worst = results[net]["top"]
        draw_map(os.path.join(maps, f"ir_top_{net}.png"), top_grid, top_die, TOP_STEP, [net, "top"],
                 TOP_PIXELS, (worst["x"], worst["y"]), args.supply)
        summed_grid = top_grid.copy()
        for copy in copies:
            fill_box(summed_grid, top_die, TOP_STEP, tiles[copy["tile"]][1]["box"], np.nan)
            bin_grid(top_die, TOP_STEP, copy["x"], copy["y"], 1e3 * copy["drops"], summed_grid)
        draw_map(os.path.join(maps, f"ir_summed_{net}.png"), summed_grid, top_die, TOP_STEP, [net, "sum"],
                 TOP_PIXELS, (summed["x"], summed["y"]), args.supply)
        misses += judge(net, 100 * summed["mv"] * 1e-3 / args.supply, args.limit_pct)
    misses += [f"{path} changed during the run" for path in changed_inputs(inputs)]

    # Keep the figures, then report them and the verdict
    summary = {"scale": args.scale, "supply_v": args.supply, "limit_pct": args.limit_pct,
               "sram_mw": sram_mw, "tiles_mw": tiles_mw, "tile_mw_solved": tile_watts * 1e3,
               "top_mw_solved": top_watts * 1e3, "nets": results, "signoff": signoff,
               "inputs": inputs, "misses": misses}
    with open(os.path.join(work, "ir_summed.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    say(f"{args.scale} times full load, {args.supply} V, typical corner, maps in {maps}")
    for line in table(results, args.scale, args.supply, signoff):
        say(line)
    for miss in misses:
        say(f"miss: {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    say("PASS")


if __name__ == "__main__":
    main()
