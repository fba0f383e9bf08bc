#!/usr/bin/env python3
# ============================================================================
# check_latency.py   Compare DAC latency across I/O chain runs
# ============================================================================

import re
import sys

BIT_PS = 1.0e6 / 480.0

RESULT = re.compile(r"^tb_io_chain: (\d+) passed, (\d+) failed$")
LATENCY = re.compile(r"^LATENCY offset (\d+) ref (-?\d+) low (-?\d+) high (-?\d+) releases (\d+)$")
TOGGLE_DELAY = re.compile(r"^TOGGLE_DELAY (-?\d+)$")


def read_run(path):
    result = None
    latency = None
    toggle_delay = 0
    with open(path) as log:
        for line in log:
            line = line.strip()
            match = RESULT.match(line)
            if match:
                result = (int(match.group(1)), int(match.group(2)))
            match = LATENCY.match(line)
            if match:
                latency = [int(value) for value in match.groups()]
            match = TOGGLE_DELAY.match(line)
            if match:
                toggle_delay = int(match.group(1))
    return result, latency, toggle_delay


def main(paths):
    if not paths:
        print("check_latency: no run logs given")
        return 1

    passed = 0
    failed = 0
    lows = []
    highs = []

    # A delayed calibration toggle moves dsp_clk and so the whole latency by
    # the same time, which is taken off before the runs are compared
    print(f"{'run':40s} {'offset':>6s} {'toggle ps':>9s} {'low ps':>9s} {'high ps':>9s} {'releases':>8s}")
    for path in paths:
        result, latency, toggle_delay = read_run(path)
        if result is None or latency is None:
            print(f"{path:40s} no result or latency line")
            failed += 1
            continue
        offset, _, low, high, releases = latency
        low -= toggle_delay
        high -= toggle_delay
        print(f"{path:40s} {offset:6d} {toggle_delay:9d} {low:9d} {high:9d} {releases:8d}")
        if result[1] != 0 or result[0] == 0:
            print(f"{path:40s} testbench reported {result[1]} failures")
            failed += 1
            continue
        lows.append(low)
        highs.append(high)
        passed += 1

    # Every run, offset and relock must give one latency to the bit
    if lows:
        spread = max(highs) - min(lows)
        print(f"latency {min(lows)} to {max(highs)} ps, spread {spread} ps, limit {BIT_PS / 2:.0f} ps")
        if spread < BIT_PS / 2:
            passed += 1
        else:
            print("latency differs between runs")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
