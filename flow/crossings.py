#!/usr/bin/env python3
# ============================================================================
# crossings.py   Routed delay check of every clock crossing
# ============================================================================

import argparse
import collections
import csv
import itertools
import json
import pathlib
import re
import sys

import numpy

sys.setrecursionlimit(100000)


class CheckError(Exception):
    pass


# ============================================================================
# Crossing classes
# ============================================================================
# The bound of a class is a number of periods of the capture clock, the
# launch clock or the faster of the two. A skew bound limits the spread of
# the bit delays of the crossing instead of the longest delay.

Bound = collections.namedtuple("Bound", "cycles basis skew")

BOUNDS = {
    "gray pointer":   Bound(1, "faster",  True),
    "synchronizer":   Bound(1, "capture", False),
    "handshake data": Bound(2, "capture", False),
    "reset sync":     Bound(1, "capture", False),
    "reset clear":    Bound(1, "capture", False),
    "clock control":  Bound(5, "launch",  False),
    "word align":     Bound(1, "launch",  False),
    "phase step":     Bound(4, "launch",  False),
}

# Pointers read in a calibrated phase: launch clock, capture clock, number
# of Gray pointers, phase steps per capture period, and the further steps
# by which the calibration moves the phase for samples that start on a
# falling modem clock edge. The calibration sets the capture clock against
# a free-running toggle of the launch clock, so every pointer bit is bounded
# against the toggle's own route.
PHASE_POINTERS = "rx_sclk,dsp_clk,4,32,8"

PhaseSpec = collections.namedtuple("PhaseSpec", "launch_clock capture_clock groups steps shift")

# Hard clock pins and the clock of the logic that steps them
CLOCK_PINS = [
    ("CLKDIVF", "ALIGNWD",   "word align",    "rx_sclk"),
    ("EHXPLLL", "PHASESTEP", "phase step",    "dsp_clk"),
    ("*",       "*",         "clock control", "hold_clk"),
]


# ============================================================================
# Routed delays
# ============================================================================

def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    for index in range(len(text) - 1, 0, -1):
        if text[index] == "/" and text[index - 1] != "\\":
            return unescape(text[:index]), unescape(text[index + 1:])
    raise CheckError(f"no port in SDF pin {text}")


TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
EDGE_PIN = r"(\((?:posedge|negedge) \S+\)|\S+)"
SDF_LINES = [
    ("interconnect", re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath",       re.compile(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("instance",     re.compile(r"\(INSTANCE ?(\S*)\)$")),
    ("celltype",     re.compile(r'\(CELLTYPE "(\S+)"\)$')),
    ("setuphold",    re.compile(r"\(SETUPHOLD " + EDGE_PIN + " " + EDGE_PIN + " " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("setup",        re.compile(r"\((SETUP|HOLD) " + EDGE_PIN + " " + EDGE_PIN + " " + TRIPLE + r"\)$")),
    ("check",        re.compile(r"\((SETUPHOLD|SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) .*\)$")),
    ("header",       re.compile(r"\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE) .*\)$")),
    ("open",         re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("close",        re.compile(r"\)$")),
]
TIME_UNITS = {"1ps": 1e-3, "1ns": 1.0}


def edge_pin(text):
    return text.strip("()").split()[-1]


def greater(old, new):
    # The worse of the rising and falling edge checks
    return new if old is None else max(old, new)


def read_sdf(path):
    """Interconnect, cell arcs and setup and hold checks of a nextpnr SDF
    file, slow corner, in ns."""
    wires = {}
    arcs = collections.defaultdict(dict)
    checks = collections.defaultdict(dict)
    instance = None
    scale = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            for kind, pattern in SDF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")

            if kind == "header" and match.group(1) == "TIMESCALE":
                unit = line.split()[1].rstrip(")")
                if unit not in TIME_UNITS:
                    raise CheckError(f"{path}:{number}: unknown time scale {unit}")
                scale = TIME_UNITS[unit]
            elif kind == "instance":
                instance = unescape(match.group(1))
            elif kind == "interconnect":
                sink = split_pin(match.group(2))
                wires[sink] = max(float(match.group(5)), float(match.group(8)))
            elif kind == "iopath":
                start = match.group(1).strip("()").split()[-1]
                delay = max(float(match.group(5)), float(match.group(8)))
                arcs[instance][(start, match.group(2))] = delay
            elif kind == "setuphold":
                key = (edge_pin(match.group(1)), edge_pin(match.group(2)))
                setup, hold = checks[instance].get(key, (None, None))
                checks[instance][key] = (greater(setup, float(match.group(5))), greater(hold, float(match.group(8))))
            elif kind == "setup":
                key = (edge_pin(match.group(2)), edge_pin(match.group(3)))
                setup, hold = checks[instance].get(key, (None, None))
                value = float(match.group(6))
                if match.group(1) == "SETUP":
                    checks[instance][key] = (greater(setup, value), hold)
                else:
                    checks[instance][key] = (setup, greater(hold, value))

    if scale is None:
        raise CheckError(f"{path}: no TIMESCALE")
    wires = {sink: delay * scale for sink, delay in wires.items()}
    arcs = {cell: {arc: delay * scale for arc, delay in table.items()} for cell, table in arcs.items()}
    checks = {cell: {key: tuple(None if value is None else value * scale for value in pair)
                     for key, pair in table.items()}
              for cell, table in checks.items()}
    return wires, arcs, checks


# ============================================================================
# Netlist
# ============================================================================

# Hard clock cells take these pins asynchronously
CLOCK_CONTROL = {
    "DCCA":         ("CE",),
    "ECLKSYNCB":    ("STOP",),
    "CLKDIVF":      ("RST", "ALIGNWD"),
    "ECLKBRIDGECS": ("SEL",),
    "EHXPLLL":      ("RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP",
                     "PHASELOADREG", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3", "PLLWAKESYNC"),
}

RAM_PIN = re.compile(r"^(AD|DI|CE|OCE|WE|CS|RST)([AB])\d*$")
MULT_PIN = re.compile(r"^(A|B|C|SIGNED|SOURCE|SRI)([ABC]?)\d*$")
AUTO_NAME = re.compile(r"_(TRELLIS_FF|TRELLIS_IO|LUT4|CCU2C|DPR16X4|DO)\w*|\$")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        if "top" not in design.get("modules", {}):
            raise CheckError(f"{path}: no top module")
        module = design["modules"]["top"]
        self.cells = module["cells"]

        self.aliases = collections.defaultdict(set)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.aliases[bit].add(f"{name}[{index}]" if len(net["bits"]) > 1 else name)
                    self.aliases[bit].add(name)

        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)

    def net(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        if len(bits) == 1 and isinstance(bits[0], int):
            return bits[0]
        return None

    def clock_name(self, cell_name, port):
        bit = self.net(cell_name, port)
        if bit is None:
            raise CheckError(f"{cell_name} has no net on clock pin {port}")
        names = sorted(self.aliases.get(bit, ()), key=len)
        for name in names:
            if name.startswith("$glbnet$"):
                return re.sub(r"\$TRELLIS_IO_IN$", "", name[len("$glbnet$"):])
        if not names:
            raise CheckError(f"clock pin {cell_name}/{port} has an unnamed net")
        return re.sub(r"\$eclk\d_\d$|\$TRELLIS_IO_IN$", "", names[0])

    def source_line(self, cell_name):
        text = self.cells[cell_name].get("attributes", {}).get("src", "")
        for entry in text.split("|"):
            if entry.startswith("rtl/"):
                return re.sub(r"^(rtl/\S+?\.v:\d+).*$", r"\1", entry)
        return None

    def register_name(self, cell_name, port):
        """RTL name of a register, or its source line where synthesis left it
        none. The blocks of one memory share a name."""
        if self.cells[cell_name]["type"] == "DP16KD":
            return memory_name(cell_name)
        if "$" in cell_name:
            return re.sub(r"\[\d+\]$", "", cell_name.split("$")[0])
        bit = self.net(cell_name, port) if port else None
        candidates = [cell_name] if bit is None else sorted(self.aliases.get(bit, ()), key=len)
        for name in candidates:
            if not AUTO_NAME.search(name):
                return re.sub(r"\[\d+\]$", "", name)
        return self.source_line(cell_name) or f"{self.cells[cell_name]['type']} {cell_name}"

    # ------------------------------------------------------------------------
    # Clock of each register pin
    # ------------------------------------------------------------------------

    @staticmethod
    def wide_ram(cell):
        # A 36-bit DP16KD writes through both data ports on CLKA and reads
        # both output ports on CLKB
        return int(cell["parameters"].get("DATA_WIDTH_A", "0"), 2) == 36

    @staticmethod
    def mult_clock(cell, register):
        choice = cell["parameters"].get(register, "NONE")
        return None if choice == "NONE" else choice

    def capture_pin(self, cell_name, port):
        """Clock pin that samples an input pin, "" for a combinational pin and
        None for an asynchronous clock control pin."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return "CLK"
        if kind == "TRELLIS_COMB":
            if port.startswith(("WD", "WAD", "WRE")) and self.net(cell_name, "WCK") is not None:
                return "WCK"
            return ""
        if kind == "DP16KD":
            match = RAM_PIN.match(port)
            if not match:
                return ""
            if self.wide_ram(cell) and match.group(1) == "DI":
                return "CLKA"
            return "CLK" + match.group(2)
        if kind == "MULT18X18D":
            # The registers of a MULT18X18D are clocked by the pins that its
            # parameters name, not by CLK0 as the nextpnr timing model has it
            match = MULT_PIN.match(port)
            if match:
                side = match.group(2) or match.group(1)[0]
                if side == "C":
                    return self.mult_clock(cell, "REG_INPUTC_CLK") or ""
                return (self.mult_clock(cell, f"REG_INPUT{side}_CLK") or self.mult_clock(cell, "REG_PIPELINE_CLK")
                        or self.mult_clock(cell, "REG_OUTPUT_CLK") or "")
            if re.match(r"^(CE|RST)[0-3]$", port) and self.net(cell_name, "CLK" + port[-1]) is not None:
                return "CLK" + port[-1]
            return ""
        if kind in ("IOLOGIC", "SIOLOGIC"):
            if port.startswith(("TXDATA", "TSDATA", "LSR", "CE", "SLIP", "DIRECTION", "MOVE", "LOADN")):
                return "CLK"
            return ""
        if kind in CLOCK_CONTROL:
            return None if port in CLOCK_CONTROL[kind] else ""
        return ""

    def launch_pin(self, cell_name, port):
        """Clock pin that launches an output pin, or "" for a combinational one."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return "CLK" if port == "Q" else ""
        if kind == "DP16KD":
            if port.startswith("DOA"):
                return "CLKB" if self.wide_ram(cell) else "CLKA"
            return "CLKB" if port.startswith("DOB") else ""
        if kind == "MULT18X18D":
            for register in ("REG_OUTPUT_CLK", "REG_PIPELINE_CLK", "REG_INPUTA_CLK"):
                if self.mult_clock(cell, register):
                    return self.mult_clock(cell, register)
            return ""
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return "CLK" if port.startswith("RXDATA") else ""
        return ""


def memory_name(cell_name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"(\.g_group\[\d+\]\.\w+)?(\.\d+)*$", "", cell_name))


def asynchronous_reset(cell):
    if cell["type"] == "TRELLIS_FF":
        return cell["parameters"].get("SRMODE", "LSR_OVER_CE") == "ASYNC"
    return True


# ============================================================================
# Path search
# ============================================================================

class Timing:
    def __init__(self, netlist, wires, arcs):
        self.netlist = netlist
        self.wires = wires
        self.arcs = arcs
        self.cone = {}

    def launches(self, cell_name, port):
        """Launch points of an input pin, as {(cell, port): (clock, longest,
        shortest)} with delays in ns from the launch clock pin."""
        key = (cell_name, port)
        if key in self.cone:
            return self.cone[key]
        bit = self.netlist.net(cell_name, port)
        if bit is None or bit not in self.netlist.driver:
            return {}
        self.cone[key] = {}
        if key not in self.wires:
            raise CheckError(f"no routed delay to {cell_name}/{port}")
        wire = self.wires[key]
        driver, driver_port = self.netlist.driver[bit]
        table = self.arcs.get(driver, {})
        result = {}

        clock_pin = self.netlist.launch_pin(driver, driver_port)
        if clock_pin:
            clock_to_out = table.get((clock_pin, driver_port))
            if clock_to_out is None:
                clock_to_out = max((delay for (start, end), delay in table.items()
                                    if end == driver_port and start.startswith("CLK")), default=None)
            if clock_to_out is None:
                raise CheckError(f"no clock-to-output delay for {driver}/{driver_port}")
            clock = self.netlist.clock_name(driver, clock_pin)
            result[(driver, driver_port)] = (clock, clock_to_out + wire, clock_to_out + wire)
        else:
            for (start, end), delay in table.items():
                if end != driver_port:
                    continue
                for launch, (clock, longest, shortest) in self.launches(driver, start).items():
                    longest, shortest = longest + delay + wire, shortest + delay + wire
                    if launch in result:
                        longest = max(result[launch][1], longest)
                        shortest = min(result[launch][2], shortest)
                    result[launch] = (clock, longest, shortest)
        self.cone[key] = result
        return result


# ============================================================================
# Netlist structure
# ============================================================================

LOGIC_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB")

# Search limits of the pointer exploration
CLOSURE_LIMIT = 64
INPUT_LIMIT   = 20
STATE_LIMIT   = 1 << 16
LANE_LIMIT    = 1 << 28
BATCH_LANES   = 1 << 18
COUNT_WIDTH   = 6

GRAY      = "gray"
TOGETHER  = "change together"
UNDECIDED = "undecided"

# The count field is True for a group that steps as a binary count, and None
# where the search stopped before it could tell
Verdict = collections.namedtuple("Verdict", "kind reason count")

Stage = collections.namedtuple("Stage", "source launch_clock clock seconds")


def counting(moves, width, reset):
    """True when the pointer moves as a binary count, up, down or both: some
    order of its bits makes every move other than a return to reset a step
    of one, and at least one move changes more than one bit."""
    moves = {(before, after) for before, after in moves if after != reset}
    if not any(bin(before ^ after).count("1") > 1 for before, after in moves):
        return False
    modulus = 1 << width
    for order in itertools.permutations(range(width)):
        def value(code):
            return sum(((code >> bit) & 1) << rank for rank, bit in enumerate(order))
        if all((value(after) - value(before)) % modulus in (1, modulus - 1) for before, after in moves):
            return True
    return False


class Structure:
    """Synchronizers, load enables and Gray counters, found from the cells
    and their connections without the names."""

    def __init__(self, netlist, waivers=()):
        self.netlist = netlist
        self.cells = netlist.cells
        self.waivers = list(waivers)
        self.used = set()
        self.sinks = collections.defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.sinks[bit].append((cell_name, port))
        self.reached = {}
        self.leaf_cache = {}
        self.load_cache = {}
        self.cone_cache = {}
        self.first_stages = self.find_first_stages()
        self.second_stages = {second: first for first, stage in self.first_stages.items()
                              for second in stage.seconds}
        self.requests = collections.defaultdict(set)
        for stage in self.first_stages.values():
            self.requests[(stage.launch_clock, stage.clock)].add(stage.source)
        self.gray = {}
        self.group_of = {}
        self.counts = {}
        self.undecided = {}

    # ------------------------------------------------------------------------
    # Flops
    # ------------------------------------------------------------------------

    def is_flop(self, cell_name):
        return self.cells[cell_name]["type"] == "TRELLIS_FF"

    def data_port(self, cell_name):
        return "DI" if self.cells[cell_name]["parameters"].get("SD", "0").strip() == "1" else "M"

    def enabled(self, cell_name):
        return self.cells[cell_name]["parameters"].get("CEMUX", "1").strip() in ("CE", "INV")

    def clock(self, cell_name):
        return self.netlist.clock_name(cell_name, "CLK")

    def driving_flop(self, cell_name, port):
        """The one flop that a pin depends on, through wire or logic that
        reads no other signal, or None."""
        order, stops = self.cone(cell_name, [port])
        if len(stops) != 1:
            return None
        driver = self.netlist.driver.get(next(iter(stops)))
        if driver and driver[1] == "Q" and self.is_flop(driver[0]):
            return driver[0]
        return None

    # ------------------------------------------------------------------------
    # Two-flop synchronizers
    # ------------------------------------------------------------------------

    def find_first_stages(self):
        # The first stage takes a flop of another clock straight on its data
        # pin, has no enable and feeds only second stages, which are flops of
        # its own clock without enable
        stages = {}
        for cell_name in self.cells:
            if not self.is_flop(cell_name) or self.enabled(cell_name):
                continue
            source = self.driving_flop(cell_name, self.data_port(cell_name))
            if source is None:
                continue
            clock, launch_clock = self.clock(cell_name), self.clock(source)
            if clock == launch_clock:
                continue
            followers = self.sinks.get(self.netlist.net(cell_name, "Q"), [])
            seconds = tuple(sorted(follower for follower, port in followers
                                   if self.is_flop(follower) and port == self.data_port(follower)
                                   and not self.enabled(follower) and self.clock(follower) == clock))
            if followers and len(seconds) == len(followers):
                stages[cell_name] = Stage(source, launch_clock, clock, seconds)
        return stages

    def logic_before_stage(self, cell_name):
        """A flop shaped like a first stage whose data comes through logic."""
        if not self.is_flop(cell_name) or self.enabled(cell_name) or cell_name in self.first_stages:
            return False
        clock = self.clock(cell_name)
        followers = self.sinks.get(self.netlist.net(cell_name, "Q"), [])
        return bool(followers) and all(self.is_flop(follower) and port == self.data_port(follower)
                                       and not self.enabled(follower) and self.clock(follower) == clock
                                       for follower, port in followers)

    # ------------------------------------------------------------------------
    # Load enables
    # ------------------------------------------------------------------------

    def synchronized(self, bit):
        """Second synchronizer stages that reach a net through logic alone."""
        if bit in self.reached:
            return self.reached[bit]
        self.reached[bit] = frozenset()
        result = set()
        driver = self.netlist.driver.get(bit)
        if driver is not None:
            cell_name, port = driver
            if cell_name in self.second_stages and port == "Q":
                result.add(cell_name)
            elif self.cells[cell_name]["type"] == "TRELLIS_COMB":
                for pin in LOGIC_INPUTS:
                    for source in self.cells[cell_name]["connections"].get(pin, []):
                        if isinstance(source, int):
                            result |= self.synchronized(source)
        self.reached[bit] = frozenset(result)
        return self.reached[bit]

    def enables(self, cell_name, clock_pin):
        """Synchronizer outputs in the logic ahead of the clock enable and data
        pins that a clock pin samples, resets left out."""
        result = set()
        cell = self.cells[cell_name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port == "LSR" or port.startswith("RST"):
                continue
            if self.netlist.capture_pin(cell_name, port) != clock_pin:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    result |= self.synchronized(bit)
        return result

    def handshake(self, cell_name, clock_pin, launch_clock, capture_clock):
        """Requests of the synchronizers between the two clocks whose second
        stage enables a capture register."""
        requests = set()
        for second in self.enables(cell_name, clock_pin):
            stage = self.first_stages[self.second_stages[second]]
            if stage.launch_clock == launch_clock and stage.clock == capture_clock:
                requests.add(stage.source)
        return requests

    # ------------------------------------------------------------------------
    # Data paired with its own request
    # ------------------------------------------------------------------------

    def load_logic(self, cell_name):
        """The flop itself and the logic cells and flops ahead of its data
        and enable pins."""
        if cell_name not in self.load_cache:
            ports = [port for port in self.flop_ports(cell_name) if port != "LSR"]
            order, stops = self.cone(cell_name, ports)
            flops = set()
            for bit in stops:
                driver = self.netlist.driver.get(bit)
                if driver and driver[1] == "Q" and self.is_flop(driver[0]):
                    flops.add(driver[0])
            self.load_cache[cell_name] = frozenset(order) | flops | {cell_name}
        return self.load_cache[cell_name]

    def relates(self, cell_name):
        # A state flop, or the second stage of an incoming request that is
        # not a reset
        if not self.is_flop(cell_name):
            return False
        if cell_name in self.second_stages:
            return not self.reset_stage(self.first_stages[self.second_stages[cell_name]].source)
        return cell_name in self.state_leaves(cell_name)

    def paired(self, launch_cell, requests, launch_clock, capture_clock):
        """True when the launch flop of the data shares a logic cell or flop
        with one of the requests that enable its capture, and no unrelated
        request between the same two clocks reads that cell. Requests whose
        load logic shares a state flop or a synchronized input, such as two
        flags of one state machine, are related."""
        if not self.is_flop(launch_cell):
            return False
        data = self.load_logic(launch_cell)
        others = self.requests[(launch_clock, capture_clock)]
        for request in requests:
            own = self.load_logic(request)
            shared = data & own
            for other in others - {request}:
                if any(self.relates(cell) for cell in own & self.load_logic(other)):
                    continue
                shared = shared - self.load_logic(other)
                if not shared:
                    break
            if shared:
                return True
        return False

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def reset_stage(self, cell_name):
        """A flop of a reset synchronizer chain: asynchronous reset, and data
        from a constant or from a flop of its clock on the same reset net."""
        cell = self.cells[cell_name]
        if not self.is_flop(cell_name) or not asynchronous_reset(cell) or self.enabled(cell_name):
            return False
        bit = self.netlist.net(cell_name, self.data_port(cell_name))
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return False
        source = self.cells[driver[0]]
        if source["type"] == "TRELLIS_COMB" and not any(source["connections"].get(pin) for pin in LOGIC_INPUTS):
            return True
        return (driver[1] == "Q" and self.is_flop(driver[0]) and self.clock(driver[0]) == self.clock(cell_name)
                and self.netlist.net(driver[0], "LSR") == self.netlist.net(cell_name, "LSR")
                and self.reset_stage(driver[0]))

    # ------------------------------------------------------------------------
    # Gray counters
    # ------------------------------------------------------------------------

    def cone(self, cell_name, ports):
        """Logic cells ahead of the given pins, in evaluation order, and the
        flops and other cells where the search stops."""
        key = (cell_name, tuple(ports))
        if key in self.cone_cache:
            return self.cone_cache[key]
        order, stops, seen = [], set(), set()

        def visit(bit):
            if bit in seen:
                return
            seen.add(bit)
            driver = self.netlist.driver.get(bit)
            if driver is None:
                stops.add(bit)
                return
            source = self.cells[driver[0]]
            if source["type"] != "TRELLIS_COMB":
                stops.add(bit)
                return
            for pin in LOGIC_INPUTS:
                for inner in source["connections"].get(pin, []):
                    if isinstance(inner, int):
                        visit(inner)
            order.append(driver[0])

        for port in ports:
            bit = self.netlist.net(cell_name, port)
            if bit is not None:
                visit(bit)
        self.cone_cache[key] = (order, stops)
        return order, stops

    def flop_ports(self, cell_name):
        ports = [self.data_port(cell_name)]
        if self.enabled(cell_name):
            ports.append("CE")
        if self.netlist.net(cell_name, "LSR") is not None:
            ports.append("LSR")
        return ports

    def state_leaves(self, cell_name, data_only=False):
        """Flops in the logic ahead of a flop's pins."""
        key = (cell_name, data_only)
        if key not in self.leaf_cache:
            ports = [self.data_port(cell_name)] if data_only else self.flop_ports(cell_name)
            order, stops = self.cone(cell_name, ports)
            flops = set()
            for bit in stops:
                driver = self.netlist.driver.get(bit)
                if driver and driver[1] == "Q" and self.is_flop(driver[0]):
                    flops.add(driver[0])
            self.leaf_cache[key] = flops
        return self.leaf_cache[key]

    def counter_state(self, cell_name):
        """Flops of its clock that hold their own state and feed the data pin
        of a flop, itself included."""
        clock = self.clock(cell_name)
        return {flop for flop in self.state_leaves(cell_name, data_only=True) | {cell_name}
                if self.clock(flop) == clock and flop in self.state_leaves(flop)}

    def gray_counter(self, pointer):
        """Verdict on whether the pointer flops step one bit per clock. A
        group that the whole search cannot decide is tried pair by pair."""
        verdict = self.refine(pointer, exception=True)
        if verdict.kind != UNDECIDED or len(pointer) < 3:
            return verdict

        # A pair search cannot see a return of the whole pointer to its
        # reset value, so it allows no exception and only proves the
        # stricter rule
        undecided = []
        for first, second in itertools.combinations(pointer, 2):
            pair = self.refine([first, second], exception=False)
            if pair.kind == TOGETHER:
                return pair
            if pair.kind == UNDECIDED:
                undecided.append(pair)
        if not undecided:
            return Verdict(GRAY, "one bit per clock, pair by pair", False)
        total = len(pointer) * (len(pointer) - 1) // 2
        return Verdict(UNDECIDED, f"{verdict.reason}, and {len(undecided)} of {total} bit pairs "
                                  f"undecided, {undecided[0].reason}", None)

    def refine(self, pointer, exception):
        # Start from the pointer flops alone, every other flop free, and
        # add one layer of the counters behind them after each step that
        # moves two bits. A free flop can only add steps, so a search that
        # finds none is a proof.
        clock = self.clock(pointer[0])
        closure = list(pointer)
        while True:
            layer = []
            for flop in closure:
                for leaf in sorted(self.state_leaves(flop)):
                    if (leaf not in closure and leaf not in layer and self.clock(leaf) == clock
                            and leaf in self.state_leaves(leaf)):
                        layer.append(leaf)
            verdict = self.explore(pointer, closure, exception, complete=not layer)
            if verdict.kind != TOGETHER or not layer:
                return verdict
            if len(closure) + len(layer) > CLOSURE_LIMIT:
                return Verdict(UNDECIDED, f"{verdict.reason} with {len(closure)} flops searched, "
                                          f"more than {CLOSURE_LIMIT} flops behind the pointer", None)
            closure += layer

    def explore(self, pointer, closure, exception, complete):
        """Search every state that the closure flops reach from reset, with
        every other input free, all input values of a state in one array."""
        operations, listed, stops = [], set(), set()
        for flop in closure:
            order, flop_stops = self.cone(flop, self.flop_ports(flop))
            operations += [name for name in order if name not in listed]
            listed.update(order)
            stops |= flop_stops
        state_bits = {self.netlist.net(flop, "Q"): position for position, flop in enumerate(closure)}
        inputs = sorted(bit for bit in stops if bit not in state_bits)
        if len(inputs) > INPUT_LIMIT:
            return Verdict(UNDECIDED, f"{len(inputs)} free inputs, more than {INPUT_LIMIT}", None)
        try:
            program = [self.compile_logic(name) for name in operations]
            updates = [self.compile_flop(flop) for flop in closure]
        except CheckError as error:
            return Verdict(UNDECIDED, str(error), None)

        width = len(pointer)
        combinations = 1 << len(inputs)
        batch = max(1, BATCH_LANES // combinations)
        mask = (1 << width) - 1
        reset = sum((1 if self.cells[flop]["parameters"].get("REGSET", "RESET") == "SET" else 0) << position
                    for position, flop in enumerate(closure))
        seen = {reset}
        frontier = [reset]
        steps = set()
        found = None
        lanes_used = 0
        combination = numpy.arange(combinations, dtype=numpy.uint64)

        while frontier:
            chunk, frontier = frontier[:batch], frontier[batch:]
            lanes = len(chunk) * combinations
            lanes_used += lanes
            if lanes_used > LANE_LIMIT:
                return self.cut_short(found, f"more than {LANE_LIMIT} state and input pairs")
            current = numpy.repeat(numpy.array(chunk, dtype=numpy.uint64), combinations)
            values = {bit: ((current >> numpy.uint64(position)) & numpy.uint64(1)).astype(numpy.uint8)
                      for bit, position in state_bits.items()}
            pattern = numpy.tile(combination, len(chunk))
            for number, bit in enumerate(inputs):
                values[bit] = ((pattern >> numpy.uint64(number)) & numpy.uint64(1)).astype(numpy.uint8)
            for step in program:
                step(values, lanes)

            following = numpy.zeros(lanes, dtype=numpy.uint64)
            for position, update in enumerate(updates):
                bit = update(values, values[self.netlist.net(closure[position], "Q")])
                following |= bit.astype(numpy.uint64) << numpy.uint64(position)

            moved = (current ^ following) & numpy.uint64(mask)
            changed = numpy.zeros(lanes, dtype=numpy.uint8)
            for position in range(width):
                changed += ((moved >> numpy.uint64(position)) & numpy.uint64(1)).astype(numpy.uint8)
            wrong = changed > 1
            if exception:
                wrong &= (following & numpy.uint64(mask)) != numpy.uint64(reset & mask)
            if wrong.any() and found is None:
                lane = int(numpy.flatnonzero(wrong)[0])
                found = (int(changed[lane]), int(current[lane]) & mask, int(following[lane]) & mask)
                if not complete:
                    break
            if width <= COUNT_WIDTH:
                codes = (current & numpy.uint64(mask)) << numpy.uint64(width) | (following & numpy.uint64(mask))
                steps.update(int(code) for code in numpy.unique(codes[moved != 0]))

            for state in numpy.unique(following).tolist():
                if state not in seen:
                    seen.add(state)
                    frontier.append(state)
                    if len(seen) > STATE_LIMIT:
                        return self.cut_short(found, f"more than {STATE_LIMIT} states")

        if found is None:
            return Verdict(GRAY, "one bit per clock", False)
        changed, before, after = found
        reason = (f"{changed} pointer bits {TOGETHER}, from {format(before, f'0{width}b')[::-1]} "
                  f"to {format(after, f'0{width}b')[::-1]}")
        if not complete:
            return Verdict(TOGETHER, reason, None)
        moves = {(code >> width, code & mask) for code in steps}
        return Verdict(TOGETHER, reason, counting(moves, width, reset & mask))

    @staticmethod
    def cut_short(found, limit):
        if found is None:
            return Verdict(UNDECIDED, limit, None)
        return Verdict(UNDECIDED, f"two bits change together, but the search for a count stopped at {limit}",
                       None)

    def compile_flop(self, flop):
        cell = self.cells[flop]
        data = self.netlist.net(flop, self.data_port(flop))
        if data is None:
            raise CheckError(f"{flop}: flop without data in a pointer search")
        enable = self.netlist.net(flop, "CE") if self.enabled(flop) else None
        enable_inverted = cell["parameters"].get("CEMUX", "1").strip() == "INV"
        reset = self.netlist.net(flop, "LSR")
        reset_inverted = cell["parameters"].get("LSRMUX", "LSR").strip() == "INV"
        reset_value = 1 if cell["parameters"].get("REGSET", "RESET") == "SET" else 0

        def update(values, current):
            result = values[data]
            if enable is not None:
                result = numpy.where((values[enable] ^ enable_inverted).astype(bool), result, current)
            if reset is not None:
                result = numpy.where((values[reset] ^ reset_inverted).astype(bool), reset_value, result)
            return result.astype(numpy.uint8)

        return update

    def compile_logic(self, cell_name):
        cell = self.cells[cell_name]
        mode = cell["parameters"].get("MODE", "LOGIC")
        if mode not in ("LOGIC", "CCU2") or cell["connections"].get("OFX"):
            raise CheckError(f"{cell_name}: {mode} cell in a pointer cone is not modelled")
        table = int(cell["parameters"].get("INITVAL", "0"), 2)
        # An open LUT input reads high, as nextpnr assumes when it folds
        # constants into a carry cell
        pins = [self.netlist.net(cell_name, pin) for pin in "ABCD"]
        fixed = sum(1 << number for number, bit in enumerate(pins) if bit is None)
        output = self.netlist.net(cell_name, "F")
        carry_in = self.netlist.net(cell_name, "FCI")
        carry_out = self.netlist.net(cell_name, "FCO")
        inject = cell["parameters"].get("CCU2_INJECT1", "NO") == "YES"
        lut_table = numpy.array([(table >> entry) & 1 for entry in range(16)], dtype=numpy.uint8)
        propagate_table = numpy.array([0 if inject else (table >> (entry & 3)) & 1 for entry in range(16)],
                                      dtype=numpy.uint8)

        def step(values, lanes):
            entry = numpy.full(lanes, fixed, dtype=numpy.uint8)
            for number, bit in enumerate(pins):
                if bit is not None:
                    entry |= values[bit] << numpy.uint8(number)
            lut = lut_table[entry]
            if mode == "LOGIC":
                if output is not None:
                    values[output] = lut
                return
            carry = values[carry_in] if carry_in is not None else numpy.zeros(lanes, dtype=numpy.uint8)
            propagate = propagate_table[entry]
            if output is not None:
                values[output] = lut if inject else lut ^ carry
            if carry_out is not None:
                values[carry_out] = ((1 - lut) & propagate) | (lut & carry)

        return step

    def waived(self, first):
        stage = self.first_stages[first]
        name = self.netlist.register_name(first, "Q")
        for waiver in self.waivers:
            if (name.startswith(waiver.prefix) and waiver.launch_clock == stage.launch_clock
                    and waiver.capture_clock == stage.clock):
                self.used.add(waiver)
                return True
        return False

    def gray_pointer(self, first):
        """None for a lone synchronizer, "gray" for a bit of a Gray pointer,
        or the reason why the group of the bit is not a Gray pointer."""
        if not self.gray:
            self.group_stages()
        return self.gray[first]

    def group_stages(self):
        # First stages between the same two clocks are one bus when the flops
        # that launch them share a counter or feed one another. Control flops
        # that merely enable or reset them do not join buses.
        groups = collections.defaultdict(list)
        for first, stage in self.first_stages.items():
            groups[(stage.launch_clock, stage.clock)].append(first)
        for members in groups.values():
            parent = {first: first for first in members}

            def root(first):
                while parent[first] != first:
                    parent[first] = parent[parent[first]]
                    first = parent[first]
                return first

            sources = {self.first_stages[first].source for first in members}
            owner = {}
            for first in members:
                source = self.first_stages[first].source
                shared = self.counter_state(source) | (self.state_leaves(source, data_only=True) & sources)
                for flop in shared | {source}:
                    if flop in owner:
                        parent[root(first)] = root(owner[flop])
                    else:
                        owner[flop] = first
            buses = collections.defaultdict(list)
            for first in members:
                buses[root(first)].append(first)
            for bus in buses.values():
                pointer = sorted({self.first_stages[first].source for first in bus})
                if len(pointer) == 1:
                    verdict = Verdict(None, None, False)
                else:
                    verdict = self.gray_counter(pointer)
                if verdict.kind == TOGETHER and verdict.count is None:
                    verdict = Verdict(UNDECIDED, f"{verdict.reason}, count search incomplete", None)
                count = verdict.kind == TOGETHER and (verdict.count or self.adder_fed(pointer))
                for first in bus:
                    self.group_of[first] = min(bus)
                    self.gray[first] = GRAY if verdict.kind == GRAY else verdict.reason
                    self.counts[first] = count
                    self.undecided[first] = verdict.kind == UNDECIDED

    def adder_fed(self, pointer):
        """True when a carry chain feeds the data of a launch flop, so the
        group holds an arithmetic count and not a set of flags."""
        for flop in pointer:
            order, stops = self.cone(flop, [self.data_port(flop)])
            if any(self.cells[name]["parameters"].get("MODE", "LOGIC") == "CCU2" for name in order):
                return True
        return False


    def free_toggle(self, cell_name):
        """True for a flop without enable or reset whose data is its own
        output inverted through logic that reads nothing else."""
        if not self.is_flop(cell_name) or self.enabled(cell_name):
            return False
        if self.netlist.net(cell_name, "LSR") is not None:
            return False
        own = self.netlist.net(cell_name, "Q")
        data = self.netlist.net(cell_name, self.data_port(cell_name))
        order, stops = self.cone(cell_name, [self.data_port(cell_name)])
        if stops != {own} or not order:
            return False
        try:
            program = [self.compile_logic(name) for name in order]
        except CheckError:
            return False
        values = {own: numpy.array([0, 1], dtype=numpy.uint8)}
        for step in program:
            step(values, 2)
        return data in values and values[data].tolist() == [1, 0]


# ============================================================================
# Check of one seed
# ============================================================================

def classify(structure, cell_name, port, clock_pin, pin_kind, launch, launch_clock, capture_clock):
    """Class of one crossing, or None and the reason that it fits none."""
    cell = structure.cells[cell_name]
    launch_cell, launch_port = launch

    # Hard clock pins
    if pin_kind == "async" or (pin_kind == "LSR" and not structure.is_flop(cell_name)):
        for kind, pin, cls, clock in CLOCK_PINS:
            if kind in ("*", cell["type"]) and pin in ("*", port):
                if clock == launch_clock:
                    return cls, None
                return None, f"{cls} pin driven from {launch_clock}, not {clock}"

    # Asynchronous resets
    if pin_kind == "LSR":
        if structure.reset_stage(cell_name):
            return "reset sync", None
        if launch_port == "Q" and structure.is_flop(launch_cell) and structure.reset_stage(launch_cell):
            return "reset clear", None
        return None, "asynchronous reset not taken from a reset synchronizer"

    # Synchronizers and Gray pointers
    if cell_name in structure.first_stages and port == structure.data_port(cell_name):
        group = structure.gray_pointer(cell_name)
        if structure.counts[cell_name]:
            return None, f"binary count through synchronizers, {group}"
        if structure.undecided[cell_name] and not structure.waived(cell_name):
            return None, f"synchronizer group undecided, {group}"
        return ("gray pointer" if group == "gray" else "synchronizer"), None

    # Handshake data
    requests = structure.handshake(cell_name, clock_pin, launch_clock, capture_clock)
    if requests:
        if structure.paired(launch_cell, requests, launch_clock, capture_clock):
            return "handshake data", None
        names = ", ".join(sorted(structure.netlist.register_name(request, "Q") for request in requests))
        return None, f"load enable from the request {names}, which shares no load logic with the data"
    if structure.logic_before_stage(cell_name):
        return None, "synchronizer stage fed through logic from more than one flop"
    return None, f"no load enable from a {launch_clock} to {capture_clock} synchronizer"


def bound_ns(cls, launch_clock, capture_clock, periods, scale):
    bound = BOUNDS[cls]
    clocks = {"capture": [capture_clock], "launch": [launch_clock],
              "faster": [launch_clock, capture_clock]}[bound.basis]
    for clock in clocks:
        if clock not in periods:
            raise CheckError(f"no frequency for clock {clock}")
    return bound.cycles * min(periods[clock] for clock in clocks) * scale


Waiver = collections.namedtuple("Waiver", "prefix launch_clock capture_clock reason")


def read_waivers(path):
    """Synchronizer groups that the search cannot decide, passed by name."""
    waivers = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            fields = [(row.get(key) or "").strip() for key in ("prefix", "launch", "capture", "reason")]
            if not all(fields):
                raise CheckError(f"{path}:{number}: waiver needs a prefix, both clocks and a reason")
            waivers.append(Waiver(*fields))
    return waivers


def find_crossings(folder, waivers=()):
    for name in ("routed.json", "routed.sdf"):
        if not (folder / name).is_file():
            raise CheckError(f"{folder / name} is missing")
    netlist = Netlist(folder / "routed.json")
    wires, arcs, checks = read_sdf(folder / "routed.sdf")
    for cell_name in arcs:
        if cell_name and cell_name not in netlist.cells:
            raise CheckError(f"SDF cell {cell_name} is not in the netlist")
    timing = Timing(netlist, wires, arcs)
    structure = Structure(netlist, waivers)

    crossings = {}
    unclassified = collections.Counter()
    for cell_name, cell in netlist.cells.items():
        capture_port = "Q" if cell["type"] == "TRELLIS_FF" else None
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            clock_pin = netlist.capture_pin(cell_name, port)
            if clock_pin == "":
                continue
            if clock_pin is None:
                capture_clock, pin_kind = "async", "async"
            elif netlist.net(cell_name, clock_pin) is None:
                if timing.launches(cell_name, port):
                    raise CheckError(f"{cell_name}/{port} is driven but {clock_pin} has no clock")
                continue
            else:
                capture_clock = netlist.clock_name(cell_name, clock_pin)
                pin_kind = "LSR" if port == "LSR" and asynchronous_reset(cell) else "data"

            foreign = {launch: value for launch, value in timing.launches(cell_name, port).items()
                       if value[0] != capture_clock}
            if not foreign:
                continue
            for launch, (launch_clock, longest, shortest) in foreign.items():
                cls, reason = classify(structure, cell_name, port, clock_pin, pin_kind, launch,
                                       launch_clock, capture_clock)
                if cls is None:
                    unclassified[(launch_clock, capture_clock,
                                  netlist.register_name(cell_name, capture_port), port,
                                  netlist.register_name(*launch), reason)] += 1
                    continue
                key = (cls, netlist.register_name(cell_name, capture_port), launch_clock, capture_clock)
                entry = crossings.setdefault(key, {"longest": 0.0, "bits": {}})
                entry["longest"] = max(entry["longest"], longest)
                low, high = entry["bits"].get((cell_name, port), (shortest, longest))
                entry["bits"][(cell_name, port)] = (min(low, shortest), max(high, longest))

    buses = collections.defaultdict(set)
    undecided = collections.defaultdict(set)
    for first, result in structure.gray.items():
        stage = structure.first_stages[first]
        name = netlist.register_name(first, "Q")
        if structure.undecided[first]:
            undecided[(stage.launch_clock, stage.clock, result)].add(name)
        elif result not in (None, GRAY) and not structure.counts[first]:
            buses[(stage.launch_clock, stage.clock, result)].add(name)
    unused = [waiver for waiver in structure.waivers if waiver not in structure.used]

    memories = collections.Counter()
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "DP16KD":
            write = netlist.clock_name(cell_name, "CLKA") if netlist.net(cell_name, "CLKA") else None
            read = netlist.clock_name(cell_name, "CLKB") if netlist.net(cell_name, "CLKB") else None
            if write and read and write != read:
                memories[(memory_name(cell_name), write, read)] += 1
    found = (crossings, unclassified, buses, undecided, unused, memories)
    return found, (structure, timing, checks)


# ============================================================================
# Pointers against the calibration toggle
# ============================================================================
# The calibration puts every capture edge half a period, plus up to one
# phase step, after the point where a toggle edge meets the setup time of
# its synchronizer, and a further shift later for samples that start on a
# falling edge. A pointer bit is taken by the same edge as the toggle edge
# launched with it while it arrives less than half a period later than the
# toggle, or less than half a period less the shift earlier, each less one
# step and the flop's setup and hold window. The arrival counts from the
# common clock sources, so the clock network delays to all four flops are
# in it.

Arrival = collections.namedtuple("Arrival", "first launch bit late early setup hold")


def bit_index(netlist, cell_name, port):
    names = sorted(netlist.aliases.get(netlist.net(cell_name, port), ()), key=len)
    for name in names:
        match = re.search(r"\[(\d+)\]$", name)
        if match and not AUTO_NAME.search(name):
            return match.group(1)
    return "-"


def parse_phase_spec(text):
    fields = text.split(",")
    if len(fields) != 5:
        raise CheckError(f"phase pointers '{text}': expected LAUNCH,CAPTURE,GROUPS,STEPS,SHIFT")
    try:
        spec = PhaseSpec(fields[0], fields[1], int(fields[2]), int(fields[3]), int(fields[4]))
    except ValueError:
        raise CheckError(f"phase pointers '{text}': GROUPS, STEPS and SHIFT must be whole numbers") from None
    if spec.groups < 0 or spec.steps < 1 or not 0 <= 2 * spec.shift < spec.steps:
        raise CheckError(f"phase pointers '{text}': GROUPS must be 0 or more, STEPS 1 or more "
                         f"and SHIFT 0 or more and less than half of STEPS")
    return spec


def arrival(structure, timing, checks, first):
    netlist = structure.netlist
    port = structure.data_port(first)
    launches = timing.launches(first, port)
    if len(launches) != 1:
        raise CheckError(f"{first}/{port} has {len(launches)} launch points, expected one")
    (launch, launch_port), (_, longest, shortest) = next(iter(launches.items()))
    clocks = []
    for cell_name in (launch, first):
        if (cell_name, "CLK") not in timing.wires:
            raise CheckError(f"no routed clock delay to {cell_name}/CLK")
        clocks.append(timing.wires[(cell_name, "CLK")])
    launch_clock, capture_clock = clocks
    setup, hold = checks.get(first, {}).get((port, "CLK"), (None, None))
    if setup is None or hold is None:
        raise CheckError(f"no setup and hold check for {first}/{port}")
    return Arrival(first, netlist.register_name(launch, launch_port), bit_index(netlist, launch, launch_port),
                   launch_clock + longest - capture_clock, launch_clock + shortest - capture_clock,
                   setup, hold)


def phase_alignment(structure, timing, checks, spec, periods, scale):
    """Pointer groups with their worst bit against the toggle, and the
    problems that fail the check."""
    if spec.capture_clock not in periods:
        raise CheckError(f"no frequency for clock {spec.capture_clock}")
    period = periods[spec.capture_clock]
    half = period / 2.0
    step = period / spec.steps
    problems = []

    stages = {first: stage for first, stage in structure.first_stages.items()
              if stage.launch_clock == spec.launch_clock and stage.clock == spec.capture_clock}
    toggles = sorted(first for first, stage in stages.items() if structure.free_toggle(stage.source))
    groups = collections.defaultdict(list)
    for first in stages:
        if structure.gray_pointer(first) == GRAY:
            groups[structure.group_of[first]].append(first)
    if len(toggles) != 1:
        names = ", ".join(structure.netlist.register_name(first, "Q") for first in toggles) or "none"
        problems.append(f"{len(toggles)} toggle synchronizers from {spec.launch_clock} to "
                        f"{spec.capture_clock} ({names}), expected one")
    if len(groups) != spec.groups:
        problems.append(f"{len(groups)} Gray pointers from {spec.launch_clock} to {spec.capture_clock}, "
                        f"expected {spec.groups}")
    if len(toggles) != 1:
        return None, [], problems, (half, step)

    toggle = arrival(structure, timing, checks, toggles[0])
    rows = []
    for key in sorted(groups, key=lambda key: structure.netlist.register_name(key, "Q")):
        bits = [arrival(structure, timing, checks, first) for first in sorted(groups[key])]
        worst = None
        for bit in bits:
            window = step + bit.setup + max(bit.hold, 0.0)
            late_bound = (half - window) * scale
            early_bound = (half - spec.shift * step - window) * scale
            late = bit.late - toggle.early
            early = toggle.late - bit.early
            margin = min(late_bound - late, early_bound - early)
            if worst is None or margin < worst[3]:
                worst = (bit, late, early, margin, late_bound, early_bound)
        rows.append((structure.netlist.register_name(key, "Q"), len(bits), *worst))
        bit, late, early, margin, late_bound, early_bound = worst
        if margin < 0:
            if late_bound - late <= early_bound - early:
                problems.append(f"{rows[-1][0]}: bit {bit.first} {late:.3f} ns later than the toggle, "
                                f"bound {late_bound:.3f} ns")
            else:
                problems.append(f"{rows[-1][0]}: bit {bit.first} {early:.3f} ns earlier than the toggle, "
                                f"bound {early_bound:.3f} ns")
    return toggle, rows, problems, (half, step)


# ============================================================================
# Report
# ============================================================================

def read_periods(path):
    with open(path, newline="") as handle:
        return {row["clock"]: 1000.0 / float(row["frequency_mhz"]) for row in csv.DictReader(handle)}


def report(folder, periods, scale, waivers, phase_spec):
    found, (structure, timing, checks) = find_crossings(folder, waivers)
    crossings, unclassified, buses, undecided, unused, memories = found
    failures = 0
    counts = collections.Counter()
    print(f"Crossings of {folder}")
    print(f"  {'crossing':52s} {'class':15s} {'launch':9s} {'capture':9s} {'bits':>4s} "
          f"{'worst ns':>9s} {'bound ns':>9s} {'margin':>8s}")
    for key in sorted(crossings, key=lambda key: (key[0], key[2], key[3], key[1])):
        cls, name, launch_clock, capture_clock = key
        entry = crossings[key]
        if BOUNDS[cls].skew:
            worst = max(high for low, high in entry["bits"].values()) - \
                    min(low for low, high in entry["bits"].values())
        else:
            worst = entry["longest"]
        bound = bound_ns(cls, launch_clock, capture_clock, periods, scale)
        verdict = "" if worst <= bound else "  FAIL"
        failures += worst > bound
        counts[cls] += 1
        print(f"  {name:52s} {cls:15s} {launch_clock:9s} {capture_clock:9s} {len(entry['bits']):4d} "
              f"{worst:9.3f} {bound:9.3f} {bound - worst:8.3f}{verdict}")
    for (launch_clock, capture_clock, capture, port, launch, reason), count in sorted(unclassified.items()):
        print(f"  UNCLASSIFIED {launch_clock} to {capture_clock}: {capture} pin {port} "
              f"from {launch} ({count} paths), {reason}  FAIL")
        failures += 1

    print("  Synchronizer groups on one counter that are not Gray pointers, checked bit by bit:")
    for (launch_clock, capture_clock, reason), names in sorted(buses.items()):
        print(f"    {launch_clock} to {capture_clock}: {', '.join(sorted(names))}: {reason}")
    print("  Synchronizer groups that the search cannot decide, failing unless waived:")
    for (launch_clock, capture_clock, reason), names in sorted(undecided.items()):
        print(f"    {launch_clock} to {capture_clock}: {', '.join(sorted(names))}: {reason}")
    for waiver in waivers:
        state = "matches no undecided group  FAIL" if waiver in unused else waiver.reason
        print(f"    WAIVER {waiver.prefix} {waiver.launch_clock} to {waiver.capture_clock}: {state}")
    failures += len(unused)
    toggle, rows, problems, (half, step) = phase_alignment(structure, timing, checks, phase_spec, periods, scale)
    print(f"  Gray pointers from {phase_spec.launch_clock} to {phase_spec.capture_clock} against the "
          f"calibration toggle (half period {half:.3f} ns, phase step {step:.3f} ns):")
    if toggle:
        print(f"    toggle {toggle.launch}: arrival {toggle.early:.3f} to {toggle.late:.3f} ns from the clock sources")
        print(f"    {'pointer':48s} {'bits':>4s} {'worst bit':>9s} {'later':>8s} {'earlier':>8s} "
              f"{'setup':>6s} {'hold':>6s} {'late max':>8s} {'early max':>9s} {'margin':>7s}")
    for name, count, bit, late, early, margin, late_bound, early_bound in rows:
        verdict = "" if margin >= 0 else "  FAIL"
        print(f"    {name:48s} {count:4d} {bit.bit:>9s} {late:8.3f} {early:8.3f} {bit.setup:6.3f} "
              f"{bit.hold:6.3f} {late_bound:8.3f} {early_bound:9.3f} {margin:7.3f}{verdict}")
    for problem in problems:
        print(f"    {problem}  FAIL")
    failures += len(problems)
    print("  Dual-clock block RAMs, crossing inside the RAM:")
    for (name, write, read), count in sorted(memories.items()):
        print(f"    {name:50s} {write:9s} {read:9s} {count:4d}")
    print("  " + ", ".join(f"{cls} {count}" for cls, count in sorted(counts.items())))
    print(f"  {sum(len(names) for names in undecided.values())} undecided synchronizers, "
          f"{len(waivers) - len(unused)} of {len(waivers)} waivers used")
    print(f"  {len(crossings)} crossings, {len(unclassified)} unclassified, {failures} failing")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay of every clock crossing.")
    parser.add_argument("seeds", nargs="+", help="seed folders holding routed.json and routed.sdf")
    parser.add_argument("--clocks", default="constraints/clocks.csv", help="clock table")
    parser.add_argument("--bound-scale", type=float, default=1.0,
                        help="factor on every bound, to see the check fail")
    parser.add_argument("--waivers", default=str(pathlib.Path(__file__).with_name("crossing_waivers.csv")),
                        help="waiver table of undecided synchronizer groups")
    parser.add_argument("--phase-pointers", default=PHASE_POINTERS,
                        help="LAUNCH,CAPTURE,GROUPS,STEPS,SHIFT of the pointers bounded against the "
                             "calibration toggle")
    args = parser.parse_args()

    failed = False
    try:
        periods = read_periods(args.clocks)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: clock table {args.clocks}: {error}")
        sys.exit(1)
    try:
        waivers = read_waivers(args.waivers)
    except (OSError, CheckError) as error:
        print(f"FAIL: waiver table {args.waivers}: {error}")
        sys.exit(1)
    try:
        phase_spec = parse_phase_spec(args.phase_pointers)
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    for folder in args.seeds:
        try:
            failed |= report(pathlib.Path(folder), periods, args.bound_scale, waivers, phase_spec) > 0
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"FAIL: {folder}: {error}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
