#!/usr/bin/env python3
# ============================================================================
# io_skew.py   Routed edge-clock delays of the LVDS lanes
# ============================================================================

import argparse
import json
import pathlib
import re
import sys


class CheckError(Exception):
    pass


# ============================================================================
# Interfaces
# ============================================================================
# Each lane cell is an IOLOGIC named after its port. Its edge clock is traced
# back from the ECLK pin through the clocking cells to a pin or a PLL output.

INTERFACES = [
    ("modem",       re.compile(r"^mdm_(data\[\d+\]|frame)\$tr_io\$IOL$"), 17),
    ("observation", re.compile(r"^obs_data\[\d+\]\$tr_io\$IOL$"),           3),
    ("DAC",         re.compile(r"^dac_(data\[\d+\]|frame|clk)\$tr_io\$IOL$"), 18),
]

# Input and output pin of each clocking cell on the edge-clock path
CLOCK_CELLS = {
    "TRELLIS_ECLKBUF": (["ECLKI"], "ECLKO"),
    "ECLKSYNCB":       (["ECLKI"], "ECLKO"),
    "ECLKBRIDGECS":    (["CLK0", "CLK1"], "ECSOUT"),
    "DCCA":            (["CLKI"], "CLKO"),
}

SOURCE_CELLS = {"TRELLIS_IO", "EHXPLLL"}

# Report names of the clock sources
SOURCE_NAMES = {
    "mdm_clk$tr_io/O":  "mdm_clk pin",
    "obs_clk$tr_io/O":  "obs_clk pin",
    "u_pll_dsp/CLKOS":  "PLL_DSP CLKOS",
    "u_pll_hold/CLKOP": "PLL_HOLD CLKOP",
}


# ============================================================================
# SDF reader
# ============================================================================
# Every line must take one of the forms below. Delays are the slow-corner
# (third) value of the rise triple, in ps.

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


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    for index in range(len(text) - 1, 0, -1):
        if text[index] == "/" and text[index - 1] != "\\":
            return unescape(text[:index]), unescape(text[index + 1:])
    raise CheckError(f"no port in SDF pin {text}")


def read_sdf(path):
    drivers = {}
    cell_types = {}
    arcs = {}
    cell_type = None
    with open(path) as sdf:
        for number, raw in enumerate(sdf, 1):
            line = raw.strip()
            if not line:
                continue
            for kind, pattern in SDF_LINES:
                found = pattern.match(line)
                if found:
                    break
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line[:100]}")

            if kind == "celltype":
                cell_type = found.group(1)
            elif kind == "instance":
                instance = unescape(found.group(1))
                if cell_type is None:
                    raise CheckError(f"{path}:{number}: instance without a cell type")
                cell_types[instance] = cell_type
            elif kind == "interconnect":
                source = split_pin(found.group(1))
                sink = split_pin(found.group(2))
                if sink in drivers and drivers[sink][0] != source:
                    raise CheckError(f"{path}:{number}: {sink[0]}/{sink[1]} has two drivers")
                drivers[sink] = (source, float(found.group(5)))
            elif kind == "iopath":
                if found.group(1).startswith("("):
                    continue
                arcs[(instance, found.group(1), found.group(2))] = float(found.group(5))
    return drivers, cell_types, arcs


# ============================================================================
# Edge-clock trace
# ============================================================================

def trace(pin, drivers, cell_types, arcs, prefer):
    """Delay from the clock source to pin, with the cells passed."""
    total = 0.0
    path = []
    while True:
        if pin not in drivers:
            raise CheckError(f"no driver of {pin[0]}/{pin[1]} in the SDF")
        source, delay = drivers[pin]
        total += delay
        cell, port = source
        kind = cell_types.get(cell)
        if kind is None:
            raise CheckError(f"no cell record for {cell}")
        if kind in SOURCE_CELLS:
            return total, f"{cell}/{port}", path
        if kind not in CLOCK_CELLS:
            raise CheckError(f"edge clock of {pin[0]} passes through {kind} {cell}")
        inputs, output = CLOCK_CELLS[kind]
        if port != output:
            raise CheckError(f"edge clock leaves {kind} {cell} on {port}")
        choice = next((name for name in inputs if (cell, name) in drivers), None)
        if kind == "ECLKBRIDGECS":
            choice = prefer
        if choice is None or (cell, choice) not in drivers:
            raise CheckError(f"{kind} {cell} has no driven input")
        # nextpnr writes no delay arc for the clocking cells; a missing arc counts as zero
        total += arcs.get((cell, choice, output), 0.0)
        path.append(kind)
        pin = (cell, choice)


def data_delay(cell, drivers, output):
    if output:
        pin = (cell[:-len("$IOL")], "IOLDO")
    else:
        pin = (cell, "PADDI")
    if pin not in drivers:
        raise CheckError(f"no data connection {pin[0]}/{pin[1]} in the SDF")
    return drivers[pin][1]


def measure(folder):
    sdf = folder / "routed.sdf"
    report = folder / "report.json"
    for path in (sdf, report):
        if not path.is_file():
            raise CheckError(f"missing {path}")

    # A seed whose report has no sclk figures did not finish routing
    fmax = json.loads(report.read_text()).get("fmax", {})
    for clock in ("rx_sclk", "obs_sclk", "dsp_clk"):
        if not any(name.endswith(clock) for name in fmax):
            raise CheckError(f"{report} has no figure for {clock}")

    drivers, cell_types, arcs = read_sdf(sdf)
    results = []
    for name, pattern, count in INTERFACES:
        cells = sorted(cell for cell, kind in cell_types.items() if kind == "IOLOGIC" and pattern.match(cell))
        if len(cells) != count:
            raise CheckError(f"{sdf}: {len(cells)} {name} lane cells, {count} expected")
        rows = []
        for cell in cells:
            for prefer in (("CLK0", "CLK1") if name == "DAC" else ("CLK0",)):
                delay, source, path = trace((cell, "ECLK"), drivers, cell_types, arcs, prefer)
                rows.append((delay, SOURCE_NAMES.get(source, source), " > ".join(reversed(path))))
        data = [data_delay(cell, drivers, name == "DAC") for cell in cells]
        by_source = {}
        for delay, source, path in rows:
            by_source.setdefault((source, path), []).append(delay)
        for (source, path), delays in sorted(by_source.items()):
            results.append({
                "interface": name, "source": source, "path": path, "cells": len(delays),
                "insertion_min": min(delays), "insertion_max": max(delays),
                "skew": max(delays) - min(delays), "data_min": min(data), "data_max": max(data),
            })
    return results


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Edge-clock insertion delay and skew of the LVDS lane cells")
    parser.add_argument("folders", nargs="+", type=pathlib.Path, help="seed folders with routed.sdf and report.json")
    parser.add_argument("--skew-limit-ps", type=float, required=True,
                        help="largest edge-clock skew allowed over the cells of one interface")
    args = parser.parse_args()

    failures = 0
    print(f"{'seed':<8} {'interface':<12} {'source':<15} {'cells':>5} {'insertion':>13} "
          f"{'skew':>6} {'data':>11}  path")
    for folder in args.folders:
        try:
            results = measure(folder)
        except (CheckError, OSError, ValueError) as error:
            print(f"FAIL {folder.name}: {error}")
            failures += 1
            continue
        for row in results:
            insertion = f"{row['insertion_min']:.0f} to {row['insertion_max']:.0f}"
            data = f"{row['data_min']:.0f} to {row['data_max']:.0f}"
            print(f"{folder.name:<8} {row['interface']:<12} {row['source']:<15} {row['cells']:>5} "
                  f"{insertion:>13} {row['skew']:>6.0f} {data:>11}  {row['path']}")
            if row["skew"] > args.skew_limit_ps:
                print(f"FAIL {folder.name}: {row['interface']} edge-clock skew {row['skew']:.0f} ps "
                      f"above {args.skew_limit_ps:.0f} ps")
                failures += 1

    print("RESULT:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
