#!/usr/bin/env python3
"""Project benches on the RTL and on the top's netlists.

The RTL runs in Verilator, as the sign-off runs benches. The netlists run in
the project's simulator from a random two-state start, whose RTL runs leave
the tiles' outputs unreset at the bench's reset checks.
"""

import argparse
import importlib.util
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# Borrow the kit's cell models from the power table
SPEC = importlib.util.spec_from_file_location("power_ratio", os.path.join(ROOT, "scripts", "power_ratio.py"))
power_ratio = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(power_ratio)


def fail(message):
    print(f"bench runs: {message}", file=sys.stderr)
    sys.exit(1)


def read_design(path):
    with open(path) as handle:
        return json.load(handle)


def bench_runs(config, name):
    """Return the top, files and plusargs of one extra bench in a sign-off configuration."""
    with open(config) as handle:
        text = handle.read()
    blocks = re.findall(r"^\[\[extra_bench\]\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
    block = next((body for body in blocks if re.search(rf'^top\s*=\s*"{re.escape(name)}"', body, re.M)), None)
    if block is None:
        fail(f"{config} has no [[extra_bench]] with top {name}")
    fields = {}
    for key in ("top", "files", "plusargs", "inc"):
        found = re.search(rf"^{key}\s*=\s*(.+)$", block, re.M)
        if not found:
            fail(f"{config}: [[extra_bench]] has no {key}")
        fields[key] = json.loads(found.group(1))
    return fields


def moved_design(design, folder):
    """Return the design with its RTL files taken from folder, a copy of rtl/."""
    moved = dict(design)
    moved["files"] = []
    for path in design["files"]:
        copy = os.path.join(folder, os.path.basename(path))
        if not os.path.isfile(copy):
            fail(f"{copy} is missing from the RTL copy {folder}")
        moved["files"].append(copy)
    return moved


def source_files(design, netlist, tile_netlist):
    """Return the design's files, with the top's netlist and the tile's in place of their RTL."""
    files = []
    for path in design["files"]:
        name = os.path.basename(path)
        if netlist and name == "ecr_top.sv":
            files.append(netlist)
        elif tile_netlist and name == "ecr_tile.sv":
            files.append(tile_netlist)
        else:
            files.append(path)
    return files


def run_one(level, test, files, includes, top, work, simulate, options, period):
    """Simulate one run and return (level, test, passed, log)."""
    folder = os.path.join(work, level, test.replace("=", "_").replace(" ", "_").lstrip("+"))
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    log = os.path.join(folder, "simulation.log")
    with open(file_list, "w") as handle:
        handle.write(f"-f {os.path.abspath(options)}\n")
        for plusarg in test.split():
            handle.write(plusarg + "\n")
        handle.write(f"+period_ns={period}\n")
        for folder_name in includes:
            handle.write(f"-I {os.path.abspath(folder_name)}\n")
        for path in files:
            handle.write(os.path.abspath(path) + "\n")
    status = subprocess.run(["bash", simulate, file_list, top, log], cwd=ROOT).returncode
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) is not None and "BENCH FAIL" not in text
    return level, test, passed, log


def run_rtl(tests, files, includes, top, work, period, jobs):
    """Build the bench on the RTL once in Verilator and run each test."""
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    build_log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "--top-module", top, "-j", str(jobs), "--Mdir", os.path.join(folder, "obj"), "-o", "sim"]
    command += [f"-I{os.path.abspath(path)}" for path in includes] + [os.path.abspath(path) for path in files]
    with open(build_log, "w") as handle:
        if subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the RTL bench did not build (log {build_log})")
    results = []
    for test in tests:
        log = os.path.join(folder, test.replace("=", "_").replace(" ", "_").lstrip("+") + ".log")
        with open(log, "w") as handle:
            status = subprocess.run([os.path.join(folder, "obj", "sim"), *test.split(), f"+period_ns={period}"],
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600).returncode
        text = open(log, errors="replace").read()
        passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) is not None and "BENCH FAIL" not in text
        results.append(("rtl", test, passed, log))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/ecr_top.toml")
    parser.add_argument("--bench", default="ecr_snapshot_tb", help="the top module of the extra bench")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="take the design's RTL files from this copy of rtl/")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="a top netlist to run as well as the RTL")
    parser.add_argument("--tile-netlist", default="build/ecr_tile/final.v")
    parser.add_argument("--only", action="append", default=[], help="run only this plusarg string")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--simulate", default=os.path.join(ROOT, "tools", "simulate.sh"))
    parser.add_argument("--options", default=os.path.join(ROOT, "tools", "power_simulation.f"),
                        help="simulator options, a random two-state start of the design")
    args = parser.parse_args()

    design = read_design(args.design)
    if args.rtl_dir:
        design = moved_design(design, args.rtl_dir)
    bench = bench_runs(args.config, args.bench)
    period = design["clocks"][0]["period_ns"]
    tests = args.only or bench["plusargs"]
    os.makedirs(args.work, exist_ok=True)

    # List each netlist's files, with the cell models
    levels = []
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        for needed in (path, args.tile_netlist):
            if not os.path.exists(needed):
                fail(f"no netlist {needed}")
        models = power_ratio.cell_models(args.work)
        levels.append((level, [models] + source_files(design, path, args.tile_netlist)))
    memories = [os.path.join(ROOT, "sim", name) for name in ("fakeram_256x128.sv", "fakeregfile_128x64.sv")]

    # Run the RTL, then every test on every netlist side by side
    rtl_files = memories + source_files(design, None, None) + [os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv")]
    results = run_rtl(tests, rtl_files + bench["files"], bench["inc"], bench["top"], args.work, period, 4)
    jobs = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level, files in levels:
            for test in tests:
                jobs.append(pool.submit(run_one, level, test, memories + files + bench["files"], bench["inc"],
                                        bench["top"], args.work, args.simulate, args.options, period))
        results += [job.result() for job in jobs]

    # Report each run
    failed = 0
    for level, test, passed, log in results:
        print(f"bench runs: {level:8s} {test:28s} {'PASS' if passed else 'FAIL'}  {log}")
        failed += not passed
    if failed:
        fail(f"{failed} of {len(results)} runs failed")
    print(f"bench runs: PASS, {len(results)} runs")


if __name__ == "__main__":
    main()
