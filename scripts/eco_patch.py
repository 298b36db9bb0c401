#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist."""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
CELL_KINDS = (("SEQ", "220123", ".lib"), ("AO", "211120", ".lib.gz"), ("OA", "211120", ".lib.gz"),
              ("SIMPLE", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"))
MACROS = ("fakeram_256x128", "fakeregfile_128x64")
INVERTER = "INVx1_ASAP7_75t_R"
MULTIPLEXER = "AO22x1_ASAP7_75t_R"
TWO_INPUT = {"and": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R", "xor": "XOR2x2_ASAP7_75t_R"}
CANDIDATE_LIMIT = 400
NEIGHBOURS = 63
REGISTER = "DFFHQNx1_ASAP7_75t_R"


class PatchError(Exception):
    pass


def default_libraries(tile_lib):
    """Return the Liberty files that the synthesis script reads."""
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        for kind, date, suffix in CELL_KINDS:
            paths.append(os.path.join(PLATFORM, f"asap7sc7p5t_{kind}_{vt}_SS_nldm_{date}{suffix}"))
    paths += [os.path.join(PLATFORM, f"{macro}.lib") for macro in MACROS]
    if tile_lib:
        paths.append(tile_lib)
    return paths


# Liberty functions

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None
        self.state_inverse = None
        self.next_state = None
        self.clocked_on = None
        self.gating = None
        self.gate_pins = {}
        self.table_inputs = []
        self.table_rows = []


def compile_function(text):
    """Compile a Liberty Boolean expression into Python over bit-vector ints and a mask M."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PatchError(f"unparsed Liberty function {text!r}")
    position = 0
    names = []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced Liberty function {text!r}")
        elif token == "!":
            value = f"(M^{primary()})"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "M"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            value = "v_" + re.sub(r"\W", "_", token)
        else:
            raise PatchError(f"unexpected {token!r} in Liberty function {text!r}")
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value}^{conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{exclusive()})"
        return value

    body = disjunction()
    if position != len(tokens):
        raise PatchError(f"trailing text in Liberty function {text!r}")
    arguments = ", ".join("v_" + re.sub(r"\W", "_", name) for name in names)
    function = eval(f"lambda M{', ' if names else ''}{arguments}: {body}")
    verilog = re.sub(r"\b0\b", "1'b0", re.sub(r"\bM\b", "1'b1", body.replace("(M^", "(~")))
    return names, function, verilog


ATTRIBUTES = ("direction", "function", "state_function", "clock", "next_state", "clocked_on",
              "clock_gating_integrated_cell", "clock_gate_clock_pin", "clock_gate_enable_pin",
              "clock_gate_test_pin", "clock_gate_out_pin", "table")
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,\s*"?([^")]*?)"?\s*)?\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;?')


def read_liberty(paths):
    """Return the cells of Liberty files with their pins, functions, registers and clock gates."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise PatchError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        for line in text.split("\n"):
            stripped = line.strip()
            if "{" not in stripped and "}" not in stripped and not stripped.startswith(ATTRIBUTES):
                continue
            cell = cells.get(stack[1][1]) if len(stack) >= 2 and stack[1][0] == "cell" else None
            group = GROUP.match(stripped)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cells[name] = Cell(name)
                elif cell is not None and kind in ("pin", "bus"):
                    cell.directions.setdefault(name, None)
                elif cell is not None and kind == "ff":
                    cell.state = name.split(",")[0].strip()
                    cell.state_inverse = name.split(",")[1].strip() if "," in name else None
                elif cell is not None and kind == "statetable":
                    cell.table_inputs = name.split()
                rest = stripped[group.end():]
                table = re.search(r'table\s*:\s*"([^"]*)"', rest)
                if table and cell is not None:
                    cell.table_rows = [row.split(":") for row in table.group(1).split(",")]
                for _ in range(rest.count("}")):
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(stripped)
            if attribute and cell is not None and attribute.group(1) in ATTRIBUTES:
                key, value = attribute.group(1), attribute.group(2).strip()
                pin = stack[-1][1] if stack[-1][0] in ("pin", "bus") else None
                if key == "direction" and pin:
                    cell.directions[pin] = value
                elif key in ("function", "state_function") and pin:
                    cell.functions[pin] = value
                elif key == "clock" and pin and value == "true":
                    cell.clock_pins.add(pin)
                elif key == "next_state":
                    cell.next_state = value
                elif key == "clocked_on":
                    cell.clocked_on = value
                elif key == "clock_gating_integrated_cell":
                    cell.gating = value
                elif key.startswith("clock_gate_") and pin and value == "true":
                    cell.gate_pins[key] = pin
                elif key == "table":
                    cell.table_rows = [row.split(":") for row in value.split(",")]
            for _ in range(stripped.count("{")):
                stack.append(("group", ""))
            for _ in range(stripped.count("}")):
                if stack:
                    stack.pop()
    for cell in cells.values():
        prepare_cell(cell)
    return cells


def prepare_cell(cell):
    """Compile a cell's output, next-state and clock gate functions."""
    cell.compiled = {}
    cell.verilog = {}
    for pin, function in cell.functions.items():
        if cell.directions.get(pin) in ("output", "inout"):
            names, compiled, verilog = compile_function(function)
            cell.compiled[pin] = (names, compiled)
            cell.verilog[pin] = verilog
    cell.next_compiled = compile_function(cell.next_state)[:2] if cell.next_state else None
    cell.next_verilog = compile_function(cell.next_state)[2] if cell.next_state else None
    cell.enable_compiled = None
    cell.enable_verilog = None
    if cell.gating and cell.table_rows:
        clock = cell.gate_pins.get("clock_gate_clock_pin")
        if clock not in cell.table_inputs:
            raise PatchError(f"clock gate {cell.name} has no clock pin in its state table")
        terms = []
        for row in cell.table_rows:
            levels = row[0].split()
            if len(row) != 3 or len(levels) != len(cell.table_inputs):
                raise PatchError(f"unparsed state table row {row!r} of {cell.name}")
            if levels[cell.table_inputs.index(clock)] != "L" or row[2].strip() != "H":
                continue
            factors = []
            for name, level in zip(cell.table_inputs, levels):
                if name == clock or level == "-":
                    continue
                factors.append(name if level == "H" else "!" + name)
            terms.append("(" + " * ".join(factors) + ")" if factors else "1")
        names, compiled, verilog = compile_function(" + ".join(terms) if terms else "0")
        cell.enable_compiled = (names, compiled)
        cell.enable_verilog = verilog


# Structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.spelling = {}
        self.instances = {}
        self.order = []
        self.parse(top)

    def parse(self, top):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: " " * len(match.group(0)), self.text, flags=re.S)
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
        index = 0
        found = False
        while index < len(tokens):
            if tokens[index][0] == "module":
                name = unescape(tokens[index + 1][0])
                if top is None or name == top:
                    found = True
                    index = self.parse_module(tokens, index + 2)
                    self.module = name
                    break
            index += 1
        if not found:
            raise PatchError(f"{self.path}: no module {top or ''}".rstrip())

    def parse_module(self, tokens, index):
        def expect(value):
            nonlocal index
            if tokens[index][0] != value:
                raise PatchError(f"{self.path}: expected {value!r}, found {tokens[index][0]!r} at offset {tokens[index][1]}")
            index += 1

        # Read the header
        if tokens[index][0] == "(":
            index += 1
            while tokens[index][0] != ")":
                if tokens[index][0] in ("input", "output", "inout", "wire", "["):
                    raise PatchError(f"{self.path}: ANSI port declarations are not read")
                if tokens[index][0] != ",":
                    self.ports.append(unescape(tokens[index][0]))
                index += 1
            index += 1
        expect(";")

        # Read the body
        while True:
            word, start, _ = tokens[index]
            if word == "endmodule":
                self.end = start
                return index + 1
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                index = self.parse_declaration(tokens, index)
            elif word == "assign":
                raise PatchError(f"{self.path}: assign statements are not read (offset {start})")
            else:
                index = self.parse_instance(tokens, index)

    def parse_declaration(self, tokens, index):
        kind = tokens[index][0]
        index += 1
        if tokens[index][0] in ("wire", "reg", "signed"):
            index += 1
        width = None
        if tokens[index][0] == "[":
            high, low = int(tokens[index + 1][0]), int(tokens[index + 3][0])
            width = (high, low)
            index += 5
        while tokens[index][0] != ";":
            if tokens[index][0] != ",":
                name = unescape(tokens[index][0])
                if width:
                    self.widths[name] = width
                if kind in ("input", "output", "inout"):
                    self.directions[name] = kind
            index += 1
        return index + 1

    def parse_instance(self, tokens, index):
        master, start, _ = tokens[index]
        index += 1
        if tokens[index][0] == "#":
            depth = 0
            index += 1
            while True:
                if tokens[index][0] == "(":
                    depth += 1
                elif tokens[index][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        name = unescape(tokens[index][0])
        index += 1
        if tokens[index][0] != "(":
            raise PatchError(f"{self.path}: unreadable statement at offset {start} ({master} {name})")
        index += 1
        pins = {}
        while tokens[index][0] != ")":
            if tokens[index][0] == ",":
                index += 1
                continue
            if tokens[index][0] != ".":
                raise PatchError(f"{self.path}: {name} has a connection by order, which is not read")
            pin = unescape(tokens[index + 1][0])
            index += 2
            if tokens[index][0] != "(":
                raise PatchError(f"{self.path}: bad connection of {name}.{pin}")
            depth = 1
            index += 1
            expression = []
            while depth:
                if tokens[index][0] == "(":
                    depth += 1
                elif tokens[index][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(tokens[index][0])
                index += 1
            index += 1
            pins[pin] = self.bits(expression, name, pin)
        index += 1
        if tokens[index][0] != ";":
            raise PatchError(f"{self.path}: missing ';' after {name}")
        end = tokens[index][2]
        if name in self.instances:
            raise PatchError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = Instance(master, name, pins, (start, end))
        self.order.append(name)
        return index + 1

    def bits(self, expression, instance, pin):
        """Expand a connection into a list of bit nets, most significant first."""
        items = []
        if not expression:
            return [None]
        if expression[0] == "{":
            if expression[-1] != "}":
                raise PatchError(f"{self.path}: bad concatenation on {instance}.{pin}")
            parts = [[]]
            for token in expression[1:-1]:
                if token == ",":
                    parts.append([])
                else:
                    parts[-1].append(token)
        else:
            parts = [expression]
        for part in parts:
            items.extend(self.term(part, instance, pin))
        return items

    def term(self, part, instance, pin):
        word = part[0]
        constant = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_xXzZ?]+)$", word)
        if constant:
            size = int(constant.group(1) or 32)
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()])
            return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(size - 1, -1, -1)]
        name = unescape(word)
        if len(part) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                nets = []
                for bit in range(high, low + step, step):
                    net = f"{name}[{bit}]"
                    self.spelling[net] = f"{spell(name)}[{bit}]"
                    nets.append(net)
                return nets
            self.spelling.setdefault(name, spell(name))
            return [name]
        if len(part) == 4 and part[1] == "[" and part[3] == "]":
            net = f"{name}[{int(part[2])}]"
            self.spelling[net] = f"{spell(name)}[{int(part[2])}]"
            return [net]
        if len(part) == 6 and part[1] == "[" and part[3] == ":" and part[5] == "]":
            high, low = int(part[2]), int(part[4])
            step = -1 if high >= low else 1
            nets = []
            for bit in range(high, low + step, step):
                net = f"{name}[{bit}]"
                self.spelling[net] = f"{spell(name)}[{bit}]"
                nets.append(net)
            return nets
        raise PatchError(f"{self.path}: unreadable connection {' '.join(part)} on {instance}.{pin}")

    def port_bits(self):
        """Return each port bit with its direction."""
        bits = []
        for port in self.ports:
            direction = self.directions.get(port)
            if direction is None:
                raise PatchError(f"{self.path}: port {port} has no direction")
            if port in self.widths:
                high, low = self.widths[port]
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    net = f"{port}[{bit}]"
                    self.spelling[net] = f"{spell(port)}[{bit}]"
                    bits.append((net, direction))
            else:
                self.spelling.setdefault(port, spell(port))
                bits.append((port, direction))
        return bits


def unescape(word):
    return word[1:] if word.startswith("\\") else word


def spell(name):
    return name if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def base_name(name):
    return name.split("$", 1)[0]


def is_constant(net):
    return net in ("1'b0", "1'b1")


# Design model and signatures

class Design:
    """A netlist bound to its cell functions, with every net's signature."""

    def __init__(self, netlist, cells, holds, label):
        self.netlist = netlist
        self.cells = cells
        self.holds = holds
        self.label = label
        self.kind = {}
        self.driver = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        self.physical = []
        for net, direction in netlist.port_bits():
            if direction == "input":
                self.inputs.append(net)
                self.add_driver(net, ("port", net))
            elif direction == "output":
                self.outputs.append(net)
                self.loads.setdefault(net, []).append(("port", net))
            else:
                raise PatchError(f"{netlist.path}: inout port {net} is not handled")
        for name in netlist.order:
            self.bind(netlist.instances[name])
        self.order = self.topological_order()

    def bind(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None:
            if not instance.pins or all(bits == [None] for bits in instance.pins.values()):
                self.physical.append(instance.name)
                self.kind[instance.name] = "physical"
                return
            raise PatchError(f"{self.netlist.path}: no Liberty cell for {instance.master} ({instance.name})")
        if cell.state:
            kind = "register"
        elif cell.gating:
            kind = "gate"
        elif cell.compiled and all(pin in cell.compiled for pin, direction in cell.directions.items()
                                   if direction == "output"):
            kind = "logic"
        else:
            kind = "box"
        self.kind[instance.name] = kind
        for pin, bits in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise PatchError(f"{self.netlist.path}: {instance.master} has no pin {pin} ({instance.name})")
            for position, net in enumerate(bits):
                if net is None or is_constant(net):
                    continue
                key = pin_key(pin, bits, position)
                if direction == "output":
                    self.add_driver(net, (instance.name, key))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance.name, key))
                else:
                    raise PatchError(f"{self.netlist.path}: pin {pin} of {instance.name} is {direction}")

    def add_driver(self, net, driver):
        if net in self.driver:
            raise PatchError(f"{self.netlist.path}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin_net(self, name, pin):
        bits = self.netlist.instances[name].pins.get(pin)
        if not bits or bits[0] is None:
            return None
        return bits[0]

    def topological_order(self):
        """Order the logic cells so that each follows its drivers."""
        pending = {}
        users = {}
        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            count = 0
            for bits in self.input_bits(name):
                driver = self.driver.get(bits)
                if driver and self.kind.get(driver[0]) == "logic":
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            looped = sorted(name for name, count in pending.items() if count > 0)[:5]
            raise PatchError(f"{self.netlist.path}: combinational loop through {', '.join(looped)}")
        return order

    def input_bits(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        for pin, bits in instance.pins.items():
            if cell.directions.get(pin) == "input":
                for net in bits:
                    if net is not None and not is_constant(net):
                        yield net

    def simulate(self, source):
        """Give every net a signature; registers, ports and box outputs are free inputs."""
        mask = source.mask
        values = {"1'b0": 0, "1'b1": mask}
        self.undriven = set()
        for net in self.inputs:
            values[net] = source.constant(self.holds[net]) if net in self.holds else source.value("port:" + net)
        for name, kind in self.kind.items():
            instance = self.netlist.instances[name] if kind != "physical" else None
            if kind == "register":
                cell = self.cells[instance.master]
                state = source.value("reg:" + base_name(name))
                for pin, (names, function) in cell.compiled.items():
                    net = self.pin_net(name, pin)
                    if net is not None:
                        values[net] = function(mask, *[state if n == cell.state else mask ^ state for n in names])
                        if any(n not in (cell.state, cell.state_inverse) for n in names):
                            raise PatchError(f"{instance.master}: output {pin} reads more than its state")
            elif kind in ("box", "gate"):
                cell = self.cells[instance.master]
                for pin, bits in instance.pins.items():
                    if cell.directions.get(pin) != "output":
                        continue
                    for position, net in enumerate(bits):
                        if net is not None and not is_constant(net):
                            values[net] = source.value(f"out:{name}.{pin_key(pin, bits, position)}")

        # Evaluate the logic in order
        for name in self.order:
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            for pin, (names, function) in cell.compiled.items():
                net = self.pin_net(name, pin)
                if net is None:
                    continue
                arguments = []
                for input_pin in names:
                    input_net = self.pin_net(name, input_pin)
                    if input_net not in values:
                        if input_net is None:
                            raise PatchError(f"{self.netlist.path}: input {input_pin} of {name} is unconnected")
                        self.undriven.add(input_net)
                        values[input_net] = source.value(f"undriven:{self.label}:{input_net}")
                    arguments.append(values[input_net])
                values[net] = function(mask, *arguments)
        for net in list(self.loads):
            if net not in values:
                self.undriven.add(net)
                values[net] = source.value(f"undriven:{self.label}:{net}")
        self.values = values
        return values

    def clock_path(self, net, origin):
        """Follow a clock net back to its port, collecting the clock gates on the way."""
        gates = []
        nets = []
        while True:
            nets.append(net)
            driver = self.driver.get(net)
            if driver is None:
                raise PatchError(f"{self.netlist.path}: clock of {origin} has no driver at net {net}")
            name, pin = driver
            if name == "port":
                return pin, gates, nets
            kind = self.kind[name]
            cell = self.cells[self.netlist.instances[name].master]
            if kind == "gate":
                gates.append(name)
                net = self.pin_net(name, cell.gate_pins["clock_gate_clock_pin"])
            elif kind == "logic" and len(cell.compiled) == 1 and len(next(iter(cell.compiled.values()))[0]) == 1:
                net = self.pin_net(name, next(iter(cell.compiled.values()))[0][0])
            else:
                raise PatchError(f"{self.netlist.path}: clock of {origin} passes through {name} ({cell.name})")
            if net is None:
                raise PatchError(f"{self.netlist.path}: clock of {origin} stops at an unconnected pin of {name}")

    def gate_enable(self, name, enable_value=None):
        """Return the enable that a clock gate lets through, optionally with another value on its enable pin."""
        instance = self.netlist.instances[name]
        cell = self.cells[instance.master]
        names, function = cell.enable_compiled
        arguments = []
        for pin in names:
            if pin == cell.gate_pins.get("clock_gate_enable_pin") and enable_value is not None:
                arguments.append(enable_value)
            else:
                arguments.append(self.values[self.pin_net(name, pin)])
        return function(self.values_mask, *arguments)

    def registers(self):
        """Return each register with its clock port, gates, enable and next state."""
        mask = self.values_mask
        table = {}
        self.clock_nets = set()
        for name, kind in self.kind.items():
            if kind != "register":
                continue
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            clock_pin = cell.clocked_on.strip()
            clock = self.pin_net(name, clock_pin)
            if clock is None:
                raise PatchError(f"{self.netlist.path}: register {name} has no clock")
            port, gates, nets = self.clock_path(clock, name)
            self.clock_nets.update(nets)
            enable = mask
            for gate in gates:
                enable &= self.gate_enable(gate)
            names, function = cell.next_compiled
            arguments = []
            for pin in names:
                net = self.pin_net(name, pin)
                if net is None:
                    raise PatchError(f"{self.netlist.path}: register {name} has pin {pin} unconnected")
                arguments.append(self.values[net])
            state = self.state_value(name)
            following = function(mask, *arguments)
            base = base_name(name)
            if base in table:
                raise PatchError(f"{self.netlist.path}: registers {table[base]['name']} and {name} share a name")
            table[base] = {"name": name, "clock": port, "gates": gates, "clock_net": clock,
                           "enable": enable, "data": following,
                           "next": (enable & following) | ((mask ^ enable) & state)}
        return table

    def state_value(self, name):
        return self.source.value("reg:" + base_name(name))

    def sinks(self):
        """Return the signatures seen by box inputs and output ports, clock pins by their enables."""
        mask = self.values_mask
        table = {}
        for net in self.outputs:
            table["port:" + net] = self.values.get(net, 0)
        for name, kind in self.kind.items():
            if kind != "box":
                continue
            instance = self.netlist.instances[name]
            cell = self.cells[instance.master]
            for pin, bits in instance.pins.items():
                if cell.directions.get(pin) != "input":
                    continue
                for position, net in enumerate(bits):
                    key = f"pin:{name}.{pin_key(pin, bits, position)}"
                    if net is None:
                        table[key] = None
                    elif pin in cell.clock_pins:
                        port, gates, nets = self.clock_path(net, f"{name}.{pin}")
                        self.clock_nets.update(nets)
                        enable = mask
                        for gate in gates:
                            enable &= self.gate_enable(gate)
                        table[key] = ("clock", port, enable)
                    else:
                        table[key] = self.values[net]
        return table

    def scan_dependent(self):
        """Return the nets whose logic reads a held input."""
        reached = set(self.holds)
        users = {}
        for name in self.order:
            for net in self.input_bits(name):
                users.setdefault(net, []).append(name)
        work = list(reached)
        while work:
            net = work.pop()
            for name in users.get(net, []):
                instance = self.netlist.instances[name]
                cell = self.cells[instance.master]
                for pin in cell.compiled:
                    out = self.pin_net(name, pin)
                    if out is not None and out not in reached:
                        reached.add(out)
                        work.append(out)
        return reached


def pin_key(pin, bits, position):
    return pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"


class Patterns:
    """Random bit vectors, one per free input, the same for both netlists."""

    def __init__(self, count, seed, counterexamples=()):
        self.count = count
        self.counterexamples = list(counterexamples)
        self.mask = (1 << (count + len(self.counterexamples))) - 1
        self.seed = seed
        self.cache = {}

    def value(self, key):
        """Return a free input's vector, half of it unbiased and the rest weighted toward 0 or 1."""
        if key not in self.cache:
            digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
            generator = random.Random(digest)
            share = self.count // 8
            value = generator.getrandbits(self.count - 4 * share)
            # Weight the rest so that long carry and compare chains toggle
            for ones, depth in ((False, 3), (True, 3), (False, 5), (True, 5)):
                word = generator.getrandbits(share)
                for _ in range(depth - 1):
                    other = generator.getrandbits(share)
                    word = word | other if ones else word & other
                value = (value << share) | word

            # Append one pattern for each counterexample of the exact check
            for example in self.counterexamples:
                value = (value << 1) | example.get(key, generator.getrandbits(1))
            self.cache[key] = value
        return self.cache[key]

    def constant(self, level):
        return self.mask if level else 0


def evaluate(design, patterns):
    design.source = patterns
    design.values_mask = patterns.mask
    design.simulate(patterns)
    registers = design.registers()
    sinks = design.sinks()
    design.register_table = registers
    design.sink_table = sinks
    return registers, sinks


# Patch construction

class Patch:
    def __init__(self, start, target, patterns, prefix):
        self.start = start
        self.target = target
        self.mask = patterns.mask
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.reconnect = []
        self.by_signature = {}
        self.copied = {}
        self.made = {}
        self.new_register_nets = {}
        self.copied_target_gates = set()
        self.index_start()

    def index_start(self):
        """Index the start nets that logic may reuse, by signature."""
        excluded = self.start.clock_nets | self.start.scan_dependent()
        ranked = {}
        for net, value in self.start.values.items():
            if net in excluded or is_constant(net) or net in self.start.undriven:
                continue
            driver = self.start.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                rank = 3
            else:
                kind = self.start.kind[driver[0]]
                if kind == "gate":
                    continue
                master = self.start.netlist.instances[driver[0]].master
                rank = 2 if re.match(r"(HB\d|BUF)", master) else 0 if kind == "logic" else 1
            if value not in ranked or rank < ranked[value][0]:
                ranked[value] = (rank, net)
        self.by_signature = {value: net for value, (rank, net) in ranked.items()}

    def new_net(self, value=None):
        net = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.append(net)
        if value is not None:
            self.made[value] = net
        return net

    def new_cell(self, master, connections, register=None):
        if register:
            name = register["name"]
        else:
            name = f"{self.prefix}_cell_{len([cell for cell in self.cells if not cell.get('register')])}"
        cell = {"name": name, "master": master, "connections": connections}
        if register:
            cell["register"] = True
            cell["clock"] = register["clock"]
        self.cells.append(cell)
        return cell

    def find(self, value):
        """Return a start or new net with this signature, or None."""
        return self.made.get(value) or self.by_signature.get(value)

    def signature_net(self, value):
        """Return a net with this signature, through a new inverter where only its complement exists."""
        net = self.find(value)
        if net is not None:
            return net
        inverse = self.find(self.mask ^ value)
        if inverse is not None:
            net = self.new_net(value)
            self.new_cell(INVERTER, {"A": inverse, "Y": net})
            return net
        return None

    def realize(self, target_net):
        """Return a patched net equal to a target net, copying target gates where no start net matches."""
        if target_net in self.copied:
            return self.copied[target_net]
        value = self.target.values[target_net]
        driver = self.target.driver.get(target_net)
        if driver and driver[0] != "port" and self.target.kind[driver[0]] == "register":
            base = base_name(driver[0])
            if base in self.new_register_nets:
                self.copied[target_net] = self.new_register_nets[base]
                return self.new_register_nets[base]
        net = self.signature_net(value)
        if net is not None:
            self.copied[target_net] = net
            return net
        if driver is None or driver[0] == "port" or self.target.kind[driver[0]] != "logic":
            raise PatchError(f"target net {target_net} matches no start net and has no logic driver to copy")

        # Copy the target gate with its inputs patched
        name = driver[0]
        instance = self.target.netlist.instances[name]
        cell = self.target.cells[instance.master]
        connections = {}
        for pin, bits in instance.pins.items():
            if cell.directions.get(pin) == "input":
                connections[pin] = bits[0] if is_constant(bits[0]) else self.realize(bits[0])
        for pin in cell.compiled:
            out = self.target.pin_net(name, pin)
            if out is None:
                continue
            new = self.new_net(self.target.values[out])
            self.copied[out] = new
            connections[pin] = new
        self.copied_target_gates.add(name)
        self.new_cell(instance.master, connections)
        return self.copied[target_net]

    def estimate(self, target_net, seen):
        """Count the target gates that realizing a target net would copy, without copying them."""
        if target_net in self.copied or is_constant(target_net):
            return 0
        value = self.target.values[target_net]
        if self.find(value) is not None:
            return 0
        if self.find(self.mask ^ value) is not None:
            return 0 if ("inverter", value) in seen else seen.add(("inverter", value)) or 1
        driver = self.target.driver.get(target_net)
        if driver is None or driver[0] == "port" or self.target.kind[driver[0]] != "logic":
            return 0
        if driver[0] in seen:
            return 0
        seen.add(driver[0])
        return 1 + sum(self.estimate(net, seen) for net in self.target.input_bits(driver[0]))

    def rewire(self, current, goal, care, candidates):
        """Find one new gate on the current data net that gives the goal on the care set.

        Each candidate is a target net, or a start net given as (None, net). Returns the cost and
        a function that builds the gate, or None."""
        mask = self.mask
        current_value = self.value(current)
        best = None
        for candidate in candidates:
            if isinstance(candidate, tuple):
                value = self.start.values[candidate[1]]
                cost = 0
            else:
                value = self.target.values[candidate]
                cost = self.estimate(candidate, set())
            for inverted in (False, True):
                other = mask ^ value if inverted else value
                extra = cost + (1 if inverted and self.find(other) is None else 0)
                for kind, result in (("and", current_value & other), ("or", current_value | other),
                                     ("xor", current_value ^ other)):
                    if (result ^ goal) & care == 0 and (best is None or extra + 1 < best[0]):
                        best = (extra + 1, kind, candidate, inverted)
            if best is not None and best[0] == 1:
                break
        if best is None:
            return None
        cost, kind, candidate, inverted = best

        def build():
            if isinstance(candidate, tuple):
                net = candidate[1]
            else:
                net = self.realize(candidate)
            if inverted:
                net = self.signature_net(mask ^ self.value(net))
            values = {"and": current_value & self.value(net), "or": current_value | self.value(net),
                      "xor": current_value ^ self.value(net)}
            found = self.find(values[kind])
            if found is not None:
                return found
            out = self.new_net(values[kind])
            self.new_cell(TWO_INPUT[kind], {"A": current, "B": net, "Y": out})
            return out

        return cost, build

    def multiplex(self, enable, data, hold):
        """Return a net that selects the data net under the enable net and the hold net elsewhere."""
        values = {key: self.value(net) for key, net in (("enable", enable), ("data", data), ("hold", hold))}
        value = (values["enable"] & values["data"]) | ((self.mask ^ values["enable"]) & values["hold"])
        net = self.find(value)
        if net is not None:
            return net
        disable = self.signature_net(self.mask ^ values["enable"])
        net = self.new_net(value)
        self.new_cell(MULTIPLEXER, {"A1": enable, "A2": data, "B1": disable, "B2": hold, "Y": net})
        return net

    def value(self, net):
        """Return the signature of a start or new net."""
        if net in self.start.values:
            return self.start.values[net]
        for value, made in self.made.items():
            if made == net:
                return value
        raise PatchError(f"net {net} has no signature")


def data_follows(cells, master, data_pin="D"):
    """Return True where a register's next state is its data pin, False where it is the complement."""
    names, function = cells[master].next_compiled
    levels = [function(1, *[level if pin == data_pin else 0 for pin in names]) for level in (0, 1)]
    if levels == [0, 1]:
        return True
    if levels == [1, 0]:
        return False
    raise PatchError(f"{master}: next state is neither {data_pin} nor its complement with the other pins low")


def build_patch(start, target, cells, patterns, prefix, ignored_pins, log):
    """Compare both netlists and build the patch."""
    mask = patterns.mask
    start_registers, start_sinks = evaluate(start, patterns)
    target_registers, target_sinks = evaluate(target, patterns)
    for design in (start, target):
        if design.undriven:
            log(f"eco_patch: {design.label} reads {len(design.undriven)} undriven nets, each a free input "
                f"(first {sorted(design.undriven)[:3]})")

    # Compare next states
    changed = []
    new = []
    dropped = sorted(base for base in start_registers if base not in target_registers)
    for base, entry in sorted(target_registers.items()):
        other = start_registers.get(base)
        if other is None:
            new.append(base)
            continue
        if other["clock"] != entry["clock"]:
            raise PatchError(f"register {base} is on {other['clock']} in the start and {entry['clock']} in the target")
        if other["next"] != entry["next"]:
            changed.append(base)

    # Compare the box inputs and output ports
    sink_changes = []
    ignored = []
    for key, value in sorted(target_sinks.items()):
        if start_sinks.get(key, "missing") != value:
            pin = key.rsplit(".", 1)[-1] if key.startswith("pin:") else key[5:]
            if re.sub(r"\[\d+\]$", "", pin) in ignored_pins:
                ignored.append(key)
            else:
                sink_changes.append(key)
    if sink_changes:
        raise PatchError(f"{len(sink_changes)} box inputs or output ports change, which this patch does not "
                         f"handle: {', '.join(sink_changes[:5])}")

    patch = Patch(start, target, patterns, prefix)
    start_gates = {}
    for base, entry in start_registers.items():
        if entry["gates"]:
            start_gates.setdefault(entry["gates"][0], []).append(base)

    # Name the new registers' outputs before any logic reads them
    for base in new:
        patch.new_register_nets[base] = patch.new_net(patterns.value("reg:" + base))

    def target_enable_net(entry):
        """Return the target's enable net of a register behind one clock gate."""
        if len(entry["gates"]) != 1:
            return None
        gate = entry["gates"][0]
        pin = target.cells[target.netlist.instances[gate].master].gate_pins["clock_gate_enable_pin"]
        net = target.pin_net(gate, pin)
        return net if net is not None and target.values[net] == entry["enable"] else None

    def enable_net(entry):
        """Return a patched net carrying a target register's enable."""
        hint = target_enable_net(entry)
        net = patch.realize(hint) if hint is not None else patch.signature_net(entry["enable"])
        if net is None:
            raise PatchError(f"no net carries the target enable of {entry['name']}")
        return net

    # Patch the enable pin of each start gate whose registers all take one new enable
    changed_gates = {}
    for base in changed:
        entry = start_registers[base]
        goal = target_registers[base]["enable"]
        if not entry["gates"] or entry["enable"] == goal or entry["gates"][0] in changed_gates:
            continue
        gate = entry["gates"][0]
        goals = {target_registers[member]["enable"] for member in start_gates[gate] if member in target_registers}
        upper = mask
        for other in entry["gates"][1:]:
            upper &= start.gate_enable(other)
        if len(goals) != 1 or goal & (mask ^ upper):
            log(f"eco_patch: gate {gate} keeps its enable, since its registers take "
                f"{len(goals)} different target enables")
            continue
        net = enable_net(target_registers[base])
        value = patch.value(net)
        if start.gate_enable(gate, value) & upper != goal:
            raise PatchError(f"gate {gate} does not pass the new enable on its enable pin")
        pin = start.cells[start.netlist.instances[gate].master].gate_pins["clock_gate_enable_pin"]
        changed_gates[gate] = value
        patch.reconnect.append({"instance": gate, "pin": pin, "net": net})

    def patched_enable(entry):
        enable = mask
        for gate in entry["gates"]:
            enable &= start.gate_enable(gate, changed_gates.get(gate))
        return enable

    def cone(design, roots, limit):
        """Return up to limit nets of the logic cone behind the roots, nearest first."""
        found = []
        seen = set()
        work = [net for net in roots if net is not None]
        while work and len(found) < limit:
            following = []
            for net in work:
                if net in seen or is_constant(net):
                    continue
                seen.add(net)
                found.append(net)
                driver = design.driver.get(net)
                if driver and driver[0] != "port" and design.kind[driver[0]] == "logic":
                    following.extend(design.input_bits(driver[0]))
            work = following
        return found[:limit]

    def data_net(entry, base, enable, follows, current=None, start_entry=None):
        """Return the data net that gives a register the target's next state under a clock enable."""
        target_data = target.pin_net(entry["name"], "D")
        if target_data is None:
            raise PatchError(f"target register {entry['name']} has no data pin")
        target_follows = data_follows(cells, target.netlist.instances[entry["name"]].master)
        if entry["enable"] & (mask ^ enable):
            raise PatchError(f"register {entry['name']} is enabled in the target where its clock in the "
                             f"patched start is stopped, which needs a new clock gate")

        # Try one new gate on the present data net before copying the target's cone
        if current is not None:
            hold_value = patterns.value("reg:" + base) ^ (0 if follows else mask)
            data_value = target.values[target_data] ^ (0 if follows == target_follows else mask)
            goal = (entry["enable"] & data_value) | ((mask ^ entry["enable"]) & hold_value)
            copy_cost = patch.estimate(target_data, set()) + (0 if enable == entry["enable"] else 2)
            roots = [target_data] + [target.pin_net(gate, "ENA") for gate in entry["gates"][:1]]
            candidates = cone(target, roots, CANDIDATE_LIMIT)
            start_roots = [current] + [start.pin_net(gate, "ENA") for gate in start_entry["gates"][:1]]
            candidates += [(None, net) for net in cone(start, start_roots, CANDIDATE_LIMIT)
                           if net not in start.clock_nets and net in patch.by_signature.values()]
            found = patch.rewire(current, goal, enable, candidates)
            if found is not None and found[0] <= copy_cost:
                return found[1]()
        data = patch.realize(target_data)
        if follows != target_follows:
            data = patch.signature_net(mask ^ patch.value(data))
        if enable == entry["enable"]:
            return data
        hold = patch.signature_net(patterns.value("reg:" + base) ^ (0 if follows else mask))
        if hold is None:
            raise PatchError(f"no net holds register {entry['name']}")
        return patch.multiplex(enable_net(entry), data, hold)

    # Reconnect the data pins of changed registers and of registers behind a patched gate
    needs_data = set(changed)
    for gate in changed_gates:
        needs_data.update(member for member in start_gates[gate] if member in target_registers)
    for base in sorted(needs_data):
        entry = start_registers[base]
        goal = target_registers[base]
        enable = patched_enable(entry)
        state = patterns.value("reg:" + base)
        if (enable & entry["data"]) | ((mask ^ enable) & state) == goal["next"]:
            continue
        name = entry["name"]
        net = data_net(goal, base, enable, data_follows(cells, start.netlist.instances[name].master),
                       start.pin_net(name, "D"), entry)
        if net != start.pin_net(name, "D"):
            patch.reconnect.append({"instance": name, "pin": "D", "net": net})

    # Clock each new register from its group's gate, or from an ungated leaf with a hold multiplexer
    follows = data_follows(cells, REGISTER)
    for base in new:
        entry = target_registers[base]
        clock_net = None
        group = entry["gates"][0] if entry["gates"] else None
        siblings = sorted(other for other, item in target_registers.items()
                          if group and item["gates"] and item["gates"][0] == group and other in start_registers)
        for sibling in siblings:
            item = start_registers[sibling]
            if item["clock"] == entry["clock"] and item["gates"] and patched_enable(item) == entry["enable"]:
                clock_net = item["clock_net"]
                enable = entry["enable"]
                log(f"eco_patch: new register {entry['name']} takes the clock of {item['name']} ({clock_net})")
                break
        if clock_net is None:
            ungated = [start_registers[other]["clock_net"] for other in siblings
                       if not start_registers[other]["gates"] and start_registers[other]["clock"] == entry["clock"]]
            # Prefer the leaf of a register in the same module
            nearby = sorted((item for item in start_registers.values()
                             if not item["gates"] and item["clock"] == entry["clock"]),
                            key=lambda item: (-len(os.path.commonprefix([item["name"], entry["name"]])), item["name"]))
            ungated += [item["clock_net"] for item in nearby]
            if not ungated:
                raise PatchError(f"no ungated leaf of {entry['clock']} for new register {entry['name']}")
            clock_net = ungated[0]
            enable = mask
            log(f"eco_patch: new register {entry['name']} takes the ungated leaf {clock_net}"
                f"{' with a hold multiplexer' if entry['gates'] else ''}")
        data = data_net(entry, base, enable, follows)
        patch.new_cell(REGISTER, {"CLK": clock_net, "D": data, "QN": patch.new_register_nets[base]}, register=entry)

    return {"changed": changed, "new": [target_registers[base]["name"] for base in new],
            "dropped": dropped, "ignored_sinks": ignored, "patch": patch,
            "changed_gates": sorted(changed_gates), "start_registers": start_registers,
            "target_registers": target_registers}


def unloaded_cells(start, patch):
    """Return the start logic cells that the patch leaves without loads."""
    loads = {net: len(users) for net, users in start.loads.items()}
    for change in patch.reconnect:
        old = start.pin_net(change["instance"], change["pin"])
        if old is not None:
            loads[old] -= 1
        loads[change["net"]] = loads.get(change["net"], 0) + 1
    for cell in patch.cells:
        for pin, net in cell["connections"].items():
            if start.cells[cell["master"]].directions.get(pin) == "input" and net is not None:
                loads[net] = loads.get(net, 0) + 1
    protected = start.clock_nets
    removed = []
    work = [change_net for change_net in (start.pin_net(change["instance"], change["pin"]) for change in patch.reconnect)
            if change_net is not None]
    seen = set()
    while work:
        net = work.pop()
        if loads.get(net, 0) > 0 or net in protected:
            continue
        driver = start.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in seen:
            continue
        name = driver[0]
        if start.kind[name] != "logic":
            continue
        cell = start.cells[start.netlist.instances[name].master]
        outputs = [start.pin_net(name, pin) for pin in cell.compiled]
        if any(out is not None and (loads.get(out, 0) > 0 or out in protected) for out in outputs):
            continue
        seen.add(name)
        removed.append(name)
        for input_net in start.input_bits(name):
            loads[input_net] -= 1
            work.append(input_net)
    return removed


def target_delta(target, result, start_values):
    """Count the target gates in the changed cones whose outputs match no start net."""
    known = set(start_values.values())
    mask = target.values_mask
    counted = set()
    work = []
    registers = result["target_registers"]
    for base in result["changed"]:
        work.append(target.pin_net(registers[base]["name"], "D"))
        for gate in registers[base]["gates"][:1]:
            work.append(target.pin_net(gate, "ENA"))
    for name in result["new"]:
        work.append(target.pin_net(name, "D"))
        for gate in registers[base_name(name)]["gates"][:1]:
            work.append(target.pin_net(gate, "ENA"))
    seen = set()
    while work:
        net = work.pop()
        if net is None or net in seen or is_constant(net):
            continue
        seen.add(net)
        value = target.values[net]
        if value in known or (mask ^ value) in known:
            continue
        driver = target.driver.get(net)
        if driver is None or driver[0] == "port" or target.kind[driver[0]] != "logic":
            continue
        counted.add(driver[0])
        work.extend(target.input_bits(driver[0]))
    return counted


# Patched netlist

def write_patched(start, patch, removed, path):
    """Write the start netlist with the patch applied."""
    netlist = start.netlist
    text = netlist.text
    changes = {}
    for change in patch.reconnect:
        changes.setdefault(change["instance"], {})[change["pin"]] = change["net"]
    edits = []
    for name in removed:
        edits.append((netlist.instances[name].span, ""))
    for name, pins in changes.items():
        instance = netlist.instances[name]
        connections = dict(instance.pins)
        for pin, net in pins.items():
            connections[pin] = [net]
        edits.append((instance.span, instance_text(instance.master, name, connections, netlist.spelling)))

    # Declare the new nets before the first cell, and add the cells at the end
    wires = "".join(f"wire {net};\n " for net in patch.nets)
    first = min(instance.span[0] for instance in netlist.instances.values())
    edits.append(((first, first), wires))
    cells = "".join(instance_text(cell["master"], cell["name"],
                                        {pin: [net] for pin, net in cell["connections"].items()},
                                        netlist.spelling) + "\n " for cell in patch.cells)
    edits.append(((netlist.end, netlist.end), cells))
    edits.sort(key=lambda edit: edit[0])
    pieces = []
    position = 0
    for (begin, end), replacement in edits:
        if begin < position:
            raise PatchError("overlapping netlist edits")
        pieces.append(text[position:begin])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))


def instance_text(master, name, connections, spelling):
    parts = []
    for pin, bits in connections.items():
        words = [spelling.get(net, spell(net)) if net is not None else "" for net in bits]
        if len(words) == 1:
            parts.append(f".{pin}({words[0]})")
        else:
            parts.append(f".{pin}({{{', '.join(words)}}})")
    return f"{master} {spell(name)} (" + ",\n    ".join(parts) + ");"


# Exact check

def truth_rows(names, function):
    """Return the input rows, as strings, where a compiled function is 1."""
    rows = []
    for index in range(1 << len(names)):
        levels = [index >> (len(names) - 1 - position) & 1 for position in range(len(names))]
        if function(1, *levels):
            rows.append("".join(str(level) for level in levels))
    return rows


class CutModel:
    """A design's next states and sinks as one combinational BLIF model.

    Registers, ports and box outputs are model inputs named by a key table that two designs
    share, so both models can be compared output by output."""

    def __init__(self, design, keys):
        self.design = design
        self.keys = keys
        self.wires = {}
        self.lines = []
        self.rows_cache = {}

    def wire(self, net):
        if net == "1'b0":
            return self.constant(0)
        if net == "1'b1":
            return self.constant(1)
        if net not in self.wires:
            self.wires[net] = f"w{len(self.wires)}"
        return self.wires[net]

    def constant(self, level):
        name = f"constant{level}"
        if name not in self.wires.values():
            self.wires[name] = name
            self.lines.append(f".names {name}\n" + ("1\n" if level else ""))
        return name

    def key(self, name):
        if name not in self.keys:
            self.keys[name] = f"k{len(self.keys)}"
        return self.keys[name]

    def node(self, inputs, rows, output):
        self.lines.append(f".names {' '.join(inputs)} {output}\n" + "".join(f"{row} 1\n" for row in rows))

    def function(self, names, function, inputs, output):
        key = (tuple(names), function)
        if key not in self.rows_cache:
            self.rows_cache[key] = truth_rows(names, function)
        self.node(inputs, self.rows_cache[key], output)

    def pin_wires(self, name, pins):
        wires = []
        for pin in pins:
            net = self.design.pin_net(name, pin)
            if net is None:
                raise PatchError(f"{self.design.netlist.path}: pin {pin} of {name} is unconnected")
            wires.append(self.wire(net))
        return wires

    def enable(self, gates, label):
        """Write the product of the clock gates' enables and return its wire."""
        output = f"{label}_enable"
        parts = []
        for position, gate in enumerate(gates):
            cell = self.design.cells[self.design.netlist.instances[gate].master]
            names, function = cell.enable_compiled
            part = f"{label}_gate{position}"
            self.function(names, function, self.pin_wires(gate, names), part)
            parts.append(part)
        self.node(parts, ["1" * len(parts)], output)
        return output

    def build(self, registers, sinks):
        design = self.design
        cells = design.cells
        for net in design.inputs:
            if net in design.holds:
                self.node([self.constant(design.holds[net])], ["1"], self.wire(net))
            else:
                self.node([self.key("port:" + net)], ["1"], self.wire(net))
        for net in sorted(design.undriven):
            self.node([self.key(f"undriven:{design.label}:{net}")], ["1"], self.wire(net))
        for name, kind in design.kind.items():
            if kind == "physical":
                continue
            instance = design.netlist.instances[name]
            cell = cells[instance.master]
            if kind == "register":
                state = self.key("reg:" + base_name(name))
                for pin, (names, function) in cell.compiled.items():
                    net = design.pin_net(name, pin)
                    if net is not None:
                        rows = [str(level) for level in (0, 1)
                                if function(1, *[level if n == cell.state else 1 - level for n in names])]
                        self.node([state], rows, self.wire(net))
            elif kind in ("box", "gate"):
                for pin, bits in instance.pins.items():
                    if cell.directions.get(pin) != "output":
                        continue
                    for position, net in enumerate(bits):
                        if net is not None and not is_constant(net):
                            self.node([self.key(f"out:{name}.{pin_key(pin, bits, position)}")], ["1"], self.wire(net))
            else:
                for pin, (names, function) in cell.compiled.items():
                    net = design.pin_net(name, pin)
                    if net is not None:
                        self.function(names, function, self.pin_wires(name, names), self.wire(net))

        # Write each register's next state, then each sink
        self.outputs = []
        for index, base in enumerate(registers):
            entry = design.register_table[base]
            name = entry["name"]
            cell = cells[design.netlist.instances[name].master]
            enable = self.enable(entry["gates"], f"r{index}")
            names, function = cell.next_compiled
            following = f"r{index}_next"
            self.function(names, function, self.pin_wires(name, names), following)
            output = f"o{len(self.outputs)}"
            self.node([enable, following, self.key("reg:" + base)], ["11-", "0-1"], output)
            self.outputs.append(output)
        for index, sink in enumerate(sinks):
            output = f"o{len(self.outputs)}"
            self.node([self.sink_wire(sink, f"s{index}")], ["1"], output)
            self.outputs.append(output)

    def sink_wire(self, sink, label):
        """Return the wire of an output port or box input pin; a clock pin gives its enable."""
        design = self.design
        if sink.startswith("port:"):
            return self.wire(sink[5:])
        name, pin = sink[4:].rsplit(".", 1)
        bus = re.match(r"(.*)\[(\d+)\]$", pin)
        instance = design.netlist.instances[name]
        if bus and bus.group(1) in instance.pins:
            bits = instance.pins[bus.group(1)]
            net = bits[len(bits) - 1 - int(bus.group(2))]
            pin = bus.group(1)
        else:
            net = instance.pins[pin][0]
        if net is None:
            return self.constant(0)
        if pin in design.cells[instance.master].clock_pins:
            _, gates, _ = design.clock_path(net, sink)
            return self.enable(gates, label)
        return self.wire(net)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(".model cut\n")
            handle.write(".inputs " + " ".join(self.keys.values()) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            handle.write("".join(self.lines))
            handle.write(".end\n")


def exact_check(patched, target, ignored_pins, work, log):
    """Prove the patched next states and sinks equal to the target's, registers paired by name.

    Returns None when equal, or a counterexample as free input values."""
    os.makedirs(work, exist_ok=True)
    registers = sorted(target.register_table)
    missing = [base for base in registers if base not in patched.register_table]
    if missing:
        raise PatchError(f"the patched netlist lacks registers {missing[:5]}")
    sinks = sorted(sink for sink in target.sink_table
                   if not re.sub(r"\[\d+\]$", "", sink.rsplit(".", 1)[-1] if sink.startswith("pin:") else sink[5:])
                   in ignored_pins)
    keys = {}
    models = []
    for design in (patched, target):
        model = CutModel(design, keys)
        model.build(registers, sinks)
        models.append(model)
    for model, label in zip(models, ("patched", "target")):
        model.write(os.path.join(work, f"{label}.blif"))
    with open(os.path.join(work, "cec.log"), "w") as handle:
        result = subprocess.run(["yosys-abc", "-c", "cec patched.blif target.blif"], cwd=work, stdout=handle,
                                stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "cec.log")) as handle:
        report = handle.read()
    if result.returncode != 0:
        raise PatchError(f"the equivalence run of the cut models failed ({work}/cec.log)")
    if "Networks are equivalent" in report:
        log(f"eco_patch: exact check: {len(registers)} next states and {len(sinks)} sinks equal to the target")
        return None
    failing = re.search(r"Verification failed for at least \d+ outputs?:\s+o(\d+)", report)
    pattern = re.search(r"Input pattern:\s+(.*)", report)
    if not failing or not pattern:
        raise PatchError(f"unparsed result of the equivalence run of the cut models ({work}/cec.log)")

    # Translate the counterexample into free input values
    lookup = {port: name for name, port in keys.items()}
    values = {}
    for item in pattern.group(1).split():
        port, level = item.split("=")
        values[lookup[port]] = int(level)
    output = int(failing.group(1))
    point = registers[output] if output < len(registers) else sinks[output - len(registers)]
    log(f"eco_patch: exact check: {point} differs; its counterexample joins the next round")
    return values


# Self-check

def verify(patched, target, patterns, log):
    """Simulate the patched netlist on fresh patterns; return a differing pattern as free input values."""
    patched_registers, _ = evaluate(patched, patterns)
    target_registers, _ = evaluate(target, patterns)
    missing = [base for base in target_registers if base not in patched_registers]
    if missing:
        raise PatchError(f"the patched netlist lacks registers {missing[:5]}")
    misses = [base for base, entry in target_registers.items() if patched_registers[base]["next"] != entry["next"]]
    log(f"eco_patch: check on {patterns.count} fresh patterns: {len(target_registers) - len(misses)} of "
        f"{len(target_registers)} registers equal to the target")
    if not misses:
        return None
    difference = patched_registers[misses[0]]["next"] ^ target_registers[misses[0]]["next"]
    bit = (difference & -difference).bit_length() - 1
    log(f"eco_patch: {misses[0]} differs; its pattern joins the next round")
    return {key: value >> bit & 1 for key, value in patterns.cache.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", default="build/ecr_top/final.v")
    parser.add_argument("--target", default="build/ecr_top_eco1/synth/synth.v")
    parser.add_argument("--top", default=None, help="module to read (default: the first)")
    parser.add_argument("--lib", nargs="+", help="Liberty files (default: the synthesis set with the tile view)")
    parser.add_argument("--tile-lib", default="build/ecr_tile/views/ecr_tile_SS.lib")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held at a level")
    parser.add_argument("--ignore-pin", nargs="*", default=["scan_in", "scan_out"],
                        help="box pins and output ports left out of the comparison")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=20, help="patch and exact check rounds at most")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", default="build/ecr_top_eco1/patch.json")
    parser.add_argument("--netlist-out", default="build/ecr_top_eco1/patched_start.v")
    parser.add_argument("--work", help="folder of the exact check (default: beside the patch)")
    args = parser.parse_args()

    def log(message):
        print(message, flush=True)

    try:
        if args.patterns < 2048:
            raise PatchError("at least 2048 patterns are needed")
        cells = read_liberty(args.lib or default_libraries(args.tile_lib))
        log(f"eco_patch: read {len(cells)} Liberty cells")
        holds = {}
        for item in args.hold:
            port, _, level = item.partition("=")
            holds[port] = int(level)
        start = Design(Netlist(args.start, args.top), cells, holds, "start")
        target = Design(Netlist(args.target, args.top), cells, holds, "target")
        log(f"eco_patch: start {len(start.kind)} instances, target {len(target.kind)}")
        work = args.work or os.path.join(os.path.dirname(os.path.abspath(args.out)), "patch_check")
        for path in (args.out, args.netlist_out):
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

        # Build the patch, and rebuild it with each counterexample of the exact check
        counterexamples = []
        for attempt in range(1, args.rounds + 1):
            patterns = Patterns(args.patterns, args.seed, counterexamples)
            log(f"eco_patch: round {attempt}, {args.patterns} random patterns and {len(counterexamples)} "
                f"from counterexamples")
            result = build_patch(start, target, cells, patterns, args.prefix, set(args.ignore_pin), log)
            patch = result["patch"]
            removed = unloaded_cells(start, patch)
            delta = target_delta(target, result, start.values)
            write_patched(start, patch, removed, args.netlist_out)
            patched = Design(Netlist(args.netlist_out, args.top), cells, holds, "patched")
            counterexample = verify(patched, target, Patterns(args.patterns, args.seed + 1000 + attempt), log)
            if counterexample is None:
                counterexample = exact_check(patched, target, set(args.ignore_pin), work, log)
            if counterexample is None:
                break

            # Add the counterexample and its neighbours, each with one input flipped
            counterexamples.append(counterexample)
            for key in sorted(counterexample)[:NEIGHBOURS]:
                counterexamples.append(dict(counterexample, **{key: 1 - counterexample[key]}))
        else:
            raise PatchError(f"the patched netlist still differs from the target after {args.rounds} rounds")

        # Report the registers and the patch
        changed_names = [result["start_registers"][base]["name"] for base in result["changed"]]
        log(f"eco_patch: {len(changed_names)} changed registers")
        for name in changed_names:
            log(f"  changed {name}")
        log(f"eco_patch: {len(result['new'])} new registers")
        for name in result["new"]:
            log(f"  new {name}")
        for base in result["dropped"]:
            log(f"  only in the start (kept) {result['start_registers'][base]['name']}")
        log(f"eco_patch: {len(result['changed_gates'])} changed clock gates")
        for name in result["changed_gates"]:
            log(f"  changed clock gate {name}")
        if result["ignored_sinks"]:
            log(f"eco_patch: {len(result['ignored_sinks'])} scan pins differ and are left out")
        masters = {}
        for cell in patch.cells:
            masters[cell["master"]] = masters.get(cell["master"], 0) + 1
        log("eco_patch: added " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
        log(f"eco_patch: target delta {len(delta)} cells, added {len(patch.cells)}, removed {len(removed)}, "
            f"reconnected {len(patch.reconnect)} pins")

        # Write the patch
        document = {
            "start": args.start, "target": args.target,
            "changed_registers": changed_names, "new_registers": result["new"],
            "changed_clock_gates": result["changed_gates"],
            "new_nets": patch.nets, "cells": patch.cells, "reconnect": patch.reconnect,
            "remove": removed,
            "summary": {"target_delta_cells": len(delta), "cells_added": len(patch.cells),
                        "cells_removed": len(removed), "reconnected_pins": len(patch.reconnect)},
        }
        with open(args.out, "w") as handle:
            json.dump(document, handle, indent=1)
        log(f"eco_patch: wrote {args.out} and {args.netlist_out}")
    except PatchError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
