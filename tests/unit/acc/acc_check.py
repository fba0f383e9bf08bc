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
    "reset counts compared": 30,
    "latencies compared": 7,
    "run times compared": 25,
}


def first_access(checker, number, power_on):
    # A cpu_clk register takes an access in the first cycle after the reset.
    # A status read then is either refused whole (acknowledged at once,
    # zero) or taken whole (idle, no start counted, the reset counted).
    if number == 0:
        write = checker.access("first.write")
        readback = checker.access(f"rst{number}.first.readback")
        if write and readback:
            checker.check(readback["data"] == 4321 and write["latency"] == 1,
                          f"write in the first cycle after the reset: latency {write['latency']}, "
                          f"read back 0x{readback['data']:08x}, expected 4321 at latency 1")
            print(f"  first write after acc_rst            {'taken' if readback['data'] == 4321 else 'lost'}")
    else:
        read = checker.access("first.read")
        if read:
            resets = checker.data["notes"]["reset_count"]["first.read"]
            whole = ((power_on + resets) & 0xFF) << 24
            taken = read["data"] == whole
            checker.check(taken or (read["data"] == 0 and read["latency"] == 1),
                          f"status read in the first cycle after the reset: 0x{read['data']:08x}, "
                          f"latency {read['latency']}, expected 0x{whole:08x} or a refusal")
            print(f"  first status read after acc_rst      {'taken' if taken else 'refused'}")
    checker.count("first accesses after a reset")


def check_reset_count(checker):
    # ACC_STATUS[31:24] counts acc_clk resets. Whether the power-on reset of
    # acc_clk counts is left open, so the first read sets the base.
    counts = checker.data["notes"]["reset_count"]
    first = checker.access("reset.status")
    if not first:
        return 0
    power_on = first["data"] >> 24
    checker.check(power_on in (0, 1), f"reset.status: {power_on} acc_clk resets counted at power-on")
    print(f"  acc_clk resets counted at power-on   {power_on}")
    for tag, resets in counts.items():
        record = checker.access(tag)
        if not record or tag == "first.read" or (record["latency"] == 1 and record["data"] == 0):
            continue
        base = 0 if tag.startswith("por.") else power_on
        checker.check(record["data"] >> 24 == (base + resets) & 0xFF,
                      f"{tag}: ACC_STATUS[31:24] {record['data'] >> 24}, expected {(base + resets) & 0xFF} "
                      f"acc_clk resets")
        checker.count("reset counts compared")
    return power_on


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--selftest", nargs="?", const="", default=None,
                        help="check a log made from the expectations, with one read changed")
    arguments = parser.parse_args()
    if arguments.selftest is not None:
        import json
        data = json.loads((pathlib.Path(arguments.directory) / "expect.json").read_text())
        busy = data["busy"]
        values = {tag: (data["expect"][tag]["value"] & 0x00FFFFFF) | resets << 24
                  for tag, resets in data["notes"]["reset_count"].items() if tag != "first.read"}
        values["first.read"] = data["notes"]["reset_count"]["first.read"] << 24
        cases = data["cases"]
        events = [("busy", 520 + 33 * (cases[name]["length"] - abs(cases[name]["offset"]) + 8), 0) for name in busy]
        perfect_log(arguments.directory, events, arguments.selftest or None,
                    {**values, **{f"busy{number}.{side}": BUSY for number in range(4)
                                  for side in ("before", "after")}})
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

    power_on = check_reset_count(checker)
    for number in checker.data["notes"]["first"]:
        first_access(checker, number, power_on)

    # One busy interval per accepted start, none for a refused one
    intervals = [event for event in checker.log.events if event[0] == "busy"]
    names = checker.data["busy"]
    checker.check(len(intervals) == len(names),
                  f"{len(intervals)} busy intervals for {len(names)} accepted starts")
    checker.count("busy intervals", len(intervals))
    lengths = checker.data["cases"]
    for name, event in zip(names, intervals):
        case = lengths[name]
        rows = case["length"] - abs(case["offset"])
        if name != "reset" and rows > 3:
            # A run takes 512 + 33*(N - |l*| + 8) + 8 cycles from the start,
            # and the busy flag may lag the start by a cycle at either end
            bound = 512 + 33 * (rows + 8) + 8
            checker.check(abs(int(event[1]) - bound) <= 2,
                          f"pass {name}: busy for {event[1]} acc_clk cycles, the run takes {bound}")
            checker.count("run times compared")
        if name in ("long", "random512", "busy"):
            rows = lengths[name]["rows"]
            print(f"  pass {name:8s} N {lengths[name]['length']:5d}, {rows:5d} rows: {event[1]} acc_clk cycles, "
                  f"{int(event[1]) / max(rows, 1):.1f} per row, {int(event[1]) / 80e3:.2f} ms")

    checker.minimum(MINIMUM)
    checker.finish()


if __name__ == "__main__":
    main()
