# ============================================================================
# unit_script.py   Bench scripts, expected reads and log parsing
# ============================================================================

import json
import pathlib
import sys

ACK_LIMIT = 16
MASK32 = 0xFFFFFFFF


def word(value):
    return int(value) & MASK32


def sign_extend(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def window_words(value):
    # A sum sign-extended to 64 bits, low word first
    value = int(value) & ((1 << 64) - 1)
    return value & MASK32, value >> 32


# ----------------------------------------------------------------------------
# Script writer
# ----------------------------------------------------------------------------
# Every access has a tag. An expectation is a value, "zero" for a refused
# access (zero data, acknowledged in the next cycle), a mask and value
# with an optional latency, or None for no check.


class Script:

    def __init__(self):
        self.lines = []
        self.expect = {}
        self.notes = {}
        self.count = 0

    def tag(self, tag):
        self.count += 1
        tag = tag or f"a{self.count}"
        if tag in self.expect:
            raise ValueError(f"tag {tag} used twice")
        return tag

    def write(self, address, data, tag=None, expect=None):
        tag = self.tag(tag)
        self.lines.append(f"w {address:04x} {word(data):08x} {tag}")
        self.expect[tag] = expect
        return tag

    def read(self, address, tag=None, expect=None):
        tag = self.tag(tag)
        self.lines.append(f"r {address:04x} {tag}")
        self.expect[tag] = word(expect) if isinstance(expect, int) else expect
        return tag

    def poll(self, address, mask, value, limit, tag=None):
        tag = self.tag(tag)
        self.lines.append(f"p {address:04x} {mask:08x} {value:08x} {limit} {tag}")
        self.expect[tag] = None
        return tag

    def idle(self, cycles):
        self.lines.append(f"n {cycles}")

    def command(self, line):
        self.lines.append(line)

    def save(self, directory, extra=None):
        directory = pathlib.Path(directory)
        directory.mkdir(parents=True, exist_ok=True)
        (directory / "script.txt").write_text("\n".join(self.lines + ["end"]) + "\n")
        data = {"expect": self.expect, "notes": self.notes}
        if extra:
            data.update(extra)
        (directory / "expect.json").write_text(json.dumps(data))


# ----------------------------------------------------------------------------
# Log reader and common checks
# ----------------------------------------------------------------------------


class Log:

    def __init__(self, path):
        path = pathlib.Path(path)
        if not path.exists():
            raise SystemExit(f"FAIL: no simulation log {path}")
        self.access = {}
        self.events = []
        self.failures = []
        self.finished = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("w", "r", "p"):
                tag, address, data, count, time = fields[1:6]
                self.access[tag] = {"kind": kind, "address": int(address, 16), "data": int(data, 16),
                                    "latency": int(count), "time": int(time)}
            elif kind == "FAIL":
                self.failures.append(line)
            elif kind == "end":
                self.finished = True
            else:
                self.events.append(fields)


class Checker:

    def __init__(self, name, directory):
        self.name = name
        self.directory = pathlib.Path(directory)
        self.errors = []
        self.passed = 0
        self.counts = {}
        data = json.loads((self.directory / "expect.json").read_text())
        self.expect = data["expect"]
        self.data = data
        self.log = Log(self.directory / "sim.log")

    def error(self, message):
        if len(self.errors) < 40:
            print(f"FAIL: {message}")
        self.errors.append(message)

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.error(message)
        return condition

    def count(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def access(self, tag):
        record = self.log.access.get(tag)
        if record is None:
            self.error(f"access {tag} missing from the log")
        return record

    def common(self):
        if not self.log.finished:
            self.error("simulation log has no end line")
        for line in self.log.failures:
            self.error(f"bench: {line}")
        for tag, expected in self.expect.items():
            record = self.access(tag)
            if record is None:
                continue
            if record["kind"] != "p" and not 1 <= record["latency"] <= ACK_LIMIT:
                self.error(f"{tag}: acknowledge after {record['latency']} cycles")
            if expected is None:
                continue
            if expected == "zero":
                # A refused write is seen as discarded by a later read
                self.check((record["data"] == 0 or record["kind"] == "w") and record["latency"] == 1,
                           f"{tag} at 0x{record['address']:04x} during reset: data 0x{record['data']:08x}, "
                           f"latency {record['latency']} (expected 0, 1)")
                self.count("refused accesses")
            elif isinstance(expected, dict):
                mask = expected.get("mask", MASK32)
                got = record["data"] & mask
                if record["kind"] != "w":
                    self.check(got == expected["value"],
                               f"{tag} at 0x{record['address']:04x}: read 0x{record['data']:08x}, expected "
                               f"0x{expected['value']:08x} under mask 0x{mask:08x}")
                    self.count("reads compared")
                if "latency" in expected:
                    self.check(record["latency"] == expected["latency"],
                               f"{tag} at 0x{record['address']:04x}: acknowledge after {record['latency']} cycles, "
                               f"expected {expected['latency']}")
                    self.count("latencies compared")
            else:
                self.check(record["data"] == expected,
                           f"{tag} at 0x{record['address']:04x}: read 0x{record['data']:08x}, "
                           f"expected 0x{expected:08x}")
                self.count("reads compared")

    def minimum(self, table):
        for name, least in table.items():
            self.check(self.counts.get(name, 0) >= least,
                       f"coverage {name}: {self.counts.get(name, 0)} < {least}")

    def finish(self):
        (self.directory / "errors.txt").write_text("".join(f"{line}\n" for line in self.errors))
        for name, value in sorted(self.counts.items()):
            print(f"  {name:40s} {value}")
        if self.errors:
            print(f"{self.name}: {self.passed} passed, {len(self.errors)} failed")
            sys.exit(1)
        print(f"{self.name}: {self.passed} passed, 0 failed")


# ----------------------------------------------------------------------------
# Log of a unit that meets every expectation, for the checker's own test
# ----------------------------------------------------------------------------


def perfect_log(directory, events=(), change=None, values=None):
    directory = pathlib.Path(directory)
    data = json.loads((directory / "expect.json").read_text())
    script = (directory / "script.txt").read_text().split("\n")
    lines = []
    for line in script:
        fields = line.split()
        if not fields or fields[0] not in ("w", "r", "p"):
            continue
        tag = fields[-1]
        expected = data["expect"].get(tag)
        latency = 2
        if expected == "zero" or expected is None:
            value = 0
            latency = 1 if expected == "zero" else 2
        elif isinstance(expected, dict):
            value = expected.get("value", 0)
            latency = expected.get("latency", 2)
        else:
            value = expected
        if fields[0] == "w":
            value = int(fields[2], 16)
        if values and tag in values:
            value = values[tag]
        if change and tag == change:
            value ^= 1
        lines.append(f"{fields[0]} {tag} {fields[1]} {value:08x} {latency} 0")
    lines += [" ".join(str(field) for field in event) for event in events]
    lines.append("end 0 accesses 0 failures")
    (directory / "sim.log").write_text("\n".join(lines) + "\n")
