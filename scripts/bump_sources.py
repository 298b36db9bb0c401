#!/usr/bin/env python3
# Bump feed points of the top grid

import argparse
import re
import sys

PITCH = 50.0
OFFSET = 25.0
PAD = 16.0
POINTS = (-7.0, 0.0, 7.0)
RAILS = {"VDD": 0, "VSS": 1}


def read_straps(path, layer):
    """Return the centre x of each upright strap of each rail on one layer, and the die size."""
    straps = {rail: set() for rail in RAILS}
    die = None
    units = None
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[2], numbers[3])
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and text.startswith("- "):
                net = text.split()[1]
            elif in_special and net in straps and f" {layer} " in f" {text} " and "STRIPE" in text:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", text)
                if not match:
                    sys.exit(f"bumps: unparsed strap line: {text}")
                x0, y0, x1, y1 = match.groups()
                if x1 not in ("*", x0):
                    continue
                straps[net].add(int(x0))
    if units is None or die is None:
        sys.exit(f"bumps: {path} has no units or die area")
    die = (die[0] / units, die[1] / units)
    straps = {rail: sorted(x / units for x in values) for rail, values in straps.items()}
    return straps, die


def feed_points(straps, die):
    """Return the feed points of each rail: three on each strap under each bump's pad."""
    points = {rail: [] for rail in RAILS}
    columns = int((die[0] - OFFSET) // PITCH) + 1
    rows = int((die[1] - OFFSET) // PITCH) + 1
    for i in range(columns):
        for j in range(rows):
            x = OFFSET + PITCH * i
            y = OFFSET + PITCH * j
            for rail, parity in RAILS.items():
                if (i + j) % 2 != parity:
                    continue
                under = [strap for strap in straps[rail] if abs(strap - x) <= PAD / 2]
                if not under:
                    sys.exit(f"bumps: no {rail} strap under the bump at ({x:.1f}, {y:.1f})")
                for strap in under:
                    for step in POINTS:
                        points[rail].append((strap, min(max(y + step, 0.0), die[1])))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the straps, then the points under each bump
    straps, die = read_straps(args.def_path, args.layer)
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"bumps: no {rail} strap on {args.layer} in {args.def_path}")
    points = feed_points(straps, die)

    # Write the sign-off settings
    with open(args.out, "w") as handle:
        handle.write("# Bump feed points of the top grid, written by scripts/bump_sources.py\n")
        handle.write(f"# from {args.def_path}: a {PITCH:.0f} um checkerboard of VDD and VSS bumps,\n")
        handle.write(f"# three points on each {args.layer} strap under a {PAD:.0f} um pad\n")
        handle.write("[power]\n")
        for rail in RAILS:
            entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[rail])
            handle.write(f"sources.{rail} = [{entries}]\n")
    for rail in RAILS:
        print(f"bumps: {rail} fed at {len(points[rail])} points")


if __name__ == "__main__":
    main()
