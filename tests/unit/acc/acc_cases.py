#!/usr/bin/env python3
# ============================================================================
# acc_cases.py   Accumulator unit cases and expected sums from the model
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from dpd.accumulate import PACKED, UNKNOWNS, accumulate  # noqa: E402
from unit_script import Script, sign_extend, window_words, word  # noqa: E402

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ACC_START    = 0x0400
ACC_STATUS   = 0x0401
ACC_OFFSET   = 0x0402
ACC_SCALE_I  = 0x0403
ACC_SCALE_Q  = 0x0404
ACC_ROWS     = 0x0405
ACC_EXCLUDED = 0x0406
ACC_E_LO     = 0x0408
ACC_E_HI     = 0x0409
ACC_CROSS    = 0x0800
ACC_GRAM     = 0x4000

BUSY, DONE, REFUSED = 1, 2, 4
POLL_LIMIT = 200000

# The checker judges ACC_STATUS[31:24] from the acc_clk resets noted for
# each read, so the expectations mask it out
STATUS_LOW = 0x00FFFFFF

# Release of the acc_clk reset request after that of the register bus, in
# ps, for each power-on reset of the script. Negative offsets release acc_clk
# first.
POWER_ON_OFFSETS_PS = (-100000, -80000, -71111, -64000, -52345, -38100, -25000, -13579, -6250, -1111, 0, 2468,
                       11000, 24680, 47000)


def cross_address(index, part, half):
    return ACC_CROSS + 4 * index + 2 * part + half


def gram_address(entry, part, half):
    return ACC_GRAM + 4 * entry + 2 * part + half


# ----------------------------------------------------------------------------
# Buffer contents
# ----------------------------------------------------------------------------


def ebr_words(i, q, flags):
    return ((np.asarray(flags, dtype=np.int64) << 32) | ((np.asarray(i, dtype=np.int64) & 0xFFFF) << 16)
            | (np.asarray(q, dtype=np.int64) & 0xFFFF))


def random_part(rng, n, low=-32768, high=32767):
    return rng.integers(low, high + 1, n)


def flag_set(rng, n, rate, bits, edge_rate=0.0):
    flags = np.where(rng.random(n) < rate, rng.choice(bits, n), 0)
    if edge_rate:
        edges = np.r_[0:min(n, 6), max(0, n - 6):n]
        hits = edges[rng.random(edges.size) < edge_rate]
        flags[hits] = rng.choice(bits, hits.size)
    return flags


class Case:

    def __init__(self, name, length, offset, scale, ref, obs):
        self.name, self.length, self.offset, self.scale = name, length, offset, scale
        self.ref, self.obs = ref, obs
        self.full_readout = False
        self.expected = self.model()

    def model(self):
        reference = {key: np.asarray(value[:self.length], dtype=np.int64) for key, value in self.ref.items()}
        observation = {key: np.asarray(value[:self.length], dtype=np.int64) for key, value in self.obs.items()}
        try:
            return accumulate(reference, observation, self.offset, *self.scale)
        except ValueError as reason:
            # The specification's row range is empty here, which the model
            # refuses. The bench expects no rows and zero sums.
            if "no rows" not in str(reason):
                raise
            return {"gram_re": np.zeros(PACKED, dtype=np.int64), "gram_im": np.zeros(PACKED, dtype=np.int64),
                    "cross_re": np.zeros(UNKNOWNS, dtype=np.int64), "cross_im": np.zeros(UNKNOWNS, dtype=np.int64),
                    "ref_energy": 0, "rows": 0, "excluded": 0, "empty": True}

    def save(self, directory):
        for side, data in (("ref", self.ref), ("obs", self.obs)):
            words = np.zeros(16384, dtype=np.int64)
            content = ebr_words(data["i"], data["q"], data["flags"])
            words[:content.size] = content
            (directory / f"{self.name}_{side}.hex").write_text("".join(f"{w:09x}\n" for w in words))


def random_case(rng, name, length, offset, scale=(16384, 0), flag_rate=0.01, edge_rate=0.0):
    ref = {"i": random_part(rng, length), "q": random_part(rng, length),
           "flags": flag_set(rng, length, flag_rate, [1, 2, 3], edge_rate)}
    obs = {"i": random_part(rng, length), "q": random_part(rng, length),
           "flags": flag_set(rng, length, flag_rate, [4], edge_rate)}
    return Case(name, length, offset, scale, ref, obs)


def equal_case(name, length, offset):
    ref = {"i": np.full(length, -20000), "q": np.full(length, 7000), "flags": np.zeros(length, dtype=np.int64)}
    obs = {"i": np.full(length, 12345), "q": np.full(length, -23456), "flags": np.zeros(length, dtype=np.int64)}
    return Case(name, length, offset, (16384, 0), ref, obs)


def segment_case(rng, name, length, offset, segment):
    # Every magnitude in one segment, so consecutive rows drive the same
    # Gram entries
    radius = rng.integers(4096 * segment + 64, 4096 * segment + 4032, length)
    angle = rng.uniform(0, 2 * np.pi, length)
    obs = {"i": np.round(radius * np.cos(angle)).astype(np.int64),
           "q": np.round(radius * np.sin(angle)).astype(np.int64),
           "flags": np.zeros(length, dtype=np.int64)}
    ref = {"i": random_part(rng, length), "q": random_part(rng, length), "flags": np.zeros(length, dtype=np.int64)}
    return Case(name, length, offset, (16384, 0), ref, obs)


def corner_case(name):
    # Single rows of extreme observation words, with quiet rows between
    # them so that each row reads one corner value on tap 0 only
    corners = [(32767, 0), (-32768, 0), (0, -32768), (0, 32767), (-32768, -32768), (32767, 32767),
               (-32768, 32767), (23170, 23170), (23171, 23171), (4095, 0), (4096, 0), (-4096, 0),
               (-1, 0), (0, -1), (-32768, 1), (1, -32768), (-32767, 0)]
    length = 4 * len(corners) + 4
    obs_i = np.zeros(length, dtype=np.int64)
    obs_q = np.zeros(length, dtype=np.int64)
    for number, (value_i, value_q) in enumerate(corners):
        obs_i[4 * number + 3], obs_q[4 * number + 3] = value_i, value_q
    ref = {"i": np.full(length, 1000), "q": np.full(length, -3000), "flags": np.zeros(length, dtype=np.int64)}
    obs = {"i": obs_i, "q": obs_q, "flags": np.zeros(length, dtype=np.int64)}
    return Case(name, length, 0, (16384, 0), ref, obs)


def full_scale_case(rng, name, length, offset, scale):
    codes = np.array([-32768, 32767, -32767, 0, 1, -1])
    obs = {"i": rng.choice(codes, length), "q": rng.choice(codes, length),
           "flags": np.zeros(length, dtype=np.int64)}
    ref = {"i": rng.choice(codes, length), "q": rng.choice(codes, length), "flags": np.zeros(length, dtype=np.int64)}
    return Case(name, length, offset, scale, ref, obs)


# ----------------------------------------------------------------------------
# Script pieces
# ----------------------------------------------------------------------------


class Status:
    # Accepted starts since the last acc_clk reset and acc_clk resets since
    # the last power-on reset, which the count does not include

    def __init__(self, script, notes):
        self.script = script
        self.notes = notes
        self.starts = 0
        self.resets = 0

    def value(self, low):
        return low | (self.starts & 0xFF) << 16

    def read(self, tag, low):
        tag = self.script.read(ACC_STATUS, tag, {"mask": STATUS_LOW, "value": self.value(low) & STATUS_LOW})
        self.notes["reset_count"][tag] = self.resets
        return tag

    def acc_reset(self):
        self.starts = 0
        self.resets += 1

    def power_on(self):
        self.starts = 0
        self.resets = 0


def start_case(script, case, tag=None, status=None, accepted=True):
    script.command(f"load {case.name}")
    script.command(f"cap_length {case.length}")
    script.write(ACC_OFFSET, case.offset & 0x1F)
    script.write(ACC_SCALE_I, case.scale[0] & 0x3FFFF)
    script.write(ACC_SCALE_Q, case.scale[1] & 0x3FFFF)
    script.write(ACC_START, 0, tag=tag or f"{case.name}.start")
    if status and accepted:
        status.starts += 1


def read_results(script, case, rng, prefix=None):
    prefix = prefix or case.name
    result = case.expected
    script.read(ACC_ROWS, f"{prefix}.rows", result["rows"])
    script.read(ACC_EXCLUDED, f"{prefix}.excluded", result["excluded"])
    low, high = window_words(result["ref_energy"])
    script.read(ACC_E_LO, f"{prefix}.e.lo", low)
    script.read(ACC_E_HI, f"{prefix}.e.hi", high)
    for index in range(UNKNOWNS):
        for part, values in enumerate((result["cross_re"], result["cross_im"])):
            for half, value in enumerate(window_words(values[index])):
                script.read(cross_address(index, part, half), f"{prefix}.b{index}.{part}{half}", value)

    # Every touched entry and a sample of the untouched ones, or all
    touched = np.flatnonzero((result["gram_re"] != 0) | (result["gram_im"] != 0))
    if case.full_readout:
        entries = np.arange(PACKED)
    else:
        quiet = np.setdiff1d(np.arange(PACKED), touched)
        touched = rng.choice(touched, min(240, touched.size), replace=False)
        entries = np.union1d(touched, rng.choice(quiet, min(64, quiet.size), replace=False))
    for entry in entries:
        for part, values in enumerate((result["gram_re"], result["gram_im"])):
            for half, value in enumerate(window_words(values[entry])):
                script.read(gram_address(entry, part, half), f"{prefix}.g{entry}.{part}{half}", value)


def run_case(script, case, rng, status):
    start_case(script, case, status=status)
    script.poll(ACC_STATUS, BUSY | DONE, DONE, POLL_LIMIT, f"{case.name}.wait")
    status.read(f"{case.name}.status", DONE)
    read_results(script, case, rng)


# ----------------------------------------------------------------------------
# Whole script
# ----------------------------------------------------------------------------


def registers(script, status):
    # Power-on values
    status.read("reset.status", 0)
    script.read(ACC_OFFSET, "reset.offset", 0)
    script.read(ACC_SCALE_I, "reset.scale_i", 16384)
    script.read(ACC_SCALE_Q, "reset.scale_q", 0)
    script.read(ACC_ROWS, "reset.rows", 0)
    script.read(ACC_EXCLUDED, "reset.excluded", 0)
    script.read(ACC_E_LO, "reset.e.lo", 0)
    script.read(ACC_E_HI, "reset.e.hi", 0)
    script.read(gram_address(0, 0, 0), "reset.g0", 0)

    # Field widths, with signed fields sign-extended
    for value, expected in ((0xFFFFFFFF, -1), (0x00000010, -16), (0xFFFFFFE5, 5), (0x0000000F, 15)):
        script.write(ACC_OFFSET, value)
        script.read(ACC_OFFSET, expect=word(expected))
    for address in (ACC_SCALE_I, ACC_SCALE_Q):
        for value in (0xFFFFFFFF, 0x00020000, 0xFFFDFFFF, 0x0001FFFF, 0x12345678):
            script.write(address, value)
            script.read(address, expect=word(sign_extend(value, 18)))

    # Read-only registers keep their value
    for address in (ACC_STATUS, ACC_ROWS, ACC_EXCLUDED, ACC_E_LO, ACC_E_HI, cross_address(3, 1, 1),
                    gram_address(100, 0, 0)):
        script.write(address, 0xFFFFFFFF)
        if address == ACC_STATUS:
            status.read(None, 0)
        else:
            script.read(address, expect=0)

    # Addresses of the ranges that hold no register still acknowledge
    for address in (0x0407, 0x040A, 0x04FF, 0x7FFF, 0x6080):
        script.read(address)
        script.write(address, 0xA5A5A5A5)


def busy_reads(script, case):
    # Window reads while busy must be zero. Each is bracketed by two status
    # reads, and only reads with busy on both sides are judged.
    nonzero = int(np.flatnonzero(case.expected["gram_re"])[0])
    for number in range(4):
        script.read(ACC_STATUS, f"busy{number}.before")
        script.read(gram_address(nonzero, 0, 0), f"busy{number}.gram")
        script.read(cross_address(int(np.flatnonzero(case.expected["cross_re"])[0]), 0, 0), f"busy{number}.cross")
        script.read(ACC_E_LO, f"busy{number}.e")
        script.read(ACC_STATUS, f"busy{number}.after")


def build(directory, seed):
    rng = np.random.default_rng(seed)
    script = Script()
    cases = []
    notes = {"busy": [], "first": [], "zero_while_busy": [], "reset_count": {}}
    status = Status(script, notes)

    registers(script, status)

    # Random data with full readout
    case = random_case(rng, "random512", 512, 0, flag_rate=0.01)
    case.full_readout = True
    cases.append(case)
    run_case(script, case, rng, status)

    # Every read offset, with flags on the rows at both ends
    for offset in range(-8, 9):
        case = random_case(rng, f"offset{offset + 8}", 40, offset, flag_rate=0.02, edge_rate=0.3)
        cases.append(case)
        run_case(script, case, rng, status)

    # All-equal samples and one segment
    case = equal_case("equal", 128, 3)
    case.full_readout = True
    cases.append(case)
    run_case(script, case, rng, status)
    case = segment_case(rng, "segment", 256, -2, 5)
    cases.append(case)
    run_case(script, case, rng, status)
    case = segment_case(rng, "segment0", 96, 1, 0)
    cases.append(case)
    run_case(script, case, rng, status)

    # Scales, saturation and full-scale codes
    case = corner_case("corners")
    case.full_readout = True
    cases.append(case)
    run_case(script, case, rng, status)
    case = random_case(rng, "scale", 300, -5, scale=(-20000, 9000))
    cases.append(case)
    run_case(script, case, rng, status)
    # A start while the capture is busy is refused and keeps the results
    last = cases[-1]
    refused = random_case(rng, "refusedcap", 64, 0)
    cases.append(refused)
    script.command("cap_busy 1")
    start_case(script, refused, status=status, accepted=False)
    script.idle(30)
    status.read("refusedcap.status", DONE | REFUSED)
    read_results(script, last, rng, prefix="refusedcap.kept")
    script.command("cap_busy 0")

    case = full_scale_case(rng, "saturate", 200, 1, (131071, -131072))
    case.full_readout = True
    cases.append(case)
    run_case(script, case, rng, status)
    case = full_scale_case(rng, "fullscale", 200, -1, (16384, 0))
    cases.append(case)
    run_case(script, case, rng, status)

    # Short captures, one with an empty row range
    for name, length, offset in (("rows1", 4, 0), ("short17", 17, 8), ("short17m", 17, -8),
                                 ("length1", 1, 0), ("empty", 5, -3)):
        case = random_case(rng, name, length, offset, flag_rate=0.0)
        cases.append(case)
        run_case(script, case, rng, status)

    # A start while busy is refused, and the running pass completes; the
    # windows read zero while it runs
    case = random_case(rng, "busy", 2048, 2)
    cases.append(case)
    start_case(script, case, status=status)
    busy_reads(script, case)
    script.write(ACC_START, 0, tag="busy.second")
    script.read(ACC_STATUS, "busy.second.status")

    # The offset, the scale and N were taken at the start, so changing
    # them now leaves the running pass alone
    script.command("cap_length 700")
    script.write(ACC_OFFSET, -6 & 0x1F, "busy.offset")
    script.write(ACC_SCALE_I, 9000, "busy.scale_i")
    script.write(ACC_SCALE_Q, -3000 & 0x3FFFF, "busy.scale_q")
    script.read(ACC_OFFSET, "busy.offset.read", word(-6))
    script.poll(ACC_STATUS, BUSY | DONE, DONE, POLL_LIMIT, "busy.wait")
    status.read("busy.status", DONE | REFUSED)
    read_results(script, case, rng)
    notes["zero_while_busy"] = [f"busy{number}" for number in range(4)]

    # A normal start clears the refused bit
    case = random_case(rng, "after", 64, -1)
    cases.append(case)
    run_case(script, case, rng, status)

    # acc_clk reset in mid-pass, accesses during it and in the first cycle
    # after it. The offset and scale live in cpu_clk and take accesses
    # throughout, while the status and the windows are refused.
    long_case = random_case(rng, "reset", 4096, 0)
    cases.append(long_case)
    for number, first in enumerate(("write", "read")):
        script.write(ACC_SCALE_I, 16384)
        script.write(ACC_SCALE_Q, 0)
        start_case(script, long_case, f"rst{number}.start", status=status)
        script.idle(2000)
        script.command("rst_on")
        status.acc_reset()
        script.idle(8)
        script.read(ACC_SCALE_I, f"rst{number}.scale", {"value": 16384, "latency": 1})
        script.write(ACC_SCALE_I, 777, f"rst{number}.held", {"latency": 1})
        script.write(ACC_OFFSET, 5 + number, f"rst{number}.offset", {"latency": 1})
        script.read(ACC_STATUS, f"rst{number}.status", "zero")
        script.read(ACC_START, f"rst{number}.start.read", "zero")
        script.write(ACC_START, 0, f"rst{number}.start.write", "zero")
        script.read(ACC_ROWS, f"rst{number}.rows.during", "zero")
        script.read(gram_address(5, 0, 0), f"rst{number}.gram", "zero")
        script.read(cross_address(2, 1, 0), f"rst{number}.cross", "zero")
        script.idle(20)
        script.command("rst_off")
        if first == "write":
            script.write(ACC_SCALE_Q, 4321, "first.write", {"latency": 1})
        else:
            # Taken whole or refused whole, judged by the checker
            script.read(ACC_STATUS, "first.read")
            notes["reset_count"]["first.read"] = status.resets
        script.idle(20)
        script.read(ACC_SCALE_I, f"rst{number}.kept", 777)
        script.read(ACC_OFFSET, f"rst{number}.offset.kept", 5 + number)
        script.read(ACC_SCALE_Q, f"rst{number}.first.readback", 4321 if first == "write" else 0)
        status.read(f"rst{number}.cleared", 0)
        script.read(ACC_ROWS, f"rst{number}.rows", 0)
        script.read(ACC_EXCLUDED, f"rst{number}.excluded", 0)
        script.read(ACC_E_LO, f"rst{number}.e", 0)
        script.read(gram_address(int(np.flatnonzero(long_case.expected["gram_re"])[0]), 0, 0), f"rst{number}.g", 0)
        notes["first"].append(number)

    # A whole pass after the resets
    script.write(ACC_SCALE_I, 16384)
    script.write(ACC_SCALE_Q, 0)
    case = random_case(rng, "again", 512, 4, scale=(16000, -700))
    cases.append(case)
    run_case(script, case, rng, status)

    # Longest capture
    case = random_case(rng, "long", 16384, -3, scale=(17000, 1200), flag_rate=0.002)
    cases.append(case)
    run_case(script, case, rng, status)

    # Power-on resets of the register bus and acc_clk on both release
    # orders, one of them followed by an acc reset
    for number, offset in enumerate(POWER_ON_OFFSETS_PS):
        script.write(ACC_OFFSET, 7)
        script.write(ACC_SCALE_I, 1)
        script.write(ACC_SCALE_Q, 2)
        script.command(f"bus_rst 8 {offset}")
        status.power_on()
        script.idle(10)
        script.read(ACC_OFFSET, f"por{number}.offset", 0)
        script.read(ACC_SCALE_I, f"por{number}.scale_i", 16384)
        script.read(ACC_SCALE_Q, f"por{number}.scale_q", 0)
        status.read(f"por{number}.status", 0)
        if number == 3:
            script.command("rst_on")
            status.acc_reset()
            script.idle(8)
            script.command("rst_off")
            script.idle(10)
            status.read(f"por{number}.acc.status", 0)

    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for case in cases:
        case.save(directory)
    # Every accepted start ends one busy interval, the two reset passes too
    busy = [case.name for case in cases if case.name != "refusedcap"]
    busy.insert(busy.index("reset"), "reset")
    script.save(directory, {"notes": notes, "cases": {case.name: {"length": case.length, "offset": case.offset,
                                                                   "rows": case.expected["rows"]}
                                                       for case in cases},
                            "busy": busy})
    print(f"acc_cases: {len(cases)} cases, {len(script.expect)} accesses in {directory}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    build(arguments.directory, arguments.seed)


if __name__ == "__main__":
    main()
