#!/usr/bin/env python3
"""Prepare an equivalence job: a netlist copy without some ports, and the job file."""

import argparse
import json
import os
import re
import sys


def drop_ports(text, ports):
    """Turn each named output port into a plain wire of the module."""
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("eqcheck_prep: no module header in the netlist")
    names = [name.strip() for name in header.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit("eqcheck_prep: the netlist lacks one of the ports %s" % ", ".join(ports))
    text = text[: header.start(2)] + ", ".join(kept) + text[header.end(2):]
    for port in ports:
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\1%s;" % port, text)
        if count != 1:
            sys.exit("eqcheck_prep: no single output declaration of %s" % port)
    return text


def swap_pins(text, instance, first, second):
    """Exchange the nets on two pins of one instance, to make a faulty copy."""
    escaped = "\\" + instance if re.search(r"[^\w$]", instance) else instance
    found = list(re.finditer(r"\s%s\s*\((.*?)\);" % re.escape(escaped), text, re.S))
    if len(found) != 1:
        sys.exit("eqcheck_prep: %d instances named %s" % (len(found), instance))
    block = found[0].group(0)
    nets = {}
    for pin in (first, second):
        connection = re.findall(r"\.%s\s*\(([^()]*)\)" % re.escape(pin), block)
        if len(connection) != 1:
            sys.exit("eqcheck_prep: %s has no single pin %s" % (instance, pin))
        nets[pin] = connection[0].strip()
    if nets[first] == nets[second]:
        sys.exit("eqcheck_prep: pins %s and %s of %s share net %s" % (first, second, instance, nets[first]))

    # Rewrite both pins in one pass
    def exchange(match):
        other = second if match.group(1) == first else first
        return ".%s(%s)" % (match.group(1), nets[other])

    pattern = r"\.(%s|%s)\s*\([^()]*\)" % (re.escape(first), re.escape(second))
    swapped = re.sub(pattern, exchange, block)
    print("eqcheck_prep: swapped %s on %s and %s on %s of %s" % (nets[first], first, nets[second], second, instance))
    return text[: found[0].start()] + swapped + text[found[0].end():]


def copy_stages(source, target, boxes):
    """Copy the synthesis stages, each netlist with the black boxes' modules appended."""
    if not os.path.isdir(source):
        sys.exit("eqcheck_prep: no stages folder %s" % source)
    stub = ""
    if boxes:
        with open(boxes) as handle:
            stub = handle.read()
    os.makedirs(target)
    count = 0
    for name in sorted(os.listdir(source)):
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        if name.endswith(".v"):
            text += "\n" + stub
            count += 1
        with open(os.path.join(target, name), "w") as handle:
            handle.write(text)
    if count == 0:
        sys.exit("eqcheck_prep: no stage netlist in %s" % source)
    print("eqcheck_prep: copied %d stage netlists to %s%s" % (count, target, " with the boxes" if stub else ""))


def summarize(report_path):
    """Print the verdict and compare point counts of a finished job."""
    with open(report_path) as handle:
        report = json.load(handle)
    golden = report["designs"][0]["compare_points"]
    counted = report["counted"]
    outcomes = {0: "equal", 1: "differs", 2: "no answer"}
    print("equivalence: %s (exit %d)" % (outcomes.get(report["exit_code"], "refused or not run"), report["exit_code"]))
    print("equivalence: %d of %d compare points compared, %d outputs, %d box pins, %d open, %d broken"
          % (report["comparison"]["compare_points_compared"], golden["collected"], counted["outputs_compared"],
             counted["box_pins_compared"], golden["open"], golden["broken"]))
    print("equivalence: registers %d in the reference, %d in the netlist, %.0f s wall"
          % (counted["stores"][0], counted["stores"][1], report["resources"]["wall_s"]))
    for difference in report["comparison"]["differences"]:
        print("equivalence: differs at %s" % difference.get("golden", difference))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="print a finished job's report and do nothing else")
    parser.add_argument("--netlist")
    parser.add_argument("--out", help="netlist copy to write")
    parser.add_argument("--drop", nargs="*", default=[], help="output ports to remove")
    parser.add_argument("--swap", nargs=3, metavar=("INSTANCE", "PIN", "PIN"),
                        help="exchange the nets of two pins of one instance in the copy")
    parser.add_argument("--stages", help="synthesis stages folder to copy as hints")
    parser.add_argument("--stages-out", help="where the copy of the stages goes")
    parser.add_argument("--boxes", help="black box modules to append to each stage netlist")
    parser.add_argument("--template")
    parser.add_argument("--job")
    parser.add_argument("--lib", nargs="+")
    args = parser.parse_args()

    if args.report:
        summarize(args.report)
        return
    for name in ("netlist", "out", "template", "job", "lib"):
        if getattr(args, name) is None:
            parser.error("--%s is required" % name)

    # Write the netlist copy
    with open(args.netlist) as handle:
        text = handle.read()
    text = drop_ports(text, args.drop)
    if args.swap:
        text = swap_pins(text, *args.swap)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("eqcheck_prep: wrote %s without %s" % (args.out, ", ".join(args.drop) or "no port"))

    # Copy the hints
    if args.stages:
        if not args.stages_out:
            parser.error("--stages needs --stages-out")
        copy_stages(args.stages, args.stages_out, args.boxes)

    # Write the job
    with open(args.template) as handle:
        job = handle.read()
    libs = "[" + ", ".join("'%s'" % lib for lib in args.lib) + "]"
    with open(args.job, "w") as handle:
        handle.write(job.replace("@LIBS@", libs))
    print("eqcheck_prep: wrote %s" % args.job)


if __name__ == "__main__":
    main()
