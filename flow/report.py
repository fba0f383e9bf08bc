#!/usr/bin/env python3
# ============================================================================
# report.py   Utilization, clock and worst-path summary of nextpnr runs
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys

DEVICE_TOTALS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO")

FATAL_WARNINGS = [
    "Overriding derived constraint",
    "does not exist in design, ignoring clock constraint",
    "is unconstrained in LPF",
]

# Exit status of timeout(1) when the flow's time limit stopped nextpnr
TIMED_OUT = 124

# Frequencies in the log and the report are rounded through picosecond
# periods, so 120 MHz comes back as 120.02 MHz.
TOLERANCE = 5e-4


def clock_name(net):
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    name = re.sub(r"\$eclk\d_\d$", "", name)
    return name


def same_frequency(a, b):
    return abs(a - b) <= TOLERANCE * b


def read_clocks(path):
    with open(path, newline="") as handle:
        return {row["clock"]: row for row in csv.DictReader(handle)}


# ----------------------------------------------------------------------------
# Clock loads in the routed netlist
# ----------------------------------------------------------------------------

PLL_REFERENCE = ("EHXPLLL", "CLKI")
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO")}


def clock_loads(netlist, name):
    module = next((m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")),
                  None) or next(iter(netlist["modules"].values()))
    bits = {bit for net, entry in module["netnames"].items() if clock_name(net) == name
            for bit in entry["bits"] if isinstance(bit, int)}
    if not bits:
        return None
    loads, pending = [], set(bits)
    while pending:
        bit = pending.pop()
        for cell_name, cell in module["cells"].items():
            for port, connected in cell["connections"].items():
                if bit not in connected or cell["port_directions"].get(port) != "input":
                    continue
                buffer = CLOCK_BUFFERS.get(cell["type"])
                if buffer and port == buffer[0]:
                    pending.update(b for b in cell["connections"][buffer[1]] if isinstance(b, int))
                else:
                    loads.append((cell_name, cell["type"], port))
    return loads


def check_unreported_clock(run, name, errors, notes):
    try:
        with open(os.path.join(run, "routed.json")) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError):
        errors.append(f"{name}: no register paths reported and no readable routed.json to check its loads")
        return
    loads = clock_loads(netlist, name)
    if loads is None:
        errors.append(f"{name}: no register paths reported and no such net in routed.json")
    elif not loads:
        errors.append(f"{name}: no register paths reported and the net has no loads")
    else:
        others = sorted({f"{kind}.{port}" for _, kind, port in loads if (kind, port) != PLL_REFERENCE})
        if others:
            errors.append(f"{name}: no register paths reported, but it drives {', '.join(others)}")
        else:
            cells = ", ".join(sorted(f"{cell}.{port}" for cell, _, port in loads))
            notes.append(f"{name}: no register paths, drives only PLL reference inputs ({cells})")


# ----------------------------------------------------------------------------
# Hold analysis of the routed design
# ----------------------------------------------------------------------------

# nextpnr analyses hold only in its timing report after routing, and it prints
# nothing for hold unless a path violates. That report must therefore be
# present before a missing count can be read as zero.
ROUTED = "Routing complete"
REPORT_START = "Critical path report for "
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):$")
HOLD_LISTED = re.compile(r"Hold/min time violation for (clock|path) ")

# nextpnr adds the clock-to-clock delay of two related clocks to the hold
# slack, so a late capture clock looks safe and a late launch clock fails.
# Hold between such clocks is not trusted.
RELATED = re.compile(r"^Info: +clk-to-clk |^Info: Clock to clock delay ")


def read_hold(log, errors):
    """Hold violations in the routed timing report of a nextpnr log."""
    ends = [index for index, line in enumerate(log) if ROUTED in line]
    if not ends:
        errors.append("hold not analysed: no end of routing in the log")
        return None
    report = log[ends[-1]:]
    if not any(REPORT_START in line for line in report):
        errors.append("hold not analysed: no timing report after routing")
        return None

    count, listed, related = None, 0, set()
    for line in report:
        match = HOLD_COUNT.match(line.rstrip())
        if match:
            if count is not None:
                errors.append("two hold violation counts after routing")
            count = int(match.group(1))
        elif "Hold/min time violations" in line:
            errors.append(f"unparsed hold line: {line.strip()}")
        if HOLD_LISTED.search(line):
            listed += 1
        if RELATED.search(line):
            related.add(line.strip())

    if count is None and listed:
        errors.append(f"{listed} hold violations listed without their count")
    if count is not None and listed != min(count, 10):
        errors.append(f"{count} hold violations counted but {listed} listed")
    if count:
        errors.append(f"{count} hold violations")
    for line in sorted(related):
        errors.append(f"hold between related clocks not trusted: {line}")
    return count or 0


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

def analyse(run, clocks, pack_only):
    result = {"run": run, "errors": [], "notes": [], "clocks": {}, "paths": [],
              "cross": [], "derived": {}, "utilization": {}, "hold": 0}
    errors = result["errors"]

    if not pack_only:
        try:
            with open(os.path.join(run, "nextpnr.rc")) as handle:
                status = int(handle.read().strip())
        except (OSError, ValueError):
            errors.append("no nextpnr exit status")
            status = None
        if status == TIMED_OUT:
            errors.append(f"nextpnr timed out at the time limit (status {status})")
        elif status not in (None, 0):
            errors.append(f"nextpnr exited with status {status}")
    try:
        with open(os.path.join(run, "pnr.log")) as handle:
            log = handle.read().split("\n")
    except OSError:
        errors.append("no nextpnr log")
        return result

    # Constraints and warnings
    user = {}
    for line in log:
        match = re.search(r"constraining clock net '(.+)' to ([0-9.]+) MHz", line)
        if match:
            user[match.group(1)] = float(match.group(2))
        match = re.search(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)", line)
        if match:
            result["derived"][match.group(2)] = float(match.group(1))
        for warning in FATAL_WARNINGS:
            if warning in line:
                errors.append(line.strip())
        if line.startswith("ERROR:") and not HOLD_LISTED.search(line):
            errors.append(line.strip())
    if not pack_only:
        result["hold"] = read_hold(log, errors)
    if not any("Program finished normally" in line for line in log) and \
            not any(line.startswith("ERROR:") for line in log):
        errors.append("the log ends before nextpnr finished")

    for name, clock in clocks.items():
        target = float(clock["frequency_mhz"])
        if name not in user:
            errors.append(f"{name}: no FREQUENCY constraint in the log")
        elif not same_frequency(user[name], target):
            errors.append(f"{name}: constrained to {user[name]:g} MHz, the plan gives {target:g} MHz")
    for net, value in sorted(result["derived"].items()):
        name = clock_name(net)
        if name in clocks and not same_frequency(value, float(clocks[name]["frequency_mhz"])):
            errors.append(f"{net}: derived {value:g} MHz, the plan gives {clocks[name]['frequency_mhz']} MHz")

    # Utilization from the last device table and the LUT count before packing
    for index, line in enumerate(log):
        match = re.search(r"Total (LUT4s|DFFs):\s+(\d+)/(\d+)", line)
        if match:
            result["utilization"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.search(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", line)
        if match and match.group(1) in DEVICE_TOTALS:
            result["utilization"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in ("LUT4s", "DFFs") + DEVICE_TOTALS:
        if name not in result["utilization"]:
            errors.append(f"no {name} count in the log")

    if pack_only:
        return result

    # Clock frequencies and paths from the report
    try:
        with open(os.path.join(run, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        errors.append("no readable report.json")
        return result
    seen = set()
    for net, entry in sorted(report.get("fmax", {}).items()):
        name = clock_name(net)
        achieved, constraint = entry["achieved"], entry["constraint"]
        result["clocks"][name] = (achieved, constraint)
        seen.add(name)
        if name not in clocks:
            errors.append(f"clock {net} is not in the clock plan")
            continue
        target = float(clocks[name]["frequency_mhz"])
        if not same_frequency(constraint, target):
            errors.append(f"{name}: timed at {constraint:.2f} MHz, the plan gives {target:g} MHz")
        if achieved < constraint:
            errors.append(f"{name}: {achieved:.2f} MHz achieved, {constraint:.2f} MHz needed")
    for name, clock in clocks.items():
        if clock["network"] == "primary" and name not in seen:
            check_unreported_clock(run, name, errors, result["notes"])
        if clock["network"] == "edge" and name in seen:
            errors.append(f"{name}: edge clock drives fabric registers")

    for path in report.get("critical_paths", []):
        delay = sum(step["delay"] for step in path["path"])
        start = path["path"][0]["from"] if path["path"] else {}
        end = path["path"][-1]["to"] if path["path"] else {}
        source = clock_name(path["from"].split()[-1]) if path["from"] != "<async>" else "<async>"
        sink = clock_name(path["to"].split()[-1]) if path["to"] != "<async>" else "<async>"
        slack = None
        if source == sink and source in result["clocks"]:
            slack = 1000.0 / result["clocks"][source][1] - delay
        entry = (source, sink, delay, slack, f"{start.get('cell')}.{start.get('port')}",
                 f"{end.get('cell')}.{end.get('port')}")
        (result["paths"] if source == sink else result["cross"]).append(entry)
    return result


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

def write_run(result, clocks, synth, pack_only):
    lines = [f"Run {result['run']}: {'FAIL' if result['errors'] else 'PASS'}", ""]

    lines.append("Utilization")
    synthesis = {}
    if synth:
        cells = synth.get("design", {}).get("num_cells_by_type", {})
        synthesis = {"LUT4s": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0),
                     "DFFs": cells.get("TRELLIS_FF", 0), "DP16KD": cells.get("DP16KD", 0),
                     "MULT18X18D": cells.get("MULT18X18D", 0)}
    labels = [("LUT4s", "LUT4"), ("DFFs", "FF"), ("DP16KD", "EBR"),
              ("MULT18X18D", "MULT18X18D"), ("TRELLIS_IO", "I/O")]
    lines.append(f"  {'resource':<12}{'synthesis':>10}{'nextpnr':>10}{'device':>10}")
    for key, label in labels:
        used, total = result["utilization"].get(key, (None, None))
        lines.append(f"  {label:<12}{synthesis.get(key, '-')!s:>10}{used if used is not None else '-'!s:>10}"
                     f"{total if total is not None else '-'!s:>10}")
    lines.append("")

    if not pack_only:
        lines.append("Clocks")
        lines.append(f"  {'clock':<10}{'network':>9}{'target':>10}{'achieved':>10}{'slack ns':>10}")
        for name, clock in clocks.items():
            target = float(clock["frequency_mhz"])
            if name in result["clocks"]:
                achieved, constraint = result["clocks"][name]
                slack = 1000.0 / constraint - 1000.0 / achieved
                lines.append(f"  {name:<10}{clock['network']:>9}{target:>10g}{achieved:>10.2f}{slack:>10.3f}")
            else:
                lines.append(f"  {name:<10}{clock['network']:>9}{target:>10g}{'-':>10}{'-':>10}")
        hold = "not analysed" if result["hold"] is None else result["hold"]
        lines.append(f"  hold violations: {hold}")
        lines.append("")
        lines.append("Worst path per clock")
        for source, _, delay, slack, start, end in sorted(result["paths"], key=lambda p: p[3] or 0):
            lines.append(f"  {source:<10}{delay:7.2f} ns  slack {slack if slack is None else round(slack, 3)!s:>7}  {start} -> {end}")
        if result["cross"]:
            lines.append("")
            lines.append("Longest cross-domain paths (not timed by nextpnr)")
            for source, sink, delay, _, start, end in result["cross"]:
                lines.append(f"  {source} -> {sink}: {delay:.2f} ns  {start} -> {end}")
        lines.append("")

    if result["notes"]:
        lines.append("Notes")
        lines.extend(f"  {message}" for message in result["notes"])
        lines.append("")

    if result["errors"]:
        lines.append("Errors")
        lines.extend(f"  {message}" for message in result["errors"])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Summarize nextpnr runs.")
    parser.add_argument("runs", nargs="+", help="run folders")
    parser.add_argument("--tables", default="constraints")
    parser.add_argument("--synth", help="Yosys stat -json output")
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--committed", help="committed seed, for a set of seed runs")
    args = parser.parse_args()

    clocks = read_clocks(os.path.join(args.tables, "clocks.csv"))
    synth = None
    if args.synth:
        try:
            with open(args.synth) as handle:
                synth = json.load(handle)
        except (OSError, ValueError) as exc:
            print(f"report: cannot read {args.synth}: {exc}", file=sys.stderr)
            return 1

    results = []
    for run in args.runs:
        result = analyse(run, clocks, args.pack_only)
        text = write_run(result, clocks, synth, args.pack_only)
        with open(os.path.join(run, "summary.txt"), "w") as handle:
            handle.write("\n".join(text) + "\n")
        print("\n".join(text))
        results.append(result)

    if args.committed is None:
        return 1 if any(result["errors"] for result in results) else 0

    # Seed set passes with the committed seed and one other
    lines = ["Seeds", f"  {'seed':<8}{'status':<8}" + "".join(f"{name:>10}" for name in clocks
                                                           if clocks[name]["network"] == "primary")]
    committed_ok, others_ok = False, 0
    for run, result in zip(args.runs, results):
        seed = re.sub(r"^.*seed", "", os.path.normpath(run))
        ok = not result["errors"]
        if seed == args.committed:
            committed_ok = ok
        elif ok:
            others_ok += 1
        lines.append(f"  {seed:<8}{'PASS' if ok else 'FAIL':<8}" + "".join(
            f"{result['clocks'][name][0]:>10.2f}" if name in result["clocks"] else f"{'-':>10}"
            for name in clocks if clocks[name]["network"] == "primary"))
    verdict = committed_ok and others_ok >= 1 and len(results) == 4
    lines.append(f"  committed seed {args.committed}: {'PASS' if committed_ok else 'FAIL'}, "
                 f"other seeds passing: {others_ok} of {len(results) - 1}")
    lines.append(f"Seed set: {'PASS' if verdict else 'FAIL'}")
    with open(os.path.join(os.path.dirname(os.path.normpath(args.runs[0])), "seeds.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
