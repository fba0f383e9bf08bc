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
CPU_PERIOD_PS = 20000

MINIMUM = {
    "reads compared": 20000,
    "refused accesses": 6,
    "window reads while busy": 6,
    "first accesses after a reset": 2,
    "busy intervals": 30,
    "reset counts compared": 30,
    "latencies compared": 7,
    "run times compared": 25,
    "power-on resets": 10,
}


def first_access(checker, number):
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
            whole = ((1 + resets) & 0xFF) << 24
            taken = read["data"] == whole
            checker.check(taken or (read["data"] == 0 and read["latency"] == 1),
                          f"status read in the first cycle after the reset: 0x{read['data']:08x}, "
                          f"latency {read['latency']}, expected 0x{whole:08x} or a refusal")
            print(f"  first status read after acc_rst      {'taken' if taken else 'refused'}")
    checker.count("first accesses after a reset")


def check_reset_count(checker):
    # ACC_STATUS[31:24] counts acc_clk resets, the one at power-on included,
    # so it is 1 after every power-on reset and one more per acc reset since
    counts = checker.data["notes"]["reset_count"]
    first = checker.access("reset.status")
    if first:
        print(f"  acc_clk resets counted at power-on   {first['data'] >> 24}")
    for tag, resets in counts.items():
        record = checker.access(tag)
        if not record or tag == "first.read":
            continue
        expected = (1 + resets) & 0xFF
        checker.check(record["data"] >> 24 == expected,
                      f"{tag}: ACC_STATUS[31:24] {record['data'] >> 24}, expected {expected} acc_clk resets")
        checker.count("reset counts compared")


def check_power_on(checker):
    # Both release orders must occur, and acc_clk must once leave reset more
    # than two cpu_clk periods before the register bus, which always leaves
    # its synchronized reset ended when the bus starts
    events = [event for event in checker.log.events if event[0] == "power_on"]
    leads = [int(event[1]) - int(event[2]) for event in events]
    acc_first = sum(1 for lead in leads if lead > 0)
    checker.check(acc_first >= 3 and len(leads) - acc_first >= 3 and max(leads, default=0) > 2 * CPU_PERIOD_PS,
                  f"power-on releases: acc_clk first {acc_first} times, the register bus first "
                  f"{len(leads) - acc_first} times, largest lead of acc_clk {max(leads, default=0)} ps, "
                  f"expected 3, 3 and over {2 * CPU_PERIOD_PS} ps")
    checker.count("power-on resets", len(events))
    if leads:
        print(f"  power-on resets                      {len(events)}, acc_clk released "
              f"{min(leads) / 1000:.1f} to {max(leads) / 1000:.1f} ns before the register bus")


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
        values = {tag: (data["expect"][tag]["value"] & 0x00FFFFFF) | (1 + resets) << 24
                  for tag, resets in data["notes"]["reset_count"].items() if tag != "first.read"}
        values["first.read"] = (1 + data["notes"]["reset_count"]["first.read"]) << 24
        cases = data["cases"]
        events = [("busy", 520 + 33 * (cases[name]["length"] - abs(cases[name]["offset"]) + 8), 0) for name in busy]
        script = (pathlib.Path(arguments.directory) / "script.txt").read_text().split()
        offsets = [0] + [int(script[n + 2]) for n, field in enumerate(script) if field == "bus_rst"]
        events += [("power_on", 1000000, 1012500 + offset, offset) for offset in offsets]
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

    check_reset_count(checker)
    check_power_on(checker)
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
