#!/usr/bin/env python3
# ============================================================================
# tb_check.py   DAC word, latency and bank checker for tb_top
# ============================================================================

import argparse
import bisect
import json
import pathlib
import sys

import numpy as np

from tb_vectors import ELEMENTS, VectorError, Vectors, to_signed

BIT_PS       = 1.0e6 / 480.0
SAMPLE_PS    = 8.0 * BIT_PS
TAPS         = 4
MUTE_LIMIT   = 1_000_000
STAMP_BASE   = 0x0105
BANK_REQ     = 0x0011
STATUS       = 0x0001
RESET        = 0x0012
ACC_STATUS   = 0x0401

# reset_n pulses of the resetcount scenario
RESET_GRID_PS   = 100_000
CPU_PERIOD_PS   = 20_000
PHASE_BINS      = 16
PULSE_WIDTHS_NS = (500, 1000, 3000, 10000, 20000, 40000)
ORDER_MINIMUM   = 4


class LogError(Exception):
    pass


# ============================================================================
# Log
# ============================================================================

class RunLog:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.events = []
        self.spi = []
        self.checks = []
        self.finished = None
        self.header = None
        path = pathlib.Path(path)
        if not path.is_file():
            raise LogError(f"missing simulation log {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            self.parse(line, number)
        self.input_times = [t for _, t in self.inputs]

    def parse(self, line, number):
        parts = line.split()
        try:
            kind = parts[0]
            if kind == "I":
                self.inputs.append((int(parts[1]), int(parts[2])))
            elif kind == "O" and len(parts) == 6:
                self.outputs.append((int(parts[1]), [int(w, 16) for w in parts[2:]]))
            elif kind == "E":
                self.events.append((int(parts[1]), parts[2], parts[3:]))
            elif kind == "S" and parts[2] in ("W", "R", "T"):
                self.spi.append((int(parts[1]), parts[2], int(parts[3], 16), int(parts[4], 16)))
            elif kind == "C" and parts[2] in ("PASS", "FAIL"):
                self.checks.append((int(parts[1]), parts[2] == "PASS", " ".join(parts[3:])))
            elif kind == "X":
                self.finished = (int(parts[1]), int(parts[3]), int(parts[4]))
            elif kind == "H":
                self.header = parts[1:]
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise LogError(f"log line {number} not understood: {line!r}") from None

    def event_times(self, name):
        return [t for t, kind, _ in self.events if kind == name]


# ============================================================================
# Expected words
# ============================================================================

class Expectation:
    def __init__(self, vectors, log):
        self.vectors = vectors
        self.log = log
        self.loopback = vectors.loopback
        self.words = [[vectors.expected_words(e, b) for b in (0, 1)] for e in range(ELEMENTS)]
        self.x = [vectors.input_signed(e) for e in range(ELEMENTS)]
        if not self.loopback:
            from dpd.framer import frame
            from dpd.predistorter import predistort
            self.predistort, self.frame = predistort, frame
            self.coef = [vectors.coefficients(e) for e in range(ELEMENTS)]

    def reproduce_files(self):
        if self.loopback:
            return True, "loopback"
        for e in range(ELEMENTS):
            xi, xq = self.x[e]
            trim_i, trim_q, limit = (to_signed(int(self.vectors.config[e][0]), 18),
                                     to_signed(int(self.vectors.config[e][1]), 18),
                                     int(self.vectors.config[e][2]))
            for bank in (0, 1):
                yi, yq, _ = self.predistort(xi, xq, *self.coef[e], bank)
                out = self.frame(yi, yq, trim_i, trim_q, limit)
                words = ((out["oi"] & 0xFFFF) << 16) | (out["oq"] & 0xFFFF)
                bad = np.flatnonzero(words != self.words[e][bank])
                if bad.size:
                    return False, f"element {e} bank {bank} differs from the expected file at sample {bad[0]}"
        return True, "model reproduces every expected file from the table and configuration files"

    def sample(self, element, index):
        if index < 0:
            return 0, 0
        xi, xq = self.x[element]
        return int(xi[index]), int(xq[index])

    # Window of the driven samples at log positions p-3..p, zero before cut
    def window(self, element, position, cut):
        xi, xq, indices = [], [], []
        for q in range(position - TAPS + 1, position + 1):
            index = self.log.inputs[q][0] if q >= 0 else -1
            if q < cut:
                index = -1
            i, v = self.sample(element, index)
            xi.append(i)
            xq.append(v)
            indices.append(index)
        return xi, xq, indices

    def candidates(self, element, position, cut=-1):
        index = self.log.inputs[position][0]
        xi, xq, indices = self.window(element, position, cut)
        if self.loopback:
            return {int(self.words[element][0][index]) if index >= 0 else 0: None}
        consistent = all(indices[m] == index - (TAPS - 1 - m) or (index - (TAPS - 1 - m) < 0 and indices[m] < 0)
                         for m in range(TAPS))
        if consistent and index >= 0:
            return {int(self.words[element][b][index]): b for b in (1, 0)}
        if not any(xi) and not any(xq):
            return {0: None}
        result = {}
        config = self.vectors.config[element]
        for bank in (1, 0):
            yi, yq, _ = self.predistort(np.array(xi), np.array(xq), *self.coef[element], bank)
            out = self.frame(yi, yq, to_signed(int(config[0]), 18), to_signed(int(config[1]), 18), int(config[2]))
            result[(int(out["oi"][-1]) & 0xFFFF) << 16 | (int(out["oq"][-1]) & 0xFFFF)] = bank
        return result


# ============================================================================
# Checker
# ============================================================================

class Checker:
    def __init__(self, vectors, log, scenario, corrupt=None):
        self.corrupt = corrupt
        self.vectors = vectors
        self.log = log
        self.scenario = scenario
        self.expect = Expectation(vectors, log)
        self.results = []
        self.latency_bits = [None] * ELEMENTS
        self.figures = {}

    def result(self, ok, name, detail=""):
        self.results.append((bool(ok), name, detail))

    # ------------------------------------------------------------------
    # Windows from the event log
    # ------------------------------------------------------------------
    def windows(self, kind):
        open_windows, closed = {}, []
        for t, name, args in self.log.events:
            if name == f"{kind}_begin":
                open_windows.setdefault(args[0], []).append((t, int(args[1], 16)))
            elif name == f"{kind}_end":
                if args[0] in open_windows and open_windows[args[0]]:
                    begin, mask = open_windows[args[0]].pop(0)
                    closed.append((begin, t, mask, args[0]))
        for tag, items in open_windows.items():
            for begin, mask in items:
                closed.append((begin, float("inf"), mask, tag))
        return closed

    def span(self):
        begin = self.log.event_times("check_begin")
        end = self.log.event_times("check_end")
        if not begin:
            return None
        return begin[0], (end[-1] if end else float("inf"))

    def position_for(self, time):
        times = self.log.input_times
        p = bisect.bisect_left(times, time)
        best = None
        for q in (p - 1, p):
            if 0 <= q < len(times) and (best is None or abs(times[q] - time) < abs(times[best] - time)):
                best = q
        return best

    # ------------------------------------------------------------------
    # Latency from the first non-zero words of each element
    # ------------------------------------------------------------------
    def find_latency(self, element, outputs):
        start = [i for i, (_, words) in enumerate(outputs) if words[element] != 0]
        if not start:
            return None, "no non-zero DAC word"
        first = start[0]
        t_out, words = outputs[first]
        low = bisect.bisect_left(self.log.input_times, t_out - 200_000_000)
        high = bisect.bisect_left(self.log.input_times, t_out)
        for p in range(high - 1, low - 1, -1):
            if words[element] not in self.expect.candidates(element, p):
                continue
            latency = t_out - self.log.inputs[p][1]
            confirmed = 0
            for t2, w2 in outputs[first + 1:first + 17]:
                q = self.position_for(t2 - latency)
                if q is not None and w2[element] in self.expect.candidates(element, q):
                    confirmed += 1
            if confirmed == len(outputs[first + 1:first + 17]):
                return latency, None
        return None, f"first non-zero word {words[element]:08x} at {t_out} ps matches no driven sample"

    # ------------------------------------------------------------------
    # Every DAC word of one element
    # ------------------------------------------------------------------
    def check_element(self, element, outputs, latency, allow, require):
        slack = latency + 500_000
        counts = {"matched": 0, "zero_expected": 0, "muted": 0, "after_release": 0}
        failures = []
        banks = []
        releases = []
        muted_by = None
        pending = None
        hypotheses = [-1]

        for t_out, words in outputs:
            word = words[element]
            p = self.position_for(t_out - latency)
            driven = p is not None and abs(self.log.input_times[p] - (t_out - latency)) < 4 * BIT_PS
            covering = [tag for b, e, mask, tag in allow if b <= t_out <= e + slack and mask >> element & 1]
            required = any(b <= t_out <= e and mask >> element & 1 for b, e, mask, _ in require)

            def expected(cuts):
                return {cut: self.expect.candidates(element, p, cut) if driven else {0: None} for cut in cuts}

            options = expected(hypotheses)
            if required and word != 0:
                failures.append(f"{t_out} ps: {word:08x} inside a required mute")
                continue

            if word == 0 and not any(0 in c for c in options.values()):
                if covering or required:
                    counts["muted"] += 1
                    muted_by = (muted_by or set()) | set(covering)
                else:
                    failures.append(f"{t_out} ps: zero word outside any mute window "
                                    f"(expected {sorted(options[hypotheses[0]])[0]:08x})")
                continue

            # First word after a mute. The predistorter may have restarted its
            # delay line at the release sample, which is this one or up to two
            # before it. Every hypothesis that fits is kept until the words
            # that follow tell them apart.
            if muted_by is not None and word != 0:
                if driven:
                    hypotheses = [-1, p, p - 1, p - 2]
                    options = expected(hypotheses)
                    pending = (t_out, p, "release" in muted_by)
                muted_by = None

            fitting = [cut for cut in hypotheses if word in options[cut]]
            if not fitting:
                shifted = None
                if driven:
                    for shift in sorted(range(-400, 401), key=abs):
                        q = p + shift
                        if shift and 0 <= q < len(self.log.inputs) and word in self.expect.candidates(element, q):
                            shifted = shift
                            break
                if shifted is not None:
                    failures.append(f"{t_out} ps: {word:08x} belongs to the sample {shifted:+d} from the expected "
                                    f"one, a latency step of {-shifted:+d} sample periods")
                else:
                    expected_words = sorted(set(w for c in options.values() for w in c))
                    failures.append(f"{t_out} ps: {word:08x}, expected " +
                                    " or ".join(f"{w:08x}" for w in expected_words) + f" (input position {p})")
                continue

            if driven and abs((t_out - self.log.input_times[p]) - latency) > BIT_PS / 2:
                failures.append(f"{t_out} ps: latency {(t_out - self.log.input_times[p]) / SAMPLE_PS:.3f} samples")
                continue
            hypotheses = fitting
            if driven and word != 0:
                raw = (t_out - self.log.input_times[p]) / BIT_PS
                counts["latency_bits_min"] = round(min(counts.get("latency_bits_min", raw), raw), 3)
                counts["latency_bits_max"] = round(max(counts.get("latency_bits_max", raw), raw), 3)

            if word == 0:
                counts["zero_expected"] += 1
            elif any(cut >= 0 and p - cut < TAPS - 1 for cut in hypotheses):
                counts["after_release"] += 1
            else:
                counts["matched"] += 1

            chosen = set(options[cut][word] for cut in hypotheses)
            distinct = all(len(options[cut]) > 1 for cut in hypotheses)
            if word != 0 and len(chosen) == 1 and distinct and None not in chosen:
                banks.append((t_out, p, chosen.pop()))

            if pending and all(cut < 0 or p - cut >= TAPS - 1 for cut in hypotheses):
                if pending[2]:
                    restart = hypotheses[0] if len(hypotheses) == 1 and hypotheses[0] >= 0 else None
                    releases.append((pending[0], pending[1], restart))
                pending = None
                hypotheses = [-1]
        return counts, failures, banks, releases

    # ------------------------------------------------------------------
    # Bank sequence and swap stamps
    # ------------------------------------------------------------------
    def bank_sequence(self, element, banks, releases, begin):
        writes = [(t, d) for t, k, a, d in self.log.spi if k == "W" and a == BANK_REQ]
        writes += [(t, 0) for t in self.log.event_times("reset_n_low")]
        requests = []
        current = None
        for t, data in sorted(writes):
            value = data >> element & 1
            if t < begin:
                current = value
                continue
            if value != current:
                requests.append((t, value))
            current = value

        # A word whose two bank expectations are equal shows neither bank, so
        # a change is only known to lie after the last word that shows the old
        # bank and at or before the first word that shows the new one
        changes = []
        previous = None
        for t_out, p, bank in banks:
            if previous is not None and bank != previous[2]:
                changes.append((t_out, p, bank, previous[1] + 1))
            previous = (t_out, p, bank)

        ok = [c[2] for c in changes] == [r[1] for r in requests]
        detail = ""
        if ok:
            for (t_out, _, _, _), (t_req, _), following in zip(changes, requests, requests[1:] + [(float("inf"), 0)]):
                if not t_req <= t_out <= following[0] + 2_000_000:
                    ok = False
                    detail = f"bank change at {t_out} ps outside its request at {t_req} ps"
        else:
            detail = (f"observed bank changes {[(c[0], c[2]) for c in changes]}, "
                      f"requested {[(r[0], r[1]) for r in requests]}")
        self.result(ok, f"element {element}: bank changes follow BANK_REQ ({len(changes)} changes)", detail)

        # SWAP_STAMP counts samples from the release, so the release positions
        # that the stamps of one epoch allow must overlap
        stamp_address = STAMP_BASE + 16 * element
        reads = [(t, d) for t, k, a, d in self.log.spi if k == "R" and a == stamp_address]
        epochs = [t for t, _, _ in releases] + self.log.event_times("reset_n_low")
        release_at = {t: cut for t, _, cut in releases}
        pairs = []
        for n, (t_out, p, _, earliest) in enumerate(changes):
            following = changes[n + 1][0] if n + 1 < len(changes) else float("inf")
            after = [d for t, d in reads if t_out < t < following]
            if not after:
                self.result(False, f"element {element}: SWAP_STAMP read after the swap at {t_out} ps",
                            "no read between this swap and the next one")
                continue
            epoch = max([t for t in epochs if t <= t_out], default=None)
            pairs.append((epoch, earliest - after[0], p - after[0], t_out, after[0]))
        verified = 0
        for epoch in sorted(set(g[0] for g in pairs), key=lambda e: -1 if e is None else e):
            group = [g for g in pairs if g[0] == epoch]
            low = max(g[1] for g in group)
            high = min(g[2] for g in group)
            release = release_at.get(epoch)
            if release is not None:
                low, high = max(low, release), min(high, release)
                verified += len(group)
            elif len(group) > 1:
                verified += len(group)
            ranges = [f"{g[1]}" if g[1] == g[2] else f"{g[1]}..{g[2]}" for g in group]
            self.result(low <= high, f"element {element}: SWAP_STAMP consistent within release epoch",
                        f"stamps {[(g[3], g[4]) for g in group]} give release positions {ranges}"
                        + (f", release at {release}" if release is not None else ""))
        self.figures.setdefault("stamps_verified", 0)
        self.figures["stamps_verified"] += verified
        self.figures.setdefault("stamps_unverifiable", 0)
        self.figures["stamps_unverifiable"] += len(pairs) - verified
        self.figures.setdefault("stamps_within_span", 0)
        self.figures["stamps_within_span"] += sum(1 for g in pairs if g[1] != g[2])

    # ------------------------------------------------------------------
    # Clock loss: zero words within 1 us of the last modem clock edge
    # ------------------------------------------------------------------
    def clock_loss(self, outputs):
        stops = [(t, int(a[0])) for t, k, a in self.log.events if k == "modem_stop" and t >= outputs[0][0]]
        starts = self.log.event_times("modem_start")
        worst = 0
        for t_stop, last_edge in stops:
            restart = min([t for t in starts if t > t_stop], default=float("inf"))
            window = [(t, w) for t, w in outputs if last_edge <= t < restart]
            late = [(t, w) for t, w in window if t >= last_edge + MUTE_LIMIT and any(w)]
            self.result(not late, f"every DAC word zero within 1 us of the modem clock edge at {last_edge} ps",
                        f"non-zero word at {late[0][0] - last_edge} ps after the edge" if late else "")
            live = [t for t, w in window if any(w)]
            if live:
                worst = max(worst, live[-1] - last_edge)
            gaps = np.diff([last_edge] + [t for t, _ in window] + [min(restart, outputs[-1][0])])
            self.result(len(window) > 0 and gaps.max() < 1.5 * SAMPLE_PS,
                        "DAC clock and frame keep running while the modem clock is stopped",
                        f"longest gap between DAC words {gaps.max() / 1000:.1f} ns")
        if stops:
            self.figures["last_live_word_after_clock_edge_ns"] = worst / 1000.0

    # ------------------------------------------------------------------
    # ACC_STATUS[31:24] after reset_n, a PLL_SYS lock loss or an acc reset
    # ------------------------------------------------------------------
    def reset_count(self):
        log = self.log
        timeline = sorted([(t, 0, name, args) for t, name, args in log.events] +
                          [(t, 1, kind, (address, data)) for t, kind, address, data in log.spi],
                          key=lambda item: item[:2])
        expected = None
        pending = None
        values = {}
        after_acc_reset = 0
        releases = []
        for t, source, name, args in timeline:
            if source == 0:
                if name in ("reset_n_low", "ref_stop"):
                    if pending:
                        self.result(False, "ACC_STATUS read after every reset",
                                    f"none after the {pending[0]} at {pending[1]} ps")
                    pending = (name, t, [])
                    expected = None
                elif name in ("reset_n_high", "ref_start"):
                    expected = 1
                elif name == "reset_release" and pending:
                    releases.append((pending[1], args))
                continue

            address, data = args
            if name == "W" and address == RESET and data & 0x08 and expected is not None:
                expected += 1
            if name == "R" and address == ACC_STATUS:
                count = data >> 24
                values[count] = values.get(count, 0) + 1
                after_acc_reset += expected is not None and expected > 1
                self.result(expected is not None and count == expected & 0xFF,
                            f"ACC_STATUS[31:24] read at {t} ps is {expected}",
                            f"read {count}, ACC_STATUS {data:08x}")
                if pending:
                    self.result(not pending[2], "only STATUS read between the reset and the ACC_STATUS read",
                                f"{pending[0]} at {pending[1]} ps, then " + ", ".join(pending[2][:3]))
                pending = None
            elif pending and not (name == "R" and address == STATUS):
                pending[2].append(f"{name} {address:04x} at {t} ps")
        if pending:
            self.result(False, "ACC_STATUS read after every reset", f"none after the {pending[0]} at {pending[1]} ps")
        self.figures["acc_status_counts_read"] = dict(sorted(values.items()))
        self.result(after_acc_reset > 0, "ACC_STATUS read after an acc reset", "no RESET write of bit 3 before a read")

        # Widths and rise phases of the pulses after the power-on reset
        pulses = list(zip(log.event_times("reset_n_low"), log.event_times("reset_n_high")))[1:]
        for width in PULSE_WIDTHS_NS:
            self.result(any(0 <= high - low - 1000 * width < RESET_GRID_PS for low, high in pulses),
                        f"reset_n pulse of {width / 1000:g} us", "none of this width")
        bins = set(high % RESET_GRID_PS * PHASE_BINS // RESET_GRID_PS for _, high in pulses)
        self.result(len(bins) == PHASE_BINS, f"reset_n rise phases in every {RESET_GRID_PS / PHASE_BINS / 1000:g} ns "
                    f"bin of the {RESET_GRID_PS // 1000} ns grid", f"{len(bins)} of {PHASE_BINS} bins hit")
        self.figures["reset_n_pulses"] = len(pulses)
        self.figures["distinct_rise_phases"] = len(set(high % RESET_GRID_PS for _, high in pulses))
        self.figures["distinct_fall_phases"] = len(set(low % RESET_GRID_PS for low, _ in pulses))

        starts = [args for _, name, args in log.events if name == "ref_start"]
        self.result(starts and all(args == ["pll_sys_lock", "0"] for args in starts),
                    "PLL_SYS lock lost in every reference stop",
                    f"lock at the restarts: {[' '.join(args) for args in starts]}")
        self.figures["pll_sys_losses"] = len(starts)

        # A count taken from the synchronized acc_clk reset misses a reset
        # that acc_clk leaves more than one cpu_clk period before the
        # register bus, so both cases must occur
        gaps = []
        for begin, args in releases:
            observed = len(args) == 3 and int(args[1]) > begin and int(args[2]) > begin
            self.result(observed, f"{args[0]}: release of acc_clk and the register bus observed", " ".join(args))
            if observed:
                gaps.append(int(args[2]) - int(args[1]))
        early = sum(1 for gap in gaps if gap > CPU_PERIOD_PS)
        self.result(early >= ORDER_MINIMUM and len(gaps) - early >= ORDER_MINIMUM,
                    f"acc_clk released more and less than one cpu_clk period before the register bus, "
                    f"at least {ORDER_MINIMUM} times each", f"{early} more, {len(gaps) - early} less")
        if gaps:
            self.figures["release_gap_ns"] = [min(gaps) / 1000, max(gaps) / 1000]
            self.figures["acc_early_by_a_cpu_period"] = early

    # ------------------------------------------------------------------
    # Whole run
    # ------------------------------------------------------------------
    def run(self):
        log = self.log
        for _, ok, text in log.checks:
            self.result(ok, "testbench: " + text.split("  ")[0])
        self.result(log.finished is not None, "simulation reached its end", "no end record in the log")
        if self.scenario == "resetcount":
            self.reset_count()
            return

        ok, detail = self.expect.reproduce_files()
        self.result(ok, "table and configuration files reproduce the expected words", detail)
        if not ok:
            return
        if self.corrupt:
            element, index = self.corrupt
            for bank in (0, 1):
                self.expect.words[element][bank][index] ^= 1

        span = self.span()
        if span is None:
            self.result(False, "check window opened", "no check_begin event")
            return
        outputs = [(t, w) for t, w in log.outputs if span[0] <= t <= span[1]]
        self.result(len(outputs) > 0, "DAC words captured in the check window", "none")
        if not outputs:
            return

        allow = self.windows("allow")
        require = self.windows("require")
        # The DAC frame may jump while the outputs are muted for a realignment,
        # because the phase calibration sweeps dsp_eclk. Anywhere else it fails.
        resets = list(zip(log.event_times("reset_n_low"), log.event_times("reset_n_high") + [float("inf")]))
        realign = [(b, e) for b, e, _, tag in allow if tag == "release"] + resets
        self.figures["dac_frame_jumps_while_realigning"] = 0
        for t, kind, args in log.events:
            if kind in ("dac_frame_slip", "dac_frame_lost") and t >= span[0]:
                if any(low <= t <= high for low, high in realign):
                    self.figures["dac_frame_jumps_while_realigning"] += 1
                else:
                    self.result(False, "DAC frame continuous", f"{kind} at {t} ps")

        latencies = []
        for e in range(ELEMENTS):
            latency, error = self.find_latency(e, outputs)
            if latency is None:
                self.result(False, f"element {e}: latency found", error)
                continue
            latencies.append(latency / BIT_PS)
            self.latency_bits[e] = round(latency / BIT_PS, 3)
            counts, failures, banks, releases = self.check_element(e, outputs, latency, allow, require)
            self.figures[f"element_{e}"] = counts
            detail = "; ".join(failures[:5]) + (f"; {len(failures) - 5} more" if len(failures) > 5 else "")
            self.result(not failures, f"element {e}: every DAC word matches "
                        f"({counts['matched']} matched, {counts['after_release']} after release, "
                        f"{counts['muted']} muted, {counts['zero_expected']} zero input)", detail)
            self.result(counts["matched"] > 0, f"element {e}: traffic compared", "no word was compared")
            if not self.vectors.loopback:
                self.bank_sequence(e, banks, releases, span[0])
        if len(latencies) == ELEMENTS:
            # Equal within half a bit time, the specification's tolerance
            self.result(max(latencies) - min(latencies) <= 0.5, "latency equal for all four elements",
                        f"latencies in bits {[round(l, 3) for l in latencies]}")
        self.clock_loss(outputs)


def summary_line(results):
    passed = sum(1 for ok, _, _ in results if ok)
    return passed, len(results) - passed


def check_main(args):
    results = []
    latency = None
    figures = {}
    try:
        vectors = Vectors(args.vectors, loopback=args.loopback)
        log = RunLog(args.log)
        if args.shift_outputs_after is not None:
            log.outputs = [(t + round(SAMPLE_PS) if t >= args.shift_outputs_after else t, w)
                           for t, w in log.outputs]
        checker = Checker(vectors, log, args.scenario, args.corrupt_expected)
        checker.run()
        results = checker.results
        latency = checker.latency_bits
        figures = checker.figures
    except (VectorError, LogError, ImportError) as error:
        results.append((False, "checker inputs", str(error)))

    for ok, name, detail in results:
        if ok and not args.verbose:
            continue
        print(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail and not ok else ""))
    passed, failed = summary_line(results)
    if any(l is not None for l in latency or []):
        text = ", ".join("-" if l is None else f"{l / 8:.3f}" for l in latency)
        print(f"latency in samples per element: {text}")
    for key, value in figures.items():
        print(f"{key}: {value}")
    print(f"checks: {passed} passed, {failed} failed")
    if args.result:
        args.result.write_text(json.dumps({"passed": passed, "failed": failed,
                                           "latency_bits": latency, "figures": figures}))
    return 0 if failed == 0 and passed > 0 else 1


def summary_main(args):
    passed = failed = 0
    latencies = []
    for path in args.results:
        if not path.is_file():
            print(f"FAIL missing result {path}")
            failed += 1
            continue
        data = json.loads(path.read_text())
        passed += data["passed"]
        failed += data["failed"]
        if data.get("latency_bits"):
            latencies.append((path.name, data["latency_bits"]))
    if args.same_latency:
        values = [v for _, l in latencies for v in l]
        ok = (len(latencies) == len(args.results) and None not in values and len(values) > 0
              and max(values) - min(values) <= 0.5)
        print(f"{'PASS' if ok else 'FAIL'} latency identical across {len(latencies)} runs: "
              + ", ".join(f"{n} {l}" for n, l in latencies))
        passed, failed = passed + ok, failed + (not ok)
    print(f"{args.name}: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a tb_top run against the bit-exact model")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("run")
    run.add_argument("--vectors", required=True, type=pathlib.Path)
    run.add_argument("--log", required=True, type=pathlib.Path)
    run.add_argument("--scenario", required=True)
    run.add_argument("--result", type=pathlib.Path)
    run.add_argument("--loopback", action="store_true")
    run.add_argument("--verbose", action="store_true")
    run.add_argument("--corrupt-expected", nargs=2, type=int, metavar=("ELEMENT", "INDEX"),
                     help="flip one expected bit, to show that the checker fails")
    run.add_argument("--shift-outputs-after", type=int, metavar="PS",
                     help="delay every DAC word from this time by one sample, to show that the checker fails")
    total = sub.add_parser("summary")
    total.add_argument("--name", required=True)
    total.add_argument("--same-latency", action="store_true")
    total.add_argument("results", nargs="+", type=pathlib.Path)
    args = parser.parse_args(argv)
    return check_main(args) if args.command == "run" else summary_main(args)


if __name__ == "__main__":
    sys.exit(main())
