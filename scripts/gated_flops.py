#!/usr/bin/env python3
# Clock-gated flop count

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_CORNER = "TT"
LIBRARY_KINDS = ("SEQ", "INVBUF", "SIMPLE", "DFFHQN")
TARGET = 0.95
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")


class NetlistError(Exception):
    pass


# Kit views

def read_lefs(paths):
    """Return each macro's class, pin directions and source file from LEF files."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing LEF {path}")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"class": "", "pins": {}, "lef": os.path.basename(path)}
                    cells[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "input", "use": "signal"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1].lower()
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1].lower()
                elif words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    return cells


LIBERTY_TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<open>(?P<group>[A-Za-z_]\w*)\s*\((?P<argument>[^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]*)[ \t]*;?)
  | (?P<complex>[A-Za-z_]\w*\s*\([^)]*\)\s*;?)
""", re.S | re.X)


def read_liberty(path):
    """Return the cells of a Liberty file with their pins, storage groups and
    clock gate attributes, from the group structure alone."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    stack = []
    cell = None
    pin = None
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unreadable Liberty text")
        position = match.end()
        kind = match.lastgroup
        if kind == "open":
            group = match.group("group")
            argument = match.group("argument").strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"pins": {}, "storage": None, "clock_gate": None}
                cells[argument] = cell
            elif cell is not None and len(stack) == 3 and group == "pin":
                pin = {"direction": None, "function": None, "clock": False, "gate_role": None}
                cell["pins"][argument] = pin
            elif cell is not None and len(stack) == 3 and group in ("ff", "latch"):
                cell["storage"] = {"kind": group, "clock": None}
        elif kind == "close":
            if not stack:
                raise NetlistError(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell" and len(stack) == 1:
                cell = None
            elif group == "pin" and len(stack) == 2:
                pin = None
        elif kind == "attribute" and cell is not None:
            name = match.group("name")
            value = match.group("value").strip().strip('"')
            if len(stack) == 2 and name == "clock_gating_integrated_cell":
                cell["clock_gate"] = value
            elif len(stack) == 3 and pin is not None and stack[-1] == "pin":
                if name == "direction":
                    pin["direction"] = value
                elif name == "function":
                    pin["function"] = value.replace(" ", "")
                elif name == "clock" and value == "true":
                    pin["clock"] = True
                elif name in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                              "clock_gate_test_pin", "clock_gate_out_pin") and value == "true":
                    pin["gate_role"] = name.split("_")[2]
            elif len(stack) == 3 and stack[-1] in ("ff", "latch") and name in ("clocked_on", "enable"):
                cell["storage"]["clock"] = value
    return cells


class Library:
    """What the counts need to know of each cell: pin directions, and whether
    it is a flop, latch, clock gate, buffer, inverter or constant."""

    def __init__(self, platform=PLATFORM, extra_lefs=()):
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
        if not lefs:
            raise NetlistError(f"no cell LEF under {platform}/lef")
        self.cells = read_lefs(lefs + list(extra_lefs))
        self.roles = {}
        self.other_libraries = []
        self.other_cells = None
        for path in sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*.lib*"))):
            name = os.path.basename(path)
            if f"_{LIBRARY_CORNER}_" not in name:
                continue
            if name.split("_")[1].startswith(LIBRARY_KINDS):
                for cell_name, cell in read_liberty(path).items():
                    self.roles[cell_name] = classify(cell_name, cell)
            else:
                self.other_libraries.append(path)
        if not self.roles:
            raise NetlistError(f"no {LIBRARY_CORNER} Liberty under {platform}/lib/NLDM")

    def kit_cell(self, name):
        return name in self.cells and name.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in ("R", "L", "SL", "SRAM")))

    def physical(self, name):
        """Tell taps, fill and decaps, which carry no logic."""
        return self.cells.get(name, {}).get("class") in PHYSICAL_CLASSES

    def role(self, name):
        """Return the cell's role. A cell of the combinational libraries,
        which hold no storage, clock gate, buffer, inverter or tie cell, is
        plain logic, and a kit cell of no library fails the count."""
        if name in self.roles:
            return self.roles[name]
        if name not in self.cells or not self.kit_cell(name):
            return {"kind": "logic"}
        if self.physical(name):
            return {"kind": "physical"}
        if self.other_cells is None:
            self.other_cells = set()
            for path in self.other_libraries:
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as handle:
                    self.other_cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", handle.read(), re.M))
        if name not in self.other_cells:
            raise NetlistError(f"kit cell {name} has no {LIBRARY_CORNER} Liberty, so its role is unknown")
        self.roles[name] = {"kind": "logic"}
        return self.roles[name]


def classify(name, cell):
    """Return a cell's role from its Liberty groups."""
    pins = cell["pins"]
    if cell["clock_gate"]:
        role = {"kind": "clock_gate"}
        for pin, attributes in pins.items():
            if attributes["gate_role"]:
                role[attributes["gate_role"]] = pin
        if not all(key in role for key in ("clock", "enable", "out")):
            raise NetlistError(f"clock gate {name} lacks a clock, enable or output pin")
        return role
    if cell["storage"]:
        clock = re.sub(r"[!()\s]", "", cell["storage"]["clock"] or "")
        if clock not in pins:
            raise NetlistError(f"{name}: storage clocked on unknown pin '{clock}'")
        return {"kind": "flop" if cell["storage"]["kind"] == "ff" else "latch", "clock": clock}
    inputs = [pin for pin, attributes in pins.items() if attributes["direction"] == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes["direction"] == "output"]
    if len(outputs) == 1:
        function = pins[outputs[0]]["function"]
        if len(inputs) == 1 and function in (inputs[0], f"({inputs[0]})"):
            return {"kind": "buffer", "input": inputs[0], "inverting": False}
        if len(inputs) == 1 and function in (f"!{inputs[0]}", f"(!{inputs[0]})"):
            return {"kind": "buffer", "input": inputs[0], "inverting": True}
        if not inputs and function in ("1", "0"):
            return {"kind": "tie", "value": function}
    return {"kind": "logic"}


# Netlist reader

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, expression):
        """Expand an expression into its bits, most significant first."""
        kind = expression[0]
        if kind == "const":
            return ["'" + bit for bit in expression[1]]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if kind == "name":
            name = expression[1]
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if kind == "index":
            return [f"{expression[1]}[{expression[2]}]"]
        if kind == "slice":
            _, name, msb, lsb = expression
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise NetlistError(f"unknown expression {expression}")

    def port_bits(self, name):
        return self.bits(("name", name))


def plain_name(token):
    """Return an identifier without the escape, where it needs none."""
    if token.startswith("\\"):
        body = token[1:]
        return body if re.fullmatch(r"[A-Za-z_][\w$]*", body) else token
    return token


def instance_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(text):
    """Return the bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        return [bit for bit in format(int(text), "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"constant {text} holds unknown digits")
        bits = format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * size
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{size}b")
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return list(bits)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unparsed text '{text[position:position + 20].splitlines()[0]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def fail(self, message, token=None):
        if token is None:
            token = self.tokens[min(self.index, len(self.tokens) - 1)] if self.tokens else ("", "", 0)
        line = self.text.count("\n", 0, token[2]) + 1
        raise NetlistError(f"{self.path}:{line}: unparsed line, {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] not in kind:
            self.fail(f"expected a {' or '.join(kind)}, found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        return plain_name(self.take(kind=("name", "escaped"))[1])

    def integer(self):
        token = self.take(kind=("number",))
        if not token[1].isdigit():
            self.fail(f"expected an index, found '{token[1]}'")
        return int(token[1])

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if token[0] == "number":
            self.take()
            return ("const", constant_bits(token[1]))
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                second = self.integer()
                self.take("]")
                return ("slice", name, first, second)
            self.take("]")
            return ("index", name, first)
        return ("name", name)

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            keyword = self.take()
            if keyword[1] != "module":
                self.fail(f"expected 'module', found '{keyword[1]}'", keyword)
            module = Module(self.identifier(), self.path)
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    module.ports.append(self.identifier())
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            self.body(module)
            if module.name in modules:
                self.fail(f"module {module.name} is defined twice")
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            token = self.take()
            word = token[1]
            if word == "endmodule":
                break
            if token[0] == "name" and word in DECLARATIONS:
                span = None
                if self.peek()[1] == "[":
                    self.take("[")
                    msb = self.integer()
                    self.take(":")
                    lsb = self.integer()
                    self.take("]")
                    span = (msb, lsb)
                while True:
                    name = self.identifier()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            elif token[0] in ("name", "escaped"):
                cell = plain_name(word)
                name = instance_name(self.take(kind=("name", "escaped"))[1])
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek()[1] != ")" else None
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                self.fail(f"unexpected '{word}'", token)
        for port in module.ports:
            if port not in module.directions:
                self.fail(f"port {port} of {module.name} has no direction")


def read_netlists(paths):
    """Return every module of the netlists, by name."""
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is in both {modules[name].path} and {path}")
            modules[name] = module
    return modules


def connections(module, modules, library):
    """Yield each instance pin bit as (cell, instance, pin bit, net, direction)."""
    for cell, name, pins in module.instances:
        if cell in modules:
            child = modules[cell]
            directions = child.directions
            widths = {port: child.port_bits(port) for port in child.ports}
        elif cell in library.cells:
            directions = {}
            indices = {}
            for pin, view in library.cells[cell]["pins"].items():
                if view["use"] in ("power", "ground"):
                    continue
                base, _, index = pin.partition("[")
                directions[base] = view["direction"]
                indices.setdefault(base, []).append(int(index.rstrip("]")) if index else None)
            widths = {base: [base] if found == [None] else [f"{base}[{index}]" for index in sorted(found, reverse=True)]
                      for base, found in indices.items()}
        else:
            raise NetlistError(f"{module.path}: {cell} {name} is neither a kit cell, a macro nor a module of the netlists")
        for pin, expression in pins.items():
            if pin not in directions:
                raise NetlistError(f"{module.path}: {cell} {name} has no pin {pin}")
            if expression is None:
                continue
            nets = module.bits(expression)
            targets = widths[pin]
            if len(nets) != len(targets):
                raise NetlistError(f"{module.path}: {name}.{pin} takes {len(targets)} bits, given {len(nets)}")
            for target, net in zip(targets, nets):
                yield cell, name, target, net, directions[pin]


# Clock tracing

class Level:
    """One module's drivers and loads, for tracing clocks."""

    def __init__(self, module, modules, library):
        self.module = module
        self.drivers = {}
        self.pins = {}
        self.cells = {}
        for port in module.ports:
            if module.directions[port] == "input":
                for bit in module.port_bits(port):
                    self.drivers[bit] = ("port", bit)
        for cell, name, pin, net, direction in connections(module, modules, library):
            self.cells[name] = cell
            self.pins[(name, pin)] = net
            if direction == "output":
                if net in self.drivers:
                    raise NetlistError(f"{module.path}: net {net} has two drivers")
                self.drivers[net] = ("pin", name, pin)
        for target, source in module.assigns:
            targets = module.bits(target)
            sources = module.bits(source)
            if len(targets) != len(sources):
                raise NetlistError(f"{module.path}: assign of {len(sources)} bits to {len(targets)}")
            for target_bit, source_bit in zip(targets, sources):
                if target_bit in self.drivers:
                    raise NetlistError(f"{module.path}: net {target_bit} has two drivers")
                self.drivers[target_bit] = ("assign", source_bit)
        self.library = library
        self.memo = {}

    def constant(self, net):
        """Return '0' or '1' where a net is tied through buffers, else None."""
        inverted = False
        for _ in range(256):
            if net.startswith("'"):
                value = net[1:]
                break
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] != "pin":
                return None
            role = self.library.role(self.cells[driver[1]])
            if role["kind"] == "tie":
                value = role["value"]
                break
            if role["kind"] != "buffer":
                return None
            inverted ^= role["inverting"]
            net = self.pins.get((driver[1], role["input"]))
            if net is None:
                return None
        else:
            return None
        if value not in "01":
            return None
        return str(int(value) ^ inverted)

    def trace(self, net):
        """Follow a clock net back through buffers and inverters. Return
        ('gated', gate) at a working clock gate's output, ('port', bit) at an
        input port, or ('other', reason)."""
        path = []
        result = None
        for _ in range(256):
            if net in self.memo:
                result = self.memo[net]
                break
            path.append(net)
            if net.startswith("'"):
                result = ("other", f"constant {net[1:]}")
                break
            driver = self.drivers.get(net)
            if driver is None:
                result = ("other", f"undriven net {net}")
                break
            if driver[0] == "port":
                result = ("port", driver[1])
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin = driver
            cell = self.cells[name]
            role = self.library.role(cell)
            # Take a gate whose enable or test pin is open or tied high as no gate
            if role["kind"] == "clock_gate" and pin == role["out"]:
                faults = []
                for key in ("enable", "test"):
                    if key not in role:
                        continue
                    control = self.pins.get((name, role[key]))
                    if control is None:
                        faults.append(f"{role[key]} open")
                    elif self.constant(control) == "1":
                        faults.append(f"{role[key]} tied high")
                if faults:
                    result = ("other", f"clock gate with {' and '.join(faults)}")
                else:
                    result = ("gated", name)
                break
            if role["kind"] == "buffer":
                net = self.pins.get((name, role["input"]))
                if net is None:
                    result = ("other", f"open input of {cell} {name}")
                    break
                continue
            result = ("other", f"output {pin} of {cell}")
            break
        else:
            result = ("other", "loop of buffers")
        for visited in path:
            self.memo[visited] = result
        return result


def count(name, modules, library, results):
    """Count the flops of a module and of everything below it. Return the
    design-wide gated count and the flops that reach each input port bit
    ungated, and record the module's own figure in results."""
    if name in results:
        return results[name]["summary"]
    module = modules[name]
    level = Level(module, modules, library)
    own = {"flops": 0, "gated": 0, "latches": 0, "roots": {}}
    summary = {"flops": 0, "gated": 0, "open_ports": {}, "roots": {}}

    def add_root(table, reason, number):
        table[reason] = table.get(reason, 0) + number

    for cell, instance, pins in module.instances:
        if cell in modules:
            child = count(cell, modules, library, results)
            summary["flops"] += child["flops"]
            summary["gated"] += child["gated"]
            for reason, number in child["roots"].items():
                add_root(summary["roots"], f"{cell}: {reason}", number)
            for port_bit, number in child["open_ports"].items():
                net = level.pins.get((instance, port_bit))
                result = level.trace(net) if net else ("other", f"open pin {port_bit} of {instance}")
                if result[0] == "gated":
                    summary["gated"] += number
                elif result[0] == "port":
                    summary["open_ports"][result[1]] = summary["open_ports"].get(result[1], 0) + number
                else:
                    add_root(summary["roots"], f"{cell} pin {port_bit}: {result[1]}", number)
            continue
        role = library.role(cell)
        if role["kind"] == "latch":
            own["latches"] += 1
            continue
        if role["kind"] != "flop":
            continue
        own["flops"] += 1
        summary["flops"] += 1
        net = level.pins.get((instance, role["clock"]))
        result = level.trace(net) if net else ("other", "open clock pin")
        if result[0] == "gated":
            own["gated"] += 1
            summary["gated"] += 1
        elif result[0] == "port":
            add_root(own["roots"], f"straight from port {result[1]}", 1)
            summary["open_ports"][result[1]] = summary["open_ports"].get(result[1], 0) + 1
        else:
            add_root(own["roots"], result[1], 1)
            add_root(summary["roots"], result[1], 1)
    own["summary"] = summary
    results[name] = own
    return summary


def instance_counts(name, modules, multiplier=1, totals=None):
    """Return how many times each module stands in the design."""
    totals = {} if totals is None else totals
    totals[name] = totals.get(name, 0) + multiplier
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            instance_counts(cell, modules, multiplier, totals)
    return totals


def share(part, whole):
    return part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count the flops behind clock gates, by level and over the design")
    parser.add_argument("netlists", nargs="+", help="the top's netlist and one netlist for each hardened block")
    parser.add_argument("--top", required=True, help="top module of the design")
    parser.add_argument("--lef", action="append", default=[], help="more macro LEF files")
    parser.add_argument("--target", type=float, default=TARGET, help="least share of gated flops")
    args = parser.parse_args()

    # Read the kit's views and the netlists
    try:
        library = Library(extra_lefs=args.lef)
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        print(f"gated flops: read {len(modules)} modules from {len(args.netlists)} netlists")
        results = {}
        design = count(args.top, modules, library, results)
    except NetlistError as error:
        print(f"gated flops: FAIL, {error}")
        return 1
    instances = instance_counts(args.top, modules)

    # Report each level's own flops, gated by gates of its own
    print(f"gated flops: {'level':<16} {'copies':>6} {'flops':>7} {'gated':>7} {'share':>7}")
    for name in sorted(results, key=lambda item: (item != args.top, item)):
        own = results[name]
        level_share = share(own["gated"], own["flops"])
        note = "  under the target at this level" if own["flops"] and level_share < args.target else ""
        print(f"gated flops: {name:<16} {instances[name]:>6} {own['flops']:>7} {own['gated']:>7} "
              f"{100 * level_share:>6.1f}%{note}")
        for reason, number in sorted(own["roots"].items(), key=lambda item: -item[1]):
            print(f"gated flops:   {name} ungated inside the level, {number} flops: {reason}")
        if own["latches"]:
            print(f"gated flops:   {name} holds {own['latches']} latches, counted as neither")
    local = sum(results[name]["gated"] * instances[name] for name in results)

    # Judge the whole design, where a block's flop counts as gated when a
    # gate inside the block or the parent's gate on its clock pin drives it
    whole = share(design["gated"], design["flops"])
    for port_bit, number in sorted(design["open_ports"].items()):
        print(f"gated flops:   design ungated, {number} flops straight from port {port_bit}")
    for reason, number in sorted(design["roots"].items(), key=lambda item: -item[1]):
        print(f"gated flops:   design ungated, {number} flops: {reason}")
    print(f"gated flops: design with gates inside each level only: {local} of {design['flops']} "
          f"({100 * share(local, design['flops']):.1f}%)")
    print(f"gated flops: design: {design['gated']} of {design['flops']} flops behind clock gates "
          f"({100 * whole:.1f}%), target at least {100 * args.target:.1f}%")
    if design["flops"] == 0 or whole < args.target:
        print("gated flops: FAIL")
        return 1
    print("gated flops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
