#!/usr/bin/env python3
# ============================================================================
# hold_bound.py   Hold margins from the routed SDF, by path class
# ============================================================================

import argparse
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))
from crossings import SDF_LINES, CheckError, Netlist, split_pin, unescape  # noqa: E402

sys.setrecursionlimit(100000)

# nextpnr gives every IOLOGIC output a fixed 0.5 ns after CLK. The speed 8
# database has 0.353 ns for IDDRX2F, and the smaller one is used for hold.
IDDR_CLOCK_TO_OUT = 0.353

KINDS = {
    "TRELLIS_FF":   "fabric register",
    "TRELLIS_COMB": "LUT RAM write",
    "DP16KD":       "block RAM",
    "MULT18X18D":   "multiplier",
    "IOLOGIC":      "I/O gearing",
    "SIOLOGIC":     "I/O gearing",
}


# ============================================================================
# Routed delays, least and greatest
# ============================================================================

TRIPLE = re.compile(r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)")


def span(text):
    """Least and greatest of the rise and fall triples in an SDF entry."""
    values = [(float(low), float(high)) for low, _, high in TRIPLE.findall(text)]
    return min(low for low, _ in values), max(high for _, high in values)


def read_sdf(path):
    wires = {}
    arcs = collections.defaultdict(dict)
    holds = collections.defaultdict(dict)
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
                if unit not in ("1ps", "1ns"):
                    raise CheckError(f"{path}:{number}: unknown time scale {unit}")
                scale = 1e-3 if unit == "1ps" else 1.0
            elif kind == "instance":
                instance = unescape(match.group(1))
            elif kind == "interconnect":
                wires[split_pin(match.group(2))] = span(line)
            elif kind == "iopath":
                start = match.group(1).strip("()").split()[-1]
                arcs[instance][(start, match.group(2))] = span(line)
            elif kind == "check" and match.group(1) == "SETUPHOLD":
                check = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) \S+\) "
                                 r"(\([^)]*\)) (\([^)]*\))\)$", line)
                if not check:
                    raise CheckError(f"{path}:{number}: unparsed check: {line}")
                pin = unescape(check.group(1))
                hold = span(check.group(3))[1]
                holds[instance][pin] = max(hold, holds[instance].get(pin, hold))
            elif kind == "check":
                raise CheckError(f"{path}:{number}: unexpected check: {line}")

    if scale is None:
        raise CheckError(f"{path}: no TIMESCALE")
    wires = {pin: (low * scale, high * scale) for pin, (low, high) in wires.items()}
    arcs = {cell: {arc: (low * scale, high * scale) for arc, (low, high) in table.items()}
            for cell, table in arcs.items()}
    holds = {cell: {pin: value * scale for pin, value in table.items()} for cell, table in holds.items()}
    return wires, arcs, holds


# ============================================================================
# Clock arrival and shortest data paths
# ============================================================================

class Paths:
    def __init__(self, netlist, wires, arcs):
        self.netlist = netlist
        self.wires = wires
        self.arcs = arcs
        self.cones = {}

    def wire(self, cell_name, port):
        if (cell_name, port) not in self.wires:
            raise CheckError(f"no routed delay to {cell_name}/{port}")
        return self.wires[(cell_name, port)]

    def clock(self, cell_name, pin):
        """Clock source, edge, earliest and latest arrival at a clock pin, and
        whether the clock passed through logic on its way.

        The clock is followed back through LUTs, so that a clock made in
        logic keeps the source it was made from."""
        bit = self.netlist.net(cell_name, pin)
        if bit is None or bit not in self.netlist.driver:
            raise CheckError(f"{cell_name}/{pin} has no driven clock")
        early, late = self.wire(cell_name, pin)
        driver, driver_port = self.netlist.driver[bit]
        cell = self.netlist.cells[driver]
        if cell["type"] == "TRELLIS_COMB":
            sources = []
            for (start, end), (low, high) in self.arcs.get(driver, {}).items():
                if end == driver_port and self.netlist.net(driver, start) is not None:
                    source, _, before_low, before_high, _ = self.clock(driver, start)
                    sources.append((source, before_low + low, before_high + high))
            if len({source for source, _, _ in sources}) != 1:
                raise CheckError(f"clock at {cell_name}/{pin} has no single source")
            source = sources[0][0]
            early += min(low for _, low, _ in sources)
            late += max(high for _, _, high in sources)
        else:
            source = self.source_name(bit)
        return source, self.edge(cell_name, pin), early, late, cell["type"] == "TRELLIS_COMB"

    def source_name(self, bit):
        names = sorted(self.netlist.aliases.get(bit, ()), key=len)
        for name in names:
            if name.startswith("$glbnet$"):
                return name[len("$glbnet$"):]
        return re.sub(r"\$TRELLIS_IO_IN$", "", names[0]) if names else f"net {bit}"

    def edge(self, cell_name, pin):
        parameters = self.netlist.cells[cell_name]["parameters"]
        inverted = {"TRELLIS_FF": parameters.get("CLKMUX") == "INV",
                    "DP16KD": parameters.get(pin + "MUX") == "INV"}
        return "negedge" if inverted.get(self.netlist.cells[cell_name]["type"]) else "posedge"

    def cone(self, cell_name, port):
        """Earliest data arrival at an input pin, as {(source, edge): (ns,
        launch cell, launch port, launch clock passed through logic)}."""
        key = (cell_name, port)
        if key in self.cones:
            return self.cones[key]
        bit = self.netlist.net(cell_name, port)
        if bit is None or bit not in self.netlist.driver:
            return {}
        self.cones[key] = {}
        wire = self.wire(cell_name, port)[0]
        driver, driver_port = self.netlist.driver[bit]
        result = {}

        clock_pin = self.netlist.launch_pin(driver, driver_port)
        if clock_pin:
            table = self.arcs.get(driver, {})
            delays = [low for (start, end), (low, _) in table.items()
                      if end == driver_port and start.startswith("CLK")]
            if not delays:
                raise CheckError(f"no clock-to-output delay for {driver}/{driver_port}")
            clock_to_out = min(delays)
            if self.netlist.cells[driver]["type"] in ("IOLOGIC", "SIOLOGIC"):
                clock_to_out = min(clock_to_out, IDDR_CLOCK_TO_OUT)
            source, edge, early, _, derived = self.clock(driver, clock_pin)
            result[(source, edge)] = (early + clock_to_out + wire, driver, driver_port, derived)
        else:
            for (start, end), (low, _) in self.arcs.get(driver, {}).items():
                if end != driver_port:
                    continue
                for group, (arrival, *launch) in self.cone(driver, start).items():
                    arrival += low + wire
                    if group not in result or arrival < result[group][0]:
                        result[group] = (arrival, *launch)
        self.cones[key] = result
        return result


# ============================================================================
# Path classes
# ============================================================================

def nextpnr_clock_pin(netlist, cell_name, pin):
    """Clock pin that nextpnr times a register pin against, or None."""
    if netlist.cells[cell_name]["type"] == "MULT18X18D":
        return "CLK0"
    return pin


def checked_by_nextpnr(netlist, cell_name, pin):
    # nextpnr times every MULT18X18D register on CLK0, whichever pin clocks it
    timed = nextpnr_clock_pin(netlist, cell_name, pin)
    return netlist.net(cell_name, timed) == netlist.net(cell_name, pin)


def launch_kind(netlist, cell_name):
    return KINDS.get(netlist.cells[cell_name]["type"], netlist.cells[cell_name]["type"])


def read_periods(path):
    with open(path, newline="") as handle:
        return {row["clock"]: 1000.0 / float(row["frequency_mhz"]) for row in csv.DictReader(handle)}


def bound(folder, periods, extra_hold):
    for name in ("routed.json", "routed.sdf"):
        if not (folder / name).is_file():
            raise CheckError(f"{folder / name} is missing")
    netlist = Netlist(folder / "routed.json")
    wires, arcs, holds = read_sdf(folder / "routed.sdf")
    paths = Paths(netlist, wires, arcs)

    classes = {}
    crossings = collections.Counter()
    gearing = 0
    for cell_name, cell in netlist.cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC") and netlist.net(cell_name, "ECLK") is not None:
            gearing += 1
        for port, direction in cell["port_directions"].items():
            if direction != "input":
                continue
            clock_pin = netlist.capture_pin(cell_name, port)
            if not clock_pin or netlist.net(cell_name, clock_pin) is None:
                continue
            arrivals = paths.cone(cell_name, port)
            if not arrivals:
                continue
            source, edge, _, capture_late, capture_derived = paths.clock(cell_name, clock_pin)
            hold = holds.get(cell_name, {}).get(port)
            if hold is None:
                raise CheckError(f"no hold requirement for {cell_name}/{port} in the SDF")
            hold += extra_hold

            for (launch_source, launch_edge), (arrival, launch, launch_port, launch_derived) in arrivals.items():
                if launch_source != source:
                    crossings[(launch_source, source)] += 1
                    continue
                margin = arrival - capture_late - hold
                # nextpnr adds the delay between clocks made in logic with the
                # wrong sign, so such pairs count as missed
                covered = checked_by_nextpnr(netlist, cell_name, clock_pin) and \
                    checked_by_nextpnr(netlist, launch, netlist.launch_pin(launch, launch_port)) and \
                    not (capture_derived or launch_derived)
                if launch_edge != edge:
                    if source not in periods:
                        raise CheckError(f"no period for clock {source} of a mixed-edge path")
                    margin += periods[source] / 2
                    covered = False
                key = (KINDS[cell["type"]], launch_kind(netlist, launch), covered)
                entry = classes.setdefault(key, {"pins": 0, "margin": None, "worst": None})
                entry["pins"] += 1
                if entry["margin"] is None or margin < entry["margin"]:
                    entry["margin"] = margin
                    entry["worst"] = (source, f"{launch}/{launch_port}", f"{cell_name}/{port}")
    return classes, crossings, gearing


# ============================================================================
# Report
# ============================================================================

def report(folder, periods, extra_hold):
    classes, crossings, gearing = bound(folder, periods, extra_hold)
    failures = 0
    print(f"Hold margins of {folder}")
    print(f"  {'capture':16s} {'launch':16s} {'nextpnr':8s} {'pins':>7s} {'margin ns':>10s}  clock")
    for key in sorted(classes, key=lambda key: (not key[2], key[0], key[1])):
        capture, launch, covered = key
        entry = classes[key]
        verdict = "" if entry["margin"] >= 0 else "  FAIL"
        failures += entry["margin"] < 0
        print(f"  {capture:16s} {launch:16s} {'checks' if covered else 'misses':8s} {entry['pins']:7d} "
              f"{entry['margin']:10.3f}  {entry['worst'][0]}{verdict}")
    if classes:
        key = min(classes, key=lambda key: classes[key]["margin"])
        _, launch, capture = classes[key]["worst"]
        print(f"  worst {classes[key]['margin']:.3f} ns, {key[0]} from {key[1]}: {launch} -> {capture}")
    print(f"  edge clock to divided clock inside IOLOGIC: {gearing} cells, no arcs, not bounded")
    print(f"  cross-clock pins, not bounded: {sum(crossings.values())} "
          f"over {len(crossings)} clock pairs")
    if not classes:
        print("  FAIL: no same-clock register paths found")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Bound hold margins from routed SDF delays.")
    parser.add_argument("runs", nargs="+", help="run folders holding routed.json and routed.sdf")
    parser.add_argument("--clocks", default="constraints/clocks.csv", help="clock table")
    parser.add_argument("--extra-hold", type=float, default=0.0,
                        help="ns added to every hold requirement, to see the check fail")
    args = parser.parse_args()

    failed = False
    try:
        periods = read_periods(args.clocks)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL: clock table {args.clocks}: {error}")
        return 1
    for folder in args.runs:
        try:
            failed |= report(pathlib.Path(folder), periods, args.extra_hold) > 0
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"FAIL: {folder}: {error}")
            failed = True
    print(f"hold bound: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
