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

# Glyphs of the map labels, five columns by seven rows
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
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


def write_bumps(path, die, net, pitch, offset, size, supply, vdd_parity):
    """Write the bump sources of one rail: a checkerboard of both rails at one pitch."""
    x0, y0, x1, y1 = die
    count = 0
    with open(path, "w") as handle:
        i = 0
        while x0 + offset + pitch * i < x1:
            j = 0
            while y0 + offset + pitch * j < y1:
                is_vdd = (i + j) % 2 == vdd_parity
                if is_vdd == (net == "VDD"):
                    handle.write(f"{x0 + offset + pitch * i:.3f}, {y0 + offset + pitch * j:.3f}, {size:.3f}, "
                                 f"{supply if net == 'VDD' else 0.0}\n")
                    count += 1
                j += 1
            i += 1
    return count


def read_instance_power(path):
    """Read an instance power listing of the power run: name and watts."""
    if not os.path.isfile(path):
        fail(f"missing instance power {path}")
    powers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                fail(f"{path}:{number}: unread line")
            powers[fields[0]] = float(fields[1])
    if not powers:
        fail(f"{path}: empty")
    return powers


def write_power(path, powers, scale):
    with open(path, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts * scale:.6e}\n")
    return sum(powers.values()) * scale


def run_grid(label, work, environment, openroad):
    """Solve one level's rails in one OpenROAD session and return its figures."""
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    settings = dict(os.environ)
    settings.update(environment)
    settings["IR_OUT"] = folder
    settings["QT_QPA_PLATFORM"] = "offscreen"
    log = os.path.join(work, f"{label}.log")
    say(f"{label}: solving VDD and VSS")
    # The drop maps are filled only where the viewer is loaded, so the session runs with it
    with open(log, "w") as handle:
        status = subprocess.run([openroad, "-gui", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(ROOT, "scripts", "ir_grid.tcl")],
                                cwd=ROOT, env=settings, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0 or "ir figures" not in text:
        fail(f"{label}: the grid session failed (exit {status}, log {log})")
    missing = int(re.search(r"ir figures power_w \S+ missing (\d+)", text).group(1))
    if missing:
        fail(f"{label}: {missing} logic instances have no power (log {log})")
    worst = re.findall(r"Worstcase IR drop:\s*(\S+) V", text)
    if len(worst) != len(NETS):
        fail(f"{label}: {len(worst)} drop reports in {log}, not {len(NETS)}")
    return folder, {net: float(value) for net, value in zip(NETS, worst)}, log


def read_voltages(path):
    """Read the solver's voltage of every instance terminal."""
    if not os.path.isfile(path):
        fail(f"missing voltage file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
    if not rows:
        fail(f"{path}: no terminals")
    return rows


def drop_of(net, voltage, supply):
    return supply - voltage if net == "VDD" else voltage


def read_map(path):
    """Read a dumped drop map: bins in microns and their worst drop in mV."""
    if not os.path.isfile(path):
        fail(f"missing drop map {path}")
    bins = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:4] != ["x0", "y0", "x1", "y1"]:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            bins.append([float(value) for value in row[:5]])
    if not bins:
        fail(f"{path}: empty map")
    return np.array(bins)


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


def draw_map(path, maps, die, net, pixels_per_bin):
    """Draw the worst drop of each bin over the given layers, with a scale of 0 to the worst."""
    bins = np.vstack(maps)
    step = bins[0, 2] - bins[0, 0]
    columns = int(np.ceil((die[2] - die[0]) / step))
    rows = int(np.ceil((die[3] - die[1]) / step))
    grid = np.full((rows, columns), np.nan)
    for x0, y0, _, _, value in bins:
        column = int((x0 - die[0]) / step)
        row = rows - 1 - int((y0 - die[1]) / step)
        if 0 <= row < rows and 0 <= column < columns:
            grid[row, column] = value if np.isnan(grid[row, column]) else max(grid[row, column], value)
    worst = float(np.nanmax(grid))
    picture = np.full((rows, columns, 3), 235, dtype=np.uint8)
    known = ~np.isnan(grid)
    picture[known] = colour(grid[known] / worst if worst > 0 else grid[known] * 0)
    picture = picture.repeat(pixels_per_bin, axis=0).repeat(pixels_per_bin, axis=1)

    # Add the scale and its labels to the right
    height = picture.shape[0]
    scale = 2
    label_width = 6 * scale * 8
    margin = np.full((max(height, 7 * scale * 6), 24 + label_width + 8, 3), 255, dtype=np.uint8)
    bar = colour(np.linspace(1, 0, margin.shape[0] - 30))[:, None, :]
    margin[15:margin.shape[0] - 15, 6:20] = bar
    draw_text(margin, f"{worst:.2f} mV", 26, 12, scale)
    draw_text(margin, "0 mV", 26, margin.shape[0] - 26, scale)
    draw_text(margin, net, 26, margin.shape[0] // 2 - 7, scale)
    canvas = np.full((margin.shape[0], picture.shape[1] + margin.shape[1], 3), 255, dtype=np.uint8)
    canvas[:height, :picture.shape[1]] = picture
    canvas[:, picture.shape[1]:] = margin
    write_png(path, canvas)
    return worst


def judge(net, result, supply, limit_pct):
    """Sum the tile's drop and the top's at the tile pins, and return the misses of one rail.

    The top's own cells see only the top's drop, which is held to the whole limit too."""
    misses = []
    result["sum_mv"] = result["tile_mv"] + result["top_at_tile_pins_mv"]
    result["sum_pct"] = 100 * result["sum_mv"] * 1e-3 / supply
    if result["sum_pct"] > limit_pct:
        misses.append(f"{net}: tile {result['tile_mv']:.2f} mV and top {result['top_at_tile_pins_mv']:.2f} mV "
                      f"sum to {result['sum_pct']:.2f}%, over {limit_pct}%")
    top_pct = 100 * max(result["top_reported_mv"], result["top_worst_mv"]) * 1e-3 / supply
    if top_pct > limit_pct:
        misses.append(f"{net}: the top's own worst drop is {top_pct:.2f}%, over {limit_pct}%")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of the tile and of the top at the tiles' pins")
    parser.add_argument("--power-work", default=os.path.join(ROOT, "build", "power"),
                        help="work folder of the power run, with the full-load instance powers")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "ir"))
    parser.add_argument("--tile-def", default=os.path.join(ROOT, "build", "signoff", "ecr_tile", "layout", "final.def"))
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build", "ecr_top", "placed.def"))
    parser.add_argument("--tile-lef", default=os.path.join(ROOT, "build", "ecr_tile", "views", "ecr_tile.lef"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "ecr_top.limits.toml"))
    parser.add_argument("--scale", type=float, default=1.25, help="times full-load power")
    parser.add_argument("--supply", type=float, default=0.7, help="supply of the typical corner, V")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "ecr_top.toml"),
                        help="sign-off configuration of the top, whose [power] sources feed the rails")
    parser.add_argument("--point-size", type=float, default=1.0, help="side of the square at each feed point, um")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--bump-offset", type=float, default=25.0)
    parser.add_argument("--bump-size", type=float, default=16.0)
    parser.add_argument("--vdd-parity", type=int, default=0, choices=(0, 1),
                        help="VDD bumps where column plus row has this parity")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    # Refuse missing inputs before any run
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    power_work = os.path.abspath(args.power_work)
    summary_path = os.path.join(power_work, "power_ratio.top.json")
    needed = [args.tile_def, args.top_def, args.tile_lef, summary_path, args.limits, args.config]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    inputs = fingerprint(needed)
    with open(summary_path) as handle:
        power = json.load(handle)
    if power.get("level") != "top" or "workload" not in power.get("runs", {}):
        fail(f"{summary_path} is not a top-level power run with a workload")
    if inputs[args.top_def] not in power.get("inputs", {}).values():
        fail(f"the power run in {power_work} priced another top layout than {args.top_def}")
    tiles_mw = power["runs"]["workload"]["tiles_mw"]
    if len(tiles_mw) != TILES:
        fail(f"{summary_path} prices {len(tiles_mw)} tiles, not {TILES}")
    summary = {"scale": args.scale, "supply_v": args.supply, "limit_pct": args.limit_pct,
               "nets": {}}

    # Solve the tile, fed over its whole supply pins
    tile_power = os.path.join(work, "tile.power.tsv")
    tile_watts = write_power(tile_power, read_instance_power(
        os.path.join(power_work, "workload", "tile0.instances.tsv")), args.scale)
    say(f"tile: {tile_watts * 1e3:.3f} mW, {args.scale} times the full-load power of u_tile[0]")
    tile_folder, tile_reported, _ = run_grid("tile", work, {
        "IR_DEF": os.path.abspath(args.tile_def), "IR_POWER": tile_power, "IR_MASTER_POWER": "",
        "IR_SUPPLY": str(args.supply), "IR_MAP_LAYERS": "M1", "IR_MAP_STEP": "1"}, args.openroad)
    tile_die = die_area(args.tile_def)

    # Solve the top with each tile at its own full-load power
    top_powers = read_instance_power(os.path.join(power_work, "workload", "top.instances.tsv"))
    for tile, milliwatts in enumerate(tiles_mw):
        name = f"g_tile[{tile}].u_tile"
        if name not in top_powers:
            fail(f"no instance {name} in the top's power listing")
        top_powers[name] = milliwatts * 1e-3
    # The SRAMs take their fixed powers in the session, by master
    top_powers = {name: watts for name, watts in top_powers.items() if not name.endswith(".u_macro")}
    top_power = os.path.join(work, "top.power.tsv")
    top_watts = write_power(top_power, top_powers, args.scale)
    sram_mw = sram_power(args.limits)
    masters = " ".join(f"{master} {milliwatts * 1e-3 * args.scale:.6e}" for master, milliwatts in sram_mw.items())
    top_die = die_area(args.top_def)
    environment = {"IR_DEF": os.path.abspath(args.top_def), "IR_LEF": os.path.abspath(args.tile_lef),
                   "IR_POWER": top_power, "IR_MASTER_POWER": masters, "IR_SUPPLY": str(args.supply),
                   "IR_MAP_LAYERS": "M1 M7", "IR_MAP_STEP": "2"}
    # Feed each rail at the configured points, or else at a checkerboard of bumps
    points = feed_points(args.config)
    for net in NETS:
        path = os.path.join(work, f"sources.{net}.csv")
        voltage = args.supply if net == "VDD" else 0.0
        if net in points:
            if any(layer != "M9" for layer, _, _ in points[net]):
                fail(f"{net}: a configured feed point is not on M9, the top's highest layer")
            count = write_points(path, points[net], args.point_size, voltage)
            say(f"top: {count} {net} feed points from {os.path.relpath(args.config, ROOT)}")
        else:
            count = write_bumps(path, top_die, net, args.bump_pitch, args.bump_offset, args.bump_size,
                                args.supply, args.vdd_parity)
            say(f"top: {count} {net} bumps at {args.bump_pitch} um, none configured")
        if count == 0:
            fail(f"no {net} feed point over the die")
        environment[f"IR_SOURCES_{net}"] = path
    say(f"top: {top_watts * 1e3:.3f} mW of cells and tiles, and SRAMs at "
        + ", ".join(f"{milliwatts * args.scale:.3f} mW a {master}" for master, milliwatts in sram_mw.items()))
    top_folder, top_reported, _ = run_grid("top", work, environment, args.openroad)

    # Take the worst drops, and draw the maps
    misses = []
    for net in NETS:
        tile_rows = read_voltages(os.path.join(tile_folder, f"{net}.voltage.csv"))
        tile_drop = max(drop_of(net, row[3], args.supply) for row in tile_rows)
        tile_map = [read_map(os.path.join(tile_folder, f"{net}.M1.map.csv"))]
        draw_map(os.path.join(work, f"ir_tile_{net}.png"), tile_map, tile_die, net, 4)
        result = {"tile_mv": 1e3 * tile_drop, "tile_reported_mv": 1e3 * tile_reported[net]}
        top_rows = read_voltages(os.path.join(top_folder, f"{net}.voltage.csv"))
        pins = [drop_of(net, row[3], args.supply) for row in top_rows
                if re.fullmatch(r"g_tile\[\d+\]\.u_tile", row[0])]
        if len(pins) < TILES:
            fail(f"{net}: the top's voltages hold {len(pins)} tile terminals, not at least {TILES}")
        result["top_at_tile_pins_mv"] = 1e3 * max(pins)
        result["top_worst_mv"] = 1e3 * max(drop_of(net, row[3], args.supply) for row in top_rows)
        result["top_reported_mv"] = 1e3 * top_reported[net]
        top_maps = [read_map(os.path.join(top_folder, f"{net}.{layer}.map.csv")) for layer in ("M1", "M7")]
        draw_map(os.path.join(work, f"ir_top_{net}.png"), top_maps, top_die, net, 3)
        misses += judge(net, result, args.supply, args.limit_pct)
        summary["nets"][net] = result
    misses += [f"{path} changed during the run" for path in changed_inputs(inputs)]
    summary["inputs"] = inputs
    summary["misses"] = misses
    with open(os.path.join(work, "ir_summed.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    # Report the figures, then the verdict
    say(f"{args.scale} times full load, {args.supply} V, typical corner")
    for net, result in summary["nets"].items():
        line = f"{net}: tile {result['tile_mv']:.3f} mV ({100 * result['tile_mv'] * 1e-3 / args.supply:.3f}%)"
        line += (f", top at the tile pins {result['top_at_tile_pins_mv']:.3f} mV, sum {result['sum_mv']:.3f} mV "
                 f"({result['sum_pct']:.3f}%, at most {args.limit_pct}%), top worst {result['top_reported_mv']:.3f} mV")
        say(line)
    for miss in misses:
        say(f"miss: {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    say("PASS")


if __name__ == "__main__":
    main()
