#!/usr/bin/env python3
# Full-load power of the top's own cells by class

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLASSES = ("record", "hold", "clock", "rest")
PARTS = {
    "record": ("launch registers", "buffers and inverters to the tile pins"),
    "hold": ("hold cells",),
    "clock": ("tree buffers and inverters", "clock gates", "launch register clock pins", "other flop clock pins"),
    "rest": ("flops", "port buffers", "buffers into the launch registers", "other buffers and inverters", "logic",
             "fill and tap cells"),
}
TOLERANCE_MW = 1e-6
LAUNCH = re.compile(r"^u_broadcast\.(west|east)_")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
BUFFER = re.compile(r"^(BUF|INV|HB)")
GATE = re.compile(r"^ICG")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# OpenROAD session: the power table's own pricing of the full-load run, then
# the instances with their power and pins, then the flops once more with
# every net but the clock held still. Each release's own power_report.tcl
# annotates the design, so the session prices exactly what power-table did.
SESSION = r"""# Power of the top's instances with the clock apart
source scripts/power_report.tcl
set out $::env(SPLIT_OUT)
set scene [sta::cmd_scene]

# Trace the clock nets from the clock ports through buffers, inverters and gates
set clock_nets [dict create]
set queue {}
foreach name {core_clk apb_clk} {
    foreach net [get_nets -quiet $name] {
        dict set clock_nets [plain_name $net] 1
        lappend queue $net
    }
}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(BUF|INV|HB)} $master] && $port eq "A"} {
            set output Y
        } elseif {[string match ICG* $master] && $port eq "CLK"} {
            set output GCLK
        } else {
            continue
        }
        foreach out_pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $out_pin lib_pin_name] ne $output} {
                continue
            }
            foreach next [get_nets -quiet -of_objects $out_pin] {
                if {![dict exists $clock_nets [plain_name $next]]} {
                    dict set clock_nets [plain_name $next] 1
                    lappend queue $next
                }
            }
        }
    }
}
set handle [open $out/clock_nets.txt w]
puts $handle [join [dict keys $clock_nets] \n]
close $handle
puts "split: [dict size $clock_nets] clock nets"

# Write each instance's power and pins
set handle [open $out/instances.tsv w]
set flops {}
set drivers {}
foreach cell [get_cells *] {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set pins {}
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $cell] {
        set direction [get_property $pin direction]
        set port [get_property $pin lib_pin_name]
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {[llength $net] && $net ne "NULL" ? [plain_name $net] : ""}]
        lappend pins "$port:$direction:$net_name"
        if {$port eq "CLK"} {
            set clocked 1
        }
        if {$direction eq "output" && $net_name ne "" && ![dict exists $clock_nets $net_name]} {
            lappend drivers $pin
        }
    }
    set master [get_property $cell ref_name]
    if {$clocked && ![string match ICG* $master]} {
        lappend flops $cell
    }
    puts $handle [join [list [plain_name $cell] $master $internal $switching $leakage $total [join $pins " "]] \t]
}
close $handle

# Hold every net but the clock still, at its own duty. Read every duty
# before the first change, since each change makes the timer propagate the
# activities again at the next read.
set duties {}
foreach pin $drivers {
    lassign [get_property $pin activity] density duty origin
    lappend duties [expr {min(max($duty, 0.0), 1.0)}]
}
foreach pin $drivers duty $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
}
# Give the ports one half, since only port buffers load them
foreach port [all_inputs] {
    if {![dict exists $clock_nets [get_name $port]]} {
        set_power_activity -input_ports $port -density 0 -duty 0.5
    }
}

# Write the internal power that the clock alone draws in each flop
set handle [open $out/clock_pins.tsv w]
foreach cell $flops {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $handle "[plain_name $cell]\t$internal\t$switching"
}
close $handle
puts "split: [llength $flops] flops, [llength $drivers] drivers held still"
"""


def fail(message):
    print(f"split: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"split: {message}", flush=True)


def read_instances(path):
    """Return the instances of a session dump: master, power in W by kind, and pins."""
    instances = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields, not 7")
            name, master = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:6])
            except ValueError:
                fail(f"{path}:{number}: unread power '{line.strip()}'")
            pins = []
            for item in fields[6].split():
                parts = item.split(":", 2)
                if len(parts) != 3:
                    fail(f"{path}:{number}: unread pin '{item}'")
                pins.append(tuple(parts))
            instances[name] = {"master": master, "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total, "pins": pins}
    if not instances:
        fail(f"no instances in {path}")
    return instances


def read_clock_pins(path):
    """Return the internal power of each flop with only its clock toggling, in W."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: {len(fields)} fields, not 3")
            internal, switching = float(fields[1]), float(fields[2])
            if switching != 0:
                fail(f"{path}:{number}: {fields[0]} still switches with its data held still")
            found[fields[0]] = internal
    return found


def read_clock_nets(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def outputs(instance):
    return [net for port, direction, net in instance["pins"] if direction == "output" and net]


def is_flop(instance):
    return any(port == "CLK" for port, _, _ in instance["pins"]) and not GATE.match(instance["master"])


def record_buffers(instances, clock_nets):
    """Return the buffers and inverters that lead from the launch registers to their loads.

    The search follows each launch register's outputs through buffers and
    inverters, and stops at any other cell (a tile pin, a scan input, logic)."""
    loads = {}
    for name, instance in instances.items():
        for port, direction, net in instance["pins"]:
            if direction == "input" and net:
                loads.setdefault(net, []).append((name, port))
    found = set()
    queue = [net for name, instance in instances.items() if LAUNCH.match(name) and is_flop(instance)
             for net in outputs(instance)]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, port in loads.get(net, []):
            instance = instances[name]
            if name in found or not BUFFER.match(instance["master"]) or port != "A":
                continue
            found.add(name)
            for next_net in outputs(instance):
                if next_net in clock_nets:
                    fail(f"record buffer {name} drives the clock net {next_net}")
                if next_net not in seen:
                    seen.add(next_net)
                    queue.append(next_net)
    return found


def launch_feeders(instances, record):
    """Return the buffers and inverters that lead into the launch registers' data pins.

    The search runs back from each launch register's D pin through buffers
    and inverters, and leaves out hold cells and the record structure."""
    drivers = {}
    for name, instance in instances.items():
        for net in outputs(instance):
            drivers[net] = name
    found = set()
    queue = [net for name, instance in instances.items() if LAUNCH.match(name) and is_flop(instance)
             for port, direction, net in instance["pins"] if port == "D" and net]
    seen = set(queue)
    while queue:
        name = drivers.get(queue.pop())
        if name is None or name in found or name in record or name.startswith("hold"):
            continue
        instance = instances[name]
        if not BUFFER.match(instance["master"]):
            continue
        found.add(name)
        for port, direction, net in instance["pins"]:
            if direction == "input" and net and net not in seen:
                seen.add(net)
                queue.append(net)
    return found


def classify(instances, clock_pins, clock_nets, macros=("ecr_tile", "fakeram_256x128", "fakeregfile_128x64")):
    """Return the power of each class and part in mW, and the cell count of each part.

    A flop's clock pin power is the internal power that the clock alone draws
    in it; the rest of the flop stays in the flop's own class. Hold cells are
    classed by name ahead of any other class."""
    power = {key: {part: 0.0 for part in parts} for key, parts in PARTS.items()}
    counts = {key: {part: 0 for part in parts} for key, parts in PARTS.items()}
    record = record_buffers(instances, clock_nets)
    feeders = launch_feeders(instances, record)
    for name, instance in instances.items():
        master = instance["master"]
        if master in macros:
            continue
        milliwatts = instance["total"] * 1e3
        flop = is_flop(instance)
        if name.startswith("hold"):
            key, part = "hold", "hold cells"
        elif GATE.match(master):
            key, part = "clock", "clock gates"
        elif BUFFER.match(master) and any(net in clock_nets for net in outputs(instance)):
            key, part = "clock", "tree buffers and inverters"
        elif flop and LAUNCH.match(name):
            key, part = "record", "launch registers"
        elif name in record:
            key, part = "record", "buffers and inverters to the tile pins"
        elif flop:
            key, part = "rest", "flops"
        elif PORT_BUFFER.match(name):
            key, part = "rest", "port buffers"
        elif name in feeders:
            key, part = "rest", "buffers into the launch registers"
        elif BUFFER.match(master):
            key, part = "rest", "other buffers and inverters"
        elif FILL.match(master):
            key, part = "rest", "fill and tap cells"
        else:
            key, part = "rest", "logic"
        if flop and key != "hold":
            if name not in clock_pins:
                fail(f"no clock pin power for the flop {name}")
            clock = clock_pins[name] * 1e3
            if clock < 0 or clock > instance["internal"] * 1e3 + TOLERANCE_MW:
                fail(f"clock pin power of {name} ({clock:.6g} mW) outside its internal power")
            pins = "launch register clock pins" if LAUNCH.match(name) else "other flop clock pins"
            power["clock"][pins] += clock
            counts["clock"][pins] += 1
            milliwatts -= clock
        power[key][part] += milliwatts
        counts[key][part] += 1
    return power, counts


def total(power):
    return sum(sum(parts.values()) for parts in power.values())


def run_session(label, root, work, openroad):
    """Price the full-load run of one release in its own checkout, and return the session's figure."""
    build = os.path.join(root, "build")
    table = os.path.join(build, "power_table", "workload", "top.tsv")
    inputs = {
        "POWER_DEF": os.path.join(build, "ecr_top", "final.def"),
        "POWER_SPEF": os.path.join(build, "ecr_top", "final.spef"),
        "POWER_LEF": os.path.join(build, "ecr_tile", "views", "ecr_tile.lef"),
        "POWER_LIBERTY": os.path.join(build, "ecr_tile", "views", "ecr_tile_TT.lib"),
    }
    for path in list(inputs.values()) + [table, os.path.join(root, "scripts", "power_report.tcl")]:
        if not os.path.isfile(path):
            fail(f"{label}: missing input {path}")
    folder = os.path.join(work, label)
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "split.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    environment = dict(os.environ)
    environment.update(inputs)
    environment.update({"POWER_TOP": "ecr_top", "POWER_TABLES": f"workload.top={table}", "FLOW_CORNER": "TT",
                        "SPLIT_OUT": folder})
    environment.pop("POWER_INSTANCES", None)
    log = os.path.join(folder, "split.log")
    say(f"{label}: pricing the full-load run in {root}")
    with open(log, "w") as handle:
        status = subprocess.run([openroad, "-no_splash", "-threads", "1", "-exit", script], cwd=root,
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0:
        fail(f"{label}: the session failed (exit {status}, log {log})")
    found = re.findall(r"^power figures workload\.top standard_cell_mw (\S+) .*nets_missing (\S+)", text, re.M)
    if len(found) != 1:
        fail(f"{label}: {len(found)} figures lines in {log}, not one")
    if float(found[0][1]) != 0:
        fail(f"{label}: {found[0][1]} driven nets without activity ({log})")
    return float(found[0][0])


def read_table_figure(root):
    """Return the top's own full-load power that power-table recorded, in mW."""
    path = os.path.join(root, "build", "power_table", "power_ratio.top.json")
    if not os.path.isfile(path):
        fail(f"missing power table {path}")
    with open(path) as handle:
        summary = json.load(handle)
    return summary["runs"]["workload"]["top_own_mw"], summary.get("checkout", {}).get("commit")


def split_release(label, root, work, openroad, reuse):
    """Return the classes of one release, checked against its power table."""
    table_mw, commit = read_table_figure(root)
    folder = os.path.join(work, label)
    session_mw = None
    if not reuse:
        session_mw = run_session(label, root, work, openroad)
        if abs(session_mw - table_mw) > TOLERANCE_MW:
            fail(f"{label}: the session prices {session_mw:.6f} mW, the power table {table_mw:.6f} mW")
    instances = read_instances(os.path.join(folder, "instances.tsv"))
    clock_pins = read_clock_pins(os.path.join(folder, "clock_pins.tsv"))
    clock_nets = read_clock_nets(os.path.join(folder, "clock_nets.txt"))
    power, counts = classify(instances, clock_pins, clock_nets)
    summed = total(power)
    if abs(summed - table_mw) > TOLERANCE_MW:
        fail(f"{label}: the classes add up to {summed:.6f} mW, the power table gives {table_mw:.6f} mW")
    say(f"{label}: checkout {commit}, power table {table_mw:.4f} mW, classes add up to {summed:.4f} mW")
    return {"label": label, "root": root, "commit": commit, "table_mw": table_mw, "session_mw": session_mw,
            "power_mw": power, "cells": counts}


def table_text(releases):
    """Return a reStructuredText table of each class and part across the releases, with the change."""
    first, last = releases[0], releases[-1]
    header = ["Class"] + [f"{release['label']} (mW)" for release in releases] + ["Change (mW)"]
    rows = []
    for key in CLASSES:
        values = [sum(release["power_mw"][key].values()) for release in releases]
        rows.append([f"**{key}**"] + [f"{value:.3f}" for value in values] + [f"{values[-1] - values[0]:+.3f}"])
        for part in PARTS[key]:
            values = [release["power_mw"][key][part] for release in releases]
            cells = [release["cells"][key][part] for release in releases]
            rows.append([f"{part} ({', '.join(f'{count:,}' for count in cells)})"] + [f"{value:.3f}" for value in values]
                        + [f"{values[-1] - values[0]:+.3f}"])
    values = [total(release["power_mw"]) for release in releases]
    rows.append(["**top's own cells**"] + [f"{value:.3f}" for value in values] + [f"{values[-1] - values[0]:+.3f}"])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Full-load power of the top's own cells by class, across releases")
    parser.add_argument("--release", action="append", required=True, metavar="LABEL=CHECKOUT",
                        help="a release's label and the checkout whose build holds its layout and power table")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power_split"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--reuse", action="store_true", help="classify the dumps of an earlier run in the work folder")
    args = parser.parse_args()

    # Split each release, then compare them
    work = os.path.abspath(args.work)
    releases = []
    for item in args.release:
        label, _, root = item.partition("=")
        if not label or not root:
            fail(f"unread release '{item}'")
        releases.append(split_release(label, os.path.abspath(root), work, args.openroad, args.reuse))
    with open(os.path.join(work, "power_split.json"), "w") as handle:
        json.dump(releases, handle, indent=2)
    text = table_text(releases)
    with open(os.path.join(work, "power_split.rst"), "w") as handle:
        handle.write(text)
    print(text, end="")
    say("PASS")


if __name__ == "__main__":
    main()
