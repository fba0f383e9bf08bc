#!/usr/bin/env python3
# ============================================================================
# acc_check.py   Accumulator bench log against the model's sums
# ============================================================================

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from unit_script import Checker, perfect_log  # noqa: E402

BUSY = 1

MINIMUM = {
    "reads compared": 20000,
    "refused accesses": 6,
    "window reads while busy": 6,
    "first accesses after a reset": 2,
    "busy intervals": 30,
}


def first_access(checker, number):
    # An access in the first cycle after the reset is either refused whole
    # (acknowledged at once, zero, no write) or taken whole
    if number == 0:
        write = checker.access("first.write")
        readback = checker.access(f"rst{number}.first.readback")
        if write and readback:
            taken = readback["data"] == 4321
            checker.check(taken or (readback["data"] == 0 and write["latency"] == 1),
                          f"write in the first cycle after the reset: latency {write['latency']}, "
                          f"read back 0x{readback['data']:08x}")
            print(f"  first write after acc_rst            {'taken' if taken else 'refused'}")
    else:
        read = checker.access("first.read")
        if read:
            taken = read["data"] == 16384
            checker.check(taken or (read["data"] == 0 and read["latency"] == 1),
                          f"read in the first cycle after the reset: 0x{read['data']:08x}, "
                          f"latency {read['latency']}")
            print(f"  first read after acc_rst             {'taken' if taken else 'refused'}")
    checker.count("first accesses after a reset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--selftest", nargs="?", const="", default=None,
                        help="check a log made from the expectations, with one read changed")
    arguments = parser.parse_args()
    if arguments.selftest is not None:
        import json
        busy = json.loads((pathlib.Path(arguments.directory) / "expect.json").read_text())["busy"]
        perfect_log(arguments.directory, [("busy", 40 * 512, 0)] * len(busy), arguments.selftest or None,
                    {"rst0.first.readback": 4321, "first.read": 16384,
                     **{f"busy{number}.{side}": BUSY for number in range(4) for side in ("before", "after")}})
    checker = Checker("acc_check", arguments.directory)
    checker.common()

    # Windows while busy
    for name in checker.data["notes"]["zero_while_busy"]:
        before, after = checker.access(f"{name}.before"), checker.access(f"{name}.after")
        if not (before and after and before["data"] & BUSY and after["data"] & BUSY):
            continue
        for part in ("gram", "cross", "e"):
            record = checker.access(f"{name}.{part}")
            if record:
                checker.check(record["data"] == 0, f"{name}.{part} read 0x{record['data']:08x} while busy")
                checker.count("window reads while busy")

    for number in checker.data["notes"]["first"]:
        first_access(checker, number)

    # One busy interval per accepted start, none for a refused one
    intervals = [event for event in checker.log.events if event[0] == "busy"]
    names = checker.data["busy"]
    checker.check(len(intervals) == len(names),
                  f"{len(intervals)} busy intervals for {len(names)} accepted starts")
    checker.count("busy intervals", len(intervals))
    lengths = checker.data["cases"]
    for name, event in zip(names, intervals):
        if name in ("long", "random512", "busy"):
            rows = lengths[name]["rows"]
            print(f"  pass {name:8s} N {lengths[name]['length']:5d}, {rows:5d} rows: {event[1]} acc_clk cycles, "
                  f"{int(event[1]) / max(rows, 1):.1f} per row, {int(event[1]) / 80e3:.2f} ms")

    checker.minimum(MINIMUM)
    checker.finish()


if __name__ == "__main__":
    main()
