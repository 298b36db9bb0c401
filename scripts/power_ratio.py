#!/usr/bin/env python3
# Power of the full-load, idle and binning runs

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
RECORD_MACROS = [f"u_lists.u_record_store.g_bank[{bank}].{half}.u_macro" for bank in range(4) for half in ("u_low", "u_high")]
TABLE_MACROS = [f"u_lists.u_bin_table.g_table[{table}].u_table.u_macro" for table in range(TABLE_SRAMS)]
RECORD_MASTER = "fakeram_256x128"
TABLE_MASTER = "fakeregfile_128x64"
MONITOR = os.path.join(ROOT, "tb", "ecr_power_monitor.sv")
CHECKED = ("idle", "binning")

# Files of the power run whose state the summary records
RUN_FILES = ["tb/ecr_tb.sv", "tb/ecr_tb_pkg.sv", "tb/ecr_power_monitor.sv", "sim", "scripts/power_ratio.py",
             "scripts/power_report.tcl", "tools/simulate.sh", "tools/power_simulation.f"]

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

// Connections of the power run's monitor
module power_harness;
    ecr_power_monitor u_monitor (
        .stretch            (ecr_tb.stretch_open),
        .record_clock       ({{{record_clock}}}),
        .record_enable      ({{{record_enable}}}),
        .record_write       ({{{record_write}}}),
        .table_read_clock   ({{{table_read_clock}}}),
        .table_read_enable  ({{{table_read_enable}}}),
        .table_write_clock  ({{{table_write_clock}}}),
        .table_write_enable ({{{table_write_enable}}}),
        .tile_clock         ({{{tile_clock}}})
    );
endmodule

bind ecr_tb power_harness u_power_harness ();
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
    for macro in RECORD_MACROS + TABLE_MACROS:
        calls.append(f"        $dumpvars(1, {instance(macro, flat)});")
    return "\n".join(calls)


def monitor_connections(flat):
    """Return the monitor's port connections, bit k of each vector from macro or tile k."""

    def vector(names, pin):
        return ", ".join(f"{instance(name, flat)}.{pin}" for name in reversed(names))

    tiles = [f"g_tile[{tile}].u_tile" for tile in range(TILES)]
    return {
        "record_clock": vector(RECORD_MACROS, "clk"),
        "record_enable": vector(RECORD_MACROS, "ce_in"),
        "record_write": vector(RECORD_MACROS, "we_in"),
        "table_read_clock": vector(TABLE_MACROS, "rclk"),
        "table_read_enable": vector(TABLE_MACROS, "ren_in"),
        "table_write_clock": vector(TABLE_MACROS, "wclk"),
        "table_write_enable": vector(TABLE_MACROS, "wen_in"),
        "tile_clock": vector(tiles, "clk"),
    }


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


def source_files(tile_netlist, top_netlist, design_path):
    """Return the SRAM models, the design with its netlists in place of their RTL, and the bench."""
    with open(design_path) as handle:
        design = json.load(handle)
    models = [os.path.join(ROOT, "sim", name) for name in ("fakeram_256x128.sv", "fakeregfile_128x64.sv")]
    files = []
    for path in design["files"]:
        if os.path.basename(path) == "ecr_tile.sv":
            files.append(tile_netlist)
        elif os.path.basename(path) == "ecr_top.sv" and top_netlist:
            files.append(top_netlist)
        else:
            files.append(os.path.join(ROOT, path))
    bench = [os.path.join(ROOT, "tb", "ecr_tb_pkg.sv"), os.path.join(ROOT, "tb", "ecr_tb.sv"), MONITOR]
    return models + files + bench


def simulate(test, work, simulate_command, options_file, tile_netlist, top_netlist, period, design_path):
    """Run one bench test on the netlists with their nets dumped, and return the log and dump paths."""
    folder = os.path.join(work, test)
    os.makedirs(folder, exist_ok=True)
    vcd = os.path.join(folder, "activity.vcd")
    log = os.path.join(folder, "simulation.log")
    dump = os.path.join(folder, "power_dump.sv")
    with open(dump, "w") as handle:
        handle.write(DUMP_MODULE.format(vcd=vcd, scopes=dump_calls(tile_netlist, top_netlist),
                                        **monitor_connections(top_netlist is not None)))

    # Set the time unit again after the cell models, whose own 10 ps precision
    # would otherwise round the bench's half periods and slow core_clk
    timescale = os.path.join(work, "timescale.v")
    with open(timescale, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")

    # List the dump module first, since its timescale holds for the files after it
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"-f {os.path.abspath(options_file)}\n")
        handle.write(f"+test={test}\n+period_ns={period}\n{dump}\n{cell_models(work)}\n{timescale}\n")
        handle.write("\n".join(source_files(tile_netlist, top_netlist, design_path)) + "\n")

    say(f"{test}: simulating the netlists")
    if os.path.exists(vcd):
        os.remove(vcd)
    status = subprocess.run(["bash", simulate_command, file_list, "ecr_tb", log], cwd=ROOT).returncode
    if not os.path.exists(log):
        fail(f"{test}: the simulator left no log ({log})")
    with open(log, errors="replace") as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("POWER ") or ("POWER" in line and "rror" in line):
            say(f"{test}: {line.strip()}")
    if status != 0 or "BENCH PASS" not in text:
        fail(f"{test}: the bench or its monitor did not pass (exit {status}, log {log})")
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


def rising_edges(activity, clock):
    """Return the times of a clock's rising edges inside the window."""
    values, times = bit_values(activity, clock)
    return [times[index] for index in range(1, len(values))
            if values[index - 1] == "0" and values[index] == "1" and times[index] > activity.start]


def value_before(activity, name, time):
    """Return a bit's value just before a time step.

    The dump holds each step's settled values, so a signal that a flop drives
    at a clock edge shows its new value at that edge's time."""
    values, times = bit_values(activity, name)
    return values[bisect.bisect_left(times, time) - 1]


def sram_activity(activity):
    """Count core clock edges, SRAM accesses at their clock edges and tile clock edges in the window.

    An enable that is unknown at an edge counts as set."""
    counts = {"cycles": 0, "record": {}, "table": {}, "tile_edges": {}}
    needed = [f"{DUT}.core_clk"]
    needed += [f"{DUT}.{macro}.{pin}" for macro in RECORD_MACROS for pin in ("clk", "ce_in", "we_in")]
    needed += [f"{DUT}.{macro}.{pin}" for macro in TABLE_MACROS for pin in ("rclk", "ren_in", "wclk", "wen_in")]
    needed += [f"{DUT}.g_tile[{tile}].u_tile.clk" for tile in range(TILES)]
    missing = [name for name in needed if name not in activity.bits]
    if missing:
        fail(f"the dump has no {', '.join(missing[:4])}{' and more' if len(missing) > 4 else ''}")
    counts["cycles"] = len(rising_edges(activity, f"{DUT}.core_clk"))

    # Count record store accesses and reads
    for macro in RECORD_MACROS:
        name = f"{DUT}.{macro}"
        accesses = reads = 0
        for time in rising_edges(activity, name + ".clk"):
            if value_before(activity, name + ".ce_in", time) != "0":
                accesses += 1
                if value_before(activity, name + ".we_in", time) != "1":
                    reads += 1
        counts["record"][macro] = {"accesses": accesses, "reads": reads}

    # Count bin table reads and writes, and the cycles with either
    for macro in TABLE_MACROS:
        name = f"{DUT}.{macro}"
        reads = {time for time in rising_edges(activity, name + ".rclk")
                 if value_before(activity, name + ".ren_in", time) != "0"}
        writes = {time for time in rising_edges(activity, name + ".wclk")
                  if value_before(activity, name + ".wen_in", time) != "0"}
        counts["table"][macro] = {"reads": len(reads), "writes": len(writes), "active": len(reads | writes)}

    # Count the edges that reach each tile
    for tile in range(TILES):
        counts["tile_edges"][tile] = len(rising_edges(activity, f"{DUT}.g_tile[{tile}].u_tile.clk"))
    return counts


def sram_power(counts, ratings):
    """Return the estimated SRAM power in mW: each macro's rating times its share of active cycles."""
    if counts["cycles"] <= 0:
        fail("no core clock edge in the window")
    record = ratings[RECORD_MASTER] * sum(item["accesses"] for item in counts["record"].values()) / counts["cycles"]
    table = ratings[TABLE_MASTER] * sum(item["active"] for item in counts["table"].values()) / counts["cycles"]
    return {"record_store_mw": record, "bin_table_mw": table, "sram_mw": record + table}


def sram_ratings(limits):
    """Return the specification's power of an active SRAM of each master, in mW, from the top's limits."""
    with open(limits, "rb") as handle:
        ratings = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if RECORD_MASTER not in ratings or TABLE_MASTER not in ratings:
        fail(f"{limits} gives no [power] macro_mw for {RECORD_MASTER} and {TABLE_MASTER}")
    return {name: float(ratings[name]) for name in (RECORD_MASTER, TABLE_MASTER)}


def read_monitor(test, text):
    """Return the counts that the run's monitor printed over its stretch, or None where it printed none."""
    pattern = (r"^POWER (\w+) record_accesses (\d+) record_reads (\d+) table_accesses (\d+) "
               r"tile_clock_edges (\d+)\s*$")
    found = [match for match in re.findall(pattern, text, re.M) if match[0] == test]
    if len(found) > 1:
        fail(f"{test}: the monitor reported {len(found)} stretches, not one")
    if not found:
        return None
    keys = ("record_accesses", "record_reads", "table_accesses", "tile_clock_edges")
    counts = dict(zip(keys, (int(value) for value in found[0][1:])))
    counts["passed"] = bool(re.search(rf"^POWER {test} check passed", text, re.M))
    return counts


def check_monitor(test, monitor):
    """Return the misses of a run whose conditions the monitor judges."""
    if test not in CHECKED:
        return []
    if monitor is None:
        return [f"{test}: the monitor printed no counts for the stretch"]
    misses = []
    if test == "idle" and (monitor["record_accesses"] or monitor["table_accesses"]):
        misses.append(f"idle: {monitor['record_accesses']} record store and {monitor['table_accesses']} bin table "
                      f"accesses in the stretch")
    if test == "binning" and (monitor["record_reads"] or monitor["tile_clock_edges"]):
        misses.append(f"binning: {monitor['record_reads']} record reads and {monitor['tile_clock_edges']} tile clock "
                      f"edges in the stretch")
    if not misses and not monitor["passed"]:
        misses.append(f"{test}: the monitor printed no passed check")
    return misses


def compare_counts(test, monitor, counts):
    """Return a miss where the dump's counts over the window differ from the monitor's over the stretch."""
    if monitor is None:
        return []
    dumped = {
        "record_accesses": sum(item["accesses"] for item in counts["record"].values()),
        "record_reads": sum(item["reads"] for item in counts["record"].values()),
        "table_accesses": sum(item["reads"] + item["writes"] for item in counts["table"].values()),
        "tile_clock_edges": sum(counts["tile_edges"].values()),
    }
    differ = [f"{key} {monitor[key]} against {value}" for key, value in dumped.items() if monitor[key] != value]
    if differ:
        return [f"{test}: the monitor and the dump disagree: {', '.join(differ)}"]
    return []


def check_activity(test, activity):
    """Check that both resets stay released over the window, and return the misses."""
    misses = []
    for reset in ("core_rst_n", "apb_rst_n"):
        name = f"{DUT}.{reset}"
        if name not in activity.bits:
            misses.append(f"{test}: no {reset} in the dump")
            continue
        toggles, high_time, _, _ = activity.bits[name]
        if toggles or high_time != activity.end - activity.start:
            misses.append(f"{test}: {reset} is not released over the whole window")
    return misses


def git_text(*arguments):
    """Return the output of a git command in the checkout, or None where git fails."""
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    return result.stdout.rstrip("\n") if result.returncode == 0 else None


def run_commit():
    """Return the checkout's commit and the power run's files that differ from it."""
    commit = git_text("rev-parse", "--short=7", "HEAD")
    changed = git_text("status", "--porcelain", "--", *RUN_FILES)
    if commit is None or changed is None:
        fail("git cannot name the checkout's commit")
    return {"commit": commit, "changed": [line[3:] for line in changed.splitlines()]}


def layout_sources(folders):
    """Compare the sources that the layout stages recorded with the checkout.

    Each stage writes the hashes of its inputs into a .inputs file beside its
    database. Return the project files among them, those whose content differs
    from the checkout, and the last commit that changed any of them."""
    recorded = {}
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "*.inputs")))
        if not paths:
            fail(f"no stage inputs in {folder}")
        for path in paths:
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                        name = fields[1]
                        if not os.path.isabs(name) and not name.startswith("build/"):
                            recorded.setdefault(name, set()).add(fields[0])
    if not recorded:
        fail(f"no project sources recorded in the stages of {', '.join(folders)}")
    current = fingerprint([os.path.join(ROOT, name) for name in recorded if os.path.isfile(os.path.join(ROOT, name))])
    differ = sorted(name for name, hashes in recorded.items()
                    if current.get(os.path.join(ROOT, name)) not in hashes or len(hashes) > 1)
    commit = git_text("log", "-1", "--format=%h", "--abbrev=7", "--", *sorted(recorded))
    return {"files": len(recorded), "differ": differ, "commit": commit}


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


def table_text(summary):
    """Return the summary as a reStructuredText table of the three runs."""
    names = {"workload": "Full load", "idle": "Idle", "binning": "Binning only"}
    rows = []
    for test in TESTS:
        run = summary["runs"][test]
        ratio = f"{100 * run['ratio']:.1f}% (at most {100 * BOUNDS[test]:.0f}%)" if "ratio" in run else "reference"
        rows.append([names[test], f"{run['window_cycles']:,}", f"{sum(run['tiles_mw']):.2f}", f"{run['top_own_mw']:.2f}",
                     f"{run['standard_cell_mw']:.2f}", ratio, f"{run['sram']['record_store_mw']:.2f}",
                     f"{run['sram']['bin_table_mw']:.2f}", f"{run['standard_cell_mw'] + run['sram']['sram_mw']:.1f}"])
    header = ["Run", "Cycles", "Tiles (mW)", "Top cells (mW)", "Standard cells (mW)", "Against full load",
              "Record store (mW)", "Bin table (mW)", "Total (mW)"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power of the full-load, idle and binning runs on the routed netlists")
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power"))
    parser.add_argument("--simulate", default=os.path.join(ROOT, "tools", "simulate.sh"))
    parser.add_argument("--simulator-options", default=os.path.join(ROOT, "tools", "power_simulation.f"),
                        help="file of simulator options: a random start state and every net dumped")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "ecr_top.limits.toml"))
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design description whose RTL files the netlists replace or join")
    parser.add_argument("--tile-netlist", default=os.path.join(ROOT, "build", "signoff", "ecr_tile", "layout", "final.v"))
    parser.add_argument("--tile-spef", default=os.path.join(ROOT, "build", "signoff", "ecr_tile", "parasitics", "TT.spef"))
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", "ecr_top", "placed.v"))
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build", "ecr_top", "placed.def"))
    parser.add_argument("--top-spef", default=None, help="parasitics of the top; without them wires are estimated")
    parser.add_argument("--tile-lef", default=os.path.join(ROOT, "build", "ecr_tile", "views", "ecr_tile.lef"))
    parser.add_argument("--tile-liberty", default=os.path.join(ROOT, "build", "ecr_tile", "views", "ecr_tile_TT.lib"))
    parser.add_argument("--layout-stages", nargs="*", default=[],
                        help="build folders of the levels, whose stage inputs name the layout's sources")
    parser.add_argument("--reuse-dumps", action="store_true", help="take the dumps of an earlier run in the work folder")
    parser.add_argument("--jobs", type=int, default=3, help="OpenROAD sessions at once, one thread each")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    # Refuse missing inputs before any run
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    needed = [args.tile_netlist, args.tile_spef, args.limits, args.design, MONITOR]
    if args.level == "top":
        needed += [args.top_netlist, args.top_def, args.tile_lef, args.tile_liberty]
        needed += [args.top_spef] if args.top_spef else []
    if not args.reuse_dumps:
        needed += [args.simulate, args.simulator_options]
    for path in needed:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    inputs = fingerprint(needed)
    ratings = sram_ratings(args.limits)
    commit = run_commit()
    say(f"checkout at {commit['commit']}" + (f", with changes in {', '.join(commit['changed'])}" if commit["changed"] else ""))
    layout = layout_sources(args.layout_stages) if args.layout_stages else None
    if layout:
        say(f"layout: {layout['files']} recorded sources, last changed at {layout['commit']}"
            + (f", {len(layout['differ'])} differ from the checkout" if layout["differ"] else ", all as in the checkout"))

    # Simulate and measure each run, then write one table a tile and one of
    # the top's own nets, keeping only the windows and counts in memory
    windows = {}
    tables = {}
    counts = {}
    monitors = {}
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
                                core_period(args.limits), os.path.abspath(args.design))
        with open(log, errors="replace") as handle:
            monitors[test] = read_monitor(test, handle.read())
        misses += check_monitor(test, monitors[test])
        start, end = read_window(test, log)
        say(f"{test}: window {start / 1000:.1f} to {end / 1000:.1f} ns")
        activity = read_vcd(vcd, start, end)
        say(f"{test}: {len(activity.bits)} bits over {activity.length_ns():.1f} ns")
        misses += check_activity(test, activity)
        counts[test] = sram_activity(activity)
        misses += compare_counts(test, monitors[test], counts[test])
        say(f"{test}: {counts[test]['cycles']} core clock edges, "
            f"{sum(item['accesses'] for item in counts[test]['record'].values())} record store accesses, "
            f"{sum(item['active'] for item in counts[test]['table'].values())} bin table access cycles, "
            f"{sum(counts[test]['tile_edges'].values())} tile clock edges in the window")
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

    # Add up the standard cells of each run, and estimate its SRAM power
    wires = "estimated from placement" if args.level == "top" and not args.top_spef else "extracted"
    summary = {"level": args.level, "corner": "TT", "wires": wires, "bounds": BOUNDS, "sram_ratings_mw": ratings,
               "checkout": commit, "layout": layout, "runs": {}}
    for test in TESTS:
        tiles_mw = [results[f"{test}.tile{tile}"]["standard_cell_mw"] for tile in range(tile_count)]
        top_mw = results[f"{test}.top"]["standard_cell_mw"] if args.level == "top" else 0.0
        summary["runs"][test] = {
            "window_ns": [windows[test][0] / 1000, windows[test][1] / 1000],
            "window_cycles": counts[test]["cycles"],
            "tiles_mw": tiles_mw,
            "top_own_mw": top_mw,
            "standard_cell_mw": sum(tiles_mw) + top_mw,
            "sram": sram_power(counts[test], ratings),
            "sram_counts": counts[test],
            "monitor": monitors[test],
        }
    misses += judge(summary["runs"])
    misses += [f"{path} changed during the run" for path in changed_inputs(inputs)]
    summary["inputs"] = inputs
    summary["misses"] = misses
    with open(os.path.join(work, f"power_ratio.{args.level}.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    if args.level == "top":
        with open(os.path.join(work, "power_table.rst"), "w") as handle:
            handle.write(table_text(summary))

    # Report the figures, then the verdict
    say(f"level {args.level}, typical corner, {wires} wires, SRAMs at {ratings[RECORD_MASTER]} mW a {RECORD_MASTER} "
        f"and {ratings[TABLE_MASTER]} mW a {TABLE_MASTER} times their share of active cycles")
    for test in TESTS:
        run = summary["runs"][test]
        line = f"{test}: {run['standard_cell_mw']:.4f} mW standard cells"
        if args.level == "top":
            line += f" (tiles {sum(run['tiles_mw']):.4f}, top {run['top_own_mw']:.4f})"
        line += f", SRAMs {run['sram']['sram_mw']:.4f} mW estimated"
        if "ratio" in run:
            line += f", standard cells {100 * run['ratio']:.2f}% of full load (at most {100 * BOUNDS[test]:.0f}%)"
        say(line)
    for miss in misses:
        say(f"miss: {miss}")
    if misses:
        fail(f"{len(misses)} misses")
    say("PASS")


if __name__ == "__main__":
    main()
