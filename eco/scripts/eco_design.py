#!/usr/bin/env python3
"""Design description of a patched copy of the RTL and bench."""

import argparse
import filecmp
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the release")
    parser.add_argument("--source", required=True, help="folder of the patched copy, holding rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point every RTL and bench file at the copy
    def moved(path):
        copy = os.path.join(args.source, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: {copy} is missing from the patched copy")
        return copy

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [os.path.join(args.source, path) for path in design["bench"]["inc"]]

    # Refuse a patch that changes the release bench
    for path in design["bench"]["files"]:
        original = os.path.relpath(path, args.source)
        if not filecmp.cmp(original, path, shallow=False):
            sys.exit(f"eco_design: the patch changes {original}, which must run unchanged")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {args.source}")


if __name__ == "__main__":
    main()
