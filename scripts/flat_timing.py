#!/usr/bin/env python3
# Flat timing of the top over its hardened tiles

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIBRARIES = os.path.join("platforms", "asap7", "lib", "NLDM")
FIGURES = [
    "registers",
    "setup_slack_ps",
    "setup_tns_ps",
    "setup_violations",
    "hold_slack_ps",
    "hold_tns_ps",
    "hold_violations",
    "unannotated",
    "unannotated_partial",
    "unannotated_in_blocks",
    "floating_drivers",
    "untimed_registers",
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[RLS]+$")
OPEN_GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def log(message):
    print(f"flat timing: {message}", flush=True)


def mirror_kit(flow_home, folder):
    """Mirror the kit's timing views, with the open gate's clock arc made unconditional.

    The kit conditions each clock gate's CLK to GCLK arc on its enables. With
    scan_en held at 1 by case analysis the timer then passes no clock edge
    through the gate, and every register behind it goes untimed in shift.
    """
    source = os.path.join(flow_home, KIT_LIBRARIES)
    target = os.path.join(folder, KIT_LIBRARIES)
    os.makedirs(target, exist_ok=True)
    patched = 0
    for name in sorted(os.listdir(source)):
        path = os.path.join(target, name)
        if os.path.lexists(path):
            os.remove(path)
        if not (name.startswith("asap7sc7p5t_SEQ_") and name.endswith(".lib")):
            os.symlink(os.path.join(source, name), path)
            continue

        # Blank the condition only inside the timing groups of a gate's GCLK pin
        cell = pin = group = None
        lines = []
        with open(os.path.join(source, name)) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r"cell \((\S+)\)", text)
                if match:
                    cell, pin, group = match.group(1), None, None
                match = re.match(r"pin \((\S+)\)", text)
                if match:
                    pin, group = match.group(1), None
                if text.startswith("timing ()"):
                    group = "timing"
                elif re.match(r"\w+_power \(\)", text):
                    group = "power"
                if cell and cell.startswith("ICG") and pin == "GCLK" and group == "timing" \
                        and text == OPEN_GATE_CONDITION:
                    lines.append("\n")
                    patched += 1
                    continue
                lines.append(line)
        with open(path, "w") as handle:
            handle.writelines(lines)
    if patched == 0:
        sys.exit("flat timing: FAIL: no clock gate arc found to patch in the kit's views")
    log(f"kit views mirrored in {target}, {patched} gate clock arcs made unconditional")


def run_session(options, mode, corner, kit):
    """Time one mode at one corner in its own timer session and return its result."""
    name = f"{mode}_{corner}"
    folder = os.path.join(options.out, name)
    os.makedirs(folder, exist_ok=True)
    blocks = []
    netlists = []
    for module, netlist, spef in options.block:
        netlists.append(netlist)
        blocks += [module, spef.format(corner=corner, mode=mode)]
    netlists.append(options.top_netlist)
    top_spef = "" if options.unrouted_top else options.top_spef.format(corner=corner, mode=mode)
    environment = dict(os.environ)
    environment.update({
        "FLOW_HOME": kit,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP": options.top,
        "FLAT_NETLISTS": " ".join(netlists),
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_BLOCKS": " ".join(blocks),
        "FLAT_SDC": options.sdc.format(mode=mode, corner=corner),
        "FLAT_CLOCKS": options.clocks,
        "FLAT_PATHS": str(options.paths),
        "FLAT_UNANNOTATED_LIMIT": str(options.unannotated_limit),
        "FLAT_OUT": folder,
    })
    command = ["sta", "-no_splash", "-threads", str(options.threads), "-exit",
               os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    log_path = os.path.join(folder, "sta.log")
    log(f"{mode} {corner}: started, log in {log_path}")
    started = time.time()
    result = {"mode": mode, "corner": corner, "faults": [], "figures": {}, "verdict": None}
    with open(log_path, "w") as handle:
        try:
            process = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                     stderr=subprocess.STDOUT, timeout=options.timeout)
            if process.returncode != 0:
                result["faults"].append(f"the timer exited with {process.returncode}")
        except subprocess.TimeoutExpired:
            result["faults"].append(f"timed out after {options.timeout} s")
    result["seconds"] = time.time() - started
    read_log(log_path, result)
    verdict = "PASS" if result["verdict"] == "PASS" and not result["faults"] else "FAIL"
    detail = "; ".join(result["faults"])
    log(f"{mode} {corner}: {verdict} in {result['seconds']:.0f} s" + (f" ({detail})" if detail else ""))
    return result


def read_log(path, result):
    """Read a session's figures and verdict; anything missing or unread fails it."""
    mode, corner = result["mode"], result["corner"]
    black_boxes = set()
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("flat: figure "):
                fields = line.split()
                if len(fields) != 6 or fields[2:4] != [mode, corner] or fields[4] not in FIGURES:
                    result["faults"].append(f"unread figure line: {line}")
                    continue
                result["figures"][fields[4]] = fields[5]
            elif line.startswith(f"flat: PASS {mode} {corner}"):
                result["verdict"] = "PASS"
            elif line.startswith(f"flat: FAIL {mode} {corner}"):
                result["verdict"] = "FAIL"
                result["faults"].append(line.split(": ", 2)[-1])
            elif line.startswith("Error"):
                result["faults"].append(line)
            else:
                match = re.match(r"Warning \d+: .* module (\S+) not found", line)
                if match:
                    black_boxes.add(match.group(1))
    for module in sorted(black_boxes):
        if not PHYSICAL_ONLY.match(module):
            result["faults"].append(f"cell {module} has no timing view and was linked as a black box")
    missing = [figure for figure in FIGURES if figure not in result["figures"]]
    if missing and result["verdict"] != "FAIL":
        result["faults"].append("no figure for " + ", ".join(missing))
    if result["verdict"] is None:
        result["faults"].append("the session printed no verdict")


def write_summary(options, results):
    """Write and print the table of all sessions."""
    columns = ["mode", "corner", "setup_slack_ps", "setup_tns_ps", "setup_violations", "hold_slack_ps",
               "hold_tns_ps", "hold_violations", "unannotated", "untimed_registers", "verdict"]
    rows = []
    for result in results:
        figures = result["figures"]
        verdict = "PASS" if result["verdict"] == "PASS" and not result["faults"] else "FAIL"
        rows.append([result["mode"], result["corner"]] + [figures.get(key, "-") for key in columns[2:8]]
                    + [figures.get("unannotated", "-"), figures.get("untimed_registers", "-"), verdict])
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in [columns] + rows]
    for result in results:
        for fault in result["faults"]:
            lines.append(f"{result['mode']} {result['corner']}: {fault}")
    text = "\n".join(lines) + "\n"
    print(text, end="")

    # Add each session's worst endpoints to the file
    for result in results:
        ends = os.path.join(options.out, f"{result['mode']}_{result['corner']}", "ends.rpt")
        if os.path.exists(ends):
            with open(ends) as handle:
                text += f"\nWorst endpoints, {result['mode']} {result['corner']}\n\n" + handle.read()
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold of the top with every tile copy annotated")
    parser.add_argument("--top", default="ecr_top")
    parser.add_argument("--top-netlist", default="build/signoff/ecr_top/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/ecr_top/parasitics/{corner}.spef")
    parser.add_argument("--unrouted-top", action="store_true",
                        help="read no SPEF for the top's own nets; the run can then only fail")
    parser.add_argument("--block", nargs=3, action="append", metavar=("MODULE", "NETLIST", "SPEF"),
                        help="a hardened block, its netlist and its SPEF ({corner} is replaced)")
    parser.add_argument("--no-blocks", action="store_true", help="time the top netlist alone")
    parser.add_argument("--sdc", default="constraints/ecr_top.{mode}.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--paths", type=int, default=10, help="worst paths reported in each path group")
    parser.add_argument("--unannotated-limit", type=int, default=0,
                        help="drivers with a load and no parasitics that a session allows")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timer session")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", default="build/flat_timing")
    options = parser.parse_args()
    if options.no_blocks:
        options.block = []
    elif options.block is None:
        options.block = [["ecr_tile", "build/signoff/ecr_tile/layout/final.v",
                          "build/signoff/ecr_tile/parasitics/{corner}.spef"]]
    os.chdir(ROOT)
    os.makedirs(options.out, exist_ok=True)

    # Mirror the kit's views for the gates' clock arcs
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home or not os.path.isdir(os.path.join(flow_home, KIT_LIBRARIES)):
        sys.exit("flat timing: FAIL: FLOW_HOME does not hold the kit's timing views")
    kit = os.path.abspath(os.path.join(options.out, "kit"))
    mirror_kit(flow_home, kit)

    # Time every mode at every corner, one corner a session
    sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda session: run_session(options, *session, kit), sessions))

    write_summary(options, results)
    failed = [f"{result['mode']} {result['corner']}" for result in results
              if result["verdict"] != "PASS" or result["faults"]]
    if options.unrouted_top:
        log("the top's own nets had no parasitics, so this run can't pass")
    if failed:
        log(f"FAIL ({', '.join(failed)})")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
