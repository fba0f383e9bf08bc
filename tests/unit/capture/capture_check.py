#!/usr/bin/env python3
# ============================================================================
# capture_check.py   Capture and correlator bench log against the model
# ============================================================================

import argparse
import bisect
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "acc"))

from dpd.correlate import correlate  # noqa: E402
from unit_script import Checker, sign_extend, word  # noqa: E402

PERIOD_PS = 16668
CPU_PS = 20000
BUSY, DONE, ABORTED, REFUSED = 1, 2, 4, 8
COR_REFUSED = 32
END_BITS = 64 | 128

# A start with obs_ready high is taken within START_LIMIT periods of its
# acknowledge, and one that waited within SETTLE_LIMIT periods of the rise
START_LIMIT = 12
SETTLE_LIMIT = 3

MINIMUM = {
    "captures compared": 14,
    "port words compared": 18000,
    "bus words compared": 400,
    "correlations compared": 10,
    "correlator runs timed": 10,
    "aborted captures": 7,
    "first accesses after a reset": 4,
    "refused accesses": 18,
    "bus words during port reads": 40,
    "cap_length values": 20,
    "cap_length kept through a write or a refused start": 25,
    "starts that waited for a settle": 1,
    "latencies compared": 13,
}


def correlator_bound(length):
    return 12 * length + 100


class Bench:

    def __init__(self, checker):
        self.checker = checker
        directory = checker.directory
        self.table = checker.data["table"]
        reference = np.array([int(v, 16) for v in (directory / "ref.hex").read_text().split()], dtype=np.int64)
        self.reference = reference.reshape(4, self.table)
        self.observation = np.array([int(v, 16) for v in (directory / "obs.hex").read_text().split()],
                                    dtype=np.int64)
        self.period0 = None
        self.first = []
        self.ready = []
        self.busy = []
        self.lengths = []
        self.ports = []
        self.released_port = None
        port = None
        for event in checker.log.events:
            kind = event[0]
            if kind == "obs_released_port":
                self.released_port = int(event[1])
            elif kind == "period0":
                self.period0 = int(event[1])
            elif kind == "first":
                self.first.append((int(event[2]), int(event[1])))
            elif kind == "ready":
                self.ready.append((int(event[3]), int(event[1]), int(event[2])))
            elif kind == "cap_busy":
                self.busy.append((int(event[2]), int(event[1])))
            elif kind == "cap_length":
                self.lengths.append((int(event[2]), int(event[1])))
            elif kind == "port_start":
                port = {"length": int(event[1]), "words": []}
                self.ports.append(port)
            elif kind == "port" and port is not None:
                port["words"].append((int(event[1]), int(event[2]), int(event[3], 16), int(event[4], 16)))
            elif kind == "port_late" and port is not None:
                port.setdefault("late", []).append((int(event[1]), int(event[2]), int(event[3], 16),
                                                    int(event[4], 16)))
        if self.period0 is None:
            checker.error("no period0 line in the log")
        if self.released_port != 1:
            checker.error("bench built without the obs_released port of dpd_capture, so a start without the "
                          "observation release cannot be refused")
        self.requests = sorted(record["time"] - record["latency"] * CPU_PS
                               for record in checker.log.access.values() if record["kind"] != "p")

    def length_at(self, time):
        value = None
        for change, length in self.lengths:
            if change > time:
                break
            value = length
        return value

    def next_request(self, time):
        position = bisect.bisect_right(self.requests, time)
        return self.requests[position] if position < len(self.requests) else time + 2000000

    def period(self, time):
        return (time - self.period0) // PERIOD_PS

    def first_before(self, time):
        times = [t for t, _ in self.first]
        position = bisect.bisect_right(times, time) - 1
        return self.first[position][1] if position >= 0 else None

    def ready_at(self, time):
        state = 0
        for change, value, period in self.ready:
            if change > time:
                break
            state = value
        return state

    def next_rise(self, time):
        return next(((t, period) for t, value, period in self.ready if value == 1 and t > time), None)

    def reference_words(self, element, start, length):
        return self.reference[element, (start + np.arange(length)) % self.table]

    def observation_words(self, start, length):
        return self.observation[(start + np.arange(length)) % self.table]


def parts(words):
    i = (words >> 16) & 0xFFFF
    q = words & 0xFFFF
    return i - ((i >> 15) << 16), q - ((q >> 15) << 16)


# ----------------------------------------------------------------------------
# Captures
# ----------------------------------------------------------------------------


def observation_offset(bench, capture, start, words):
    # The observation sample that arrives in the start period is word 0 for
    # D = 0. One period either way is accepted and must then hold for every
    # capture of the same slot.
    for offset in (0, 1, -1):
        expected = bench.observation_words(start + capture["delay"] + offset, len(words))
        if np.array_equal(expected, words):
            return offset
    return None


def check_capture(checker, bench, capture, ports, offsets):
    name = capture["name"]
    status = checker.access(capture["status_tag"])
    stamp = checker.access(capture["stamp"])
    start_write = checker.access(capture["start"])
    if not (status and stamp and start_write):
        return None
    element = capture["element"]
    count = capture["refused_count"] << 16
    if capture["aborted"]:
        checker.check((status["data"] & (BUSY | DONE | ABORTED)) == ABORTED,
                      f"{name}: status 0x{status['data']:08x}, expected aborted")
        element = capture.get("element_status", element)
        checker.check((status["data"] & 0xFFFF0300) == (count | element << 8),
                      f"{name}: status 0x{status['data']:08x}, element or refused count wrong")
        checker.count("aborted captures")
        return None
    expected = DONE | capture["status"] | element << 8 | count | (REFUSED if capture.get("last_refused") else 0)
    checker.check(status["data"] == expected,
                  f"{name}: status 0x{status['data']:08x}, expected 0x{expected:08x}")

    # Start stamp against the time of the start write
    first = bench.first_before(start_write["time"])
    n0 = stamp["data"]
    start = first + n0
    written = bench.period(start_write["time"] - start_write["latency"] * CPU_PS)
    if bench.ready_at(start_write["time"]):
        checker.check(written <= start <= written + START_LIMIT,
                      f"{name}: start period {start} ({n0} after the release), write in period {written}")
    else:
        rise = bench.next_rise(start_write["time"])
        checker.check(rise is not None and rise[1] <= start <= rise[1] + SETTLE_LIMIT,
                      f"{name}: start period {start} while waiting, obs_ready rose in period "
                      f"{rise[1] if rise else None}")
        checker.count("starts that waited for a settle")
    print(f"  {name:10s} element {element} D {capture['delay']:3d} N {capture['length']:5d}: n0 {n0:6d}, "
          f"{start - written} periods after the write")

    length = capture["length"]
    reference = bench.reference_words(element, start, length)

    # Observation offset from the bus words, read with the port idle
    offset = None
    picks = [(k, checker.access(obs)) for k, _, obs, _, _ in capture["bus"]]
    for candidate in (0, 1, -1):
        words = bench.observation_words(start + capture["delay"] + candidate, length)
        if all(record and record["data"] == words[k] & 0xFFFFFFFF for k, record in picks):
            offset = candidate
            break
    port = ports.get(name)
    parity = element % 2
    if offset is None:
        checker.error(f"{name}: observation words match no start within one period of n0 + D")
        offset = offsets.get(parity, 0)
    elif parity in offsets:
        checker.check(offsets[parity] == offset,
                      f"{name}: observation offset {offset}, other captures of slot {parity} {offsets[parity]}")
    else:
        offsets[parity] = offset
    observation = bench.observation_words(start + capture["delay"] + offset, length)

    # Port words
    if port:
        checker.check(len(port["words"]) == length, f"{name}: {len(port['words'])} port words for N = {length}")
        good = [ref_word == reference[a] and obs_word == observation[b] for a, b, ref_word, obs_word in port["words"]]
        late = [ref_word == reference[a] and obs_word == observation[b]
                for a, b, ref_word, obs_word in port.get("late", [])]
        checker.passed += sum(good)
        checker.count("port words compared", sum(good))
        if not all(good):
            bad = good.index(False)
            a, b, ref_word, obs_word = port["words"][bad]
            checker.error(f"{name}: {len(good) - sum(good)} of {len(good)} port reads wrong, first reference word "
                          f"{a} 0x{ref_word:09x} (expected 0x{reference[a]:09x}), observation word {b} "
                          f"0x{obs_word:09x} (expected 0x{observation[b]:09x})")
            if late:
                checker.error(f"{name}: {sum(late)} of {len(late)} port reads are right one cycle later, "
                              "at a latency of 3 cycles")
        for k, ref_tag, obs_tag in capture["bus_during_port"]:
            for tag, words, what in ((ref_tag, reference, "reference"), (obs_tag, observation, "observation")):
                record = checker.access(tag)
                if record:
                    checker.check(record["data"] == words[k] & 0xFFFFFFFF,
                                  f"{name}: bus {what} word {k} during port reads 0x{record['data']:08x}, "
                                  f"expected 0x{words[k] & 0xFFFFFFFF:08x}")
                    checker.count("bus words during port reads")

    # Bus words and flags
    for k, ref_tag, obs_tag, ref_flag_tag, obs_flag_tag in capture["bus"]:
        for tag, words, what in ((ref_tag, reference, "reference"), (obs_tag, observation, "observation")):
            record = checker.access(tag)
            if record:
                checker.check(record["data"] == words[k] & 0xFFFFFFFF,
                              f"{name}: bus {what} word {k} 0x{record['data']:08x}, expected "
                              f"0x{words[k] & 0xFFFFFFFF:08x}")
                checker.count("bus words compared")
        for tag, words, what in ((ref_flag_tag, reference, "reference"), (obs_flag_tag, observation, "observation")):
            record = checker.access(tag)
            if not record:
                continue
            for slot in range(8):
                index = k // 8 * 8 + slot
                if index >= length:
                    continue
                got = record["data"] >> (4 * slot) & 0xF
                checker.check(got == words[index] >> 32 & 0xF,
                              f"{name}: bus {what} flags of word {index} {got}, expected {words[index] >> 32 & 0xF}")
    checker.count("captures compared")
    return reference, observation


# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------


def expected_correlation(reference, observation):
    ref_i, ref_q = parts(reference)
    obs_i, obs_q = parts(observation)
    try:
        result = correlate({"i": ref_i, "q": ref_q}, {"i": obs_i, "q": obs_q})
    except ValueError:
        return None
    values = {
        "status": DONE | result["interior"] << 2 | result["correlated"] << 3 | result["powered"] << 4,
        "lag": word(result["lag"]), "fraction": word(result["fraction"]),
        "ez": result["ref_energy"], "ea": result["obs_energy"],
    }
    for index, lag in enumerate(result["lags"]):
        values[f"re{lag}"] = word(sign_extend(int(result["re"][index]), 26))
        values[f"im{lag}"] = word(sign_extend(int(result["im"][index]), 26))
        power = int(result["power"][index])
        values[f"plo{lag}"] = power & 0xFFFFFFFF
        values[f"phi{lag}"] = power >> 32
    values["summary"] = (f"l* {result['lag']}, q {result['fraction']}, interior {result['interior']}, "
                         f"correlated {result['correlated']}, powered {result['powered']}")
    return values


def check_correlation(checker, bench, entry, expected):
    # COR_STATUS also shows whether the last COR_START was refused
    name = entry["name"]
    expected = dict(expected, status=expected["status"] | (COR_REFUSED if entry.get("cor_refused") else 0))
    for key, tag in entry["tags"].items():
        record = checker.access(tag)
        if record and key in expected:
            checker.check(record["data"] == expected[key],
                          f"{name}: correlator {key} 0x{record['data']:08x}, expected 0x{expected[key]:08x}")
    checker.count("correlations compared")


def check_correlator_time(checker, bench, entry):
    start = checker.access(entry["start"])
    if not start:
        return
    interval = next(((end, length) for end, length in bench.busy if end > start["time"]), None)
    bound = correlator_bound(entry["length"])
    if checker.check(interval is not None and interval[1] <= bound,
                     f"{entry['name']}: correlator busy {interval[1] if interval else None} cycles, "
                     f"bound {bound}"):
        checker.count("correlator runs timed")
        print(f"  {entry['name']:10s} correlator N {entry['length']:5d}: {interval[1]} acc_clk cycles "
              f"(bound {bound})")


# ----------------------------------------------------------------------------
# Resets and cap_length
# ----------------------------------------------------------------------------


def check_resets(checker, bench, contents):
    for reset in checker.data["resets"]:
        record = checker.access(reset["tag"])
        if not record:
            continue
        if reset["domain"] == "dsp":
            # CAP_DELAY is taken in any case, which common() checks, and a
            # status read is taken whole (the capture shown aborted) or
            # refused whole
            if reset["first"] == "write":
                readback = checker.access(reset["readback"])
                taken = readback and readback["data"] == reset["new"]
                refused_ok = False
            else:
                taken = (record["data"] & (BUSY | DONE | ABORTED)) == ABORTED
                refused_ok = record["data"] == 0 and record["latency"] == 1
        else:
            length = bench.length_at(record["time"])
            checker.check(length == 16384, f"{reset['tag']}: cap_length {length} after an acc_clk reset, "
                          "expected 16384")
            checker.count("cap_length values")
            words = contents.get("recovered")
            if reset["first"] == "read":
                value = int(words[0][5]) & 0xFFFFFFFF if words else None
                taken = record["data"] == value
                refused_ok = record["data"] == 0 and record["latency"] == 1
                kept = checker.access(f"{reset['name']}.kept")
                checker.check(kept and kept["data"] == value, f"{reset['name']}: buffer word 5 not kept")
            else:
                after = checker.access(f"{reset['name']}.after")
                taken = after and after["data"] & DONE
                refused_ok = after and not after["data"] & (BUSY | DONE) and record["latency"] == 1
                if taken:
                    check_correlator_time(checker, bench, {"name": reset["name"], "length": 16384,
                                                           "start": reset["tag"]})
        if reset["domain"] == "dsp" and reset["first"] == "write":
            checker.check(taken, f"{reset['tag']}: CAP_DELAY write in the first cycle after the dsp reset lost")
        else:
            checker.check(taken or refused_ok,
                          f"{reset['tag']}: first {reset['first']} after the {reset['domain']} reset neither taken "
                          f"nor refused whole (latency {record['latency']}, data 0x{record['data']:08x})")
        print(f"  first {reset['first']} after {reset['domain']}_rst {'taken' if taken else 'refused'}")
        checker.count("first accesses after a reset")


def check_lengths(checker, bench):
    # cap_length is the N of the last accepted start. It takes the acting N
    # of every accepted start and never follows a CAP_LENGTH write or a
    # refused start.
    for capture in checker.data["captures"]:
        record = checker.access(capture["start"])
        if not record:
            continue
        length = bench.length_at(record["time"] + 1000000)
        checker.check(length == capture["length"],
                      f"{capture['name']}: cap_length {length} 1 us after the start, expected {capture['length']}")
        checker.count("cap_length values")
    tags = [write["tag"] for write in checker.data["length_writes"]] + checker.data["refused_starts"]
    for tag in tags:
        record = checker.access(tag)
        if not record:
            continue
        before = bench.length_at(record["time"] - record["latency"] * CPU_PS)
        after = bench.length_at(bench.next_request(record["time"]))
        checker.check(before == after, f"{tag}: cap_length moved from {before} to {after} without an accepted start")
        checker.count("cap_length kept through a write or a refused start")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    arguments = parser.parse_args()
    checker = Checker("capture_check", arguments.directory)
    checker.common()
    bench = Bench(checker)

    # Port dumps in the order of the captures that ask for one, then the
    # dump after the acc_clk resets
    port_names = [capture["name"] for capture in checker.data["captures"] if capture.get("port")]
    ports = dict(zip(port_names, bench.ports))
    offsets = {}
    contents = {}
    for capture in checker.data["captures"]:
        result = check_capture(checker, bench, capture, ports, offsets)
        if result:
            contents[capture["name"]] = result
    print(f"  observation offset by element slot: {offsets}")

    # Buffers kept through the acc_clk resets
    kept = checker.data["kept_port"]
    if len(bench.ports) == len(port_names) + 1 and kept in contents:
        reference, observation = contents[kept]
        last = bench.ports[-1]["words"]
        checker.check(len(last) == len(reference) and all(
            ref_word == reference[a] and obs_word == observation[b] for a, b, ref_word, obs_word in last),
            "buffers changed by the acc_clk resets")
    else:
        checker.error(f"{len(bench.ports)} port dumps for {len(port_names) + 1} requested")

    expected = {}
    for entry in checker.data["correlations"]:
        name = entry.get("same_as", entry["name"])
        if name not in contents:
            continue
        if name not in expected:
            expected[name] = expected_correlation(*contents[name])
        if expected[name] is None:
            print(f"  {entry['name']:10s} correlator N {entry['length']}: the model takes no capture this short, "
                  "values not compared")
        else:
            check_correlation(checker, bench, entry, expected[name])
            if "same_as" not in entry:
                print(f"  {entry['name']:10s} {expected[name]['summary']}")
        if "same_as" not in entry:
            check_correlator_time(checker, bench, entry)

    check_resets(checker, bench, contents)
    check_lengths(checker, bench)
    checker.minimum(MINIMUM)
    checker.finish()


if __name__ == "__main__":
    main()
