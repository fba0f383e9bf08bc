#!/usr/bin/env python3
# ============================================================================
# crossings.py   Routed delay check of every clock crossing
# ============================================================================

import argparse
import collections
import csv
import fnmatch
import json
import pathlib
import re
import sys

sys.setrecursionlimit(100000)


class CheckError(Exception):
    pass


# ============================================================================
# Crossing classes
# ============================================================================
# A rule matches a capture pin by its kind (data, asynchronous reset or hard
# clock control), the names of the capture and launch registers and the
# launch clock. Names are the netlist aliases of the register output, the
# cell name and "src:" with the RTL file of the register. The bound is a
# number of periods of the capture clock, the launch clock or the faster of
# the two. A skew rule bounds the spread of the bit delays of the crossing
# instead of the longest delay.

Rule = collections.namedtuple("Rule", "cls capture launch pins source cycles basis skew")

RULES = [
    # Gray-coded write count of the crossing FIFOs
    Rule("gray pointer", "*.u_count_sync.meta*", "*.wr_gray*|*.wr_count*", "data", "*", 1, "faster", True),

    # Reset synchronizers and reset clears
    Rule("reset sync", "src:rtl/common/dpd_reset_sync.v", "*", "LSR", "*", 1, "capture", False),
    Rule("reset clear", "*", "src:rtl/common/dpd_reset_sync.v", "LSR", "*", 1, "capture", False),

    # Edge clock and gearing control
    Rule("clock control", "u_*_eclk|u_*_div|u_dsp_bridge|*$IOL", "src:rtl/io/dpd_watchdog.v",
         "async|LSR", "hold_clk", 5, "launch", False),
    Rule("word align", "u_rx_div", "src:rtl/io/dpd_rx_lanes.v", "async", "rx_sclk", 1, "launch", False),
    Rule("phase step", "u_pll_dsp", "src:rtl/io/dpd_clkcal.v", "async", "dsp_clk", 4, "launch", False),

    # Level and toggle synchronizers
    Rule("synchronizer", "src:rtl/common/dpd_sync.v|*.ready_sync*", "*", "data", "*", 1, "capture", False),

    # Data held by a request and acknowledge handshake
    Rule("handshake data", "*", "src:rtl/regs/dpd_regs_cfg.v|src:rtl/regs/dpd_regs_xfer.v",
         "data", "*", 2, "capture", False),
    Rule("handshake data", "*", "src:rtl/acc/dpd_acc.v", "data", "*", 2, "capture", False),
    Rule("handshake data", "*", "src:rtl/capture/dpd_capture.v|src:rtl/capture/dpd_capture_write.v",
         "data", "*", 2, "capture", False),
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
SDF_LINES = [
    ("interconnect", re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("iopath",       re.compile(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) " + TRIPLE + " " + TRIPLE + r"\)$")),
    ("instance",     re.compile(r"\(INSTANCE ?(\S*)\)$")),
    ("celltype",     re.compile(r'\(CELLTYPE "(\S+)"\)$')),
    ("check",        re.compile(r"\((SETUPHOLD|SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) .*\)$")),
    ("header",       re.compile(r"\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|TIMESCALE) .*\)$")),
    ("open",         re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("close",        re.compile(r"\)$")),
]
TIME_UNITS = {"1ps": 1e-3, "1ns": 1.0}


def read_sdf(path):
    """Interconnect and cell arcs of a nextpnr SDF file, slow corner, in ns."""
    wires = {}
    arcs = collections.defaultdict(dict)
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

    if scale is None:
        raise CheckError(f"{path}: no TIMESCALE")
    wires = {sink: delay * scale for sink, delay in wires.items()}
    arcs = {cell: {arc: delay * scale for arc, delay in table.items()} for cell, table in arcs.items()}
    return wires, arcs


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
                return name[len("$glbnet$"):]
        if not names:
            raise CheckError(f"clock pin {cell_name}/{port} has an unnamed net")
        return re.sub(r"\$eclk\d_\d$", "", names[0])

    def sources_of(self, cell_name):
        text = self.cells[cell_name].get("attributes", {}).get("src", "")
        return [entry.split(":")[0] for entry in text.split("|") if entry.startswith("rtl/")]

    def source_line(self, cell_name):
        text = self.cells[cell_name].get("attributes", {}).get("src", "")
        for entry in text.split("|"):
            if entry.startswith("rtl/"):
                return re.sub(r"^(rtl/\S+?\.v:\d+).*$", r"\1", entry)
        return None

    def names(self, cell_name, port):
        names = {cell_name}
        bit = self.net(cell_name, port) if port else None
        if bit is not None:
            names.update(self.aliases.get(bit, ()))
        names.update("src:" + source for source in self.sources_of(cell_name))
        return names

    def register_name(self, cell_name, port):
        """RTL name of a register, or its source line where synthesis left it
        none."""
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
# Check of one seed
# ============================================================================

def matches(names, pattern):
    return any(fnmatch.fnmatchcase(name, option) for name in names for option in pattern.split("|"))


def classify(capture_names, launch_names, pin_kind, launch_clock):
    for rule in RULES:
        if pin_kind not in rule.pins.split("|"):
            continue
        if rule.source != "*" and rule.source != launch_clock:
            continue
        if matches(capture_names, rule.capture) and matches(launch_names, rule.launch):
            return rule
    return None


def bound_ns(rule, launch_clock, capture_clock, periods, scale):
    clocks = {"capture": [capture_clock], "launch": [launch_clock],
              "faster": [launch_clock, capture_clock]}[rule.basis]
    for clock in clocks:
        if clock not in periods:
            raise CheckError(f"no frequency for clock {clock}")
    return rule.cycles * min(periods[clock] for clock in clocks) * scale


def find_crossings(folder):
    for name in ("routed.json", "routed.sdf"):
        if not (folder / name).is_file():
            raise CheckError(f"{folder / name} is missing")
    netlist = Netlist(folder / "routed.json")
    wires, arcs = read_sdf(folder / "routed.sdf")
    for cell_name in arcs:
        if cell_name and cell_name not in netlist.cells:
            raise CheckError(f"SDF cell {cell_name} is not in the netlist")
    timing = Timing(netlist, wires, arcs)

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
            capture_names = netlist.names(cell_name, capture_port)
            for (launch_cell, launch_port), (launch_clock, longest, shortest) in foreign.items():
                launch_names = netlist.names(launch_cell, launch_port)
                rule = classify(capture_names, launch_names, pin_kind, launch_clock)
                if rule is None:
                    unclassified[(launch_clock, capture_clock,
                                  netlist.register_name(cell_name, capture_port), port,
                                  netlist.register_name(launch_cell, launch_port))] += 1
                    continue
                key = (rule.cls, netlist.register_name(cell_name, capture_port), launch_clock, capture_clock)
                entry = crossings.setdefault(key, {"rule": rule, "longest": 0.0, "bits": {}})
                entry["longest"] = max(entry["longest"], longest)
                low, high = entry["bits"].get((cell_name, port), (shortest, longest))
                entry["bits"][(cell_name, port)] = (min(low, shortest), max(high, longest))

    memories = collections.Counter()
    for cell_name, cell in netlist.cells.items():
        if cell["type"] == "DP16KD":
            write = netlist.clock_name(cell_name, "CLKA") if netlist.net(cell_name, "CLKA") else None
            read = netlist.clock_name(cell_name, "CLKB") if netlist.net(cell_name, "CLKB") else None
            if write and read and write != read:
                name = re.sub(r"\[\d+\]", "[*]", re.sub(r"(\.g_group\[\d+\]\.\w+)?(\.\d+)*$", "", cell_name))
                memories[(name, write, read)] += 1
    return crossings, unclassified, memories


# ============================================================================
# Report
# ============================================================================

def read_periods(path):
    with open(path, newline="") as handle:
        return {row["clock"]: 1000.0 / float(row["frequency_mhz"]) for row in csv.DictReader(handle)}


def report(folder, periods, scale):
    crossings, unclassified, memories = find_crossings(folder)
    failures = 0
    counts = collections.Counter()
    print(f"Crossings of {folder}")
    print(f"  {'crossing':52s} {'class':15s} {'launch':9s} {'capture':9s} {'bits':>4s} "
          f"{'worst ns':>9s} {'bound ns':>9s} {'margin':>8s}")
    for key in sorted(crossings, key=lambda key: (key[0], key[2], key[3], key[1])):
        cls, name, launch_clock, capture_clock = key
        entry = crossings[key]
        rule = entry["rule"]
        if rule.skew:
            worst = max(high for low, high in entry["bits"].values()) - \
                    min(low for low, high in entry["bits"].values())
        else:
            worst = entry["longest"]
        bound = bound_ns(rule, launch_clock, capture_clock, periods, scale)
        verdict = "" if worst <= bound else "  FAIL"
        failures += worst > bound
        counts[cls] += 1
        print(f"  {name:52s} {cls:15s} {launch_clock:9s} {capture_clock:9s} {len(entry['bits']):4d} "
              f"{worst:9.3f} {bound:9.3f} {bound - worst:8.3f}{verdict}")
    for (launch_clock, capture_clock, capture, port, launch), count in sorted(unclassified.items()):
        print(f"  UNCLASSIFIED {launch_clock} to {capture_clock}: {capture} pin {port} "
              f"from {launch} ({count} paths)  FAIL")
        failures += 1

    print("  Dual-clock block RAMs, crossing inside the RAM:")
    for (name, write, read), count in sorted(memories.items()):
        print(f"    {name:50s} {write:9s} {read:9s} {count:4d}")
    print("  " + ", ".join(f"{cls} {count}" for cls, count in sorted(counts.items())))
    print(f"  {len(crossings)} crossings, {len(unclassified)} unclassified, {failures} failing")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay of every clock crossing.")
    parser.add_argument("seeds", nargs="+", help="seed folders holding routed.json and routed.sdf")
    parser.add_argument("--clocks", default="constraints/clocks.csv", help="clock table")
    parser.add_argument("--bound-scale", type=float, default=1.0,
                        help="factor on every bound, to see the check fail")
    args = parser.parse_args()

    failed = False
    try:
        periods = read_periods(args.clocks)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: clock table {args.clocks}: {error}")
        sys.exit(1)
    for folder in args.seeds:
        try:
            failed |= report(pathlib.Path(folder), periods, args.bound_scale) > 0
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"FAIL: {folder}: {error}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
