#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist

import argparse
import gzip
import os
import re
import subprocess
import sys

import gated_flops

MARKER = [1, 1, 1, 0, 0, 1, 0, 1, 1, 0, 0, 0]
FLUSH = 40
KIT_KINDS = ["SEQ", "AO", "OA", "SIMPLE", "INVBUF"]
KIT_THRESHOLDS = ["RVT", "LVT", "SLVT"]


def read_chains(path):
    """Read a chain file: one header line a chain, then its flops from input to output."""
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                _, index, in_port, out_port, clock, length, parity = line.split()
                chains.append({
                    "in": in_port,
                    "out": out_port,
                    "clock": clock,
                    "length": int(length),
                    "parity": int(parity),
                    "flops": [],
                })
            else:
                chains[-1]["flops"].append([line.strip()])
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan shift: {path}: chain {chain['in']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def module_ports(netlist, top):
    """Return the ports of a netlist module as (direction, width, name)."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"scan shift: no module {top} in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, width, name))
    return ports, text


def port_behind(level, net):
    """Follow a net back through buffers and inverters to an input port of
    the level. Return the port and the count of inversions, or None."""
    inversions = 0
    for _ in range(64):
        driver = level.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1], inversions
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, _ = driver
        role = level.library.role(level.cells[name])
        if role["kind"] != "buffer":
            return None
        inversions += role["inverting"]
        net = level.pins.get((name, role["input"]))
    return None


def port_ahead(level, net, outputs, loads):
    """Follow a net forward through buffers and inverters to one output port
    of the level. Return the port and the count of inversions, or None."""
    inversions = 0
    for _ in range(64):
        if net in outputs:
            return net, inversions
        ahead = loads.get(net, [])
        if len(ahead) != 1:
            return None
        net, inverting = ahead[0]
        inversions += inverting
    return None


def clock_port(level, net):
    """Follow a clock net back through buffers, inverters and clock gates to
    the input port that clocks it, or return None."""
    for _ in range(256):
        driver = level.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        role = level.library.role(level.cells[name])
        if role["kind"] == "clock_gate" and pin == role["out"]:
            net = level.pins.get((name, role["clock"]))
        elif role["kind"] == "buffer":
            net = level.pins.get((name, role["input"]))
        else:
            return None
    return None


def block_chains(netlists, top, block, chains):
    """Map a hardened block's chains onto the top's scan ports. Each
    instance's scan and clock pins are traced through the top's buffers,
    inverters and clock gates to top ports."""
    try:
        library = gated_flops.Library()
        modules = gated_flops.read_netlists(netlists)
        if top not in modules or block not in modules:
            raise gated_flops.NetlistError(f"no module {top} or {block} in {' '.join(netlists)}")
        level = gated_flops.Level(modules[top], modules, library)
    except gated_flops.NetlistError as error:
        sys.exit(f"scan shift: {error}")
    top_module = modules[top]
    outputs = {bit for port in top_module.ports if top_module.directions[port] == "output"
               for bit in top_module.port_bits(port)}

    # Index the buffers, inverters and assigns that carry each net onward
    output_of = {driver[1]: net for net, driver in level.drivers.items() if driver[0] == "pin"}
    loads = {}
    for (name, pin), net in level.pins.items():
        role = library.role(level.cells[name])
        if role["kind"] == "buffer" and pin == role["input"] and name in output_of:
            loads.setdefault(net, []).append((output_of[name], int(role["inverting"])))
    for target, source in top_module.assigns:
        for target_bit, source_bit in zip(top_module.bits(target), top_module.bits(source)):
            loads.setdefault(source_bit, []).append((target_bit, 0))

    # Trace each instance's chain ends and clock to top ports
    mapped = []
    instances = [name for cell, name, _ in top_module.instances if cell == block]
    if not instances:
        sys.exit(f"scan shift: {top} holds no instance of {block}")
    for instance in instances:
        for chain in chains:
            if not re.fullmatch(r"scan_in\[\d+\]", chain["in"]) or not re.fullmatch(r"scan_out\[\d+\]", chain["out"]):
                sys.exit(f"scan shift: {block} chain {chain['in']} does not run between scan ports")
            in_net = level.pins.get((instance, chain["in"]))
            out_net = level.pins.get((instance, chain["out"]))
            clock_net = level.pins.get((instance, chain["clock"]))
            source = port_behind(level, in_net) if in_net else None
            sink = port_ahead(level, out_net, outputs, loads) if out_net else None
            clock = clock_port(level, clock_net) if clock_net else None
            if not source or not re.fullmatch(r"scan_in\[\d+\]", source[0]):
                sys.exit(f"scan shift: {instance}.{chain['in']} is not driven from a scan input port through buffers")
            if not sink or not re.fullmatch(r"scan_out\[\d+\]", sink[0]):
                sys.exit(f"scan shift: {instance}.{chain['out']} does not reach one scan output port through buffers")
            if not clock:
                sys.exit(f"scan shift: {instance}.{chain['clock']} is not clocked from a port of {top}")
            mapped.append(dict(chain, **{
                "in": source[0],
                "out": sink[0],
                "parity": (chain["parity"] + source[1] + sink[1]) % 2,
                "in_inversion": source[1] % 2,
                "flops": [[instance] + flop for flop in chain["flops"]],
                "clock": f"{instance}.{chain['clock']}",
                "port_clock": clock,
            }))
    return mapped


def netlist_cells(paths):
    """Return every cell type that the netlists instantiate."""
    cells = set()
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", handle.read(), re.M):
                cells.add(match.group(1))
    return cells


def cell_models(cells, corner, work):
    """Write models of the cells, by Yosys from the kit's Liberty functions.
    Clock gates come from a statetable, which that leaves out, so they get a
    latch model here, and cells without logic get empty modules."""
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libs = []
    for name in sorted(os.listdir(lib_dir)):
        kind = re.match(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_" + corner + r"_nldm_\d+\.lib(\.gz)?$", name)
        if kind and kind.group(1) in KIT_KINDS and kind.group(2) in KIT_THRESHOLDS:
            libs.append(os.path.join(lib_dir, name))
    plain = []
    for lib in libs:
        target = os.path.join(work, os.path.basename(lib).removesuffix(".gz"))
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        plain.append(target)
    generated = os.path.join(work, "kit_cells.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in plain)
    subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {generated}"], check=True)
    with open(generated) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\(.*?^endmodule\n", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    models = []
    for cell in sorted(cells):
        if cell.startswith("ICG"):
            models.append(
                f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                "  reg enable_latched;\n"
                "  always @(CLK or ENA or SE)\n"
                "    if (!CLK) enable_latched = ENA | SE;\n"
                "  assign GCLK = CLK & enable_latched;\n"
                "endmodule\n")
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            models.append(f"module {cell} ();\nendmodule\n")
        elif cell in modules:
            models.append(modules[cell])
        else:
            sys.exit(f"scan shift: no model for {cell}")
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("".join(models))
    return path


def pattern(chain_index, cycle):
    """Bit shifted into a chain at a cycle: alternating, with a marker at a
    place of its own in each chain."""
    offset = 4 + 3 * chain_index
    if offset <= cycle < offset + len(MARKER):
        return MARKER[cycle - offset]
    return cycle % 2


def reference(path):
    """Write a hierarchical reference, each instance as an escaped identifier."""
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*", part) else "\\" + part + " " for part in path)


def vector(bits):
    """Write bits, the first at index 0, as a SystemVerilog constant."""
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def write_bench(path, top, ports, chains, cycles, check_flops):
    """Write the shift bench. Both clocks run at 10 ns in phase. Scan inputs
    change at the falling edge, and scan outputs are sampled just before the
    next falling edge."""
    # A block's chains run on the top port that clocks the block
    clocks = sorted({chain.get("port_clock", chain["clock"]) for chain in chains})
    port_names = {name for _, _, name in ports}
    for clock in clocks:
        if clock not in port_names:
            sys.exit(f"scan shift: clock {clock} is no port of {top}")
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, width, name in ports:
        packed = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {packed}{name};")
    lines += ["", "  int errors;", "  int cycle;", "", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", ""]

    lines.append("  // Run every clock at 10 ns")
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines.append("")

    lines.append("  // Hold functional inputs low and shift")
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input" and name not in clocks and name != "scan_en":
            lines.append(f"    {name} = '0;")
    lines.append("    scan_en = 1'b1;")
    lines.append("  end")
    lines.append("")

    lines.append("  // Patterns in, and expected bits out, indexed by cycle")
    for index, chain in enumerate(chains):
        lines.append(f"  localparam bit [{cycles - 1}:0] pattern_{index} = {vector([pattern(index, cycle) for cycle in range(cycles)])};")
        expected = [pattern(index, cycle - chain["length"]) ^ chain["parity"] if cycle >= chain["length"] else 0
                    for cycle in range(cycles)]
        lines.append(f"  localparam bit [{cycles - 1}:0] expected_{index} = {vector(expected)};")
    lines.append("")

    lines.append("  // Drive each chain's next bit after the falling edge")
    lines.append("  always @(negedge " + clocks[0] + ") begin")
    lines.append(f"    if (cycle < {cycles}) begin")
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['in']} <= pattern_{index}[cycle];")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # At check m the chains have taken bits 0 to m-1, so the flop at position
    # k from the input holds bit m-k, inverted once at every stage up to it
    lines.append("  // Check each output bit, and each flop, just before the rising edge")
    lines.append("  always @(negedge " + clocks[0] + ") begin")
    lines.append("    #4.9;")
    for index, chain in enumerate(chains):
        lines.append(f"    if (cycle >= {chain['length']} && cycle < {cycles} && {chain['out']} !== expected_{index}[cycle]) begin")
        lines.append("      errors = errors + 1;")
        lines.append(f"      if (errors < 20) $display(\"scan shift: {chain['out']} at cycle %0d reads %b\", cycle, {chain['out']});")
        lines.append("    end")
        if check_flops:
            for position, flop in enumerate(chain["flops"], start=1):
                name = ".".join(flop)
                # An inverter between the top's scan input and a block flips every flop of the chain
                held = f"pattern_{index}[cycle - {position}] ^ 1'b{(position + chain.get('in_inversion', 0)) % 2}"
                lines.append(f"    if (cycle >= {position} && cycle <= {cycles} && dut.{reference(flop)}.QN !== ({held})) begin")
                lines.append("      errors = errors + 1;")
                lines.append(f"      if (errors < 20) $display(\"scan shift: {chain['in']} flop {position} {name} at cycle %0d holds %b\", cycle, dut.{reference(flop)}.QN);")
                lines.append("    end")
    lines.append(f"    if (cycle == {cycles}) begin")
    for chain in chains:
        clock = chain["clock"] + (f" from {chain['port_clock']}" if "port_clock" in chain else "")
        lines.append(f"      $display(\"scan shift: chain {chain['in']} to {chain['out']} on {clock}, "
                     f"{chain['length']} flops, parity {chain['parity']}\");")
    lines.append("      if (errors == 0) $display(\"scan shift: PASS\");")
    lines.append("      else $error(\"scan shift: FAIL with %0d errors\", errors);")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("    cycle = cycle + 1;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    errors = 0;")
    lines.append("    cycle = 0;")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST:CHAINS",
                        help="hardened block: its module, stitched netlist and scan_chains.txt")
    parser.add_argument("--extra", action="append", default=[], help="more sources, such as macro models")
    parser.add_argument("--limit", type=int, default=700, help="most flops a chain")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--no-flops", action="store_true", help="check the outputs only")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulate", default=os.path.join(os.path.dirname(__file__), "..", "tools", "simulate.sh"),
                        help="runner: FILELIST TOP LOG")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Read the chains of the level and of its hardened blocks
    ports, _ = module_ports(args.netlist, args.top)
    chains = read_chains(args.chains)
    netlists = [args.netlist]
    blocks = []
    for block in args.block:
        module, rest = block.split("=", 1)
        netlist, chain_file = rest.split(":", 1)
        netlists.append(netlist)
        blocks.append((module, read_chains(chain_file)))
    for module, block_chain_list in blocks:
        chains += block_chains(netlists, args.top, module, block_chain_list)
    print(f"scan shift: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops")

    # Hold each port to one chain and each chain to its limit
    failures = []
    for port in ("in", "out"):
        names = [chain[port] for chain in chains]
        for name in sorted(set(names)):
            if names.count(name) > 1:
                failures.append(f"{name} ends {names.count(name)} chains")
    scan_ports = {f"{name}[{bit}]" for _, width, name in ports if name in ("scan_in", "scan_out") for bit in range(width)}
    unused = scan_ports - {chain["in"] for chain in chains} - {chain["out"] for chain in chains}
    failures += [f"{name} is on no chain" for name in sorted(unused)]
    failures += [f"{chain['in']} holds {chain['length']} flops, over {args.limit}" for chain in chains
                 if chain["length"] > args.limit]
    for failure in failures:
        print(f"scan shift: {failure}")

    # Build the bench, the cell models and the file list
    cycles = max(chain["length"] for chain in chains) + FLUSH
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, chains, cycles, not args.no_flops)
    models = cell_models(netlist_cells(netlists), args.corner, args.work)
    file_list = os.path.join(args.work, "scan_shift.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([models] + [os.path.abspath(path) for path in args.extra + netlists] + [bench]) + "\n")
    print(f"scan shift: {cycles} cycles, bench {bench}")

    # Simulate, then judge by the exit code and the bench's own verdict
    log = os.path.join(args.work, "scan_shift.log")
    status = subprocess.run([args.simulate, file_list, "scan_shift_tb", log]).returncode
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if ("scan shift:" in line and "chain " not in line) or "rror" in line:
            print(line.strip())
    passed = status == 0 and "scan shift: PASS" in text and not failures
    print("scan shift: PASS" if passed else f"scan shift: FAIL (simulation exit {status}, {len(failures)} rule failures)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
