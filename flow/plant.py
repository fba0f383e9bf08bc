#!/usr/bin/env python3
# ============================================================================
# plant.py   Planted faults in copies of the design
# ============================================================================

import argparse
import csv
import hashlib
import io
import json
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import tempfile
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = "tests/cases/planted.csv"
COLUMNS = ["id", "file", "line", "original", "operator", "mutated", "check", "status"]
CONSTRAINT_FILES = ["constraints/dpd.lpf", "flow/settings.mk"]
BUILD_TIMEOUT = 120


# ============================================================================
# Checks
# ============================================================================

class Step:

    def __init__(self, name, command, tools, timeout, cwd=".", netlist=False):
        self.name = name
        self.command = command
        self.tools = tools
        self.timeout = timeout
        self.cwd = cwd
        self.netlist = netlist


# The audit reads a netlist synthesized once from the unmodified design. The
# constraint operators change no synthesis input, so the netlist of a
# constraint mutant is the same.
STEPS = {
    "pd-unit": Step("pd-unit", ["sh", "tests/unit/pd/run.sh"],
                    ["sh", "python3", "verilator"], 600),
    "framer-unit": Step("framer-unit",
                        ["python3", "tests/unit/framer/run_framer_tb.py",
                         "--build", "build/plant-framer", "--quick"],
                        ["python3", "verilator"], 900),
    "limiter-proof": Step("limiter-proof", ["sh", "formal/run_formal.sh", "build/plant-formal"],
                          ["sh", "sby", "yosys", "yosys-smtbmc", "yices-smt2", "z3"], 1500),
    "regs-sim": Step("regs-sim", ["make", "-C", "tests/unit/regs", "sim"],
                     ["make", "verilator"], 900),
    "regs-xcheck": Step("regs-xcheck", ["make", "-C", "tests/unit/regs", "xcheck"],
                        ["make", "iverilog", "vvp"], 600),
    "regs-lint": Step("regs-lint", ["make", "-C", "tests/unit/regs", "lint"],
                      ["make", "verilator"], 300),
    "io-unit": Step("io-unit", ["make", "-C", "tests/unit/io", "rx", "obs", "chain"],
                    ["make", "verilator", "python3"], 1200),
    "io-lint": Step("io-lint", ["make", "-C", "tests/unit/io", "lint"],
                    ["make", "verilator"], 300),
    "top-short": Step("top-short", ["bash", "tests/top/run.sh", "short"],
                      ["bash", "verilator", "python3"], 1200),
    "audit": Step("audit", ["make", "-f", "flow/flow.mk", "audit"],
                  ["make", "python3"], 300, netlist=True),
    "obs-unit": Step("obs-unit", ["make", "-C", "tests/unit/obs", "all"],
                     ["make", "verilator", "python3"], 600),
    "capture-unit": Step("capture-unit", ["make", "-C", "tests/unit/capture", "all"],
                         ["make", "verilator", "python3"], 900),
    "acc-unit": Step("acc-unit", ["make", "-C", "tests/unit/acc", "all"],
                     ["make", "verilator", "python3"], 900),
    "cpu-unit": Step("cpu-unit", ["make", "-C", "tests/unit/cpu", "all"],
                     ["make", "verilator", "python3", "riscv64-unknown-elf-gcc"], 900),
    "cpu-lint": Step("cpu-lint", ["make", "-C", "tests/unit/cpu_dev", "lint"],
                     ["make", "verilator"], 300),
}

# Steps run in order, and the first one that fails catches the fault
CHECKS = {
    "pd-unit": ["pd-unit"],
    "framer-unit+limiter-proof": ["framer-unit", "limiter-proof"],
    "regs-unit": ["regs-sim", "regs-xcheck", "regs-lint"],
    "io-unit": ["io-unit", "io-lint"],
    "top-short": ["top-short"],
    "audit": ["audit"],
    "obs-unit": ["obs-unit"],
    "capture-unit": ["capture-unit"],
    "acc-unit": ["acc-unit"],
    "cpu-unit": ["cpu-unit", "cpu-lint"],
}

# Check of every file that a draw can pick, by path prefix. The longest
# prefix that matches wins. A drawable file that no prefix covers is an
# error, so a new RTL folder needs its row here before it can be drawn from.
FILE_CHECKS = {
    "rtl/pd/":               "pd-unit",
    "rtl/framer/":           "framer-unit+limiter-proof",
    "rtl/regs/":             "regs-unit",
    "rtl/io/":               "io-unit",
    "rtl/common/dpd_mult.v": "pd-unit",
    "rtl/common/":           "io-unit",
    "rtl/top/":              "top-short",
    "rtl/obs/":              "obs-unit",
    "rtl/capture/":          "capture-unit",
    "rtl/acc/":              "acc-unit",
    "rtl/cpu/":              "cpu-unit",
    "constraints/":          "audit",
    "flow/settings.mk":      "audit",
}


def check_for(path):
    """The check mapped to a file, or None when no prefix covers it."""
    matches = [prefix for prefix in FILE_CHECKS if path == prefix or path.startswith(prefix)]
    return FILE_CHECKS[max(matches, key=len)] if matches else None


def unmapped(paths):
    return sorted(path for path in paths if check_for(path) is None)


# ============================================================================
# Verilog lexer
# ============================================================================

TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<attribute>\(\*(?!\s*\)).*?\*\))
  | (?P<sized>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?][0-9a-fA-FxXzZ?_]*)
  | (?P<based>'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?][0-9a-fA-FxXzZ?_]*)
  | (?P<real>\d[\d_]*\.\d[\d_]*(?:[eE][+-]?\d+)?)
  | (?P<decimal>\d[\d_]*)
  | (?P<name>[A-Za-z_$][\w$]*|\\\S+)
  | (?P<directive>`\w+)
  | (?P<op><<<|>>>|===|!==|<<|>>|<=|>=|==|!=|&&|\|\||~&|~\||~\^|\^~|\+:|-:|\*\*|->
        |[-+*/%<>=!~&|^?:;,.()\[\]{}@#'])
  | (?P<other>.)
""", re.X)

KEYWORDS = {
    "always", "always_comb", "always_ff", "and", "assign", "begin", "case", "casex",
    "casez", "default", "else", "end", "endcase", "endfunction", "endgenerate",
    "endmodule", "for", "function", "generate", "genvar", "if", "initial", "inout",
    "input", "integer", "localparam", "logic", "module", "negedge", "or", "output",
    "parameter", "posedge", "real", "reg", "return", "signed", "unsigned", "while",
    "wire",
}

SYSTEM_TASKS = {"$display", "$write", "$monitor", "$strobe", "$finish", "$stop",
                "$error", "$fatal", "$warning", "$info", "$fwrite", "$fdisplay",
                "$dumpfile", "$dumpvars", "$readmemh", "$readmemb"}


class Token:

    def __init__(self, kind, text, start, line=0):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = start + len(text)
        self.line = line

    def __repr__(self):
        return f"Token({self.kind}, {self.text!r})"


def lex(code, line=0):
    tokens = []
    for match in TOKEN_RE.finditer(code):
        kind = match.lastgroup
        if kind == "space":
            continue
        tokens.append(Token(kind, match.group(), match.start(), line))
    return tokens


def is_operand_end(token):
    if token is None:
        return False
    if token.kind == "name":
        return token.text not in KEYWORDS
    if token.kind in ("sized", "based", "decimal", "real", "string"):
        return True
    return token.kind == "op" and token.text in (")", "]", "}")


def matching(tokens, index, opening, closing):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].kind != "op":
            continue
        if tokens[position].text == opening:
            depth += 1
        elif tokens[position].text == closing:
            depth -= 1
            if depth == 0:
                return position
    return None


# ============================================================================
# Synthesizable view of a Verilog file
# ============================================================================

def strip_comments(lines):
    """Lines with comments blanked to spaces, so positions still match."""
    code_lines = []
    in_block = False
    for text in lines:
        code = list(text)
        position = 0
        in_string = False
        while position < len(text):
            pair = text[position:position + 2]
            if in_block:
                if pair == "*/":
                    code[position] = code[position + 1] = " "
                    in_block = False
                    position += 2
                    continue
                code[position] = " "
            elif in_string:
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == '"':
                    in_string = False
            elif text[position] == '"':
                in_string = True
            elif pair == "//":
                for rest in range(position, len(text)):
                    code[rest] = " "
                break
            elif pair == "/*":
                code[position] = code[position + 1] = " "
                in_block = True
                position += 2
                continue
            position += 1
        code_lines.append("".join(code))
    return code_lines


def simulation_only(code_lines):
    """Flags of lines that synthesis never reads, directives included."""
    flags = []
    stack = []
    for code in code_lines:
        words = code.split()
        directive = words[0] if words and words[0].startswith("`") else ""
        if directive in ("`ifdef", "`ifndef"):
            name = words[1] if len(words) > 1 else ""
            if name == "SYNTHESIS":
                stack.append(directive == "`ifndef")
            else:
                stack.append(None)
            flags.append(True)
            continue
        if directive == "`elsif":
            if stack:
                stack[-1] = None
            flags.append(True)
            continue
        if directive == "`else":
            if stack and stack[-1] is not None:
                stack[-1] = not stack[-1]
            flags.append(True)
            continue
        if directive == "`endif":
            if stack:
                stack.pop()
            flags.append(True)
            continue
        flags.append(bool(directive) or any(level is True for level in stack))
    return flags


def statement_end(tokens, index):
    """Index of the last token of the statement that starts at index."""
    if index >= len(tokens):
        return len(tokens) - 1
    token = tokens[index]
    if token.kind == "name" and token.text == "begin":
        depth = 0
        for position in range(index, len(tokens)):
            if tokens[position].kind == "name":
                if tokens[position].text == "begin":
                    depth += 1
                elif tokens[position].text == "end":
                    depth -= 1
                    if depth == 0:
                        return position
        return len(tokens) - 1
    if token.kind == "name" and token.text in ("if", "for", "while"):
        close = matching(tokens, index + 1, "(", ")")
        if close is None:
            return len(tokens) - 1
        last = statement_end(tokens, close + 1)
        if token.text == "if" and last + 1 < len(tokens) and tokens[last + 1].text == "else":
            last = statement_end(tokens, last + 2)
        return last
    if token.kind == "name" and token.text in ("case", "casez", "casex"):
        depth = 0
        for position in range(index, len(tokens)):
            if tokens[position].text in ("case", "casez", "casex"):
                depth += 1
            elif tokens[position].text == "endcase":
                depth -= 1
                if depth == 0:
                    return position
        return len(tokens) - 1
    depth = 0
    for position in range(index, len(tokens)):
        text = tokens[position].text
        if tokens[position].kind == "op":
            if text in "([{":
                depth += 1
            elif text in ")]}":
                depth -= 1
            elif text == ";" and depth <= 0:
                return position
    return len(tokens) - 1


RESET_NAME_RE = re.compile(r"(rst|reset)", re.IGNORECASE)


def reset_polarity(condition):
    """The branch taken in reset, from a condition made of one reset name."""
    words = [token.text for token in condition]
    negated = False
    while words and words[0] in ("!", "~"):
        negated = not negated
        words = words[1:]
    if len(words) != 1 or not RESET_NAME_RE.search(words[0]):
        return None
    name = words[0].lower()
    active_low = name.endswith(("_n", "_l", "_b", "rstn", "resetn")) or name.startswith("n_")
    return negated == active_low


def file_view(text):
    """Per-line code, eligibility and reset-branch flags of a Verilog file."""
    lines = text.split("\n")
    code_lines = strip_comments(lines)
    skip = simulation_only(code_lines)
    visible = [("" if flag else code) for code, flag in zip(code_lines, skip)]

    tokens = []
    for number, code in enumerate(visible):
        tokens.extend(lex(code, number))

    in_reset = [False] * len(lines)
    excluded = list(skip)
    for index, token in enumerate(tokens):
        if token.kind != "name":
            continue

        # module headers
        if token.text == "module":
            last = statement_end(tokens, index)
            for number in range(token.line, tokens[last].line + 1):
                excluded[number] = True

        # initial blocks
        elif token.text == "initial":
            last = statement_end(tokens, index + 1)
            for number in range(token.line, tokens[last].line + 1):
                excluded[number] = True

        # reset branches
        elif token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            close = matching(tokens, index + 1, "(", ")")
            if close is None or reset_polarity(tokens[index + 2:close]) is not True:
                continue
            last = statement_end(tokens, close + 1)
            for number in range(tokens[close].line, tokens[last].line + 1):
                in_reset[number] = True

    for number, code in enumerate(visible):
        names = {token.text for token in lex(code) if token.kind == "name"}
        if names & SYSTEM_TASKS or "assert" in names or "assume" in names:
            excluded[number] = True
    return lines, visible, excluded, in_reset


# ============================================================================
# RTL operators
# ============================================================================

def nonblocking(tokens):
    """Index of the assignment '<=' and of the ';' that ends it on this line."""
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.text == "else" or token.text == "begin":
            index += 1
        elif token.text in ("if", "for") and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            close = matching(tokens, index + 1, "(", ")")
            if close is None:
                return None
            index = close + 1
        elif token.text == "always" or token.text == "@":
            index += 1
            if index < len(tokens) and tokens[index].text == "@":
                index += 1
            if index < len(tokens) and tokens[index].text == "(":
                close = matching(tokens, index, "(", ")")
                if close is None:
                    return None
                index = close + 1
            elif index < len(tokens) and tokens[index].text == "*":
                index += 1
        elif (token.kind in ("name", "sized", "decimal", "based") and index + 1 < len(tokens)
              and tokens[index + 1].text == ":" and token.text not in KEYWORDS | {"default"}
              and (index + 2 >= len(tokens) or tokens[index + 2].text != "=")
              or token.text == "default" and index + 1 < len(tokens) and tokens[index + 1].text == ":"):
            index += 2
        else:
            break
    if index >= len(tokens):
        return None

    # left-hand side
    if tokens[index].text == "{":
        close = matching(tokens, index, "{", "}")
        if close is None:
            return None
        index = close + 1
    elif tokens[index].kind == "name" and tokens[index].text not in KEYWORDS:
        index += 1
        while index + 1 < len(tokens) and tokens[index].text == "." and tokens[index + 1].kind == "name":
            index += 2
        while index < len(tokens) and tokens[index].text == "[":
            close = matching(tokens, index, "[", "]")
            if close is None:
                return None
            index = close + 1
    else:
        return None
    if index >= len(tokens) or tokens[index].text != "<=":
        return None
    assign = index

    # right-hand side up to its ';'
    depth = 0
    for position in range(assign + 1, len(tokens)):
        text = tokens[position].text
        if tokens[position].kind != "op":
            continue
        if text in "([{":
            depth += 1
        elif text in ")]}":
            depth -= 1
            if depth < 0:
                return (assign, None)
        elif text == ";" and depth == 0:
            return (assign, position) if position > assign + 1 else (assign, None)
    return (assign, None)


def binary_sites(tokens, pairs):
    sites = []
    for index, token in enumerate(tokens):
        if token.kind == "op" and token.text in pairs:
            if is_operand_end(tokens[index - 1] if index else None):
                sites.append((token.start, token.end, pairs[token.text]))
    return sites


def op_eq_ne(tokens, context):
    return binary_sites(tokens, {"==": "!=", "!=": "=="})


def op_lt_ge(tokens, context):
    assignment = context.get("assign")
    pairs = {"<": ">=", ">=": "<", ">": "<=", "<=": ">"}
    return [site for site in binary_sites(tokens, pairs)
            if assignment is None or site[0] != tokens[assignment].start]


def op_add_sub(tokens, context):
    return binary_sites(tokens, {"+": "-", "-": "+"})


def op_and_or(tokens, context):
    return binary_sites(tokens, {"&": "|", "|": "&", "&&": "||", "||": "&&"})


def op_invert_if(tokens, context):
    sites = []
    for index, token in enumerate(tokens):
        if token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
            close = matching(tokens, index + 1, "(", ")")
            if close is None or close == index + 2:
                continue
            start = tokens[index + 2].start
            end = tokens[close - 1].end
            sites.append((start, end, None, "invert"))
    return sites


def literal_plus_one(text):
    """The literal with one added, wrapped to its width, or None."""
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    match = re.fullmatch(r"(\d[\d_]*)(\s*'[sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)", text)
    if not match:
        return None
    width_text, tick, base, space, digits = match.groups()
    width = int(width_text.replace("_", ""))
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    clean = digits.replace("_", "")
    try:
        value = (int(clean, radix) + 1) % (1 << width) if width > 0 else None
    except ValueError:
        return None
    if value is None:
        return None
    if radix == 10:
        new_digits = str(value)
    else:
        fmt = {2: "b", 8: "o", 16: "x" if clean == clean.lower() else "X"}[radix]
        new_digits = format(value, fmt).rjust(len(clean), "0")
    return f"{width_text}{tick}{base}{space}{new_digits}"


def op_literal(tokens, context):
    sites = []
    for index, token in enumerate(tokens):
        if token.kind not in ("decimal", "sized"):
            continue
        if index and tokens[index - 1].text == "#" and token.kind == "decimal":
            continue
        replacement = literal_plus_one(token.text)
        if replacement is not None and replacement != token.text:
            sites.append((token.start, token.end, replacement))
    return sites


def op_bit_index(tokens, context):
    span = context.get("nonblocking")
    if span is None or span[1] is None:
        return []
    assign, end = span
    for index in range(assign + 1, end):
        token = tokens[index]
        if token.kind != "name" or token.text in KEYWORDS or index + 1 >= end:
            continue
        if tokens[index + 1].text != "[":
            continue
        close = matching(tokens, index + 1, "[", "]")
        if close is None or close > end:
            return []
        inner = tokens[index + 2:close]
        depth = 0
        ranged = False
        for each in inner:
            if each.text in "([{":
                depth += 1
            elif each.text in ")]}":
                depth -= 1
            elif each.text in (":", "+:", "-:") and depth == 0:
                ranged = True
        if ranged or not inner:
            continue
        start, stop = inner[0].start, inner[-1].end
        if len(inner) == 1 and inner[0].kind == "decimal":
            value = int(inner[0].text.replace("_", ""))
            return [(start, stop, str(value - 1 if value > 0 else 1))]
        return [(start, stop, None, "xor")]
    return []


def op_reset(tokens, context):
    span = context.get("nonblocking")
    if span is None or span[1] is None or not context.get("reset"):
        return []
    assign, end = span
    return [(tokens[assign + 1].start, tokens[end - 1].end, None, "complement")]


RTL_OPERATORS = [
    ("eq-ne", "swap == and !=", op_eq_ne),
    ("lt-ge", "swap < and >=, > and <=", op_lt_ge),
    ("add-sub", "swap + and -", op_add_sub),
    ("and-or", "swap & and |, && and ||", op_and_or),
    ("invert-if", "invert an if condition", op_invert_if),
    ("literal-plus-one", "add one to a decimal or sized literal", op_literal),
    ("bit-index", "change the first bit-select index of a non-blocking right-hand side", op_bit_index),
    ("reset-complement", "complement the value of a reset assignment", op_reset),
]


def find_line(lines, row):
    # A row follows its line when edits above it move it, as long as the
    # original text is still there exactly once
    number = int(row["line"])
    if 1 <= number <= len(lines) and lines[number - 1] == row["original"]:
        return number
    hits = [index + 1 for index, line in enumerate(lines) if line == row["original"]]
    return hits[0] if len(hits) == 1 else None


def lost_line(lines, row):
    """Why find_line gave no line: the text is gone, or it moved to several places."""
    hits = [index + 1 for index, line in enumerate(lines) if line == row["original"]]
    if not hits:
        return (f"line gone, remove the row with 'flow/plant.py remove --id {row['id']}' "
                f"and draw another")
    places = ", ".join(str(number) for number in hits)
    return (f"line moved, its text is on lines {places}, give the row its line with "
            f"'flow/plant.py move --id {row['id']} --line N'")


def apply_site(text, site):
    start, end, replacement = site[0], site[1], site[2]
    if replacement is None:
        inner = text[start:end]
        replacement = {"invert": f"!({inner})", "xor": f"({inner}) ^ 1",
                       "complement": f"~({inner})"}[site[3]]
    return text[:start] + replacement + text[end:]


def rtl_candidates(path, text):
    """(line number, line, {operator: sites}) for every eligible line."""
    lines, visible, excluded, in_reset = file_view(text)
    candidates = []
    for number, code in enumerate(visible):
        if excluded[number] or not code.strip():
            continue
        tokens = lex(code)
        span = nonblocking(tokens)
        context = {"nonblocking": span, "assign": span[0] if span else None,
                   "reset": in_reset[number]}
        operators = {}
        for name, _, function in RTL_OPERATORS:
            sites = function(tokens, context)
            if sites:
                operators[name] = sites
        if operators:
            candidates.append((number + 1, lines[number], operators))
    return candidates


# ============================================================================
# Constraint and setting operators
# ============================================================================

LOCATE_RE = re.compile(r'^(\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+")([^"]+)("\s*;.*)$')
IOTYPE_RE = re.compile(r'^(\s*IOBUF\s+PORT\s+"([^"]+)".*?\bIO_TYPE=)([A-Za-z0-9_]+)(.*)$')
FREQUENCY_RE = re.compile(r'^(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9]+(?:\.[0-9]+)?)(\s+MHZ\s*;.*)$',
                          re.IGNORECASE)
SETTING_RE = re.compile(r"^(\s*(SPEED|PACKAGE)\s*=\s*)(\S+)(\s*(?:#.*)?)$")

IO_TYPE_SWAPS = {
    "LVDS": "LVCMOS25",
    "LVCMOS33": "LVCMOS25",
    "LVCMOS25": "LVCMOS33",
    "LVCMOS18": "LVCMOS33",
    "LVCMOS15": "LVCMOS33",
    "LVCMOS12": "LVCMOS33",
}

SPEED_GRADES = ["6", "7", "8"]

CONSTRAINT_OPERATORS = [
    ("locate-move", "move a LOCATE to another legal pin of the same bank"),
    ("io-type", "change an IO_TYPE"),
    ("frequency-div10", "divide a FREQUENCY by ten"),
    ("speed-grade", "change the speed grade"),
    ("package", "change the package"),
]


def read_settings(text):
    settings = {}
    for line in text.split("\n"):
        match = re.match(r"^\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_iodb(device):
    database = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    path = database / "ECP5" / device / "iodb.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise PlantError(f"cannot read the I/O database {path}: {error}")


class PinContext:
    """Pins in use and the bank of every ball, for LOCATE moves."""

    def __init__(self, lpf_text, iodb, package):
        if package not in iodb.get("packages", {}):
            raise PlantError(f"package {package} is not in the I/O database")
        self.balls = iodb["packages"][package]
        self.metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.by_site = {(v["row"], v["col"], v["pio"]): ball for ball, v in self.balls.items()}
        self.io_types = {}
        self.clock_ports = set()
        self.locates = {}
        for line in lpf_text.split("\n"):
            match = LOCATE_RE.match(line)
            if match:
                self.locates[match.group(2)] = match.group(3)
            match = IOTYPE_RE.match(line)
            if match:
                self.io_types[match.group(2)] = match.group(3)
            match = re.match(r'^\s*FREQUENCY\s+PORT\s+"([^"]+)"', line, re.IGNORECASE)
            if match:
                self.clock_ports.add(match.group(1))
        self.used = set()
        for port, ball in self.locates.items():
            self.used.add(ball)
            partner = self.partner(ball)
            if self.differential(port) and partner:
                self.used.add(partner)

    def differential(self, port):
        return self.io_types.get(port, "") == "LVDS"

    def partner(self, ball):
        site = self.balls.get(ball)
        if site is None:
            return None
        other = {"A": "B", "C": "D"}.get(site["pio"])
        return self.by_site.get((site["row"], site["col"], other)) if other else None

    def info(self, ball):
        site = self.balls[ball]
        return self.metadata.get((site["row"], site["col"], site["pio"]), {})

    def moves(self, port, ball):
        if ball not in self.balls:
            return []
        bank = self.info(ball).get("bank")
        pio = self.balls[ball]["pio"]
        differential = self.differential(port)
        candidates = []
        for other in sorted(self.balls):
            if other == ball or other in self.used or self.info(other).get("bank") != bank:
                continue
            if differential:
                partner = self.partner(other)
                if self.balls[other]["pio"] != pio or partner is None or partner in self.used:
                    continue
            candidates.append(other)
        if port in self.clock_ports:
            clocks = [other for other in candidates
                      if re.search(r"PCLK|GPLL\d+T_IN", self.info(other).get("function", ""))]
            candidates = clocks or candidates
        return candidates


def constraint_candidates(path, text, root):
    """(line number, line, {operator: sites}) for every eligible line."""
    lines = text.split("\n")
    candidates = []
    if path.endswith(".lpf"):
        settings = read_settings((root / "flow/settings.mk").read_text())
        pins = None
        for number, line in enumerate(lines, start=1):
            operators = {}
            match = LOCATE_RE.match(line)
            if match:
                if pins is None:
                    pins = PinContext(text, read_iodb(settings.get("DEVICE", "")),
                                      settings.get("PACKAGE", ""))
                start = len(match.group(1))
                sites = [(start, start + len(match.group(3)), ball)
                         for ball in pins.moves(match.group(2), match.group(3))]
                if sites:
                    operators["locate-move"] = sites
            match = IOTYPE_RE.match(line)
            if match and match.group(3) in IO_TYPE_SWAPS:
                start = len(match.group(1))
                operators["io-type"] = [(start, start + len(match.group(3)),
                                         IO_TYPE_SWAPS[match.group(3)])]
            match = FREQUENCY_RE.match(line)
            if match:
                start = len(match.group(1))
                value = float(match.group(2)) / 10
                operators["frequency-div10"] = [(start, start + len(match.group(2)), f"{value:g}")]
            if operators:
                candidates.append((number, line, operators))
    else:
        settings = read_settings(text)
        for number, line in enumerate(lines, start=1):
            match = SETTING_RE.match(line)
            if not match:
                continue
            start = len(match.group(1))
            end = start + len(match.group(3))
            if match.group(2) == "SPEED":
                values = [grade for grade in SPEED_GRADES if grade != match.group(3)]
                operator = "speed-grade"
            else:
                packages = sorted(read_iodb(settings.get("DEVICE", "")).get("packages", {}))
                values = [package for package in packages if package != match.group(3)]
                operator = "package"
            if values:
                candidates.append((number, line, {operator: [(start, end, v) for v in values]}))
    return candidates


# ============================================================================
# Table
# ============================================================================

class PlantError(Exception):
    pass


def read_table(path):
    """Comment line and rows; a table that does not parse is an error."""
    if not path.exists():
        return "", []
    text = path.read_text()
    lines = text.split("\n")
    comment = lines[0] if lines and lines[0].startswith("#") else ""
    body = "\n".join(lines[1:] if comment else lines)
    reader = csv.reader(io.StringIO(body))
    header = next(reader, None)
    if header != COLUMNS:
        raise PlantError(f"{path}: header {header} is not {COLUMNS}")
    rows = []
    for number, fields in enumerate(reader, start=3 if comment else 2):
        if not fields:
            continue
        if len(fields) != len(COLUMNS):
            raise PlantError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        if not row["line"].isdigit():
            raise PlantError(f"{path}:{number}: line '{row['line']}' is not a number")
        if row["status"] != "drawn" and not row["status"].startswith("equivalent: "):
            raise PlantError(f"{path}:{number}: status '{row['status']}' is neither 'drawn' "
                             f"nor 'equivalent: <reason>'")
        rows.append(row)
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise PlantError(f"{path}: duplicate row ids")
    return comment, rows


def write_table(path, comment, rows):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow([row[column] for column in COLUMNS])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(comment + "\n" + buffer.getvalue())


# ============================================================================
# Draw
# ============================================================================

def eligible_files(root, kind, under):
    files = []
    if kind in (None, "rtl"):
        files += sorted(str(path.relative_to(root)) for path in (root / "rtl").rglob("*.v"))
    if kind in (None, "constraint"):
        files += [name for name in CONSTRAINT_FILES if (root / name).exists()]
    if under:
        prefix = under.rstrip("/") + "/"
        files = [name for name in files if name.startswith(prefix) or name == under]
    return files


def draw(root, table, seed, count, kind=None, under=None, command=""):
    comment, rows = read_table(table)
    taken = {(row["file"], int(row["line"])) for row in rows}

    files = eligible_files(root, kind, under)
    folders = sorted({str(Path(name).parent) + "/" for name in unmapped(files)})
    if folders:
        raise PlantError(f"no check is mapped for the files under {', '.join(folders)}, "
                         f"add the folders to FILE_CHECKS in flow/plant.py or draw with --under")

    pool = []
    for name in files:
        text = (root / name).read_text()
        if name.endswith(".v"):
            candidates = rtl_candidates(name, text)
        else:
            candidates = constraint_candidates(name, text, root)
        for number, line, operators in candidates:
            if (name, number) not in taken:
                pool.append((name, number, line, operators))
    if len(pool) < count:
        raise PlantError(f"only {len(pool)} eligible lines left, {count} asked for")

    rng = random.Random(seed)
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1
    added = []
    for _ in range(count):
        name, number, line, operators = pool.pop(rng.randrange(len(pool)))
        operator = rng.choice(sorted(operators))
        site = rng.choice(operators[operator])
        added.append({
            "id": f"P{next_id:03d}", "file": name, "line": str(number), "original": line,
            "operator": operator, "mutated": apply_site(line, site),
            "check": check_for(name), "status": "drawn",
        })
        next_id += 1

    if comment:
        comment = f"{comment}; {command}"
    else:
        comment = f"# Generated by {command}"
    write_table(table, comment, rows + added)
    return added


# ============================================================================
# Copies and commands
# ============================================================================

def project_files(root):
    listed = []
    for options in (["ls-files", "-z"], ["ls-files", "-z", "--others", "--exclude-standard"]):
        result = subprocess.run(["git", "-C", str(root)] + options, capture_output=True)
        if result.returncode != 0:
            raise PlantError(f"git ls-files failed in {root}: {result.stderr.decode().strip()}")
        listed += [name for name in result.stdout.decode().split("\0") if name]
    files = []
    for name in sorted(set(listed)):
        if name == "build" or name.startswith("build/"):
            continue
        if (root / name).is_file():
            files.append(name)
    return files


def make_copy(source, files, work, label, missing_ok=False):
    work.mkdir(parents=True, exist_ok=True)
    copy = Path(tempfile.mkdtemp(prefix=f"{label}-", dir=work))
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        try:
            shutil.copy2(source / name, target)
        except FileNotFoundError:
            if not missing_ok:
                raise
    return copy


def child_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "PD_UNIT_OUT"):
        environment.pop(name, None)
    environment["PYTHONDONTWRITEBYTECODE"] = "1"
    return environment


class Outcome:

    def __init__(self, status, seconds, log, detail=""):
        self.status = status
        self.seconds = seconds
        self.log = log
        self.detail = detail


def run_command(command, cwd, timeout, log):
    """Status 'pass', 'fail', 'timeout' or 'crash', with the log's last words."""
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(f"$ (cd {cwd} && {shlex.join(command)})\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, env=child_environment(),
                                       start_new_session=True)
        except OSError as error:
            return Outcome("crash", 0.0, log, f"cannot start {command[0]}: {error.strerror}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return Outcome("timeout", time.monotonic() - start, log, f"time-out after {timeout} s")
    seconds = time.monotonic() - start
    if code < 0:
        return Outcome("crash", seconds, log, f"killed by signal {-code}")
    if code == 0:
        return Outcome("pass", seconds, log)
    return Outcome("fail", seconds, log, f"exit {code}: {last_words(log)}")


# The first line that names the failure, else the warning that Verilator
# turned into an error, else the last line that reports a failure
CAUSE_RE = re.compile(r"audit: error|mismatch|(^|\] )FAIL |Assert.*failed|DONE \(FAIL|ERROR:|"
                      r"[1-9][0-9]* failures|^%Error(?!: Exiting due to)")
REPORT_RE = re.compile(r"FAIL|[Ee]rror|failed")


def last_words(log):
    lines = [line.strip() for line in Path(log).read_text(errors="replace").split("\n")]
    lines = [line for line in lines[1:] if line and not line.startswith("make")]
    lines = [re.sub(r"\S*/build/plant/work/[^/\s]+/", "", line) for line in lines]
    for line in lines:
        if CAUSE_RE.search(line):
            return line[:160]
    if any(line.startswith("%Error: Exiting due to") for line in lines):
        warnings = [line for line in lines if line.startswith("%Warning-")]
        if warnings:
            return warnings[0][:160]
    for line in reversed(lines):
        if REPORT_RE.search(line):
            return line[:160]
    return lines[-1][:160] if lines else "no output"


# ============================================================================
# Run
# ============================================================================

class Once:
    """A result computed by the first caller; later callers wait for it."""

    def __init__(self, function):
        self.function = function
        self.lock = threading.Lock()
        self.started = False
        self.done = threading.Event()
        self.value = None

    def get(self):
        with self.lock:
            first = not self.started
            self.started = True
        if first:
            try:
                self.value = self.function()
            except Exception as error:
                self.value = Outcome("crash", 0.0, None, f"{type(error).__name__}: {error}")
            self.done.set()
        self.done.wait()
        return self.value


class Runner:

    def __init__(self, root, rows, jobs, timeout, keep, build=None):
        self.root = root
        self.rows = rows
        self.jobs = jobs
        self.timeout = timeout
        self.keep = keep
        self.build = build or root / "build" / "plant"
        self.logs = self.build / "logs"
        self.work = self.build / "work"
        self.copies = []
        self.threads = []
        self.copies_lock = threading.Lock()

        # Every copy comes from one snapshot, so that edits made to the
        # working tree during a run never reach only some of the copies
        files = project_files(root)
        self.source = make_copy(root, files, self.work, "snapshot", missing_ok=True)
        self.copies.append(self.source)
        self.files = [name for name in files if (self.source / name).is_file()]
        settings = self.source / "flow/settings.mk"
        self.top = read_settings(settings.read_text()).get("TOP", "") if settings.exists() else ""
        self.netlist = Once(self.make_netlist)
        self.baselines = {name: Once(lambda name=name: self.baseline_step(name)) for name in STEPS}
        self.baseline_build = Once(self.baseline_build_check)

    def copy(self, label):
        copy = make_copy(self.source, self.files, self.work, label)
        with self.copies_lock:
            self.copies.append(copy)
        return copy

    def step_timeout(self, step):
        return self.timeout if self.timeout else step.timeout

    # ------------------------------------------------------------------------
    # Netlist for the audit
    # ------------------------------------------------------------------------

    def make_netlist(self):
        digest = hashlib.sha256()
        for name in self.files:
            if name.startswith("rtl/") or name in ("flow/flow.mk", "flow/settings.mk"):
                digest.update(name.encode() + b"\0" + (self.source / name).read_bytes())
        folder = self.build / "netlist" / digest.hexdigest()[:16]
        netlist = folder / f"{self.top}.json"
        if netlist.is_file():
            return Outcome("pass", 0.0, None, str(folder))
        missing = [tool for tool in ("make", "yosys") if shutil.which(tool) is None]
        if missing:
            return Outcome("crash", 0.0, None, f"missing tool {', '.join(missing)}")
        copy = self.copy("netlist")
        scratch = folder.with_name(folder.name + ".partial")
        shutil.rmtree(scratch, ignore_errors=True)
        outcome = run_command(["make", "-f", "flow/flow.mk", "synth", f"FLOW_BUILD={scratch}"],
                              copy, 3600 if not self.timeout else self.timeout,
                              self.logs / "baseline" / "synth.log")
        if outcome.status == "pass" and (scratch / f"{self.top}.json").is_file():
            shutil.rmtree(folder, ignore_errors=True)
            scratch.rename(folder)
            outcome.detail = str(folder)
        elif outcome.status == "pass":
            outcome = Outcome("fail", outcome.seconds, outcome.log, f"no {self.top}.json written")
        return outcome

    # ------------------------------------------------------------------------
    # One step in one copy
    # ------------------------------------------------------------------------

    def run_step(self, name, copy, log):
        step = STEPS[name]
        missing = [tool for tool in step.tools if shutil.which(tool) is None]
        if missing:
            return Outcome("crash", 0.0, None, f"missing tool {', '.join(missing)}")
        command = list(step.command)
        if step.netlist:
            netlist = self.netlist.get()
            if netlist.status != "pass":
                return Outcome("crash", 0.0, netlist.log,
                               f"synthesis of the unmodified design failed: {netlist.detail}")
            folder = netlist.detail
            command += [f"FLOW_BUILD={folder}", "-o", f"{folder}/{self.top}.json"]
        cwd = copy / step.cwd
        if not cwd.is_dir():
            return Outcome("crash", 0.0, None, f"missing folder {step.cwd}")
        if step.command[0] in ("sh", "bash", "python3"):
            script = copy / step.cwd / step.command[1]
            if not script.is_file():
                return Outcome("crash", 0.0, None, f"missing runner {step.command[1]}")
        return run_command(command, cwd, self.step_timeout(step), log)

    def baseline_step(self, name):
        copy = self.copy(f"base-{name}")
        return self.run_step(name, copy, self.logs / "baseline" / f"{name}.log")

    # ------------------------------------------------------------------------
    # Build check of RTL mutants
    # ------------------------------------------------------------------------

    # The unmodified design elaborates in a few seconds. A mutant that runs
    # past the limit is taken as one that does not build, because a generate
    # loop that never ends makes yosys hang.
    def build_check(self, copy, log):
        missing = [tool for tool in ("yosys", "verilator") if shutil.which(tool) is None]
        if missing:
            return Outcome("crash", 0.0, None, f"missing tool {', '.join(missing)}")
        if not self.top:
            return Outcome("crash", 0.0, None, "no TOP in flow/settings.mk")
        sources = sorted(str(path.relative_to(copy)) for path in (copy / "rtl").rglob("*.v"))
        includes = sorted({f"-I{Path(source).parent}" for source in sources})

        # The CPU's program memory reads an image; an empty one is enough to
        # elaborate
        image = copy / "build_check_firmware.hex"
        image.write_text("00000000\n")
        top_text = "".join((copy / source).read_text() for source in sources
                           if f"module {self.top}" in (copy / source).read_text())
        firmware = (f"chparam -set FIRMWARE \"{image}\" {self.top}; "
                    if "parameter FIRMWARE" in top_text else "")
        script = (f"read_verilog -lib +/ecp5/cells_bb.v; read_verilog -defer {' '.join(includes)} "
                  f"{' '.join(sources)}; {firmware}hierarchy -check -top {self.top}; proc")
        synthesis = run_command(["yosys", "-q", "-p", script], copy, BUILD_TIMEOUT,
                                log.with_suffix(".yosys.log"))
        if synthesis.status != "pass":
            return synthesis
        primitives = sorted(str(path.relative_to(copy)) for path in (copy / "sim/prims").glob("*.v"))
        return run_command(["verilator", "--lint-only", "--timing", "-Wno-fatal", "-Wno-lint",
                            "-Wno-style", "--timescale", "1ps/1ps", "--top-module", self.top]
                           + includes + sources + primitives, copy, BUILD_TIMEOUT,
                           log.with_suffix(".verilator.log"))

    def baseline_build_check(self):
        copy = self.copy("base-build")
        return self.build_check(copy, self.logs / "baseline" / "build")

    # ------------------------------------------------------------------------
    # One row
    # ------------------------------------------------------------------------

    def run_row(self, row):
        start = time.monotonic()
        try:
            result = self.judge(row)
        except Exception as error:
            result = ("FAIL", f"crash: {type(error).__name__}: {error}")
        return row, result, time.monotonic() - start

    def judge(self, row):
        if check_for(row["file"]) is None:
            return "FAIL", f"no check is mapped for {row['file']}"
        if row["check"] not in CHECKS:
            return "FAIL", f"no check named '{row['check']}'"
        copy = self.copy(row["id"])
        path = copy / row["file"]
        lines = path.read_text().split("\n") if path.is_file() else []
        number = find_line(lines, row)
        if number is None:
            return "FAIL", lost_line(lines, row)
        lines[number - 1] = row["mutated"]
        path.write_text("\n".join(lines))
        logs = self.logs / row["id"]

        if row["file"].endswith(".v"):
            built = self.build_check(copy, logs / "build")
            if built.status != "pass":
                base = self.baseline_build.get()
                if base.status != "pass":
                    return "FAIL", f"the unmodified design does not build: {base.detail}"
                if built.status in ("fail", "timeout"):
                    return "FAIL", (f"does not build ({built.detail}), remove the row with "
                                    f"'flow/plant.py remove --id {row['id']}' and draw another")
                return "FAIL", f"build check: {built.detail}"

        for name in CHECKS[row["check"]]:
            # The unmodified copy runs alongside, in case the mutant fails
            thread = threading.Thread(target=self.baselines[name].get)
            thread.start()
            with self.copies_lock:
                self.threads.append(thread)
            outcome = self.run_step(name, copy, logs / f"{name}.log")
            if outcome.status == "pass":
                continue
            if outcome.status != "fail":
                return "FAIL", f"{name}: {outcome.detail}"
            base = self.baselines[name].get()
            if base.status != "pass":
                return "FAIL", f"{name} does not pass on the unmodified design: {base.detail}"
            return "caught", f"by {name}: {outcome.detail}"
        return "FAIL", f"not caught by {' or '.join(CHECKS[row['check']])}"

    # ------------------------------------------------------------------------
    # All rows
    # ------------------------------------------------------------------------

    def run(self):
        active = [row for row in self.rows if row["status"] == "drawn"]
        weights = {"top-short": 5, "io-unit": 4, "framer-unit+limiter-proof": 3,
                   "regs-unit": 2, "audit": 2, "pd-unit": 1}
        active.sort(key=lambda row: -weights.get(row["check"], 0))

        # Baselines go first so that no row waits on a queued job
        warm = []
        if any(row["check"] == "audit" for row in active):
            warm.append(self.netlist.get)
        first_steps = []
        for row in active:
            steps = CHECKS.get(row["check"], [])
            if steps and steps[0] not in first_steps:
                first_steps.append(steps[0])
        warm += [self.baselines[name].get for name in first_steps]
        if any(row["file"].endswith(".v") for row in active):
            warm.append(self.baseline_build.get)

        results = {}
        with ThreadPoolExecutor(max_workers=self.jobs) as pool:
            for function in warm:
                pool.submit(function)
            futures = [pool.submit(self.run_row, row) for row in active]
            for future in futures:
                row, result, seconds = future.result()
                results[row["id"]] = (result, seconds)
        for thread in self.threads:
            thread.join()
        if not self.keep:
            for copy in self.copies:
                shutil.rmtree(copy, ignore_errors=True)
        return results


def print_baselines(runner):
    for label, once in [("synthesis", runner.netlist), ("build", runner.baseline_build)] + \
            sorted(runner.baselines.items()):
        if once.done.is_set():
            outcome = once.value
            print(f"baseline {label:<16} {outcome.status:<8} {outcome.seconds:5.0f} s")


# ============================================================================
# Removal
# ============================================================================

def remove(root, table, row_id, timeout, build=None):
    comment, rows = read_table(table)
    matches = [row for row in rows if row["id"] == row_id]
    if not matches:
        raise PlantError(f"no row {row_id} in {table}")
    row = matches[0]
    runner = Runner(root, [row], 1, timeout, keep=False, build=build)
    copy = runner.copy(f"remove-{row_id}")
    try:
        lines = (copy / row["file"]).read_text().split("\n") if (copy / row["file"]).is_file() else []
        number = find_line(lines, row)
        reason = None
        if number is None and row["original"] in lines:
            raise PlantError(f"{row_id} stays: {lost_line(lines, row)}")
        if number is None:
            reason = "its line is gone"
        elif row["file"].endswith(".v"):
            lines[number - 1] = row["mutated"]
            (copy / row["file"]).write_text("\n".join(lines))
            built = runner.build_check(copy, runner.logs / row_id / "build")
            base = runner.baseline_build_check()
            if built.status in ("fail", "timeout") and base.status == "pass":
                reason = f"it does not build ({built.detail})"
    finally:
        for each in runner.copies:
            shutil.rmtree(each, ignore_errors=True)
    if reason is None:
        raise PlantError(f"{row_id} stays: its line is there and the mutant builds")
    write_table(table, comment, [each for each in rows if each["id"] != row_id])
    return reason


# ============================================================================
# Equivalence
# ============================================================================

def enclosing_module(text, number):
    for line in reversed(text.split("\n")[:number]):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            return match.group(1)
    return None


def equivalent(root, table, row_id, reason, build=None):
    """Mark a row equivalent once yosys proves its module unchanged."""
    comment, rows = read_table(table)
    matches = [row for row in rows if row["id"] == row_id]
    if not matches:
        raise PlantError(f"no row {row_id} in {table}")
    row = matches[0]
    if not row["file"].endswith(".v"):
        raise PlantError(f"{row_id} is not an RTL row, give the argument in the run record")
    if shutil.which("yosys") is None:
        raise PlantError("missing tool yosys")
    text = (root / row["file"]).read_text()
    lines = text.split("\n")
    number = find_line(lines, row)
    if number is None:
        raise PlantError(f"{row_id}: line gone")
    module = enclosing_module(text, number)
    if module is None:
        raise PlantError(f"{row_id}: no module above line {number}")

    work = (build or root / "build" / "plant") / "equivalent" / row_id
    shutil.rmtree(work, ignore_errors=True)
    sources = sorted(str(path.relative_to(root)) for path in (root / "rtl").rglob("*.v"))
    scripts = []
    for side in ("gold", "gate"):
        for source in sources:
            target = work / side / source
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(root / source, target)
        if side == "gate":
            lines[number - 1] = row["mutated"]
            (work / side / row["file"]).write_text("\n".join(lines))
        files = " ".join(f"{side}/{source}" for source in sources)
        scripts.append(f"read_verilog -lib +/ecp5/cells_bb.v; read_verilog -defer {files}; "
                       f"hierarchy -top {module}; proc; memory; flatten; opt_clean; "
                       f"rename {module} {side}; design -stash {side}")

    # Asynchronous resets become synchronous so that equiv_induct can step them
    script = "; ".join(scripts + [
        "design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
        "equiv_make gold gate equiv", "hierarchy -top equiv", "async2sync",
        "equiv_simple -seq 4", "equiv_induct -seq 4", "equiv_status -assert"])
    outcome = run_command(["yosys", "-q", "-p", script], work, 1800, work / "equiv.log")
    if outcome.status != "pass":
        raise PlantError(f"{row_id}: equivalence of {module} not proven ({outcome.detail}), "
                         f"see {work / 'equiv.log'}")
    row["status"] = f"equivalent: {reason} (yosys equiv_induct proves {module} unchanged)"
    write_table(table, comment, rows)
    return module


# ============================================================================
# Restore and move
# ============================================================================

def line_mutants(root, name, number):
    """Original text and {operator: [mutated lines]} of one drawable line."""
    path = root / name
    if not path.is_file():
        raise PlantError(f"no file {name}")
    text = path.read_text()
    if name.endswith(".v"):
        candidates = rtl_candidates(name, text)
    elif name in CONSTRAINT_FILES:
        candidates = constraint_candidates(name, text, root)
    else:
        raise PlantError(f"{name} is neither RTL nor a constraint file")
    for candidate, line, operators in candidates:
        if candidate == number:
            return line, {operator: [apply_site(line, site) for site in sites]
                          for operator, sites in operators.items()}
    raise PlantError(f"{name}:{number} is not a line that a draw can pick")


def restore(root, table, row_id, name, number, operator, mutated):
    """Put back a row that left the table, at the current line of its fault."""
    comment, rows = read_table(table)
    if not re.fullmatch(r"P\d{3}", row_id):
        raise PlantError(f"row id '{row_id}' is not of the form P000")
    if any(row["id"] == row_id for row in rows):
        raise PlantError(f"{row_id} is already in {table}")
    last = max([int(row["id"][1:]) for row in rows] + [0])
    if int(row_id[1:]) > last:
        raise PlantError(f"{row_id} was never drawn, the last row is P{last:03d}; draw new rows instead")
    check = check_for(name)
    if check is None:
        raise PlantError(f"no check is mapped for {name}")
    original, operators = line_mutants(root, name, number)
    if operator not in operators:
        raise PlantError(f"{operator} does not apply to {name}:{number} "
                         f"(applies: {', '.join(sorted(operators))})")
    choices = operators[operator]
    if mutated is None:
        if len(choices) != 1:
            raise PlantError(f"{operator} gives {len(choices)} faults on {name}:{number}, "
                             f"pick one with --mutated")
        mutated = choices[0]
    elif mutated not in choices:
        raise PlantError(f"{operator} never gives that line on {name}:{number}")

    row = {"id": row_id, "file": name, "line": str(number), "original": original,
           "operator": operator, "mutated": mutated, "check": check, "status": "drawn"}
    command = ["flow/plant.py", "restore", "--id", row_id, "--file", name,
               "--line", str(number), "--operator", operator]
    if len(choices) != 1:
        command += ["--mutated", mutated]
    text = shlex.join(command)
    comment = f"{comment}; {text}" if comment else f"# Generated by {text}"
    rows = sorted(rows + [row], key=lambda each: int(each["id"][1:]))
    write_table(table, comment, rows)
    return row


def move(root, table, row_id, number):
    """Give a row the new line of its unchanged text."""
    comment, rows = read_table(table)
    matches = [row for row in rows if row["id"] == row_id]
    if not matches:
        raise PlantError(f"no row {row_id} in {table}")
    row = matches[0]
    path = root / row["file"]
    lines = path.read_text().split("\n") if path.is_file() else []
    if not 1 <= number <= len(lines) or lines[number - 1] != row["original"]:
        raise PlantError(f"{row['file']}:{number} does not hold the original text of {row_id}")
    row["line"] = str(number)
    write_table(table, comment, rows)


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Draw planted faults and check that they are caught.")
    parser.add_argument("--root", type=Path, default=ROOT)
    parser.add_argument("--table", type=Path, default=None,
                        help=f"planted-fault table (default {TABLE} under the root)")
    parser.add_argument("--build", type=Path, default=None,
                        help="folder for copies and logs (default build/plant under the root)")
    commands = parser.add_subparsers(dest="command", required=True)

    operators = "\n".join(f"  {name:<17} {text}" for name, text, _ in RTL_OPERATORS) + "\n" + \
        "\n".join(f"  {name:<17} {text}" for name, text in CONSTRAINT_OPERATORS)
    draw_parser = commands.add_parser("draw", help="append drawn rows to the table",
                                      epilog=f"operators:\n{operators}",
                                      formatter_class=argparse.RawDescriptionHelpFormatter)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--kind", choices=["rtl", "constraint"])
    draw_parser.add_argument("--under", help="only files under this folder, such as rtl/pd")

    run_parser = commands.add_parser("run", help="plant every row in a copy and run its check")
    run_parser.add_argument("--ids", nargs="+")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--timeout", type=int, default=0,
                            help="seconds for every step instead of each step's own limit")
    run_parser.add_argument("--keep", action="store_true", help="keep the copies in build/plant/work")

    remove_parser = commands.add_parser("remove", help="remove a row whose line is gone or "
                                        "whose mutant does not build")
    remove_parser.add_argument("--id", required=True)
    remove_parser.add_argument("--timeout", type=int, default=0)

    restore_parser = commands.add_parser("restore", help="put back a row that left the table "
                                         "while its line was still there")
    restore_parser.add_argument("--id", required=True)
    restore_parser.add_argument("--file", required=True)
    restore_parser.add_argument("--line", type=int, required=True)
    restore_parser.add_argument("--operator", required=True)
    restore_parser.add_argument("--mutated", help="the faulty line, where the operator gives several")

    move_parser = commands.add_parser("move", help="give a row the new line of its unchanged text")
    move_parser.add_argument("--id", required=True)
    move_parser.add_argument("--line", type=int, required=True)

    equivalent_parser = commands.add_parser("equivalent", help="mark a row equivalent once "
                                            "yosys proves its module unchanged")
    equivalent_parser.add_argument("--id", required=True)
    equivalent_parser.add_argument("--reason", required=True)

    args = parser.parse_args(argv)
    root = args.root.resolve()
    table = args.table.resolve() if args.table else root / TABLE
    build = args.build.resolve() if args.build else None

    try:
        if args.command == "draw":
            if args.count < 1:
                raise PlantError("--count must be at least 1")
            command = f"flow/plant.py draw --seed {args.seed} --count {args.count}"
            if args.kind:
                command += f" --kind {args.kind}"
            if args.under:
                command += f" --under {args.under}"
            for row in draw(root, table, args.seed, args.count, args.kind, args.under, command):
                print(f"{row['id']}  {row['file']}:{row['line']}  {row['operator']}  {row['check']}")
                print(f"      - {row['original'].strip()}")
                print(f"      + {row['mutated'].strip()}")
            return 0

        if args.command == "restore":
            row = restore(root, table, args.id, args.file, args.line, args.operator, args.mutated)
            print(f"{row['id']}  {row['file']}:{row['line']}  {row['operator']}  {row['check']}")
            print(f"      - {row['original'].strip()}")
            print(f"      + {row['mutated'].strip()}")
            return 0

        if args.command == "move":
            move(root, table, args.id, args.line)
            print(f"{args.id} now at line {args.line}")
            return 0

        if args.command == "equivalent":
            module = equivalent(root, table, args.id, args.reason, build)
            print(f"{args.id} marked equivalent, {module} proven unchanged")
            return 0

        if args.command == "remove":
            reason = remove(root, table, args.id, args.timeout, build)
            print(f"{args.id} removed, because {reason}")
            return 0

        _, rows = read_table(table)
        if not rows:
            raise PlantError(f"{table} has no rows")
        if args.ids:
            unknown = sorted(set(args.ids) - {row["id"] for row in rows})
            if unknown:
                raise PlantError(f"no rows {', '.join(unknown)} in {table}")
            rows = [row for row in rows if row["id"] in args.ids]

        table_errors = []
        active = [row for row in rows if row["status"] == "drawn"]
        if not args.ids:
            if len(active) < 3:
                table_errors.append(f"{len(active)} rows to plant, at least three are needed")
            if not any(row["file"] in CONSTRAINT_FILES for row in active):
                table_errors.append("no row in the constraints or flow settings")

        start = time.monotonic()
        runner = Runner(root, rows, max(1, args.jobs), args.timeout, args.keep, build)
        results = runner.run()
        print_baselines(runner)

        passed = failed = 0
        for row in rows:
            where = f"{row['file']}:{row['line']}"
            if row["status"] != "drawn":
                print(f"{row['id']}  {where:<32} {row['operator']:<17} skipped, {row['status']}")
                continue
            (status, detail), seconds = results[row["id"]]
            print(f"{row['id']}  {where:<32} {row['operator']:<17} {status:<6} "
                  f"{seconds:4.0f} s  {detail}")
            if status == "caught":
                passed += 1
            else:
                failed += 1
        for message in table_errors:
            print(f"table  FAIL {message}")
            failed += 1
        print(f"wall time {time.monotonic() - start:.0f} s, logs in {runner.logs}")
        print(f"planted: {passed} passed, {failed} failed")
        return 1 if failed or passed == 0 else 0

    except PlantError as error:
        print(f"plant: error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
