#!/usr/bin/env python3
# ============================================================================
# visit_times.py   Firmware step times of a subsystem run
# ============================================================================

import argparse
import pathlib
import sys

REG_FW_STATE    = 0x0501
REG_FW_VISITS   = 0x0503
REG_ROUND_START = 0x0504
REG_CAP_START   = 0x0303
STEPS = ("idle", "select", "capture", "correlate", "accumulate", "solve", "write", "swap")


def read_events(path):
    events = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("R", "W", "X", "H", "S"):
            sys.exit(f"visit_times: FAIL, unparsed trace line {number}: {line.strip()}")
        events.append((fields[0], int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--round-limit-ms", type=float, help="fail when the round of visits 0 to 3 is longer")
    args = parser.parse_args()
    events = read_events(pathlib.Path(args.folder) / "trace.txt")
    if any(kind == "X" for kind, _, _, _ in events):
        sys.exit("visit_times: FAIL, the run has a CPU reset and its visits are not timed")

    # Step times of the last capture of each visit, the snapshot hold taken
    # out of the solve and the visit
    print(f"{'visit':>5} {'element':>7} {'captures':>8} {'capture':>9} {'correlate':>9} {'accumulate':>10} "
          f"{'solve':>9} {'write':>9} {'swap':>7} {'visit':>9}")
    visit, step, step_time, start, held, visit_held = 0, 0, 0, None, 0, 0
    times, captures, round_start, round_held = {}, 0, None, 0
    rows = []
    for kind, time, address, value in events:
        if kind == "S":
            held += value
            visit_held += value
            round_held += value
        elif kind == "W" and address == REG_ROUND_START and round_start is None:
            round_start = value
        elif kind == "W" and address == REG_CAP_START:
            captures += 1
        elif kind == "W" and address == REG_FW_STATE:
            if start is None:
                start, element = time, value & 3
            elapsed = time - step_time - (held if step == 5 else 0)
            if step != 0:
                times[STEPS[step]] = elapsed
            step, step_time = (value >> 4) & 7, time
            if step != 5:
                held = 0
        elif kind == "W" and address == REG_FW_VISITS:
            total = time - start - visit_held
            rows.append(total)
            print(f"{visit:>5} {element:>7} {captures:>8} "
                  + " ".join(f"{times.get(name, 0):>{width},}" for name, width in
                             (("capture", 9), ("correlate", 9), ("accumulate", 10), ("solve", 9),
                              ("write", 9), ("swap", 7)))
                  + f" {total:>9,}")
            visit, step, times, start, held, visit_held, captures = visit + 1, 0, {}, None, 0, 0, 0
    if round_start is not None and len(rows) >= 4:
        end = [time for kind, time, address, _ in events if kind == "W" and address == REG_FW_VISITS][3]
        cycles = end - round_start - round_held
        print(f"round of visits 0 to 3: {cycles:,} cpu_clk cycles, {cycles / 50e3:.1f} ms at 50 MHz, "
              f"snapshot holds of {round_held:,} cycles taken out")
        if args.round_limit_ms is not None:
            if cycles / 50e3 > args.round_limit_ms:
                sys.exit(f"visit_times: FAIL, round of {cycles / 50e3:.1f} ms exceeds {args.round_limit_ms:g} ms")
            print(f"visit_times: round within {args.round_limit_ms:g} ms")
    elif args.round_limit_ms is not None:
        sys.exit(f"visit_times: FAIL, {len(rows)} visits traced, the round needs 4")


if __name__ == "__main__":
    main()
