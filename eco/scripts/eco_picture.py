#!/usr/bin/env python3
"""Layout picture of the ECO'd top with the patch's cells and wires marked."""

import argparse
import re
import subprocess
import sys

MACROS = ("ecr_tile", "fakeram_256x128", "fakeregfile_128x64")


def fail(message):
    print(f"eco picture: {message}", file=sys.stderr)
    sys.exit(1)


def frame(args):
    """Write the patch's DEF without its cells and nets, macros kept."""
    with open(args.definition) as handle:
        text = handle.read()
    nets = re.search(r"\nNETS \d+ ;\n.*?END NETS\n", text, re.S)
    components = re.search(r"\nCOMPONENTS \d+ ;\n(.*?)END COMPONENTS\n", text, re.S)
    if not nets or not components:
        fail(f"{args.definition} has no COMPONENTS or NETS section")
    entries = [entry for entry in re.split(r"(?<=;)\n", components.group(1)) if entry.strip()]
    kept = [entry for entry in entries if re.match(r"\s*-\s+\S+\s+(" + "|".join(MACROS) + r")\b", entry)]
    if len(kept) == len(entries):
        fail(f"{args.definition} holds no cell of the patch")
    text = (text[:components.start()] + f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(kept) + "\nEND COMPONENTS\n"
            + text[components.end():])
    text = re.sub(r"\nNETS \d+ ;\n.*?END NETS\n", "\nNETS 0 ;\nEND NETS\n", text, flags=re.S)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"eco picture: {len(entries) - len(kept)} cells of the patch left out of {args.out}")


def mark(args):
    """Dim the whole layout and paint in yellow what the patch picture adds to its frame."""
    mask = args.out + ".mask.png"
    status = subprocess.run(["compare", "-metric", "AE", "-fuzz", "5%", args.patch, args.frame, "-compose", "src",
                             "-highlight-color", "white", "-lowlight-color", "black", mask],
                            capture_output=True, text=True)
    if status.returncode not in (0, 1):
        fail(f"compare failed: {status.stderr.strip()}")
    marked = int(float(status.stderr.split()[0])) if status.stderr.strip() else 0
    if marked == 0:
        fail("the patch picture adds nothing to its frame")
    subprocess.run(["convert", args.layout, "-modulate", "45", "(", "+clone", "-fill", "#ffff00", "-colorize", "100",
                    ")", mask, "-composite", args.out], check=True)
    print(f"eco picture: {marked} pixels of the patch marked in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("frame")
    command.add_argument("--def", dest="definition", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("mark")
    command.add_argument("--layout", required=True, help="picture of the whole layout")
    command.add_argument("--patch", required=True, help="picture of the patch's DEF without macros")
    command.add_argument("--frame", required=True, help="picture of its frame without macros")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"frame": frame, "mark": mark}[args.command](args)


if __name__ == "__main__":
    main()
