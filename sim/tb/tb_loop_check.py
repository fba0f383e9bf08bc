#!/usr/bin/env python3
# ============================================================================
# tb_loop_check.py   Closed-loop run checked against the bit-exact model
# ============================================================================

import argparse
import bisect
import json
import math
import pathlib
import sys

import numpy as np

from tb_vectors import ELEMENTS, VectorError, Vectors, to_signed

BIT_PS        = 1.0e6 / 480.0
SAMPLE_PS     = 8.0 * BIT_PS
TAPS          = 4
SEGMENTS      = 16
COEFS         = 4
FILLED        = 13
KERNEL_TAPS   = 65
KERNEL_HALF   = 32
CPU_HZ        = 50.0e6
REFIT_LIMIT   = 1.0e12
MASK64        = (1 << 64) - 1

REG_BANK_REQ  = 0x0011
REG_OBS_SEL   = 0x0200
REG_OBS_PHASE = 0x0201
REG_CAP_ELEM  = 0x0300
REG_CAP_DELAY = 0x0301
REG_CAP_START = 0x0303
REG_COR_START = 0x0310
REG_ACC_START = 0x0400
REG_ACC_OFS   = 0x0402
REG_ACC_SI    = 0x0403
REG_ACC_SQ    = 0x0404
REG_ACC_E_LO  = 0x0408
REG_ACC_CROSS = 0x0800
REG_ACC_GRAM  = 0x4000
REG_FW_STATE  = 0x0501
REG_FW_ELEM   = 0x0510

VISIT_SKIPPED      = 0x0001
VISIT_ACQUIRE_FAIL = 0x0004
VISIT_SWAPPED      = 0x0040


class LogError(Exception):
    pass


def signed_field(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >> (bits - 1) != 0, values - (1 << bits), values)


# ============================================================================
# Log
# ============================================================================

class LoopLog:
    def __init__(self, path, kinds=None):
        path = pathlib.Path(path)
        if not path.is_file():
            raise LogError(f"missing simulation log {path}")
        self.inputs, self.outputs, self.events, self.spi, self.checks = [], [], [], [], []
        self.receiver, self.bus, self.tables, self.stamps, self.dumps = [], [], [], [], []
        self.finished = None
        dump = None
        # A run stopped by its wall-time limit leaves its last line cut
        lines = path.read_text().split("\n")
        self.cut = lines[-1] != ""
        for number, line in enumerate(lines[:-1], 1):
            if kinds is not None and line[:1] not in kinds:
                continue
            parts = line.split()
            try:
                kind = parts[0]
                if kind == "R" and dump is not None:
                    k = int(parts[1])
                    if k != len(dump["ref"]):
                        raise ValueError
                    dump["ref"].append(int(parts[2], 16))
                    dump["obs"].append(int(parts[3], 16))
                    continue
                if dump is not None:
                    if len(dump["ref"]) != dump["length"]:
                        raise LogError(f"log line {number}: capture dump cut after {len(dump['ref'])} words")
                    dump = None
                if kind == "I":
                    self.inputs.append((int(parts[1]), int(parts[2])))
                elif kind == "O" and len(parts) == 6:
                    self.outputs.append((int(parts[1]), [int(w, 16) for w in parts[2:]]))
                elif kind == "Q" and len(parts) == 10:
                    self.receiver.append((int(parts[1]), int(parts[2]), [int(w, 16) for w in parts[3:7]],
                                          int(parts[7]), int(parts[8]), int(parts[9], 16)))
                elif kind == "B" and parts[2] in ("W", "R"):
                    self.bus.append((int(parts[1]), parts[2], int(parts[3], 16), int(parts[4], 16)))
                elif kind == "T" and len(parts) == 9:
                    self.tables.append((int(parts[1]), *[int(p) for p in parts[2:7]],
                                        to_signed(int(parts[7], 16), 18), to_signed(int(parts[8], 16), 18)))
                elif kind == "W" and len(parts) == 4:
                    self.stamps.append((int(parts[1]), int(parts[2]), int(parts[3])))
                elif kind == "P" and len(parts) == 4:
                    dump = {"time": int(parts[1]), "stamp": int(parts[2]), "length": int(parts[3]),
                            "ref": [], "obs": []}
                    self.dumps.append(dump)
                elif kind == "E":
                    self.events.append((int(parts[1]), parts[2], parts[3:]))
                elif kind == "S" and parts[2] in ("W", "R", "T"):
                    self.spi.append((int(parts[1]), parts[2], int(parts[3], 16), int(parts[4], 16)))
                elif kind == "C" and parts[2] in ("PASS", "FAIL"):
                    self.checks.append((int(parts[1]), parts[2] == "PASS", " ".join(parts[3:])))
                elif kind == "X":
                    self.finished = (int(parts[1]), int(parts[3]), int(parts[4]))
                elif kind == "H":
                    pass
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise LogError(f"log line {number} not understood: {line.strip()!r}") from None
        if dump is not None and len(dump["ref"]) != dump["length"]:
            self.dumps.pop()
        self.input_times = [t for _, t in self.inputs]

    def event(self, name):
        return [(t, args) for t, kind, args in self.events if kind == name]


# ============================================================================
# Receiver model, the same arithmetic as tb_loop_dpi.c
# ============================================================================

def mix(z):
    z = (z + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def uniform(key):
    return (float(mix(key & MASK64) >> 11) + 0.5) * (1.0 / 9007199254740992.0)


class Receiver:
    def __init__(self, path, seed):
        words = pathlib.Path(path).read_text().split()
        self.drive = float.fromhex(words[1])
        self.lookahead = int(words[3])
        self.channels = {}
        position = 4
        for _ in range(ELEMENTS):
            module, whole = int(words[position + 1]), int(words[position + 2])
            gain = (float.fromhex(words[position + 3]), float.fromhex(words[position + 4]))
            noise = float.fromhex(words[position + 5])
            kernel = [float.fromhex(w) for w in words[position + 6:position + 6 + KERNEL_TAPS]]
            self.channels[module] = (whole, gain, noise, kernel)
            position += 6 + KERNEL_TAPS
        self.sources = {}
        while position < len(words):
            if words[position] != "source" or position + 2 >= len(words):
                raise ValueError(f"channel file word {position} not understood: {words[position]}")
            self.sources[int(words[position + 1])] = float.fromhex(words[position + 2])
            position += 3
        self.seed = mix(seed & 0xFFFFFFFF)

    def noise(self, module, sample):
        key = mix(self.seed ^ mix(((module << 56) ^ sample) & MASK64))
        radius = math.sqrt(-2.0 * math.log(uniform(key)))
        angle = 6.283185307179586 * uniform(key + 1)
        return radius * math.cos(angle), radius * math.sin(angle)

    # Output of a failed module, drawn as tb_loop_dpi.c draws it
    def source(self, module, count):
        rms = self.sources[module]
        w_re = np.zeros(count)
        w_im = np.zeros(count)
        for k in range(count):
            a, b = self.noise(module + ELEMENTS, k)
            w_re[k], w_im[k] = a * rms, b * rms
        return w_re, w_im

    # Codes of samples n of one module from its PA output w (index = DAC word)
    def observe(self, module, w_re, w_im, samples):
        whole, (gain_re, gain_im), rms, kernel = self.channels[module]
        samples = np.asarray(samples, dtype=np.int64)
        sum_re = np.zeros(len(samples))
        sum_im = np.zeros(len(samples))
        active = samples >= whole
        for t in range(KERNEL_TAPS):
            k = samples - whole + KERNEL_HALF - t
            use = active & (k >= 0)
            index = np.where(use, k, 0)
            sum_re = np.where(use, sum_re + kernel[t] * w_re[index], sum_re)
            sum_im = np.where(use, sum_im + kernel[t] * w_im[index], sum_im)
        value_re = sum_re * gain_re - sum_im * gain_im
        value_im = sum_re * gain_im + sum_im * gain_re
        codes = []
        for n, v_re, v_im in zip(samples.tolist(), value_re.tolist(), value_im.tolist()):
            noise_re, noise_im = self.noise(module, n)
            code_re = min(max(math.floor(v_re + noise_re * rms + 0.5), -2048), 2047)
            code_im = min(max(math.floor(v_im + noise_im * rms + 0.5), -2048), 2047)
            codes.append(((code_re & 0xFFF) << 12) | (code_im & 0xFFF))
        return codes


# ============================================================================
# Checker
# ============================================================================

class LoopChecker:
    def __init__(self, vectors, log, receiver, corrupt=None, rounds=0):
        from dpd import accumulate, correlate, framer, observe, pa, predistorter, solver
        self.accumulate, self.correlate, self.observe = accumulate, correlate, observe
        self.framer, self.pa, self.predistorter, self.solver = framer, pa, predistorter, solver
        self.vectors, self.log, self.receiver, self.corrupt = vectors, log, receiver, corrupt
        self.rounds = rounds
        self.results = []
        self.figures = {}

    def result(self, ok, name, detail=""):
        self.results.append((bool(ok), name, detail))

    def position_for(self, time):
        times = self.log.input_times
        p = bisect.bisect_left(times, time)
        best = None
        for q in (p - 1, p):
            if 0 <= q < len(times) and (best is None or abs(times[q] - time) < abs(times[best] - time)):
                best = q
        return best

    # ------------------------------------------------------------------
    # Driven samples by log position, zero outside traffic
    # ------------------------------------------------------------------
    def driven(self):
        index = np.array([i for i, _ in self.log.inputs], dtype=np.int64)
        self.x = []
        for e in range(ELEMENTS):
            xi, xq = self.vectors.input_signed(e)
            self.x.append((np.where(index >= 0, xi[np.maximum(index, 0)], 0),
                           np.where(index >= 0, xq[np.maximum(index, 0)], 0)))

    # ------------------------------------------------------------------
    # Latency from the first non-zero words, with unity tables in force
    # ------------------------------------------------------------------
    def find_latency(self, outputs):
        unity = self.tables_unity()
        for e in range(ELEMENTS):
            first = next((n for n, (_, w) in enumerate(outputs) if w[e] != 0), None)
            if first is None:
                continue
            t_out = outputs[first][0]
            high = bisect.bisect_left(self.log.input_times, t_out)
            low = bisect.bisect_left(self.log.input_times, t_out - 100_000_000)
            for p in range(high - 1, max(low, TAPS) - 1, -1):
                latency = t_out - self.log.inputs[p][1]
                good = 0
                for t2, w2 in outputs[first:first + 24]:
                    q = self.position_for(t2 - latency)
                    if q is not None and w2[e] == self.word(e, q, unity):
                        good += 1
                if good == len(outputs[first:first + 24]):
                    return latency
        return None

    def tables_unity(self):
        coef_i = np.zeros((2, TAPS, SEGMENTS, COEFS), dtype=np.int64)
        coef_q = np.zeros_like(coef_i)
        coef_i[:, 0, :, 0] = 65536
        return coef_i, coef_q

    def word(self, element, p, tables):
        xi, xq = self.x[element]
        yi, yq, _ = self.predistorter.predistort(xi[p - TAPS + 1:p + 1], xq[p - TAPS + 1:p + 1], *tables, 0)
        out = self.framer.frame(yi, yq, self.trim[element][0], self.trim[element][1], self.limit[element])
        return (int(out["oi"][-1]) & 0xFFFF) << 16 | (int(out["oq"][-1]) & 0xFFFF)

    # ------------------------------------------------------------------
    # Table versions: the content of a bank is fixed from its request on
    # ------------------------------------------------------------------
    def swaps(self):
        log = self.log
        writes = [(t, "T", rest) for t, *rest in log.tables]
        requests = [(t, "H", d) for t, kind, a, d in log.spi if kind == "W" and a == REG_BANK_REQ]
        requests += [(t, "C", d) for t, kind, a, d in log.bus if kind == "W" and a == REG_BANK_REQ]
        content = np.zeros((ELEMENTS, 2, 2, TAPS, SEGMENTS, COEFS), dtype=np.int64)
        requested = [0] * ELEMENTS
        self.requests = [[] for _ in range(ELEMENTS)]
        for t, kind, data in sorted(writes + requests, key=lambda item: (item[0], item[1] != "T")):
            if kind == "T":
                element, bank, tap, coef, seg, value_i, value_q = data
                content[element, bank, 0, tap, seg, coef] = value_i
                content[element, bank, 1, tap, seg, coef] = value_q
                continue
            # Bits 7:4 select the elements that a write changes, none meaning all
            selected = data >> 4 & 0xF or 0xF
            for e in range(ELEMENTS):
                if not selected >> e & 1:
                    continue
                bank = data >> e & 1
                if bank != requested[e]:
                    self.requests[e].append((t, kind, bank, content[e, bank].copy()))
                requested[e] = bank

        # Each request is stamped by the next SWAP_STAMP change of its element
        self.versions = [[] for _ in range(ELEMENTS)]
        for e in range(ELEMENTS):
            changes = [(t, value) for t, element, value in self.log.stamps if element == e]
            for n, (t, kind, bank, tables) in enumerate(self.requests[e]):
                following = self.requests[e][n + 1][0] if n + 1 < len(self.requests[e]) else float("inf")
                change = next(((tc, value) for tc, value in changes if t < tc < following), (None, None))
                self.versions[e].append({"time": t, "master": kind, "bank": bank, "stamp": change[1],
                                         "stamp_time": change[0], "tables": self.as_tables(tables, bank)})

    def as_tables(self, tables, bank):
        coef_i = np.zeros((2, TAPS, SEGMENTS, COEFS), dtype=np.int64)
        coef_q = np.zeros_like(coef_i)
        coef_i[0], coef_q[0] = tables[0], tables[1]
        return coef_i, coef_q

    # ------------------------------------------------------------------
    # Expected predistorter and DAC streams by position
    # ------------------------------------------------------------------
    def streams(self, element, begin, base):
        xi, xq = self.x[element]
        count = len(xi)
        versions = [v for v in self.versions[element] if v["time"] < begin]
        start_tables = versions[-1]["tables"] if versions else self.tables_unity()
        cuts = [(0, start_tables)]
        for v in self.versions[element]:
            if v["time"] >= begin:
                if v["stamp"] is None:
                    break
                cuts.append((max(0, base + v["stamp"]), v["tables"]))
        yi = np.zeros(count, dtype=np.int64)
        yq = np.zeros(count, dtype=np.int64)
        sat = np.zeros(count, dtype=bool)
        for n, (p0, tables) in enumerate(cuts):
            p1 = cuts[n + 1][0] if n + 1 < len(cuts) else count
            if p1 <= p0:
                continue
            h = max(0, p0 - TAPS + 1)
            a, b, c = self.predistorter.predistort(xi[h:p1], xq[h:p1], *tables, 0)
            yi[p0:p1], yq[p0:p1], sat[p0:p1] = a[p0 - h:], b[p0 - h:], c[p0 - h:]
        out = self.framer.frame(yi, yq, self.trim[element][0], self.trim[element][1], self.limit[element])
        words = ((out["oi"] & 0xFFFF) << 16) | (out["oq"] & 0xFFFF)
        return {"yi": yi, "yq": yq, "sat": sat, "lim": np.asarray(out["lim"], dtype=bool), "words": words,
                "cuts": len(cuts)}

    # ------------------------------------------------------------------
    # Sample count base: first word that differs between two versions
    # ------------------------------------------------------------------
    def find_base(self, element, positions, words, begin):
        previous = None
        for v in self.versions[element]:
            if v["time"] < begin or v["stamp"] is None:
                previous = v["tables"]
                continue
            old = previous if previous is not None else self.tables_unity()
            after = positions[:, 1] >= 0
            times = positions[:, 0]
            candidates = np.flatnonzero((times > v["time"]) & after)
            if candidates.size == 0:
                return None
            span = candidates[:4096]
            p = positions[span, 1]
            old_words = self.framed(element, p, old)
            new_words = self.framed(element, p, v["tables"])
            seen = words[span]
            differ = old_words != new_words
            for n in range(len(span)):
                if seen[n] == new_words[n] and differ[n]:
                    return int(p[n]) - v["stamp"]
                if seen[n] != old_words[n]:
                    break
            previous = v["tables"]
        return None

    def framed(self, element, p, tables):
        xi, xq = self.x[element]
        low = int(p.min()) - TAPS + 1
        a, b, _ = self.predistorter.predistort(xi[low:int(p.max()) + 1], xq[low:int(p.max()) + 1], *tables, 0)
        out = self.framer.frame(a, b, self.trim[element][0], self.trim[element][1], self.limit[element])
        words = ((out["oi"] & 0xFFFF) << 16) | (out["oq"] & 0xFFFF)
        return words[p - low]

    # ------------------------------------------------------------------
    # (a) every DAC word
    # ------------------------------------------------------------------
    def check_words(self):
        log = self.log
        begin = [t for t, _ in log.event("check_begin")]
        end = [t for t, _ in log.event("check_end")]
        if not begin:
            self.result(False, "check window opened", "no check_begin event")
            return False
        begin = begin[0]
        stop = end[-1] if end else float("inf")
        outputs = [(t, w) for t, w in log.outputs if begin <= t <= stop]
        self.result(len(outputs) > 0, "DAC words captured in the check window", "none")
        if not outputs:
            return False
        for t, args in log.event("dac_frame_slip") + log.event("dac_frame_lost"):
            if t >= begin:
                self.result(False, "DAC frame continuous", f"frame event at {t} ps")

        latency = self.find_latency(outputs)
        self.result(latency is not None, "latency found from the first words", "no driven sample fits")
        if latency is None:
            return False
        self.latency = latency
        self.figures["latency_samples"] = round(latency / SAMPLE_PS, 3)

        positions = np.array([(t, self.position_for(t - latency) if self.position_for(t - latency) is not None
                               else -1) for t, _ in outputs], dtype=np.int64)
        driven = np.array([p >= 0 and abs(self.log.input_times[p] - (t - latency)) < 4 * BIT_PS
                           for t, p in positions])
        self.result(bool(driven.all()), "every DAC word has its driven sample at the latency",
                    f"{int((~driven).sum())} words without one")
        steps = np.diff(positions[:, 1])
        self.result(bool((steps == 1).all()), "one DAC word per driven sample, no latency step",
                    f"position steps {sorted(set(steps.tolist()))[:6]}")

        bases = []
        for e in range(ELEMENTS):
            words = np.array([w[e] for _, w in outputs], dtype=np.int64)
            base = self.find_base(e, positions, words, begin)
            if base is not None:
                bases.append(base)
        if self.reference_base is not None:
            bases.append(self.reference_base)
        self.result(len(set(bases)) == 1, "one sample-count base for every stamp and capture",
                    f"bases {bases}")
        self.base = bases[0] if bases else None
        if self.base is None:
            return False
        self.figures["sample_count_base"] = self.base

        self.expected = []
        for e in range(ELEMENTS):
            words = np.array([w[e] for _, w in outputs], dtype=np.int64)
            stream = self.streams(e, begin, self.base)
            self.expected.append(stream)
            expect = stream["words"][positions[:, 1]]
            if self.muted >> e & 1:
                expect = np.zeros_like(expect)
            if self.corrupt and self.corrupt[0] == e:
                expect = expect.copy()
                expect[min(self.corrupt[1], len(expect) - 1)] ^= 1
            bad = np.flatnonzero(words != expect)
            detail = "; ".join(f"{outputs[n][0]} ps: {words[n]:08x}, expected {expect[n]:08x} "
                               f"(position {positions[n, 1]})" for n in bad[:4])
            self.result(bad.size == 0, f"element {e}: every DAC word equals the model "
                        f"({len(words)} words, {int((words != 0).sum())} non-zero, "
                        f"{stream['cuts'] - 1} stamped swaps)", detail + (f"; {bad.size} in all" if bad.size else ""))
            self.figures[f"element_{e}_swaps"] = stream["cuts"] - 1
            unstamped = [v for v in self.versions[e] if v["time"] >= begin and v["stamp"] is None]
            self.result(not unstamped, f"element {e}: every swap request stamped",
                        f"{len(unstamped)} requests without a SWAP_STAMP change")
        return True

    # ------------------------------------------------------------------
    # Captures: context from the CPU writes before each dump
    # ------------------------------------------------------------------
    def captures(self):
        writes = [(t, a, d) for t, kind, a, d in self.log.bus if kind == "W"]
        state = {REG_CAP_ELEM: 0, REG_CAP_DELAY: 8, REG_OBS_PHASE: 0, REG_OBS_SEL: 0}
        result = []
        position = 0
        for dump in self.log.dumps:
            while position < len(writes) and writes[position][0] <= dump["time"]:
                if writes[position][1] in state:
                    state[writes[position][1]] = writes[position][2]
                position += 1
            capture = dict(dump)
            capture.update(element=state[REG_CAP_ELEM] & 3, delay=state[REG_CAP_DELAY] & 0xFF,
                           phase=state[REG_OBS_PHASE] & 0x3F, selected=state[REG_OBS_SEL] & 3)
            result.append(capture)
        return result

    def buffers(self, capture):
        def split(words):
            words = np.array(words, dtype=np.int64)
            return {"i": np.array([to_signed(int(w >> 16), 16) for w in words], dtype=np.int64),
                    "q": np.array([to_signed(int(w), 16) for w in words], dtype=np.int64),
                    "flags": (words >> 32) & 0xF}
        return split(capture["ref"]), split(capture["obs"])

    # Sample count base from the reference buffer of the first capture,
    # used only when no swap identifies it. The stimulus repeats, so the
    # latest window driven before the dump is taken.
    def base_from_reference(self, capture):
        xi, xq = self.x[capture["element"]]
        ref = np.array(capture["ref"], dtype=np.int64)
        ri = np.array([to_signed(int(w >> 16), 16) for w in ref])
        qi = np.array([to_signed(int(w), 16) for w in ref])
        last = bisect.bisect_left(self.log.input_times, capture["time"]) - len(ref)
        for p in range(min(last, len(xi) - len(ref)), TAPS - 1, -1):
            if xi[p] == ri[0] and np.array_equal(xi[p:p + len(ref)], ri) and np.array_equal(xq[p:p + len(ref)], qi):
                return p - capture["stamp"]
        return None

    # ------------------------------------------------------------------
    # Receiver: PA outputs and the words it sent
    # ------------------------------------------------------------------
    def check_receiver(self):
        log = self.log
        begin = log.event("loop_log_begin")
        if not begin or not log.receiver:
            self.result(False, "receiver log present", "no loop_log_begin event or no receiver record")
            return False
        first_word, unlogged = int(begin[0][1][0]), int(begin[0][1][1])
        self.result(unlogged == 0, "every DAC word before the receiver log is zero",
                    f"{unlogged} non-zero words were not logged")
        indices = np.array([r[1] for r in log.receiver], dtype=np.int64)
        self.result(indices[0] == first_word and bool((np.diff(indices) == 1).all()),
                    "receiver log has every DAC word", f"first {indices[0]}, expected {first_word}")
        total = int(indices[-1]) + 1
        self.dac_index_time = np.array([r[0] for r in log.receiver], dtype=np.int64)
        self.dac_first = first_word

        # Module e is driven by element e
        self.w = []
        for e in range(ELEMENTS):
            words = np.zeros(total, dtype=np.int64)
            words[first_word:] = [r[2][e] for r in log.receiver]
            oi, oq = signed_field(words >> 16, 16), signed_field(words, 16)
            if e in self.receiver.sources:
                self.w.append(self.receiver.source(e, total))
                continue
            w = self.pa.PowerAmplifier(e, self.receiver.drive).run(oi, oq)
            self.w.append((np.ascontiguousarray(w.real), np.ascontiguousarray(w.imag)))

        # Every word sent equals the receiver model with the same noise
        sent = np.array([r[5] for r in log.receiver], dtype=np.int64)
        selected = np.array([r[3] for r in log.receiver], dtype=np.int64)
        samples = np.array([r[4] for r in log.receiver], dtype=np.int64)
        live = samples >= 0
        mismatches = 0
        first_bad = ""
        for m in range(ELEMENTS):
            rows = np.flatnonzero(live & (selected == m))
            if rows.size == 0:
                continue
            codes = np.array(self.receiver.observe(m, *self.w[m], samples[rows]), dtype=np.int64)
            bad = rows[codes != sent[rows]]
            mismatches += bad.size
            if bad.size and not first_bad:
                n = bad[0]
                first_bad = (f"word {indices[n]} module {m} sample {samples[n]}: sent {sent[n]:06x}, "
                             f"model {codes[np.flatnonzero(rows == n)[0]]:06x}")
        self.result(mismatches == 0, f"receiver words equal the channel model ({int(live.sum())} words)",
                    first_bad + (f"; {mismatches} in all" if mismatches else ""))
        self.sent = sent
        self.sent_i = signed_field(sent >> 12, 12)
        self.sent_q = signed_field(sent, 12)
        return True

    # ------------------------------------------------------------------
    # (b) capture buffers
    # ------------------------------------------------------------------
    def check_capture(self, number, capture, offset_search):
        e = capture["element"]
        n = capture["length"]
        ref, obs = self.buffers(capture)
        stream = self.expected[e]
        p = self.base + capture["stamp"] + np.arange(n)
        if p[-1] >= len(stream["yi"]) or p[0] < 0:
            self.result(False, f"capture {number}: reference window inside the run", f"positions {p[0]}..{p[-1]}")
            return None
        flags = stream["lim"][p].astype(np.int64) | (stream["sat"][p].astype(np.int64) << 1)
        bad = np.flatnonzero((ref["i"] != stream["yi"][p]) | (ref["q"] != stream["yq"][p]) | (ref["flags"] != flags))
        self.result(bad.size == 0, f"capture {number} (element {e}, n0 {capture['stamp']}): reference buffer "
                    f"equals the model's predistorter output ({n} words)",
                    "; ".join(f"word {k}: {ref['i'][k]} {ref['q'][k]} flags {ref['flags'][k]}, model "
                              f"{stream['yi'][p[k]]} {stream['yq'][p[k]]} flags {flags[k]}" for k in bad[:3]))
        self.result(capture["selected"] == e, f"capture {number}: observation selects the captured element",
                    f"OBS_SELECT {capture['selected']}")

        # Observation side: receiver words through the model's correction and
        # aligner, at the position of DAC word D + k after the start plus a
        # constant pipeline offset
        dac_of_position = self.dac_index_of_position()
        codes = self.sent
        oi, oq = self.sent_i, self.sent_q
        start = self.base + capture["stamp"] + capture["delay"]
        found = None
        for offset in offset_search:
            first = dac_of_position + start + offset - self.dac_first
            if first < 8 or first + n > len(codes):
                continue
            window = slice(first - 8, first + n)
            ai, aq, af = self.observe.observation_path(oi[window], oq[window], capture["phase"])
            ai, aq, af = ai[8:], aq[8:], af[8:]
            if (np.array_equal(ai, obs["i"]) and np.array_equal(aq, obs["q"])
                    and np.array_equal(af.astype(np.int64) * 4, obs["flags"])):
                found = offset
                break
        self.result(found is not None, f"capture {number}: observation buffer equals the model's receiver, "
                    f"correction and aligner (phase {capture['phase']}, D {capture['delay']})",
                    f"no pipeline offset in {min(offset_search)}..{max(offset_search)} fits")
        return found

    def dac_index_of_position(self):
        if not hasattr(self, "dac_offset"):
            t = int(self.dac_index_time[len(self.dac_index_time) // 2])
            index = self.dac_first + len(self.dac_index_time) // 2
            self.dac_offset = index - self.position_for(t - self.latency)
        return self.dac_offset

    # ------------------------------------------------------------------
    # (c) accumulate, solve and tables on the RTL buffers
    # ------------------------------------------------------------------
    def check_fits(self, captures):
        log = self.log
        # The firmware runs on while the bench makes its final reads, and a
        # pass that starts after the end of the run is left out
        ends = [t for t, _ in log.event("loop_end")]
        end = ends[0] if ends else float("inf")
        every_start = [t for t, kind, a, d in log.bus if kind == "W" and a == REG_ACC_START]
        starts = [t for t in every_start if t <= end]
        self.figures["fits_started_after_the_end"] = len(every_start) - len(starts)
        writes = [(t, a, d) for t, kind, a, d in log.bus if kind == "W"]
        reads = [(t, a, d) for t, kind, a, d in log.bus if kind == "R"]
        spline_unity = np.zeros(self.solver.UNKNOWNS, dtype=np.int64)
        spline_unity[:self.solver.SPLINES] = 1 << 24
        state = [{"re": spline_unity.copy(), "im": np.zeros(self.solver.UNKNOWNS, dtype=np.int64),
                  "scale": None, "gain": (65536, 0)} for _ in range(ELEMENTS)]
        fits = 0
        for number, t_start in enumerate(starts):
            capture = max((c for c in captures if c["time"] < t_start), key=lambda c: c["time"], default=None)
            following = every_start[number + 1] if number + 1 < len(every_start) else float("inf")
            if capture is None:
                self.result(False, f"fit {number}: capture dump before ACC_START", "none")
                continue
            e = capture["element"]
            element_state = state[e]
            reference, observation = self.buffers(capture)
            found = self.correlate.correlate(reference, observation)
            if element_state["scale"] is None:
                energy = max(found["obs_energy"], 1)
                element_state["scale"] = tuple((2 * 16384 * part + energy) // (2 * energy)
                                               for part in (found["peak_re"], found["peak_im"]))
            before = {a: d for t, a, d in writes if t < t_start}
            cpu = (to_signed(before.get(REG_ACC_OFS, 0), 5), to_signed(before.get(REG_ACC_SI, 16384), 18),
                   to_signed(before.get(REG_ACC_SQ, 0), 18))
            model = (found["lag"], *element_state["scale"])
            self.result(cpu == model, f"fit {number} (element {e}): ACC_OFFSET and scale equal the model's",
                        f"CPU {cpu}, model {model}")

            sums = self.accumulate.accumulate(reference, observation, found["lag"], *element_state["scale"])
            window = [(a, d) for t, a, d in reads if t_start < t < following]
            self.compare_sums(number, sums, window)

            # A pass that the end of the run cut has no status words, and no
            # tables either if it was still solving
            steps = [(d >> 4) & 7 for t, a, d in writes if t_start < t < following and a == REG_FW_STATE]
            finished = 0 in steps
            if not finished:
                self.result(False, f"fit {number} (element {e}): pass finished before the end of the run",
                            f"last firmware step {steps[-1] if steps else 4}")
                if max(steps, default=4) < 6:
                    continue

            limit = min(self.limit[e], 20000)
            solved = self.solver.solve(sums["gram_re"], sums["gram_im"], sums["cross_re"], sums["cross_im"],
                                       sums["ref_energy"], element_state["re"], element_state["im"],
                                       drive_limit=limit)
            change = [new - old for new, old in zip(solved["gain"], element_state["gain"])]
            accepted = (solved["status"] == 0 and change[0] ** 2 + change[1] ** 2 <= 16384 ** 2
                        and solved["residual"] <= 512)
            base = REG_FW_ELEM + 12 * e
            reported = [(a, d) for t, a, d in writes if t_start < t < following and base + 5 <= a <= base + 7]
            expected = {base + 5: solved["gain"][0] & 0xFFFFFFFF, base + 6: solved["gain"][1] & 0xFFFFFFFF,
                        base + 7: solved["residual"] & 0xFFFFFFFF}
            if finished:
                self.result(bool(reported) and all(expected[a] == d for a, d in reported),
                            f"fit {number} (element {e}): gain and residual equal the model's "
                            f"(gain {solved['gain'][0] / 65536:.4f}{solved['gain'][1] / 65536:+.4f}j, "
                            f"residual {solved['residual'] / 65536:.5f}, {'accepted' if accepted else 'refused'})",
                            f"firmware wrote {[(hex(a), d) for a, d in reported]}, model {expected}")

            written = [r for r in log.tables if t_start < r[0] < following and r[1] == e]
            if accepted:
                element_state["re"], element_state["im"] = solved["coef_re"], solved["coef_im"]
                element_state["scale"] = self.solver.update_scale(*element_state["scale"], solved["gain"])[:2]
                element_state["gain"] = solved["gain"]
                expect = {}
                for tap in range(TAPS):
                    part = slice(tap * 16, (tap + 1) * 16)
                    seg_i, seg_q, _ = self.solver.spline_to_segments(element_state["re"][part],
                                                                     element_state["im"][part])
                    for seg in range(FILLED):
                        for coef in range(COEFS):
                            expect[(tap, coef, seg)] = (int(seg_i[seg, coef]), int(seg_q[seg, coef]))
                got = {(r[3], r[4], r[5]): (r[6], r[7]) for r in written}
                banks = set(r[2] for r in written)
                differ = [k for k in expect if got.get(k) != expect[k]]
                self.result(len(written) == len(expect) and not differ and len(banks) == 1,
                            f"fit {number} (element {e}): the {len(expect)} table writes equal the model's "
                            f"spline conversion", f"{len(written)} writes, banks {sorted(banks)}, "
                            f"{len(differ)} differ, first {differ[:2]} "
                            + (f"got {got.get(differ[0])} expected {expect[differ[0]]}" if differ else ""))
                fits += 1
            else:
                self.result(not written, f"fit {number} (element {e}): refused fit writes no table",
                            f"{len(written)} writes")
        self.figures["fits_checked"] = len(starts)
        self.figures["fits_swapped"] = fits
        return fits

    def compare_sums(self, number, sums, window):
        values = {}
        for a, d in window:
            values[a] = d
        def sum64(address):
            if address in values and address + 1 in values:
                return to_signed(values[address] | values[address + 1] << 32, 64)
            return None
        differ = 0
        seen = 0
        for i in range(self.solver.UNKNOWNS):
            for part, array in ((0, sums["cross_re"]), (1, sums["cross_im"])):
                value = sum64(REG_ACC_CROSS + 4 * i + 2 * part)
                if value is not None:
                    seen += 1
                    differ += value != int(array[i])
        for index in range(len(sums["gram_re"])):
            for part, array in ((0, sums["gram_re"]), (1, sums["gram_im"])):
                value = sum64(REG_ACC_GRAM + 4 * index + 2 * part)
                if value is not None:
                    seen += 1
                    differ += value != int(array[index])
        energy = sum64(REG_ACC_E_LO)
        self.result(seen > 0 and differ == 0 and energy == sums["ref_energy"],
                    f"fit {number}: {seen} sums read by the CPU and E equal the model's accumulation "
                    f"({sums['rows']} rows, {sums['excluded']} excluded)",
                    f"{differ} of {seen} differ, E {energy} against {sums['ref_energy']}")

    # ------------------------------------------------------------------
    # (d) times from the firmware status words
    # ------------------------------------------------------------------
    def times(self):
        writes = [(t, a, d) for t, kind, a, d in self.log.bus if kind == "W"]
        begin = min([t for t, _ in self.log.event("check_begin")], default=0)
        figures = self.figures

        # Simulated time between the firmware's own writes, in us
        def spans(first, second):
            result = []
            for n, (t, a, d) in enumerate(writes):
                if a == first:
                    end = next((t2 for t2, a2, _ in writes[n + 1:] if a2 == second), None)
                    if end is not None:
                        result.append(round((end - t) / 1.0e6, 1))
            return result
        figures["capture_us"] = spans(0x0303, REG_COR_START)
        figures["correlation_us"] = spans(REG_COR_START, 0x0501)
        figures["accumulation_us"] = spans(REG_ACC_START, 0x0501)
        steps = [(t, (d >> 4) & 7) for t, a, d in writes if a == REG_FW_STATE]
        figures["solve_us"] = [round((steps[n + 1][0] - t) / 1.0e6, 1)
                               for n, (t, step) in enumerate(steps[:-1]) if step == 5]

        # TIME values that the firmware reports, in cpu_clk cycles
        figures["pass_us_from_pass_cycles"] = [round(d / CPU_HZ * 1e6, 1) for t, a, d in writes
                                               if a == 0x0507 and t > begin]
        figures["round_us_from_round_cycles"] = [round(d / CPU_HZ * 1e6, 1) for t, a, d in writes
                                                 if a == 0x0505 and t > begin]
        captures = []
        for e in range(ELEMENTS):
            base = REG_FW_ELEM + 12 * e
            starts = [d for t, a, d in writes if a == base + 10 and t > begin]
            ends = [d for t, a, d in writes if a == base + 11 and t > begin]
            captures += [round(((end - start) & 0xFFFFFFFF) / CPU_HZ * 1e6, 1)
                         for start, end in zip(starts, ends) if end != start]
        figures["last_capture_of_pass_us_from_time"] = captures

    # ------------------------------------------------------------------
    # (f) refit period of every fitted element
    # ------------------------------------------------------------------
    # The first period of an element runs from its first capture start to
    # its first swap, because the run holds no earlier swap of the same
    # element. Later periods run from swap to swap, and the span from the
    # last swap to the end of the run must not exceed the limit either.
    def check_refits(self):
        log = self.log
        begin = min([t for t, _ in log.event("check_begin")], default=None)
        if begin is None:
            self.result(False, "refit periods measured", "no check_begin event")
            return
        ends = [t for t, _ in log.event("loop_end")]
        if ends:
            end = ends[0]
        elif log.finished is not None:
            end = log.finished[0]
        else:
            end = max([t for t, *_ in log.bus], default=begin)
        failed = set(self.receiver.sources) if self.receiver is not None else set()

        element = 0
        starts = [[] for _ in range(ELEMENTS)]
        for t, kind, a, d in log.bus:
            if kind == "W" and a == REG_CAP_ELEM:
                element = d & 3
            elif kind == "W" and a == REG_CAP_START:
                starts[element].append(t)

        first_swaps = []
        opening = []
        self.figures["refit_limit_ms"] = REFIT_LIMIT / 1e9
        for e in range(ELEMENTS):
            if self.muted >> e & 1 or e in failed:
                self.figures[f"element_{e}_refit_ms"] = "not fitted (muted)" if self.muted >> e & 1 \
                    else "not fitted (noise)"
                continue
            swaps = sorted(v["stamp_time"] for v in self.versions[e]
                           if v["master"] == "C" and v["time"] >= begin and v["stamp_time"] is not None)
            periods = []
            if swaps:
                before = [t for t in starts[e] if t < swaps[0]]
                self.result(bool(before), f"element {e}: capture start before its first swap", "none logged")
                if before:
                    periods.append(("first capture to swap", swaps[0] - before[0]))
                    opening.append(before[0])
                    first_swaps.append(swaps[0])
                periods += [("swap to swap", b - a) for a, b in zip(swaps, swaps[1:])]
            for basis, span in periods:
                self.result(span <= REFIT_LIMIT, f"element {e}: refit period {span / 1e9:.3f} ms ({basis}) "
                            f"within 1 s", f"{span / 1e9:.3f} ms")
            last = swaps[-1] if swaps else begin
            self.result(end - last <= REFIT_LIMIT, f"element {e}: {(end - last) / 1e9:.3f} ms from its last "
                        f"swap or the start of traffic to the end of the run within 1 s",
                        f"{(end - last) / 1e9:.3f} ms")
            self.figures[f"element_{e}_refit_ms"] = [f"{span / 1e9:.3f} {basis}" for basis, span in periods] \
                or "no swap in the run"

        # Every fitted element once, from the first capture start to the
        # last of their first swaps
        fitted = [e for e in range(ELEMENTS) if not (self.muted >> e & 1 or e in failed)]
        if fitted and len(first_swaps) == len(fitted):
            span = max(first_swaps) - min(opening)
            self.result(span <= REFIT_LIMIT, f"every fitted element refitted within 1 s of the first capture "
                        f"({span / 1e9:.3f} ms)", f"{span / 1e9:.3f} ms")
            self.figures["round_ms_first_capture_to_last_swap"] = round(span / 1e9, 3)
        else:
            self.figures["round_ms_first_capture_to_last_swap"] = "not every fitted element swapped"

    # ------------------------------------------------------------------
    # Whole run
    # ------------------------------------------------------------------
    def run(self):
        log = self.log
        for _, ok, text in log.checks:
            self.result(ok, "testbench: " + text)
        self.result(log.finished is not None, "simulation reached its end", "no end record in the log")
        for t, args in log.event("cpu_halted"):
            self.result(False, "CPU running", f"halted at {t} ps, cause {args[0]} pc {args[1]}")

        mutes = log.event("loop_mute")
        self.muted = int(mutes[0][1][0]) if mutes else 0
        config = self.vectors.config
        self.trim = [(to_signed(int(c[0]), 18), to_signed(int(c[1]), 18)) for c in config]
        self.limit = [int(c[2]) for c in config]
        self.driven()
        self.swaps()
        self.check_refits()
        captures = self.captures()
        self.reference_base = self.base_from_reference(captures[0]) if captures else None
        if not self.check_words():
            return
        if not self.check_receiver():
            return

        # The offset is measured on the first capture of each element and
        # then held. It may differ by the element's predistorter slot, so
        # elements of one slot must agree.
        offsets = {}
        for number, capture in enumerate(captures):
            e = capture["element"]
            search = [offsets[e]] if e in offsets else sorted(range(-200, 201), key=abs)
            offset = self.check_capture(number, capture, search)
            if offset is not None:
                offsets.setdefault(e, offset)
        self.figures["captures_checked"] = len(captures)
        self.figures["observation_offset_by_element"] = offsets
        for slot in (0, 1):
            values = set(v for e, v in offsets.items() if e % 2 == slot)
            self.result(len(values) <= 1, f"observation offset equal for the elements of slot {slot}",
                        f"offsets {offsets}")
        self.check_fits(captures)
        self.check_visits(captures)
        self.times()

    # ------------------------------------------------------------------
    # (e) skipped elements and rounds
    # ------------------------------------------------------------------
    def check_visits(self, captures):
        begin = min([t for t, _ in self.log.event("check_begin")], default=0)
        writes = [(t, a, d) for t, kind, a, d in self.log.bus if kind == "W" and t > begin]
        failed = set(self.receiver.sources)
        for e in range(ELEMENTS):
            flags = [d for t, a, d in writes if a == REG_FW_ELEM + 12 * e + 1]
            swaps = self.figures.get(f"element_{e}_swaps", 0)
            tables = [r for r in self.log.tables if r[0] > begin and r[1] == e]
            self.figures[f"element_{e}_visit_flags"] = [f"{d:04x}" for d in flags]
            if self.muted >> e & 1 or e in failed:
                reason, bit = ("muted", VISIT_SKIPPED) if self.muted >> e & 1 else ("noise", VISIT_ACQUIRE_FAIL)
                self.result(bool(flags) and all(d & bit and not d & VISIT_SWAPPED for d in flags),
                            f"element {e} ({reason}): every visit flagged {bit:#06x} and none swapped",
                            f"flags {[hex(d) for d in flags]}")
                self.result(not tables and swaps == 0, f"element {e} ({reason}): tables kept",
                            f"{len(tables)} table writes, {swaps} swaps")
                if reason == "muted":
                    taken = [c for c in captures if c["time"] > begin and c["element"] == e]
                    self.result(not taken, f"element {e} (muted): never captured", f"{len(taken)} captures")
            elif self.rounds:
                self.result(swaps >= self.rounds, f"element {e}: swapped in each of {self.rounds} rounds",
                            f"{swaps} stamped swaps")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a closed-loop tb_top run against the bit-exact model")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("run")
    run.add_argument("--vectors", required=True, type=pathlib.Path)
    run.add_argument("--log", required=True, type=pathlib.Path)
    run.add_argument("--scenario", default="loop")
    run.add_argument("--seed", type=int)
    run.add_argument("--result", type=pathlib.Path)
    run.add_argument("--verbose", action="store_true")
    run.add_argument("--rounds", type=int, default=0, help="swaps that every fitted element must reach")
    run.add_argument("--corrupt-expected", nargs=2, type=int, metavar=("ELEMENT", "INDEX"),
                     help="flip one expected bit, to show that the checker fails")
    refit = sub.add_parser("refit", help="refit periods only, without the model")
    refit.add_argument("--log", required=True, type=pathlib.Path)
    refit.add_argument("--vectors", type=pathlib.Path, help="folder with the channel file of a noise module")
    refit.add_argument("--verbose", action="store_true")
    refit.add_argument("--result", type=pathlib.Path)
    args = parser.parse_args(argv)

    results, figures = [], {}
    if args.command == "refit":
        try:
            # Swaps, bus writes, events and the end record only
            log = LoopLog(args.log, kinds="BCESTWX")
            receiver = Receiver(args.vectors / "channel.txt", 0) if args.vectors else None
            checker = LoopChecker(None, log, receiver)
            mutes = log.event("loop_mute")
            checker.muted = int(mutes[0][1][0]) if mutes else 0
            checker.swaps()
            checker.check_refits()
            results, figures = checker.results, checker.figures
        except (LogError, ImportError, OSError, ValueError) as error:
            results.append((False, "checker inputs", str(error)))
        return report(args, results, figures)

    try:
        log = LoopLog(args.log)
        seed = args.seed
        if seed is None:
            header = args.log.read_text(errors="replace").split("\n", 1)[0].split()
            seed = int(header[-1])
        vectors = Vectors(args.vectors)
        receiver = Receiver(args.vectors / "channel.txt", seed)
        checker = LoopChecker(vectors, log, receiver, args.corrupt_expected, args.rounds)
        checker.run()
        results, figures = checker.results, checker.figures
    except (VectorError, LogError, ImportError, OSError, ValueError) as error:
        results.append((False, "checker inputs", str(error)))
    return report(args, results, figures)


def report(args, results, figures):
    for ok, name, detail in results:
        if ok and not args.verbose:
            continue
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail and not ok else ""))
    for key, value in figures.items():
        print(f"{key}: {value}")
    passed = sum(1 for ok, _, _ in results if ok)
    failed = len(results) - passed
    print(f"checks: {passed} passed, {failed} failed")
    if args.result:
        args.result.write_text(json.dumps({"passed": passed, "failed": failed, "latency_bits": None,
                                           "figures": figures}))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
