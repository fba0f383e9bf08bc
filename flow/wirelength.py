#!/usr/bin/env python3
# ============================================================================
# wirelength.py   Routing resources used by a routed design
# ============================================================================

import json
import pathlib
import sys

from dsp_clocks import top_module


def count(folder):
    design = json.loads((pathlib.Path(folder) / "routed.json").read_text())

    # A net appears once per alias, so each set of bits is counted once
    seen, wires, pips = set(), 0, 0
    for net in top_module(design)["netnames"].values():
        routing = net.get("attributes", {}).get("ROUTING")
        bits = tuple(net["bits"])
        if not routing or bits in seen:
            continue
        seen.add(bits)
        parts = routing.split(";")
        for index in range(0, len(parts) - 2, 3):
            wires += 1
            pips += parts[index + 1] != ""
    return wires, pips


def main():
    if len(sys.argv) < 2:
        print("usage: wirelength.py SEED_FOLDER ...")
        return 2
    failed = 0
    print(f"{'seed folder':40s} {'wires':>9s} {'pips':>9s}")
    for folder in sys.argv[1:]:
        try:
            wires, pips = count(folder)
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL  {folder}: {error}")
            failed += 1
            continue
        print(f"{folder:40s} {wires:9d} {pips:9d}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
