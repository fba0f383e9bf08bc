#!/usr/bin/env python3
# ============================================================================
# dsp_clocks.py   Multiplier registers clocked on CLK0 only
# ============================================================================

import json
import pathlib
import sys

REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK")


def top_module(design):
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        tops = [module for module in design["modules"].values() if module.get("cells")]
    if len(tops) != 1:
        raise ValueError("no single top module")
    return tops[0]


def check(folder):
    path = pathlib.Path(folder) / "routed.json"
    if not path.is_file():
        return [f"{folder}: no routed.json"], 0
    top = top_module(json.loads(path.read_text()))
    failures, multipliers = [], 0
    for name, cell in top["cells"].items():
        if cell["type"] != "MULT18X18D":
            continue
        multipliers += 1
        pins = {cell["parameters"].get(register, "NONE") for register in REGISTERS} - {"NONE"}
        if pins - {"CLK0"}:
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "?")
            failures.append(f"{folder}: {name} at {bel} has registers on {', '.join(sorted(pins))}")
    if multipliers == 0:
        failures.append(f"{folder}: no MULT18X18D in routed.json")
    return failures, multipliers


def main():
    if len(sys.argv) < 2:
        print("usage: dsp_clocks.py SEED_FOLDER ...")
        return 2

    # nextpnr times every MULT18X18D register on CLK0, so a register on
    # another pin is timed against the wrong clock
    failed = 0
    for folder in sys.argv[1:]:
        try:
            failures, multipliers = check(folder)
        except (OSError, ValueError, KeyError) as error:
            failures, multipliers = [f"{folder}: {error}"], 0
        for line in failures[:20]:
            print(f"FAIL  {line}")
        if len(failures) > 20:
            print(f"FAIL  {folder}: {len(failures) - 20} more")
        if not failures:
            print(f"PASS  {folder}: {multipliers} multipliers, every register on CLK0")
        failed += bool(failures)
    print(f"dsp_clocks: {len(sys.argv) - 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
