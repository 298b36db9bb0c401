#!/usr/bin/env python3
"""Congestion map picture"""

import argparse
import re
import subprocess
import sys


# Read the die box from a DEF
def die_box(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"congestion map: no units or die area in {def_path}")
    scale = float(units.group(1))
    return [int(value) / scale for value in area.groups()]


# Read every overflowing gcell edge of the global route's report
def read_report(report_path):
    cells = []
    with open(report_path) as handle:
        blocks = handle.read().split("violation type:")[1:]
    for block in blocks:
        usage = re.search(r"capacity:(\d+) usage:(\d+) congestion:(-?\d+)", block)
        box = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)", block)
        if not usage or not box:
            sys.exit("congestion map: unparsed entry in %s: %s" % (report_path, block.strip().splitlines()[0]))
        capacity, demand, _ = (int(value) for value in usage.groups())
        cells.append(([float(value) for value in box.groups()], demand / max(capacity, 1)))
    return cells


# Draw the die, each overflow shaded by its demand over capacity
def draw(cells, die, picture, pixels_per_um):
    x0, y0, x1, y1 = die
    width = int((x1 - x0) * pixels_per_um) + 1
    height = int((y1 - y0) * pixels_per_um) + 1
    image = [[(16, 16, 16)] * width for _ in range(height)]
    for (bx0, by0, bx1, by1), ratio in cells:
        shade = min(1.0, (ratio - 1.0) / 0.5) if ratio > 1.0 else 0.0
        colour = (255, int(200 * (1 - shade)), 0)
        for row in range(int((by0 - y0) * pixels_per_um), int((by1 - y0) * pixels_per_um) + 1):
            for column in range(int((bx0 - x0) * pixels_per_um), int((bx1 - x0) * pixels_per_um) + 1):
                if 0 <= row < height and 0 <= column < width:
                    image[height - 1 - row][column] = colour
    raw = picture + ".ppm"
    with open(raw, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        for line in image:
            handle.write(bytes(value for pixel in line for value in pixel))
    subprocess.run(["convert", raw, picture], check=True)
    subprocess.run(["rm", "-f", raw], check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the global route's congestion report")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same stage, for the die")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels a micron")
    arguments = parser.parse_args()

    # Read, draw and summarize
    die = die_box(arguments.def_path)
    cells = read_report(arguments.report)
    print("congestion map: %d overflowing gcell edges on a %.2f x %.2f um die" % (len(cells), die[2] - die[0], die[3] - die[1]))
    draw(cells, die, arguments.out, arguments.scale)
    worst = max(cells, key=lambda cell: cell[1]) if cells else None
    if worst:
        print("congestion map: worst at (%.1f, %.1f) um, demand %.0f%% of capacity" % (worst[0][0], worst[0][1], 100 * worst[1]))
    print("congestion map: wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
