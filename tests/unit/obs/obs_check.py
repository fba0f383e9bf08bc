#!/usr/bin/env python3
# ============================================================================
# obs_check.py   Observation path bench log against the model
# ============================================================================

import argparse
import bisect
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "acc"))

from dpd.observe import observation_path  # noqa: E402
from unit_script import Checker  # noqa: E402

SAMPLE_PS = 16668
SETTLE_SAMPLES = 1200
WORDS = 1 << 18

# A settle write must take ready down within FALL_LIMIT samples, and ready
# must come back within SETTLE_SAMPLES + RISE_SLACK samples of the last one
FALL_LIMIT = 64
RISE_SLACK = 100

# Samples after a write that may still carry the previous coefficients,
# before ready has fallen
GRACE_SAMPLES = FALL_LIMIT

# The aligner history is cleared by a reset, so the first outputs of a
# release after one are not compared
HISTORY = 5

MINIMUM = {
    "samples compared": 25000,
    "phases compared": 64,
    "full-scale samples compared": 500,
    "saturated samples compared": 500,
    "identity samples compared": 1000,
    "settles timed": 60,
    "writes without settle": 60,
    "select writes": 12,
    "releases after a reset": 4,
    "first accesses after a reset": 4,
    "refused accesses": 6,
}


def signed16(value):
    return value - ((value >> 15) << 16)


class Model:

    def __init__(self, words_path):
        words = np.array([int(line, 16) for line in words_path.read_text().split()], dtype=np.int64)
        self.oi = ((words >> 12) & 0xFFF) - (((words >> 12) & 0x800) << 1)
        self.oq = (words & 0xFFF) - ((words & 0x800) << 1)
        self.cache = {}

    def block(self, config, number):
        key = (config["select"], config["phase"], tuple(config["coef"]), number)
        if key not in self.cache:
            low = max(0, number * 4096 - 8)
            indices = np.arange(low, (number + 1) * 4096) % WORDS
            ai, aq, flag = observation_path(self.oi[indices], self.oq[indices], config["phase"],
                                            config["coef"][:4], config["coef"][4:])
            skip = number * 4096 - low
            self.cache[key] = (ai[skip:], aq[skip:], flag[skip:])
        return self.cache[key]

    def output(self, config, index):
        ai, aq, flag = self.block(config, index // 4096)
        offset = index % 4096
        return int(ai[offset]), int(aq[offset]), int(flag[offset])


class Timeline:
    # Times in ps of the events of the log

    def __init__(self, checker):
        self.checker = checker
        log = checker.log
        self.outputs = []
        self.ready = []
        self.resets = []
        self.inputs = []
        self.select = [(0, 0)]
        self.epochs = []
        for event in log.events:
            kind = event[0]
            if kind == "o":
                time, value_i, value_q, flag, ready, epoch = event[1:7]
                self.outputs.append((int(time), signed16(int(value_i, 16)), signed16(int(value_q, 16)),
                                     int(flag), int(ready), int(epoch)))
            elif kind == "ready":
                self.ready.append((int(event[2]), int(event[1])))
            elif kind == "in":
                self.inputs.append((int(event[1]), int(event[2])))
            elif kind == "sel":
                self.select.append((int(event[2]), int(event[1])))
            elif kind.endswith("_rst_on") or kind.endswith("_rst_off"):
                self.resets.append((int(event[1]), kind))
        self.input_index = [index for index, _ in self.inputs]

    def input_time(self, index):
        position = bisect.bisect_right(self.input_index, index) - 1
        if position < 0:
            return None
        anchor, time = self.inputs[position]
        return time + (index - anchor) * SAMPLE_PS

    def input_at(self, time):
        times = [t for _, t in self.inputs]
        position = bisect.bisect_right(times, time) - 1
        if position < 0:
            return None
        anchor, anchor_time = self.inputs[position]
        return anchor + (time - anchor_time) // SAMPLE_PS

    def ready_at(self, time):
        state = 0
        for change_time, value in self.ready:
            if change_time > time:
                break
            state = value
        return state


def config_events(checker):
    # Each entry is (time, config, settles); a reset's first write counts
    # when it was taken
    events = []
    for event in checker.data["events"]:
        if "reset" in event:
            reset = event["reset"]
            if reset["first"] != "write":
                continue
            write = checker.access(reset["tag"])
            readback = checker.access(reset["readback"])
            if not (write and readback):
                continue
            taken = readback["data"] == reset["new_phase"]
            checker.check(taken or (readback["data"] == reset["old"]["phase"] and write["latency"] == 1),
                          f"{reset['tag']}: read back {readback['data']}, latency {write['latency']}, "
                          "neither taken nor refused whole")
            print(f"  first write after {reset['domain']}_rst           {'taken' if taken else 'refused'}")
            checker.count("first accesses after a reset")
            events.append((write["time"], reset["taken"] if taken else reset["old"], taken))
            continue
        if event["tag"] is None:
            events.append((0, event["config"], False))
            continue
        record = checker.access(event["tag"])
        if record:
            events.append((record["time"], event["config"], event["settle"]))
            if "select" in event:
                events[-1] = events[-1] + (event["select"],)
    return events


def check_outputs(checker, timeline, model, events):
    event_times = [time for time, *_ in events]
    reset_times = [time for time, kind in timeline.resets if kind.endswith("_on")]

    def configs_at(time):
        position = bisect.bisect_right(event_times, time) - 1
        current = events[position][1]
        candidates = [current]
        back = bisect.bisect_right(event_times, time - GRACE_SAMPLES * SAMPLE_PS) - 1
        for earlier in range(max(back, 0), position):
            candidates.append(events[earlier][1])
        return candidates

    # Runs of ready outputs at one sample per period
    runs = []
    run = []
    for output in timeline.outputs:
        if output[4] and run and output[0] - run[-1][0] == SAMPLE_PS and output[5] == run[-1][5]:
            run.append(output)
            continue
        if run:
            runs.append(run)
        run = [output] if output[4] else []
    if run:
        runs.append(run)

    latency = None
    last_reset = -1
    phases = set()
    for run in runs:
        start = run[0][0]
        after_reset = any(last_reset < time <= start for time in reset_times)
        if after_reset or latency is None:
            # Search the input that the first compared output belongs to
            skip = HISTORY if after_reset else 0
            if len(run) < skip + 12:
                continue
            checker.count("releases after a reset" if after_reset else "first releases")
            probe = run[skip:skip + 12]
            newest = timeline.input_at(probe[0][0])
            found = None
            for index in range(newest, max(newest - 800, 0), -1):
                for config in configs_at(probe[0][0]):
                    if all(model.output(config, index + k)[:3] == tuple(sample[1:4])
                           for k, sample in enumerate(probe)):
                        found = index
                        break
                if found is not None:
                    break
            if not checker.check(found is not None,
                                 f"run at {start} ps: no input sequence gives its first outputs "
                                 f"({probe[0][1]}, {probe[0][2]}, flag {probe[0][3]})"):
                continue
            latency = probe[0][0] - timeline.input_time(found)
            last_reset = start
            print(f"  latency after release at {start / 1e6:9.3f} us   {latency} ps "
                  f"({latency / SAMPLE_PS:.2f} samples)")
            run = run[skip:]

        # Every ready output against the coefficients in force
        mismatches = 0
        for sample in run:
            index = timeline.input_at(sample[0] - latency)
            if index is None or timeline.input_time(index) != sample[0] - latency:
                checker.error(f"output at {sample[0]} ps is not a whole number of samples after its input")
                break
            got = tuple(sample[1:4])
            candidates = configs_at(sample[0])
            expected = [model.output(config, index) for config in candidates]
            if got in expected:
                config = candidates[expected.index(got)]
                checker.passed += 1
                checker.count("samples compared")
                phases.add(config["phase"])
                checker.count("full-scale samples compared", got[2])
                checker.count("saturated samples compared", int(max(abs(got[0]), abs(got[1])) >= 32767))
                checker.count("identity samples compared",
                              int(config["coef"] == [16384, 0, 0, 16384, 0, 0]))
            else:
                mismatches += 1
                if mismatches <= 3:
                    config = candidates[0]
                    checker.error(f"output at {sample[0]} ps, input {index}, phase {config['phase']}, "
                                  f"coefficients {config['coef']}: got {got}, expected {expected[0]} "
                                  f"(receiver codes {model.oi[index % WORDS]}, {model.oq[index % WORDS]})")
    checker.counts["phases compared"] = len(phases)


def check_settle(checker, timeline, events):
    reset_spans = []
    pending = None
    for time, kind in timeline.resets:
        if kind.endswith("_on"):
            pending = time
        elif pending is not None:
            reset_spans.append((pending, time))
            pending = None

    def near_reset(start, end):
        return any(on <= end and off + 400 * SAMPLE_PS >= start for on, off in reset_spans)

    settles = [(time, entry[1]) for time, *entry in events if entry[1] and time > 0]
    settle_times = [time for time, _ in settles]
    rises = [time for time, value in timeline.ready if value == 1]
    falls = [time for time, value in timeline.ready if value == 0]

    for time in settle_times:
        if not timeline.ready_at(time) or near_reset(time, time + FALL_LIMIT * SAMPLE_PS):
            continue
        fall = next((t for t in falls if t > time), None)
        checker.check(fall is not None and fall - time <= FALL_LIMIT * SAMPLE_PS,
                      f"write at {time} ps: ready did not fall within {FALL_LIMIT} samples")

    for rise in rises:
        position = bisect.bisect_right(settle_times, rise) - 1
        if position < 0 or near_reset(settle_times[position], rise):
            continue
        last = settle_times[position]
        samples = (rise - last) / SAMPLE_PS
        checker.check(SETTLE_SAMPLES - 2 <= samples <= SETTLE_SAMPLES + RISE_SLACK,
                      f"ready rose {samples:.1f} samples after the write at {last} ps")
        checker.count("settles timed")
        checker.counts["longest settle, samples"] = max(checker.counts.get("longest settle, samples", 0),
                                                        int(samples))

    # A write to a set that is not selected must not settle
    for time, config, settles, *_ in events:
        if settles or time == 0 or not timeline.ready_at(time):
            continue
        window_end = time + 100 * SAMPLE_PS
        if any(time < t <= window_end for t in settle_times) or near_reset(time, window_end):
            continue
        checker.check(not any(time < t <= window_end for t in falls),
                      f"write at {time} ps to a set that is not selected took ready down")
        checker.count("writes without settle")

    # Ready falls during each reset
    for on, off in reset_spans:
        checker.check(any(on <= t <= off + 64 * SAMPLE_PS for t in falls) or not timeline.ready_at(on),
                      f"ready stayed high through the reset at {on} ps")


def check_select(checker, timeline, events):
    for time, _, _, *select in events:
        if not select:
            continue
        later = [value for t, value in timeline.select if t <= time + 200000]
        checker.check(later and later[-1] == select[0], f"obs_sel not {select[0]} 200 ns after the write")
        checker.count("select writes")


def check_first_reads(checker):
    for event in checker.data["events"]:
        if "reset" not in event or event["reset"]["first"] != "read":
            continue
        reset = event["reset"]
        record = checker.access(reset["tag"])
        if record:
            taken = record["data"] == reset["value"]
            checker.check(taken or (record["data"] == 0 and record["latency"] == 1),
                          f"{reset['tag']}: read {record['data']}, latency {record['latency']}")
            print(f"  first read after {reset['domain']}_rst            {'taken' if taken else 'refused'}")
            checker.count("first accesses after a reset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    arguments = parser.parse_args()
    directory = pathlib.Path(arguments.directory)
    checker = Checker("obs_check", directory)
    checker.common()
    model = Model(directory / "words.hex")
    timeline = Timeline(checker)
    events = config_events(checker)
    check_outputs(checker, timeline, model, events)
    check_settle(checker, timeline, events)
    check_select(checker, timeline, events)
    check_first_reads(checker)
    checker.minimum(MINIMUM)
    checker.finish()


if __name__ == "__main__":
    main()
