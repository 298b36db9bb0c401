#!/usr/bin/env python3
"""Prepare an equivalence job: a netlist copy without some ports, and the job file."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="netlist copy to write")
    parser.add_argument("--drop", nargs="*", default=[], help="output ports to remove")
    parser.add_argument("--template", required=True)
    parser.add_argument("--job", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.out, "w") as handle:
        handle.write(drop_ports(text, args.drop))
    print("eqcheck_prep: wrote %s without %s" % (args.out, ", ".join(args.drop) or "no port"))

    with open(args.template) as handle:
        job = handle.read()
    libs = "[" + ", ".join("'%s'" % lib for lib in args.lib) + "]"
    with open(args.job, "w") as handle:
        handle.write(job.replace("@LIBS@", libs))
    print("eqcheck_prep: wrote %s" % args.job)


if __name__ == "__main__":
    main()
