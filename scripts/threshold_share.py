#!/usr/bin/env python3
# Threshold voltage share of cells

import argparse
import glob
import os
import re
import sys

from gated_flops import PHYSICAL_CLASSES, PLATFORM, NetlistError, instance_counts, read_lefs, read_netlists

LIMIT = 0.35
THRESHOLDS = ("SL", "L", "R", "SRAM")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def level_cells(module, modules, kit):
    """Count a module's own standard cells by threshold, leaving out taps,
    fill and decaps. Macros and hardened blocks are counted apart."""
    counts = {threshold: 0 for threshold in THRESHOLDS}
    left_out = {"physical": 0, "macro": 0, "block": 0}
    for cell, name, _ in module.instances:
        if cell in modules:
            left_out["block"] += 1
            continue
        if cell not in kit:
            raise NetlistError(f"{module.path}: {cell} {name} is neither a kit cell, a macro nor a module of the netlists")
        if kit[cell]["class"] in PHYSICAL_CLASSES:
            left_out["physical"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(" + "|".join(THRESHOLDS) + r")$", cell)
        if not match:
            left_out["macro"] += 1
            continue
        counts[match.group(1)] += 1
    return counts, left_out


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of cells to its limit, by level and over the design")
    parser.add_argument("netlists", nargs="+", help="the top's netlist and one netlist for each hardened block")
    parser.add_argument("--top", required=True, help="top module of the design")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share of cells")
    args = parser.parse_args()

    # Read the kit's cell views and the netlists
    try:
        lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_*.lef")))
        lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fake*.lef")))
        if not lefs:
            raise NetlistError(f"no cell LEF under {PLATFORM}/lef")
        kit = read_lefs(lefs)
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        copies = instance_counts(args.top, modules)
        levels = {name: level_cells(modules[name], modules, kit) for name in copies}
    except NetlistError as error:
        print(f"threshold share: FAIL, {error}")
        return 1

    # Report each level's own cells, then the design with each block's copies
    failures = []
    print(f"threshold share: {'level':<16} {'copies':>6} {'cells':>7} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT share':>11}")
    design = {threshold: 0 for threshold in THRESHOLDS}
    rows = [(name, copies[name], levels[name][0]) for name in sorted(copies, key=lambda item: (item != args.top, item))]
    for name, number, counts in rows:
        for threshold in THRESHOLDS:
            design[threshold] += number * counts[threshold]
    rows.append(("design", 1, design))
    for name, number, counts in rows:
        cells = sum(counts.values())
        slvt = counts["SL"] / cells if cells else 0.0
        verdict = "" if cells and slvt <= args.limit else "  over the limit" if cells else "  no cells"
        print(f"threshold share: {name:<16} {number:>6} {cells:>7} {counts['SL']:>7} {counts['L']:>7} "
              f"{counts['R']:>7} {100 * slvt:>10.1f}%{verdict}")
        if verdict:
            failures.append(name)
        if counts["SRAM"]:
            print(f"threshold share:   {name} holds {counts['SRAM']} cells of the SRAM threshold, counted as cells")
    for name in copies:
        left_out = levels[name][1]
        print(f"threshold share:   {name} leaves out {left_out['physical']} taps, fill and decaps, "
              f"{left_out['macro']} macros and {left_out['block']} hardened blocks")

    # Hold every level and the design to the limit
    print(f"threshold share: limit at most {100 * args.limit:.1f}% SLVT at each level and over the design")
    if failures:
        print(f"threshold share: FAIL ({', '.join(failures)})")
        return 1
    print("threshold share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
