#!/usr/bin/env python3
# Idle and binning power against full load

import argparse
import bisect
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = ("workload", "idle", "binning")
BOUNDS = {"idle": 0.15, "binning": 0.30}
TILES = 8
DUT = "ecr_tb.dut"
RECORD_SRAMS = 8
TABLE_SRAMS = 4

# Window of each run, as the bench prints it
WINDOWS = {
    "workload": [r"INFO pixel_tests_per_cycle window: .* from ([0-9.]+) ns to ([0-9.]+) ns"],
    "idle": [r"INFO idle stretch from ([0-9.]+) ns", r"INFO idle stretch to ([0-9.]+) ns"],
    "binning": [r"INFO binning stretch from ([0-9.]+) ns", r"INFO binning stretch to ([0-9.]+) ns"],
}

DUMP_MODULE = """// Activity dump of the design under test
`timescale 1ns/1ps

module power_dump;
    initial begin
        $dumpfile("{vcd}");
{scopes}
    end
endmodule

bind ecr_tb power_dump u_power_dump ();
"""


def fail(message):
    print(f"power: FAIL {message}", flush=True)
    sys.exit(1)


def fingerprint(paths):
    """Return the content hash of each input, to catch an input rebuilt during a run."""
    hashes = {}
    for path in paths:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        hashes[path] = digest.hexdigest()
    return hashes


def changed_inputs(inputs):
    """Return the inputs whose content differs from their hashes."""
    return [path for path, digest in fingerprint(inputs).items() if digest != inputs[path]]


def core_period(limits):
    """Return the functional period of core_clk from the top's limits."""
    with open(limits, "rb") as handle:
        clocks = tomllib.load(handle).get("timing", {}).get("clock", [])
    periods = [clock["period_ns"] for clock in clocks if clock.get("name") == "core_clk" and "func" in clock.get("modes", [])]
    if len(periods) != 1:
        fail(f"{limits} gives {len(periods)} functional core_clk periods, not one")
    return periods[0]


def say(message):
    print(f"power: {message}", flush=True)


def instance(name, flat):
    """Return a hierarchical reference below the design, escaped where the netlist is flat."""
    return f"{DUT}.\\{name} " if flat else f"{DUT}.{name}"


def netlist_nets(path, module):
    """Return the ports and wires of one module of a netlist, vectors whole."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {module} in {path}")
    names = re.findall(r"^\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][\w$]*)\s*;",
                       match.group(1), re.M)
    if not names:
        fail(f"no nets in module {module} of {path}")
    return names


def dump_calls(tile_netlist, top_netlist):
    """Return the dump calls: every net of each netlist by name, and the SRAMs' pins.

    Nets are named one by one, because the simulator drops some of them from a
    dump of the whole scope, and not the same ones in every run."""
    flat = top_netlist is not None
    calls = []
    references = []
    if flat:
        references += [f"{DUT}.{name}" for name in netlist_nets(top_netlist, "ecr_top")]
    else:
        calls.append(f"        $dumpvars(1, {DUT});")
    tile_nets = netlist_nets(tile_netlist, "ecr_tile")
    for tile in range(TILES):
        references += [f"{instance(f'g_tile[{tile}].u_tile', flat)}.{name}" for name in tile_nets]
    for index in range(0, len(references), 200):
        calls.append(f"        $dumpvars(0, {', '.join(references[index:index + 200])});")
    for bank in range(RECORD_SRAMS // 2):
        for half in ("u_low", "u_high"):
            calls.append(f"        $dumpvars(1, {instance(f'u_lists.u_record_store.g_bank[{bank}].{half}.u_macro', flat)});")
    for table in range(TABLE_SRAMS):
        calls.append(f"        $dumpvars(1, {instance(f'u_lists.u_bin_table.g_table[{table}].u_table.u_macro', flat)});")
    return "\n".join(calls)


def cell_models(folder):
    """Write the kit's cell models for every threshold into the work folder.

    The kit has models of the regular threshold only, and the other two
    thresholds share their logic, so each module is repeated under their names."""
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*.v")))
    if not files:
        fail(f"no cell models in {source}")
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        for name in files:
            with open(name) as model:
                text = model.read()
            handle.write(text + "\n")
            for module in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
                for threshold in ("L", "SL"):
                    handle.write(module.group(0).replace(f"module {module.group(1)}_ASAP7_75t_R",
                                                         f"module {module.group(1)}_ASAP7_75t_{threshold}", 1) + "\n")
        handle.write("module TAPCELL_ASAP7_75t_R;\nendmodule\n")
    return path


def source_files(tile_netlist, top_netlist):
    """Return the SRAM models, the design with its netlists in place of their RTL, and the bench."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = [os.path.join(ROOT, "sim", name) for name in ("fakeram_256x128.sv", "fakeregfile_128x64.sv")]
    files = []
    for path in design["files"]:
        if path == "rtl/ecr_tile.sv":
            files.append(tile_netlist)
        elif path == "rtl/ecr_top.sv" and top_netlist:
            files.append(top_netlist)
        else:
            files.append(os.path.join(ROOT, path))
    bench = [os.path.join(ROOT, "tb", "ecr_tb_pkg.sv"), os.path.join(ROOT, "tb", "ecr_tb.sv")]
    return models + files + bench


def simulate(test, work, simulate_command, options_file, tile_netlist, top_netlist, period):
    """Run one bench test on the netlists with their nets dumped, and return the log and dump paths."""
    folder = os.path.join(work, test)
    os.makedirs(folder, exist_ok=True)
    vcd = os.path.join(folder, "activity.vcd")
    log = os.path.join(folder, "simulation.log")
    dump = os.path.join(folder, "power_dump.sv")
    with open(dump, "w") as handle:
        handle.write(DUMP_MODULE.format(vcd=vcd, scopes=dump_calls(tile_netlist, top_netlist)))

    # List the dump module first, since its timescale holds for the files after it
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"-f {os.path.abspath(options_file)}\n")
        handle.write(f"+test={test}\n+period_ns={period}\n{dump}\n{cell_models(work)}\n")
        handle.write("\n".join(source_files(tile_netlist, top_netlist)) + "\n")

    say(f"{test}: simulating the netlists")
    if os.path.exists(vcd):
        os.remove(vcd)
    status = subprocess.run(["bash", simulate_command, file_list, "ecr_tb", log], cwd=ROOT).returncode
    if not os.path.exists(log):
        fail(f"{test}: the simulator left no log ({log})")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0 or "BENCH PASS" not in text:
        fail(f"{test}: the bench did not pass (exit {status}, log {log})")
    if not os.path.exists(vcd):
        fail(f"{test}: no activity dump ({vcd})")
    return log, vcd


def read_window(test, log):
    """Return the measured window of a run in ps, from the bench's log."""
    with open(log, errors="replace") as handle:
        text = handle.read()
    times = []
    for pattern in WINDOWS[test]:
        found = re.findall(pattern, text)
        if len(found) != 1:
            fail(f"{test}: the log has {len(found)} lines for /{pattern}/, not one ({log})")
        times.extend(found[0] if isinstance(found[0], tuple) else [found[0]])
    start, end = (round(float(value) * 1000) for value in times)
    if end <= start:
        fail(f"{test}: empty window {start} to {end} ps")
    return start, end


class Activity:
    """Toggles and high time of every signal bit of a dump over one window."""

    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.bits = {}
        self.changes = {}
        self.widths = {}

    def length_ns(self):
        return (self.end - self.start) / 1000.0


def read_vcd(path, start, end):
    """Read a dump and count each bit's toggles and high time in [start, end] ps.

    Changes at one time step are merged, so zero-time glitches never count.
    Toggles count only between 0 and 1, and x or z counts as low."""
    activity = Activity(start, end)
    variables = {}
    scope = []
    scale = None
    with open(path, "rb") as handle:
        # Read the declarations
        for raw in handle:
            line = raw.decode(errors="replace").strip()
            if line.startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += " " + handle.readline().decode().strip()
                match = re.search(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    fail(f"{path}: unread timescale '{text}'")
                unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                scale = int(match.group(1)) * unit
            elif line.startswith("$scope"):
                scope.append(line.split()[2].lstrip("\\"))
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                words = line.split()
                if words[-1] != "$end" or len(words) < 6:
                    fail(f"{path}: unread declaration '{line}'")
                width = int(words[2])
                code = words[3]
                name = words[4].lstrip("\\")
                msb = lsb = None
                if len(words) == 7:
                    match = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    if not match:
                        fail(f"{path}: unread range '{line}'")
                    msb = int(match.group(1))
                    lsb = int(match.group(2)) if match.group(2) is not None else msb
                path_name = ".".join(scope)
                variables.setdefault(code, {"width": width, "names": []})["names"].append(
                    (path_name, name, msb, lsb))
                if variables[code]["width"] != width:
                    fail(f"{path}: {code} declared with two widths")
            elif line.startswith("$enddefinitions"):
                break
        if scale is None:
            fail(f"{path}: no timescale")

        # Follow the values, keeping only the last one before the window
        first = {}
        changes = {code: [] for code in variables}
        now = 0
        for raw in handle:
            head = raw[:1]
            if head == b"#":
                now = round(int(raw[1:]) * scale)
                if now > end:
                    break
                continue
            if head in (b"b", b"B", b"r", b"R"):
                value, _, code = raw[1:].strip().partition(b" ")
                code = code.decode()
            elif head in (b"0", b"1", b"x", b"X", b"z", b"Z"):
                value = head
                code = raw[1:].strip().decode()
            else:
                continue
            if code not in variables:
                continue
            value = value.lower()
            if now <= start:
                first[code] = value
                continue
            series = changes[code]
            if series and series[-1][0] == now:
                series[-1] = (now, value)
            else:
                series.append((now, value))

    # Count each variable's bits with one array a variable
    for code, variable in variables.items():
        width = variable["width"]
        values = [first.get(code, b"x")] + [value for _, value in changes[code]]
        times = np.array([start] + [time for time, _ in changes[code]] + [end], dtype=np.int64)
        rows = np.frombuffer(b"".join(widen(value, width) for value in values), dtype=np.uint8)
        rows = rows.reshape(len(values), width)
        high = (rows == ord("1"))
        known = high | (rows == ord("0"))
        spans = np.diff(times)
        high_time = (high * spans[:, None]).sum(axis=0)
        toggles = ((rows[1:] != rows[:-1]) & known[1:] & known[:-1]).sum(axis=0)
        activity.changes[code] = (values, times[:-1])
        activity.widths[code] = width
        for path_name, name, msb, lsb in variable["names"]:
            base = f"{path_name}.{name}" if path_name else name
            if msb is None:
                activity.bits[base] = (int(toggles[0]), int(high_time[0]), code, 0)
                continue
            step = -1 if msb >= lsb else 1
            for column, index in enumerate(range(msb, lsb + step, step)):
                activity.bits[f"{base}[{index}]"] = (int(toggles[column]), int(high_time[column]), code, column)
            if width == 1:
                activity.bits.setdefault(base, (int(toggles[0]), int(high_time[0]), code, 0))
    return activity


def widen(value, width):
    """Extend a dumped value to its width, as the dump format says."""
    if len(value) >= width:
        return value[-width:]
    fill = b"0" if value[:1] in (b"0", b"1") else value[:1]
    return fill * (width - len(value)) + value


def bit_values(activity, name):
    """Return one bit's value at the window's start and after each change, with the times."""
    _, _, code, column = activity.bits[name]
    values, times = activity.changes[code]
    width = activity.widths[code]
    return [chr(widen(value, width)[column]) for value in values], [int(time) for time in times]


def write_table(activity, prefix, path, skip=None):
    """Write density (toggles a ns) and duty of every bit under a scope, named from that scope."""
    length_ns = activity.length_ns()
    window = activity.end - activity.start
    count = 0
    with open(path, "w") as handle:
        for name, (toggles, high_time, _, _) in activity.bits.items():
            if not name.startswith(prefix):
                continue
            local = name[len(prefix):]
            if skip and skip(local):
                continue
            handle.write(f"{local}\t{toggles / length_ns:.6g}\t{high_time / window:.6g}\n")
            count += 1
    return count


def scope_signals(activity, pattern):
    """Return the names of the bits whose full name matches a pattern."""
    expression = re.compile(pattern)
    return sorted(name for name in activity.bits if expression.fullmatch(name))


def never_high(activity, name):
    """True when a bit is 0 over the whole window."""
    values, _ = bit_values(activity, name)
    return all(value == "0" for value in values)


def reads_at_edges(activity, clock, enable, write):
    """Count rising clock edges in the window at which enable is 1 and write is 0.

    A signal is sampled as it was before the edge's time step, since the dump
    holds each step's settled values."""
    clock_values, clock_times = bit_values(activity, clock)
    sampled = {}
    for role, name in (("enable", enable), ("write", write)):
        values, times = bit_values(activity, name)
        sampled[role] = (values, times)

    def before(role, time):
        values, times = sampled[role]
        return values[bisect.bisect_left(times, time) - 1]

    reads = 0
    for index in range(1, len(clock_values)):
        time = clock_times[index]
        if clock_values[index - 1] == "0" and clock_values[index] == "1" and time > activity.start:
            if before("enable", time) == "1" and before("write", time) != "1":
                reads += 1
    return reads


def check_activity(test, activity):
    """Check the run's own conditions from the activity, and return the misses."""
    misses = []

    # Hold the window after both resets
    for reset in ("core_rst_n", "apb_rst_n"):
        name = f"{DUT}.{reset}"
        if name not in activity.bits:
            misses.append(f"{test}: no {reset} in the dump")
            continue
        toggles, high_time, _, _ = activity.bits[name]
        if toggles or high_time != activity.end - activity.start:
            misses.append(f"{test}: {reset} is not released over the whole window")

    record_enables = scope_signals(activity, re.escape(DUT) + r"\..*\.u_record_store\..*\.u_macro\.ce_in")
    table_enables = scope_signals(activity, re.escape(DUT) + r"\..*\.u_bin_table\..*\.u_macro\.(ren_in|wen_in)")
    tile_clocks = scope_signals(activity, re.escape(DUT) + r"\.g_tile\[\d+\]\.u_tile\.clk")
    if len(record_enables) != RECORD_SRAMS or len(table_enables) != 2 * TABLE_SRAMS:
        misses.append(f"{test}: found {len(record_enables)} record store and {len(table_enables)} bin table "
                      f"enables, not {RECORD_SRAMS} and {2 * TABLE_SRAMS}")
        return misses
    if len(tile_clocks) != TILES:
        misses.append(f"{test}: found {len(tile_clocks)} tile clocks, not {TILES}")
        return misses

    # Keep every SRAM disabled while idle
    if test == "idle":
        for name in record_enables + table_enables:
            if not never_high(activity, name):
                misses.append(f"idle: {name[len(DUT) + 1:]} is enabled in the window")
        say(f"idle: {len(record_enables) + len(table_enables)} SRAM enables checked")

    # Read no record and stop every tile clock while binning
    if test == "binning":
        for name in record_enables:
            macro = name[:-len(".ce_in")]
            reads = reads_at_edges(activity, macro + ".clk", name, macro + ".we_in")
            if reads:
                misses.append(f"binning: {reads} reads of {macro[len(DUT) + 1:]} in the window")
        for name in tile_clocks:
            toggles = activity.bits[name][0]
            if toggles:
                misses.append(f"binning: {name[len(DUT) + 1:]} toggles {toggles} times in the window")
        say(f"binning: reads of {len(record_enables)} record SRAMs and {len(tile_clocks)} tile clocks checked")
    return misses


def run_power(work, label, design, tables, instances=None, openroad="openroad"):
    """Price annotated activity in one OpenROAD session and return its figures by table."""
    environment = dict(os.environ)
    environment.update(design)
    environment["POWER_TABLES"] = " ".join(f"{name}={path}" for name, path in tables)
    environment["FLOW_CORNER"] = "TT"
    if instances:
        environment["POWER_INSTANCES"] = " ".join(f"{name}={path}" for name, path in instances)
    log = os.path.join(work, f"{label}.power.log")
    with open(log, "w") as handle:
        status = subprocess.run([openroad, "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(ROOT, "scripts", "power_report.tcl")],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as handle:
        figures = read_figures(handle.read())
    if status != 0:
        fail(f"{label}: the power session failed (exit {status}, log {log})")
    for name, _ in tables:
        if name not in figures:
            fail(f"{label}: no figures for {name} in {log}")
    return figures, log


def read_figures(text):
    """Read the figures lines of a power session: a table's name, then keys and values."""
    figures = {}
    for line in text.splitlines():
        if line.startswith("power figures "):
            fields = line.split()
            if len(fields) % 2 != 1:
                fail(f"unread figures line '{line}'")
            figures[fields[2]] = {key: float(value) for key, value in zip(fields[3::2], fields[4::2])}
    return figures


def judge(runs):
    """Add the ratios of the idle and binning runs to full load, and return the misses."""
    misses = []
    full = runs["workload"]["standard_cell_mw"]
    if full <= 0:
        return ["workload: full-load power is not positive"]
    for test, bound in BOUNDS.items():
        ratio = runs[test]["standard_cell_mw"] / full
        runs[test]["ratio"] = ratio
        if ratio > bound:
            misses.append(f"{test}: {100 * ratio:.2f}% of full load, over {100 * bound:.0f}%")
    return misses


def check_annotation(name, figures, log):
    """Return a miss where a driven net found no activity."""
    misses = []
    if figures["nets_missing"] > 0:
        misses.append(f"{name}: {int(figures['nets_missing'])} of {int(figures['nets'])} driven nets have no activity "
                      f"(see {log})")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle and binning runs against full load")
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power"))
    parser.add_argument("--simulate", default=os.path.join(ROOT, "tools", "simulate.sh"))
    parser.add_argument("--simulator-options", default=os.path.join(ROOT, "tools", "power_simulation.f"),
                        help="file of simulator options: a random start state and every net dumped")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "ecr_top.limits.toml"))
    parser.add_argument("--tile-netlist", default=os.path.join(ROOT, "build", "signoff", "ecr_tile", "layout", "final.v"))
    parser.add_argument("--tile-spef", default=os.path.join(ROOT, "build", "signoff", "ecr_tile", "parasitics", "TT.spef"))
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", "ecr_top", "placed.v"))
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build", "ecr_top", "placed.def"))
    parser.add_argument("--top-spef", default=None, help="parasitics of the top; without them wires are estimated")
    parser.add_argument("--tile-lef", default=os.path.join(ROOT, "build", "ecr_tile", "views", "ecr_tile.lef"))
    parser.add_argument("--tile-liberty", default=os.path.join(ROOT, "build", "ecr_tile", "views", "ecr_tile_TT.lib"))
    parser.add_argument("--reuse-dumps", action="store_true", help="take the dumps of an earlier run in the work folder")
    parser.add_argument("--jobs", type=int, default=3, help="OpenROAD sessions at once, one thread each")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    # Refuse missing inputs before any run
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    needed = [args.tile_netlist, args.tile_spef]
    if args.level == "top":
        needed += [args.top_netlist, args.top_def, args.tile_lef, args.tile_liberty]
        needed += [args.top_spef] if args.top_spef else []
    if not args.reuse_dumps:
        needed += [args.simulate, args.simulator_options, args.limits]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    inputs = fingerprint(needed)

    # Simulate and measure each run, then write one table a tile and one of
    # the top's own nets, keeping only the windows in memory
    windows = {}
    tables = {}
    misses = []
    for test in TESTS:
        folder = os.path.join(work, test)
        if args.reuse_dumps:
            log, vcd = os.path.join(folder, "simulation.log"), os.path.join(folder, "activity.vcd")
            for path in (log, vcd):
                if not os.path.isfile(path):
                    fail(f"{test}: no earlier {path}")
        else:
            log, vcd = simulate(test, work, args.simulate, args.simulator_options, os.path.abspath(args.tile_netlist),
                                os.path.abspath(args.top_netlist) if args.level == "top" else None,
                                core_period(args.limits))
        start, end = read_window(test, log)
        say(f"{test}: window {start / 1000:.1f} to {end / 1000:.1f} ns")
        activity = read_vcd(vcd, start, end)
        say(f"{test}: {len(activity.bits)} bits over {activity.length_ns():.1f} ns")
        misses += check_activity(test, activity)
        windows[test] = (start, end)
        for tile in range(TILES):
            path = os.path.join(folder, f"tile{tile}.tsv")
            if write_table(activity, f"{DUT}.g_tile[{tile}].u_tile.", path) == 0:
                fail(f"{test}: no activity under g_tile[{tile}].u_tile")
            tables[(test, tile)] = path
        path = os.path.join(folder, "top.tsv")
        write_table(activity, f"{DUT}.", path, skip=lambda local: "." in local)
        tables[(test, "top")] = path
        del activity

    # Price the tiles, and the top's own cells at the top level
    tile_design = {"POWER_TOP": "ecr_tile", "POWER_NETLIST": os.path.abspath(args.tile_netlist),
                   "POWER_SPEF": os.path.abspath(args.tile_spef)}
    tile_count = TILES if args.level == "top" else 1
    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for test in TESTS:
            chosen = [(f"{test}.tile{tile}", tables[(test, tile)]) for tile in range(tile_count)]
            instances = [(f"{test}.tile0", os.path.join(work, test, "tile0.instances.tsv"))] if test == "workload" else None
            jobs.append(pool.submit(run_power, work, f"{test}.tiles", tile_design, chosen, instances, args.openroad))
        if args.level == "top":
            top_design = {"POWER_TOP": "ecr_top", "POWER_DEF": os.path.abspath(args.top_def),
                          "POWER_LEF": os.path.abspath(args.tile_lef),
                          "POWER_LIBERTY": os.path.abspath(args.tile_liberty)}
            if args.top_spef:
                top_design["POWER_SPEF"] = os.path.abspath(args.top_spef)
            for test in TESTS:
                instances = [(f"{test}.top", os.path.join(work, test, "top.instances.tsv"))] if test == "workload" else None
                jobs.append(pool.submit(run_power, work, f"{test}.top", top_design,
                                        [(f"{test}.top", tables[(test, "top")])], instances, args.openroad))
        results = {}
        for job in jobs:
            figures, log = job.result()
            for name, values in figures.items():
                results[name] = values
                misses += check_annotation(name, values, log)

    # Add up the standard-cell power of each run
    summary = {"level": args.level, "runs": {}, "bounds": BOUNDS}
    for test in TESTS:
        tiles_mw = [results[f"{test}.tile{tile}"]["standard_cell_mw"] for tile in range(tile_count)]
        top_mw = results[f"{test}.top"]["standard_cell_mw"] if args.level == "top" else 0.0
        summary["runs"][test] = {
            "window_ns": [windows[test][0] / 1000, windows[test][1] / 1000],
            "tiles_mw": tiles_mw,
            "top_own_mw": top_mw,
            "standard_cell_mw": sum(tiles_mw) + top_mw,
        }
    misses += judge(summary["runs"])
    misses += [f"{path} changed during the run" for path in changed_inputs(inputs)]
    summary["inputs"] = inputs
    summary["misses"] = misses
    with open(os.path.join(work, f"power_ratio.{args.level}.json"), "w") as handle:
        json.dump(summary, handle, indent=2)

    # Report the figures, then the verdict
    wires = "estimated wires" if args.level == "top" and not args.top_spef else "extracted parasitics"
    say(f"level {args.level}, typical corner, {wires}")
    for test in TESTS:
        run = summary["runs"][test]
        line = f"{test}: {run['standard_cell_mw']:.4f} mW standard cells"
        if args.level == "top":
            line += f" (tiles {sum(run['tiles_mw']):.4f}, top {run['top_own_mw']:.4f})"
        if "ratio" in run:
            line += f", {100 * run['ratio']:.2f}% of full load (at most {100 * BOUNDS[test]:.0f}%)"
        say(line)
    for miss in misses:
        say(f"miss: {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    say("PASS")


if __name__ == "__main__":
    main()
