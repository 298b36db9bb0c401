#!/usr/bin/env python3
"""Mutants of the lines that an RTL patch changes."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

BUILD_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique",
               "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]
MAKE_FLAGS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]
RUNTIME_OBJECTS = ("verilated.o", "verilated_threads.o", "verilated_timing.o")
RTL_SUFFIXES = (".sv", ".v", ".svh", ".vh")
DECLARATION_WORDS = {"logic", "wire", "reg", "bit", "input", "output", "inout", "localparam", "parameter",
                     "genvar", "int", "integer", "typedef", "import", "var"}
STRUCTURE_WORDS = {"begin", "end", "else", "endmodule", "endgenerate", "generate", "endfunction", "endtask",
                   "endcase"}
PRECEDENCE = {"||": 1, "&&": 2, "|": 3, "^": 4, "&": 5, "==": 6, "!=": 6, "===": 6, "!==": 6,
              "<": 7, "<=": 7, ">": 7, ">=": 7, "<<": 8, ">>": 8, "+": 9, "-": 9, "*": 10, "/": 10, "%": 10}
SWAPS = {"&": "|", "|": "&", "&&": "||", "||": "&&", "==": "!=", "!=": "==", "===": "!==", "!==": "==="}
CHAIN_OPERATORS = ("&", "|", "&&", "||", "^")
OPERATOR_NAMES = {"&": "and", "|": "or", "&&": "land", "||": "lor", "^": "xor", "==": "eq", "!=": "ne",
                  "===": "ceq", "!==": "cne"}


class MutantError(Exception):
    pass


def log(message):
    print(f"eco_mutants: {message}", flush=True)


# Patch reading

def read_patch(text):
    """Return {path: [hunk]} with each hunk's added and removed lines."""
    files = {}
    path = None
    hunk = None
    old_line = new_line = 0
    for raw in text.splitlines():
        if raw.startswith("+++ "):
            name = raw[4:].split("\t")[0].strip()
            path = name[2:] if name.startswith("b/") else name
            files.setdefault(path, [])
            hunk = None
            continue
        if raw.startswith("--- "):
            path = None
            continue
        match = re.match(r"@@ -(\d+)(?:,\d+)? \+(\d+)(?:,\d+)? @@", raw)
        if match:
            if path is None:
                raise MutantError(f"hunk without a file header: {raw}")
            old_line, new_line = int(match.group(1)), int(match.group(2))
            hunk = {"added": {}, "removed": []}
            files[path].append(hunk)
            continue
        if hunk is None:
            continue
        if raw.startswith("+"):
            hunk["added"][new_line] = raw[1:]
            new_line += 1
        elif raw.startswith("-"):
            hunk["removed"].append(raw[1:])
            old_line += 1
        elif raw.startswith(" ") or raw == "":
            old_line += 1
            new_line += 1
        elif raw.startswith("\\"):
            continue
        else:
            raise MutantError(f"unparsed patch line: {raw!r}")
    return files


# Source text

def strip_comments(text):
    """Blank out comments and strings, keeping every offset and line break."""
    out = list(text)
    i = 0
    n = len(text)
    while i < n:
        if text.startswith("//", i):
            while i < n and text[i] != "\n":
                out[i] = " "
                i += 1
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            end = n if end < 0 else end + 2
            for j in range(i, end):
                if text[j] != "\n":
                    out[j] = " "
            i = end
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            for k in range(i + 1, min(j, n)):
                if text[k] != "\n":
                    out[k] = " "
            i = j + 1
        else:
            i += 1
    return "".join(out)


TOKEN = re.compile(r"""
    (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d[\d_]*)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<operator>===|!==|<<=|>>=|==|!=|<=|>=|&&|\|\||<<|>>|\+:|-:|::|\+\+|--|->|[-+*/%&|^~!<>=?:;,.#@(){}\[\]'])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)


class Token:
    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end

    def __repr__(self):
        return f"Token({self.text!r}@{self.start})"


def tokenize(text, base=0):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise MutantError(f"unexpected character {match.group()!r} at offset {base + match.start()}")
        tokens.append(Token(kind, match.group(), base + match.start(), base + match.end()))
    return tokens


# Expressions

class Node:
    def __init__(self, kind, start, end, **fields):
        self.kind = kind
        self.start = start
        self.end = end
        self.__dict__.update(fields)


class ExpressionParser:
    """Precedence parser over one expression's tokens."""

    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, text=None):
        token = self.peek()
        if token is None or (text is not None and token.text != text):
            found = token.text if token else "end of expression"
            raise MutantError(f"expected {text or 'a term'}, found {found}")
        self.position += 1
        return token

    def parse(self):
        node = self.ternary()
        if self.peek() is not None:
            raise MutantError(f"unparsed expression text from {self.peek().text!r}")
        return node

    def ternary(self):
        condition = self.binary(1)
        if self.peek() is not None and self.peek().text == "?":
            self.take("?")
            true = self.ternary()
            self.take(":")
            false = self.ternary()
            return Node("ternary", condition.start, false.end, condition=condition, true=true, false=false)
        return condition

    def binary(self, level):
        left = self.unary()
        while True:
            token = self.peek()
            if token is None or token.text not in PRECEDENCE or PRECEDENCE[token.text] < level:
                return left
            operator = self.take()
            right = self.binary(PRECEDENCE[operator.text] + 1)
            left = Node("binary", left.start, right.end, operator=operator.text, operator_start=operator.start,
                        operator_end=operator.end, left=left, right=right)

    def unary(self):
        token = self.peek()
        if token is not None and token.text in ("!", "~", "-", "&", "|", "^"):
            self.take()
            operand = self.unary()
            return Node("unary", token.start, operand.end, operator=token.text, operand=operand)
        return self.primary()

    def primary(self):
        token = self.take()
        if token.text == "(":
            inner = self.ternary()
            close = self.take(")")
            return Node("paren", token.start, close.end, inner=inner)
        if token.text == "{":
            items = [self.ternary()]
            if self.peek() is not None and self.peek().text == "{":
                inner = self.primary()
                close = self.take("}")
                return Node("replicate", token.start, close.end, count=items[0], items=[inner])
            while self.peek() is not None and self.peek().text == ",":
                self.take(",")
                items.append(self.ternary())
            close = self.take("}")
            return Node("concat", token.start, close.end, items=items)
        if token.kind == "number":
            return Node("constant", token.start, token.end, text=token.text)
        if token.kind == "name":
            end = token.end
            selects = []
            while self.peek() is not None and self.peek().text == "[":
                self.take("[")
                depth = 1
                parts = []
                while depth:
                    inner = self.take()
                    if inner.text == "[":
                        depth += 1
                    elif inner.text == "]":
                        depth -= 1
                    if depth:
                        parts.append(inner.text)
                    end = inner.end
                selects.append("".join(parts))
            if self.peek() is not None and self.peek().text == "(":
                raise MutantError(f"function call {token.text}() is not supported")
            return Node("leaf", token.start, end, name=token.text, selects=selects)
        raise MutantError(f"unexpected {token.text!r} in an expression")


def parse_expression(tokens):
    if not tokens:
        raise MutantError("empty expression")
    return ExpressionParser(tokens).parse()


def chain_terms(node):
    """Flatten a left-leaning run of one operator into its terms and operator offsets."""
    operator = node.operator
    terms = []
    operators = []

    def walk(part):
        if part.kind == "binary" and part.operator == operator:
            walk(part.left)
            operators.append((part.operator_start, part.operator_end))
            walk(part.right)
        else:
            terms.append(part)

    walk(node)
    return terms, operators


# Declarations

def declared_widths(stripped):
    """Return {name: (packed width or None, has unpacked dimensions)}."""
    widths = {}
    pattern = re.compile(r"\b(?:input|output|inout)?\s*\b(logic|wire|reg|bit)\b\s*(?:signed\s*)?"
                         r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
                         r"((?:[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)*(?:,\s*(?=[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)*[,;)=]))?)+)")
    for match in pattern.finditer(stripped):
        width = 1
        if match.group(2):
            width = abs(int(match.group(3)) - int(match.group(4))) + 1
        for part in match.group(5).split(","):
            name_match = re.match(r"\s*([A-Za-z_]\w*)\s*(\[.*)?", part)
            if not name_match or name_match.group(1) in DECLARATION_WORDS:
                continue
            widths[name_match.group(1)] = (width, bool(name_match.group(2)))
    return widths


def leaf_width(node, widths):
    if node.kind != "leaf":
        return None
    if node.name not in widths:
        return None
    width, unpacked = widths[node.name]
    selects = list(node.selects)
    if unpacked and selects:
        selects.pop(0)
    if not selects:
        return width
    if len(selects) == 1 and not re.search(r":|\+:|-:", selects[0]):
        return 1
    return None


# Statements

class Statement:
    def __init__(self, kind, start, end, **fields):
        self.kind = kind
        self.start = start
        self.end = end
        self.__dict__.update(fields)


class Scanner:
    """Finds statements, declarations and instance connections in one RTL file."""

    def __init__(self, stripped):
        self.text = stripped
        self.tokens = tokenize(stripped)
        self.position = 0
        self.statements = []
        self.declarations = []
        self.connections = []
        self.skipped = []

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def balanced(self):
        """Consume a bracketed group from the current opening token; return its inner tokens."""
        opening = self.take()
        pairs = {"(": ")", "[": "]", "{": "}"}
        close = pairs[opening.text]
        depth = 1
        inner = []
        while depth:
            if self.peek() is None:
                raise MutantError(f"unbalanced {opening.text} at offset {opening.start}")
            token = self.take()
            if token.text == opening.text:
                depth += 1
            elif token.text == close:
                depth -= 1
            if depth:
                inner.append(token)
        return opening, inner, token

    def until_semicolon(self):
        collected = []
        depth = 0
        while True:
            if self.peek() is None:
                raise MutantError("statement without a closing semicolon")
            token = self.take()
            if token.text in "([{" and token.kind == "operator":
                depth += 1
            elif token.text in ")]}" and token.kind == "operator":
                depth -= 1
            elif token.text == ";" and depth == 0:
                return collected, token
            collected.append(token)

    def skip_label(self):
        if self.peek() is not None and self.peek().text == ":":
            self.take()
            self.take()

    def scan(self):
        frames = [{"always": None, "arm": None}]
        pending_always = None
        pending_arm = None
        while self.peek() is not None:
            token = self.peek()
            word = token.text
            top = frames[-1]
            if word == "module":
                start = token.start
                self.take()
                while self.peek() is not None and self.peek().text != ";":
                    if self.peek().text in "([":
                        self.balanced()
                    else:
                        self.take()
                end = self.take().end
                self.declarations.append((start, end))
            elif word in ("always_ff", "always_comb", "always_latch", "always"):
                self.take()
                pending_always = {"always_ff": "ff", "always_comb": "comb", "always_latch": "latch",
                                  "always": "always"}[word]
                if self.peek() is not None and self.peek().text == "@":
                    self.take()
                    if self.peek().text == "(":
                        self.balanced()
                    else:
                        self.take()
            elif word == "begin":
                self.take()
                self.skip_label()
                frames.append({"always": pending_always or top["always"],
                               "arm": pending_arm if pending_arm is not None else top["arm"],
                               "root": pending_always is not None and pending_arm is None})
                pending_always = None
                pending_arm = None
            elif word == "end":
                self.take()
                self.skip_label()
                if len(frames) == 1:
                    raise MutantError(f"unmatched end at offset {token.start}")
                frames.pop()
            elif word == "if":
                previous = self.tokens[self.position - 1] if self.position else None
                else_if = previous is not None and previous.text == "else"
                start = token.start
                self.take()
                opening, inner, closing = self.balanced()
                if else_if:
                    root = top.get("chain_root", False)
                else:
                    root = pending_always is not None or bool(top.get("root"))
                    top["chain_root"] = root
                self.statements.append(Statement("if", start, closing.end, condition=inner,
                                                 always=pending_always or top["always"], arm=top["arm"]))
                pending_arm = {"condition": (opening.end, closing.start), "first": not else_if, "root": root}
            elif word == "else":
                self.take()
                if self.peek() is not None and self.peek().text != "if":
                    pending_arm = {"condition": None, "first": False, "root": False}
            elif word == "assign":
                start = token.start
                self.take()
                body, semicolon = self.until_semicolon()
                split = [i for i, part in enumerate(body) if part.text == "="]
                if not split:
                    raise MutantError(f"assign without '=' at offset {start}")
                self.statements.append(Statement("assign", start, semicolon.end, left=body[:split[0]],
                                                 right=body[split[0] + 1:], always=None, arm=None))
            elif word in DECLARATION_WORDS:
                start = token.start
                _, semicolon = self.until_semicolon()
                self.declarations.append((start, semicolon.end))
            elif word in ("for", "while", "repeat"):
                self.take()
                if self.peek() is not None and self.peek().text == "(":
                    self.balanced()
            elif word in ("case", "casez", "casex", "unique", "priority"):
                start = token.start
                depth = 0
                while self.peek() is not None:
                    inner = self.take()
                    if inner.text in ("case", "casez", "casex"):
                        depth += 1
                    elif inner.text == "endcase":
                        depth -= 1
                        if depth == 0:
                            break
                self.skipped.append((start, self.tokens[self.position - 1].end, "case statement"))
                pending_arm = None
            elif word in ("function", "task"):
                start = token.start
                closing = "end" + word
                while self.peek() is not None and self.take().text != closing:
                    pass
                self.skipped.append((start, self.tokens[self.position - 1].end, word))
            elif word in STRUCTURE_WORDS or word in (";",):
                self.take()
            elif word in ("initial", "final"):
                start = token.start
                self.take()
                if self.peek() is not None and self.peek().text == "begin":
                    depth = 0
                    while self.peek() is not None:
                        inner = self.take()
                        depth += {"begin": 1, "end": -1}.get(inner.text, 0)
                        if depth == 0:
                            break
                    end = self.tokens[self.position - 1].end
                else:
                    _, semicolon = self.until_semicolon()
                    end = semicolon.end
                self.skipped.append((start, end, f"{word} block"))
            elif top["always"] is None and token.kind == "name" and self.peek(2) is not None \
                    and ((self.peek(1).kind == "name" and self.peek(2).text == "(") or self.peek(1).text == "#"):
                self.instance()
            elif top["always"] is not None or pending_always is not None:
                start = token.start
                body, semicolon = self.until_semicolon()
                split = [i for i, part in enumerate(body) if part.text in ("<=", "=")]
                if not split:
                    self.skipped.append((start, semicolon.end, "procedural call"))
                else:
                    arm = pending_arm if pending_arm is not None else top["arm"]
                    self.statements.append(Statement("procedural", start, semicolon.end, left=body[:split[0]],
                                                     right=body[split[0] + 1:], operator=body[split[0]].text,
                                                     always=pending_always or top["always"], arm=arm))
                pending_arm = None
                pending_always = None
            else:
                start = token.start
                _, semicolon = self.until_semicolon()
                self.skipped.append((start, semicolon.end, "module item"))
        return self

    def instance(self):
        start = self.peek().start
        while self.peek() is not None and self.peek().text != "(":
            if self.peek().text == "#":
                self.take()
                self.balanced()
            else:
                self.take()
        opening, inner, closing = self.balanced()
        i = 0
        while i < len(inner):
            if inner[i].text == ".":
                connection_start = inner[i].start
                depth = 0
                j = i + 2
                while j < len(inner):
                    if inner[j].text == "(":
                        depth += 1
                    elif inner[j].text == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                end = inner[j].end if j < len(inner) else closing.start
                self.connections.append((connection_start, end))
                i = j + 1
            else:
                i += 1
        if self.peek() is not None and self.peek().text == ";":
            self.take()
        self.declarations.append((start, opening.end))


# Line classes

def line_offsets(text):
    offsets = [0]
    for index, char in enumerate(text):
        if char == "\n":
            offsets.append(index + 1)
    return offsets


def line_of(offsets, offset):
    low, high = 0, len(offsets) - 1
    while low < high:
        middle = (low + high + 1) // 2
        if offsets[middle] <= offset:
            low = middle
        else:
            high = middle - 1
    return low + 1


def span_lines(offsets, start, end):
    return set(range(line_of(offsets, start), line_of(offsets, max(start, end - 1)) + 1))


def classify_lines(text, stripped, scanner, lines):
    """Return {line: class} for the given line numbers."""
    offsets = line_offsets(text)
    covered = {}
    for statement in scanner.statements:
        for line in span_lines(offsets, statement.start, statement.end):
            covered.setdefault(line, set()).add("statement")
    for start, end in scanner.declarations:
        for line in span_lines(offsets, start, end):
            covered.setdefault(line, set()).add("declaration")
    for start, end in scanner.connections:
        for line in span_lines(offsets, start, end):
            covered.setdefault(line, set()).add("connection")
    for start, end, _ in scanner.skipped:
        for line in span_lines(offsets, start, end):
            covered.setdefault(line, set()).add("unparsed")
    stripped_lines = stripped.split("\n")
    classes = {}
    for line in lines:
        body = stripped_lines[line - 1].strip() if line - 1 < len(stripped_lines) else ""
        kinds = covered.get(line, set())
        if not body:
            classes[line] = "comment" if text.split("\n")[line - 1].strip() else "blank"
        elif "unparsed" in kinds:
            classes[line] = "unparsed"
        elif "statement" in kinds:
            classes[line] = "statement"
        elif "connection" in kinds:
            classes[line] = "connection"
        elif "declaration" in kinds:
            classes[line] = "declaration"
        elif structural(tokenize(body)):
            classes[line] = "structure"
        else:
            classes[line] = "unparsed"
    return classes


def structural(tokens):
    """Tell whether a line holds only block structure, an always header or a block label."""
    if tokens and tokens[0].text in ("always_ff", "always_comb", "always_latch", "always"):
        return True
    for index, token in enumerate(tokens):
        if token.text in STRUCTURE_WORDS or token.text in (";", ")", "(", ","):
            continue
        if token.text == ":" or (index > 0 and tokens[index - 1].text == ":"):
            continue
        return False
    return True


# Old statements of a hunk

def old_terms(removed_lines):
    """Return [(kind, left text, {(operator, term text)})] from a hunk's removed lines."""
    text = strip_comments("\n".join(removed_lines))
    tokens = tokenize(text)
    found = []
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token.text == "if" and i + 1 < len(tokens) and tokens[i + 1].text == "(":
            depth = 0
            j = i + 1
            while j < len(tokens):
                if tokens[j].text == "(":
                    depth += 1
                elif tokens[j].text == ")":
                    depth -= 1
                    if depth == 0:
                        break
                j += 1
            found.append(("if", "", terms_of(tokens[i + 2:j], text)))
            i = j + 1
            continue
        if token.text in ("<=", "=") and i > 0:
            k = i - 1
            while k > 0 and tokens[k].text not in (";", "begin", "end", "else", ")", "assign"):
                k -= 1
            left_tokens = tokens[k + 1:i] if tokens[k].text in (";", "begin", "end", "else", ")", "assign") \
                else tokens[k:i]
            j = i + 1
            while j < len(tokens) and tokens[j].text != ";":
                j += 1
            kind = "assign" if k >= 0 and tokens[k].text == "assign" else "procedural"
            found.append((kind, "".join(part.text for part in left_tokens), terms_of(tokens[i + 1:j], text)))
            i = j + 1
            continue
        i += 1
    return found


def terms_of(tokens, text):
    """Return every (operator, term text) of the chains in one expression."""
    try:
        node = parse_expression(tokens)
    except MutantError:
        return set()
    terms = {("*", normal(text[node.start:node.end]))}

    def walk(part):
        if part.kind == "binary" and part.operator in CHAIN_OPERATORS:
            parts, _ = chain_terms(part)
            for term in parts:
                terms.add((part.operator, normal(text[term.start:term.end])))
                walk(term)
            return
        for child in children(part):
            walk(child)

    walk(node)
    return terms


def normal(text):
    """Return an expression's text without spaces, comments or outer parentheses."""
    text = re.sub(r"\s+", "", strip_comments(text))
    while text.startswith("(") and text.endswith(")"):
        depth = 0
        for index, char in enumerate(text):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if depth == 0 and index < len(text) - 1:
                return text
        text = text[1:-1]
    return text


def children(node):
    if node.kind == "binary":
        return [node.left, node.right]
    if node.kind == "unary":
        return [node.operand]
    if node.kind == "paren":
        return [node.inner]
    if node.kind in ("concat", "replicate"):
        return list(node.items)
    if node.kind == "ternary":
        return [node.condition, node.true, node.false]
    return []


# Mutant drawing

class Mutant:
    def __init__(self, path, line, kind, target, description, edits, original):
        self.path = path
        self.line = line
        self.kind = kind
        self.target = target
        self.description = re.sub(r"\s+", " ", description).strip()
        self.edits = edits
        self.original = original
        self.identifier = ""
        self.duplicate_of = ""
        self.verdict = "not run"
        self.caught_by = ""
        self.detail = ""
        self.seconds = 0.0


def slug(text, limit=40):
    text = text.replace("!", "not_").replace("~", "inv_").replace("&", "_and_").replace("|", "_or_")
    text = re.sub(r"[^A-Za-z0-9_]+", "_", text)
    text = re.sub(r"_+", "_", text).strip("_")
    if len(text) > limit:
        digest = hashlib.sha1(text.encode()).hexdigest()[:6]
        text = text[:limit - 7].rstrip("_") + "_" + digest
    return text or "expr"


def constant_value(text):
    match = re.fullmatch(r"(\d+)\s*'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if not match:
        return None
    width = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
    value = int(match.group(4).replace("_", ""), base)
    return width, match.group(3).lower(), value


def constant_text(width, base, value):
    if base == "b":
        return f"{width}'b{value:0{width}b}"
    if base == "h":
        return f"{width}'h{value:0{(width + 3) // 4}x}"
    if base == "o":
        return f"{width}'o{value:o}"
    return f"{width}'d{value}"


def draw_expression(path, text, offsets, node, widths, boolean, added_terms, mutants, negated=False):
    """Draw operator, negation, term and constant mutants inside one expression."""

    def source(part):
        return text[part.start:part.end]

    def add(start, end, replacement, kind, target, description):
        mutants.append(Mutant(path, line_of(offsets, start), kind, target, description,
                              [(start, end, replacement)], text[start:end]))

    if node.kind == "binary" and node.operator in CHAIN_OPERATORS:
        terms, operators = chain_terms(node)
        operator = node.operator
        texts = [source(term) for term in terms]

        # Swap each operator of the chain, keeping the left-to-right grouping
        if operator in SWAPS:
            for index, (op_start, _) in enumerate(operators):
                grouped = texts[0]
                for k in range(1, len(texts)):
                    used = SWAPS[operator] if k - 1 == index else operator
                    grouped = f"({grouped} {used} {texts[k]})"
                mutants.append(Mutant(path, line_of(offsets, op_start), f"{OPERATOR_NAMES[operator]}_to_"
                                      f"{OPERATOR_NAMES[SWAPS[operator]]}", slug(texts[index + 1]),
                                      f"'{operator}' before {texts[index + 1]} becomes '{SWAPS[operator]}'",
                                      [(node.start, node.end, grouped)], source(node)))

        # Invert the chain's output
        if boolean and not negated:
            add(node.start, node.end, f"!({source(node)})", "inverted", slug(source(node)),
                f"{source(node)} inverted")

        # Remove each added term
        for index, term in enumerate(terms):
            if (operator, normal(texts[index])) not in added_terms:
                continue
            rest = [texts[k] for k in range(len(texts)) if k != index]
            replacement = f"({f' {operator} '.join(rest)})"
            mutants.append(Mutant(path, line_of(offsets, term.start), "term_removed", slug(texts[index]),
                                  f"term {texts[index]} removed from the '{operator}' chain",
                                  [(node.start, node.end, replacement)], source(node)))

        for term in terms:
            draw_expression(path, text, offsets, term, widths, operator in ("&", "|", "&&", "||"), added_terms,
                            mutants)
        return

    if node.kind == "binary" and node.operator in SWAPS:
        add(node.operator_start, node.operator_end, SWAPS[node.operator],
            f"{OPERATOR_NAMES[node.operator]}_to_{OPERATOR_NAMES[SWAPS[node.operator]]}",
            slug(source(node.right)), f"'{node.operator}' becomes '{SWAPS[node.operator]}'")
        for child in (node.left, node.right):
            draw_expression(path, text, offsets, child, widths, False, added_terms, mutants)
        return

    if node.kind == "unary" and node.operator in ("!", "~"):
        operand = source(node.operand)
        add(node.start, node.end, operand, "not_removed", slug(operand), f"'{node.operator}' removed from "
            f"{source(node)}")
        draw_expression(path, text, offsets, node.operand, widths, boolean, added_terms, mutants, negated=True)
        return

    if node.kind == "paren":
        draw_expression(path, text, offsets, node.inner, widths, boolean, added_terms, mutants, negated)
        return

    if node.kind == "leaf":
        if boolean and not negated and leaf_width(node, widths) == 1:
            add(node.start, node.end, f"!{source(node)}", "not_added", slug(source(node)),
                f"'!' added to {source(node)}")
        return

    if node.kind == "constant":
        parsed = constant_value(source(node))
        if parsed is None:
            return
        width, base, value = parsed
        for bit in range(width):
            flipped = constant_text(width, base, value ^ (1 << bit))
            add(node.start, node.end, flipped, "constant_flip", f"{slug(source(node))}_bit{bit}",
                f"bit {bit} of {source(node)} flipped, to {flipped}")
        return

    if node.kind in ("concat", "replicate"):
        for item in node.items:
            draw_expression(path, text, offsets, item, widths, item.kind == "leaf", added_terms, mutants)
        return

    for child in children(node):
        draw_expression(path, text, offsets, child, widths, False, added_terms, mutants)


def reset_like(text):
    return bool(re.search(r"rst|reset", text))


def draw_file(path, text, hunks):
    """Return the changed-line listing and the mutants of one patched RTL file."""
    stripped = strip_comments(text)
    scanner = Scanner(stripped).scan()
    offsets = line_offsets(text)
    widths = declared_widths(stripped)
    file_lines = text.split("\n")

    added = {}
    hunk_of = {}
    for number, hunk in enumerate(hunks):
        for line, content in hunk["added"].items():
            if line - 1 >= len(file_lines) or file_lines[line - 1].rstrip() != content.rstrip():
                raise MutantError(f"{path}:{line} differs from the patch; apply the patch to the copy again")
            added[line] = content
            hunk_of[line] = number

    classes = classify_lines(text, stripped, scanner, sorted(added))
    listing = [{"file": path, "line": line, "class": classes[line], "text": added[line].strip()}
               for line in sorted(added)]
    unparsed = [row for row in listing if row["class"] == "unparsed"]
    if unparsed:
        raise MutantError("unparsed changed lines: " + "; ".join(f"{row['file']}:{row['line']} {row['text']}"
                                                                  for row in unparsed))

    mutants = []
    for statement in scanner.statements:
        lines = span_lines(offsets, statement.start, statement.end)
        changed = sorted(lines & set(added))
        if not changed:
            continue
        hunk = hunks[hunk_of[changed[0]]]
        before = old_terms(hunk["removed"])

        if statement.kind == "if":
            expression_tokens = statement.condition
            left_text = ""
            boolean = True
        else:
            expression_tokens = statement.right
            left_text = "".join(token.text for token in statement.left)
            left_node = parse_expression(statement.left)
            boolean = leaf_width(left_node, widths) == 1
        node = parse_expression(expression_tokens)

        # Take the matching old statement's terms as already there
        new_terms = terms_of(expression_tokens, stripped)
        candidates = [terms for kind, left, terms in before
                      if (statement.kind == "if" and kind == "if")
                      or (statement.kind != "if" and kind != "if" and normal(left) == normal(left_text))]
        new_texts = {term for _, term in new_terms}
        best = max(candidates, key=lambda terms: len({term for _, term in terms} & new_texts), default=set())
        if statement.kind == "if" and not ({term for _, term in best} & new_texts):
            best = set()
        added_terms = {(operator, term) for operator, term in new_terms
                       if operator != "*" and (operator, term) not in best and ("*", term) not in best}

        draw_expression(path, text, offsets, node, widths, boolean, added_terms, mutants)

        # Stick each one-bit condition at 0 and at 1
        if boolean and node.kind != "constant":
            for value in (0, 1):
                mutants.append(Mutant(path, line_of(offsets, node.start), f"stuck_{value}", "condition",
                                      f"{text[node.start:node.end]} stuck at {value}",
                                      [(node.start, node.end, f"1'b{value}")], text[node.start:node.end]))

        # Lose a changed assignment of a register's reset or enable branch
        if statement.kind == "procedural" and statement.always == "ff" and statement.arm is not None:
            arm = statement.arm
            condition = "" if arm["condition"] is None else stripped[arm["condition"][0]:arm["condition"][1]]
            if arm["condition"] is None:
                kind = "else_lost"
            elif reset_like(condition) or (arm.get("root") and arm["first"]
                                           and re.fullmatch(r"\s*!\s*\w+\s*", condition)):
                kind = "reset_lost"
            else:
                kind = "enable_lost"
            statement_text = text[statement.start:statement.end]
            label = condition.strip() if condition else "else"
            mutants.append(Mutant(path, line_of(offsets, statement.start), kind, slug(left_text),
                                  f"{statement_text} dropped from the branch ({label})",
                                  [(statement.start, statement.end, "")], statement_text))
    return listing, mutants


def name_mutants(mutants):
    """Give each mutant an id from its file, line and change, and mark exact duplicates."""
    seen_ids = {}
    seen_text = {}
    for mutant in mutants:
        stem = os.path.splitext(os.path.basename(mutant.path))[0]
        base = f"{stem}.{mutant.line}.{mutant.kind}.{mutant.target}"
        count = seen_ids.get(base, 0) + 1
        seen_ids[base] = count
        mutant.identifier = base if count == 1 else f"{base}.{count}"
        key = (mutant.path, tuple(mutant.edits))
        if key in seen_text:
            mutant.duplicate_of = seen_text[key]
            mutant.verdict = "duplicate"
        else:
            seen_text[key] = mutant.identifier


def apply_edits(text, edits):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def draw(patch_path, source):
    with open(patch_path) as handle:
        patch = read_patch(handle.read())
    listing = []
    mutants = []
    texts = {}
    rtl_files = [path for path in patch if path.endswith(RTL_SUFFIXES) and path.split("/")[0] == "rtl"]
    if not rtl_files:
        raise MutantError(f"{patch_path} changes no file under rtl/")
    for path in rtl_files:
        full = os.path.join(source, path)
        if not os.path.isfile(full):
            raise MutantError(f"{full} is missing from the patched copy")
        with open(full) as handle:
            texts[path] = handle.read()
        file_listing, file_mutants = draw_file(path, texts[path], patch[path])
        listing += file_listing
        mutants += file_mutants
    name_mutants(mutants)
    return listing, mutants, texts


# Building and running

class Bench:
    def __init__(self, name, top, files, inc, plusargs, defines):
        self.name = name
        self.top = top
        self.files = files
        self.inc = inc
        self.plusargs = plusargs
        self.defines = defines


def run_name(plusargs):
    return ",".join(part.lstrip("+") for part in plusargs.split())


def load_benches(design, config, which, release_runs):
    benches = []
    if which == "all":
        for index, extra in enumerate(config.get("extra_bench", [])):
            for path in extra.get("files", []):
                if not os.path.isfile(path):
                    raise MutantError(f"bench file {path} of {extra.get('top')} is missing, so its runs can't be made")
            if not extra.get("plusargs"):
                raise MutantError(f"{extra.get('top')} lists no runs")
            benches.append(Bench(extra["top"], extra["top"], extra["files"], extra.get("inc", []),
                                 extra["plusargs"], extra.get("defines", [])))
        if not benches:
            raise MutantError("the configuration lists no [[extra_bench]] for the new behaviour")
    release = design["bench"]
    plusargs = list(release["plusargs"])
    if release_runs:
        wanted = set(release_runs)
        plusargs = [entry for entry in plusargs if run_name(entry).split(",")[0].split("=")[-1] in wanted
                    or run_name(entry) in wanted]
        missing = wanted - {run_name(entry).split(",")[0].split("=")[-1] for entry in plusargs} \
            - {run_name(entry) for entry in plusargs}
        if missing:
            raise MutantError(f"release runs not in the design description: {', '.join(sorted(missing))}")
    benches.append(Bench(release["top"], release["top"], release["files"], release.get("inc", []), plusargs,
                         release.get("defines", [])))
    return benches


class Runner:
    def __init__(self, args, design, models, benches, texts):
        self.args = args
        self.design = design
        self.models = models
        self.benches = benches
        self.texts = texts
        self.period = design["clocks"][0]["period_ns"]
        self.runtime = {}
        self.cache = args.runtime_cache or os.path.join(args.out, "runtime")
        self.key = runtime_key()
        for bench in benches:
            folder = os.path.join(self.cache, bench.name)
            key_path = os.path.join(folder, "key")
            if os.path.isfile(key_path) and open(key_path).read() == self.key:
                self.runtime[bench.name] = folder

    def keep_runtime(self, bench, obj):
        """Keep the simulator runtime objects of one build for every later build of the bench."""
        folder = os.path.join(self.cache, bench.name)
        os.makedirs(folder, exist_ok=True)
        for name in RUNTIME_OBJECTS:
            if os.path.isfile(os.path.join(obj, name)):
                shutil.copy(os.path.join(obj, name), os.path.join(folder, name))
        with open(os.path.join(folder, "key"), "w") as handle:
            handle.write(self.key)
        self.runtime[bench.name] = folder

    def command_file(self, path, cwd, command):
        with open(path, "w") as handle:
            handle.write(f"cd {cwd} && {' '.join(command)}\n")

    def lay_source(self, folder, mutant):
        """Return the design files, with the mutant's file replaced by a changed copy."""
        source = os.path.normpath(self.args.source)
        files = []
        for path in self.design["files"]:
            normal_path = os.path.normpath(path)
            if mutant is not None and normal_path == os.path.join(source, os.path.normpath(mutant.path)):
                target = os.path.join(folder, "src", mutant.path)
                os.makedirs(os.path.dirname(target), exist_ok=True)
                with open(target, "w") as handle:
                    handle.write(apply_edits(self.texts[mutant.path], mutant.edits))
                files.append(target)
            else:
                files.append(path)
        if mutant is not None and not any(path.startswith(folder) for path in files):
            raise MutantError(f"{mutant.path} of the patch is not among the design files")
        return files

    def build(self, folder, files, bench, jobs):
        root = os.getcwd()
        obj = os.path.join(folder, "obj")
        shutil.rmtree(obj, ignore_errors=True)
        includes = []
        for directory in [os.path.dirname(os.path.abspath(path)) for path in files] \
                + [os.path.abspath(path) for path in self.design.get("inc", []) + bench.inc]:
            if directory not in includes:
                includes.append(directory)
        defines = [f"-D{define}" for define in self.design.get("defines", []) + bench.defines]
        command = ["verilator", *BUILD_FLAGS, "--Mdir", obj, "--top-module", bench.top, *defines,
                   *[f"-I{directory}" for directory in includes],
                   *[os.path.abspath(path) for path in self.models + files + bench.files]]
        self.command_file(os.path.join(folder, "verilate.log.cmd"), root, command)
        with open(os.path.join(folder, "verilate.log"), "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=self.args.build_timeout)
        if result.returncode != 0:
            return f"verilate failed, see {folder}/verilate.log"

        # Reuse the simulator runtime objects of the unmutated build, which share every flag
        cached = self.runtime.get(bench.name)
        if cached:
            for name in RUNTIME_OBJECTS:
                if os.path.isfile(os.path.join(cached, name)):
                    shutil.copy(os.path.join(cached, name), os.path.join(obj, name))
        command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(jobs), *MAKE_FLAGS]
        self.command_file(os.path.join(folder, "compile.log.cmd"), root, command)
        with open(os.path.join(folder, "compile.log"), "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=self.args.build_timeout)
        if result.returncode != 0 or not os.path.isfile(os.path.join(obj, "bench")):
            return f"compile failed, see {folder}/compile.log"
        return None

    def run(self, folder, bench, plusargs):
        name = run_name(plusargs)
        log_path = os.path.join(folder, f"run.{name}.log")
        command = [*RUN_LIMITS, os.path.abspath(os.path.join(folder, "obj", "bench")), "+verilator+seed+1",
                   *plusargs.split(), f"+period_ns={self.period}"]
        self.command_file(log_path + ".cmd", os.getcwd(), command)
        with open(log_path, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=self.args.timeout)
                code = result.returncode
            except subprocess.TimeoutExpired:
                return False, f"time-out after {self.args.timeout} s"
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
        return judge(lines, code)

    def try_design(self, key, mutant, stop_at_first):
        """Build and run every bench on one copy; return (all passed, first failure, [failures])."""
        folder = os.path.join(self.args.out, "runs", key)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        files = self.lay_source(folder, mutant)

        # Build every bench of the unmutated copy at once, and a mutant's only when it is needed
        built = {}
        if mutant is None:
            jobs = max(1, self.args.cores // len(self.benches))
            with concurrent.futures.ThreadPoolExecutor(max_workers=len(self.benches)) as pool:
                futures = {bench.name: pool.submit(self.build_bench, folder, files, bench, jobs)
                           for bench in self.benches}
                built = {name: future.result() for name, future in futures.items()}

        failures = []
        for bench in self.benches:
            bench_folder = os.path.join(folder, bench.name)
            problem = built[bench.name] if bench.name in built \
                else self.build_bench(folder, files, bench, self.args.build_jobs)
            if problem:
                return None, f"{bench.name}: {problem}", failures
            for plusargs in bench.plusargs:
                passed, reason = self.run(bench_folder, bench, plusargs)
                if not passed:
                    failures.append((f"{bench.name}:{run_name(plusargs)}", reason))
                    if stop_at_first:
                        break
            if not self.args.keep_builds:
                shutil.rmtree(os.path.join(bench_folder, "obj"), ignore_errors=True)
            if failures and stop_at_first:
                break
        if not self.args.keep_builds:
            for bench in self.benches:
                shutil.rmtree(os.path.join(folder, bench.name, "obj"), ignore_errors=True)
        return not failures, failures[0] if failures else None, failures

    def build_bench(self, folder, files, bench, jobs):
        bench_folder = os.path.join(folder, bench.name)
        os.makedirs(bench_folder, exist_ok=True)
        problem = self.build(bench_folder, files, bench, jobs)
        if not problem and self.runtime.get(bench.name) is None:
            self.keep_runtime(bench, os.path.join(bench_folder, "obj"))
        return problem


def fingerprint(paths):
    """Hash every input file, so that a change during the run can be seen."""
    digests = {}
    for path in sorted(set(paths)):
        with open(path, "rb") as handle:
            digests[path] = hashlib.sha256(handle.read()).hexdigest()
    return digests


def runtime_key():
    """Name the simulator version and flags that the runtime objects were built with."""
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    return "\n".join([version, *BUILD_FLAGS, *MAKE_FLAGS]) + "\n"


def judge(lines, code):
    """Pass a run whose last line of its own is BENCH PASS, with no failure printed."""
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    for line in own:
        if "BENCH FAIL" in line:
            return False, line.strip()[:200]
        if re.match(r"\s*(\[\d+\]\s*)?%(Error|Fatal)", line):
            return False, line.strip()[:200]
    if code != 0:
        return False, f"exit code {code}"
    if not own or own[-1].strip() != "BENCH PASS":
        return False, f"last line is {own[-1].strip()[:120]!r}" if own else "no output"
    return True, ""


# Reports

CSV_FIELDS = ["id", "file", "line", "kind", "change", "original", "mutated", "duplicate_of", "verdict",
              "caught_by", "detail", "seconds"]


def write_csv(path, mutants):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=CSV_FIELDS)
        writer.writeheader()
        for mutant in mutants:
            start, end, replacement = mutant.edits[0]
            writer.writerow({"id": mutant.identifier, "file": mutant.path, "line": mutant.line, "kind": mutant.kind,
                             "change": mutant.description, "original": normal_space(mutant.original),
                             "mutated": normal_space(replacement), "duplicate_of": mutant.duplicate_of,
                             "verdict": mutant.verdict, "caught_by": mutant.caught_by,
                             "detail": mutant.detail, "seconds": f"{mutant.seconds:.1f}"})


def normal_space(text):
    return re.sub(r"\s+", " ", text).strip()


def print_table(mutants):
    rows = [mutant for mutant in mutants if mutant.verdict in ("caught", "survived", "error")]
    width = max([len(mutant.identifier) for mutant in rows] + [2])
    print(f"{'id':<{width}}  {'verdict':<8}  {'caught by':<28}  change", flush=True)
    for mutant in rows:
        change = mutant.description if len(mutant.description) <= 70 else mutant.description[:67] + "..."
        print(f"{mutant.identifier:<{width}}  {mutant.verdict:<8}  {mutant.caught_by:<28}  {change}", flush=True)


def read_kept(path):
    """Return the kept survivors: id, then its reason, a line each."""
    kept = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            identifier, _, reason = line.partition(" ")
            if not reason.strip():
                raise MutantError(f"{path}:{number}: kept mutant {identifier} has no reason")
            kept[identifier] = reason.strip()
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="the RTL patch")
    parser.add_argument("--source", required=True, help="patched copy holding rtl/ and tb/")
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [[extra_bench]] entries")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--benches", choices=("all", "release"), default="all",
                        help="release takes the release bench alone")
    parser.add_argument("--release-runs", default="", help="comma-separated release runs; default every run")
    parser.add_argument("--cores", type=int, default=8)
    parser.add_argument("--build-jobs", type=int, default=2, help="compile jobs of one build")
    parser.add_argument("--timeout", type=float, default=60.0, help="seconds a run may take")
    parser.add_argument("--build-timeout", type=float, default=1200.0)
    parser.add_argument("--select", default="", help="run only the mutants whose id matches this expression")
    parser.add_argument("--list", action="store_true", help="draw and list the mutants, and run nothing")
    parser.add_argument("--keep-builds", action="store_true")
    parser.add_argument("--runtime-cache", default="", help="folder of simulator runtime objects shared by runs")
    parser.add_argument("--kept", default="", help="survivors that no allowed input sequence can tell apart, "
                        "one id a line with its reason")
    args = parser.parse_args()

    started = time.time()
    try:
        if args.build_jobs < 1 or args.cores < args.build_jobs:
            raise MutantError("--cores must be at least --build-jobs")
        listing, mutants, texts = draw(args.patch, args.source)
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "changed_lines.csv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["file", "line", "class", "text"])
            writer.writeheader()
            writer.writerows(listing)
        statements = sum(1 for row in listing if row["class"] == "statement")
        live = [mutant for mutant in mutants if not mutant.duplicate_of]
        if args.select:
            live = [mutant for mutant in live if re.search(args.select, mutant.identifier)]
            log(f"{len(live)} mutants match {args.select!r}; the rest are not run")
        duplicates = sum(1 for mutant in mutants if mutant.duplicate_of)
        log(f"{len(listing)} changed lines, {statements} of them statements; {len(mutants)} mutants, "
            f"{duplicates} duplicates set aside")
        csv_path = os.path.join(args.out, "mutants.csv")
        write_csv(csv_path, mutants)
        if args.list:
            for mutant in mutants:
                print(f"{mutant.identifier}  {mutant.description}")
            return 0

        with open(args.design) as handle:
            design = json.load(handle)
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        models = list(args.model)
        for macro in config.get("macro", []):
            models += macro.get("model", [])
        for path in models:
            if not os.path.isfile(path):
                raise MutantError(f"model {path} is missing")
        release_runs = [name for name in args.release_runs.split(",") if name]
        benches = load_benches(design, config, args.benches, release_runs)
        for bench in benches:
            log(f"bench {bench.name}: {len(bench.plusargs)} runs ({', '.join(run_name(p) for p in bench.plusargs)})")
        runner = Runner(args, design, models, benches, texts)
        inputs = [args.patch, args.design, *models, *design["files"]]
        for bench in benches:
            inputs += bench.files
        before = fingerprint(inputs)

        # Pass every run on the unmutated copy first
        log("building and running the unmutated copy")
        passed, first, failures = runner.try_design("unmutated", None, stop_at_first=False)
        if passed is None:
            raise MutantError(f"the unmutated copy does not build: {first}")
        if not passed:
            raise MutantError("the unmutated copy fails " + "; ".join(f"{run} ({reason})" for run, reason in failures))
        log(f"unmutated copy passes every run, {time.time() - started:.0f} s")

        # Run the mutants side by side
        workers = max(1, args.cores // args.build_jobs)
        done = 0

        def attempt(mutant):
            begin = time.time()
            passed, first, _ = runner.try_design(mutant.identifier, mutant, stop_at_first=True)
            mutant.seconds = time.time() - begin
            if passed is None:
                mutant.verdict = "error"
                mutant.detail = first
            elif passed:
                mutant.verdict = "survived"
            else:
                mutant.verdict = "caught"
                mutant.caught_by = first[0]
                mutant.detail = first[1]
            return mutant

        with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
            for mutant in pool.map(attempt, live):
                done += 1
                log(f"[{done}/{len(live)}] {mutant.identifier}: {mutant.verdict}"
                    f"{' by ' + mutant.caught_by if mutant.caught_by else ''} ({mutant.seconds:.0f} s)")

        write_csv(csv_path, mutants)
        changed = [path for path, digest in fingerprint(inputs).items() if digest != before[path]]
        with open(args.config, "rb") as handle:
            config_after = tomllib.load(handle)
        if any(config_after.get(key) != config.get(key) for key in ("extra_bench", "macro")):
            changed.append(f"{args.config} [[extra_bench]] or [[macro]]")
        if changed:
            raise MutantError("inputs changed during the run, so the verdicts mix versions: " + ", ".join(changed))
        print_table(live)
        caught = [mutant for mutant in live if mutant.verdict == "caught"]
        survivors = [mutant for mutant in live if mutant.verdict == "survived"]
        errors = [mutant for mutant in live if mutant.verdict == "error"]
        elapsed = time.time() - started
        summary = {"mutants": len(live), "duplicates": duplicates, "caught": len(caught),
                   "survived": len(survivors), "errors": len(errors), "seconds": round(elapsed, 1),
                   "benches": {bench.name: [run_name(p) for p in bench.plusargs] for bench in benches},
                   "survivors": [{"id": m.identifier, "file": m.path, "line": m.line, "change": m.description}
                                 for m in survivors]}
        with open(os.path.join(args.out, "summary.json"), "w") as handle:
            json.dump(summary, handle, indent=1)
        with open(os.path.join(args.out, "survivors.txt"), "w") as handle:
            for mutant in survivors:
                handle.write(f"{mutant.path}:{mutant.line}  {mutant.identifier}  {mutant.description}\n")
        # Hold each survivor to the kept list, and each kept entry to a survivor
        kept = read_kept(args.kept) if args.kept else {}
        survived_ids = {mutant.identifier for mutant in survivors}
        for mutant in survivors:
            if mutant.identifier in kept:
                print(f"KEPT {mutant.path}:{mutant.line}  {mutant.description}: {kept[mutant.identifier]}")
            else:
                print(f"SURVIVED {mutant.path}:{mutant.line}  {mutant.description}  ({mutant.identifier})")
        stale = sorted(identifier for identifier in kept if identifier not in survived_ids)
        for identifier in stale:
            print(f"STALE kept entry {identifier}: it was caught or not drawn")
        for mutant in errors:
            print(f"ERROR {mutant.path}:{mutant.line}  {mutant.description}: {mutant.detail}")
        unkept = [mutant for mutant in survivors if mutant.identifier not in kept]
        print(f"eco_mutants: {len(live)} mutants, {len(caught)} caught, {len(survivors)} survived "
              f"({len(survivors) - len(unkept)} kept with a reason), {len(errors)} not built, {elapsed:.0f} s")
        if errors:
            return 2
        return 1 if unkept or stale else 0
    except (MutantError, OSError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"eco_mutants: FAIL: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
