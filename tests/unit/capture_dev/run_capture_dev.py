#!/usr/bin/env python3
# ============================================================================
# run_capture_dev.py   Capture and correlator bench against the model
# ============================================================================

import argparse
import pathlib
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from dpd import capture, correlate  # noqa: E402

STREAM      = 65536
OBS_LAG     = 45
CYCLE_BOUND = (12, 100)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
# Every element carries low-pass noise. The observation is element 1 delayed
# by about 45.4 samples and scaled to the receiver's level, so captures of
# element 1 correlate and the others do not.

def lowpass_noise(rng, rms):
    raw = rng.normal(size=STREAM + 64) + 1j * rng.normal(size=STREAM + 64)
    taps = np.hanning(17)
    shaped = np.convolve(raw, taps / np.sqrt(np.sum(taps ** 2)), mode="same")[32:32 + STREAM]
    return shaped * rms / np.sqrt(2)


def to16(values):
    return np.clip(np.round(values), -32768, 32767).astype(np.int64)


def make_streams(rng):
    ref_i, ref_q, lim, sat = [], [], [], []
    for element in range(4):
        signal = lowpass_noise(rng, 6000.0 + 1000.0 * element)
        ref_i.append(to16(signal.real))
        ref_q.append(to16(signal.imag))
        lim.append(rng.random(STREAM) < 0.03)
        sat.append(rng.random(STREAM) < 0.02)

    source = ref_i[1] + 1j * ref_q[1]
    delayed = 0.6 * np.roll(source, OBS_LAG) + 0.35 * np.roll(source, OBS_LAG + 1)
    observed = delayed * 0.8 * np.exp(1j * 0.7) + rng.normal(scale=30.0, size=STREAM)
    obs_i, obs_q = to16(observed.real), to16(observed.imag)
    full_scale = rng.random(STREAM) < 0.02
    return ref_i, ref_q, lim, sat, obs_i, obs_q, full_scale


def write_streams(case, streams):
    ref_i, ref_q, lim, sat, obs_i, obs_q, full_scale = streams
    with open(case / "ref_stream.hex", "w") as out:
        for element in range(4):
            for g in range(STREAM):
                word = (int(sat[element][g]) << 33) | (int(lim[element][g]) << 32) | \
                       ((int(ref_i[element][g]) & 0xFFFF) << 16) | (int(ref_q[element][g]) & 0xFFFF)
                out.write(f"{word:09x}\n")
    with open(case / "obs_stream.hex", "w") as out:
        for g in range(STREAM):
            word = (int(full_scale[g]) << 32) | ((int(obs_i[g]) & 0xFFFF) << 16) | \
                   (int(obs_q[g]) & 0xFFFF)
            out.write(f"{word:09x}\n")


# ----------------------------------------------------------------------------
# Expected buffers and correlation
# ----------------------------------------------------------------------------

def expected_capture(streams, element, delay, length, period, first_obs):
    ref_i, ref_q, lim, sat, obs_i, obs_q, full_scale = streams
    ref_index = (period + np.arange(length)) % STREAM
    obs_index = (first_obs + delay + np.arange(length)) % STREAM
    flags = capture.reference_flags(lim[element][ref_index], sat[element][ref_index])
    reference, observation = capture.capture(
        ref_i[element][ref_index], ref_q[element][ref_index], flags,
        obs_i[obs_index], obs_q[obs_index], full_scale[obs_index], 0, 0, length)
    ref_words = capture.ebr_word(reference["i"], reference["q"], reference["flags"])
    obs_words = capture.ebr_word(observation["i"], observation["q"], observation["flags"])
    return reference, observation, [int(w) for w in ref_words], [int(w) for w in obs_words]


def short_correlation(reference, observation):
    # The model refuses N <= 18. The same sums over rows 8 to N-9, which are
    # empty below 17, are formed here so that the RTL's rule can be checked.
    window = correlate.WINDOW
    zi, zq = np.asarray(reference["i"]) >> 4, np.asarray(reference["q"]) >> 4
    ai, aq = np.asarray(observation["i"]) >> 4, np.asarray(observation["q"]) >> 4
    n = len(zi)
    rows = range(window, n - window)
    lags = np.arange(-window, window + 1)
    re = [sum(int(zi[k + l] * ai[k] + zq[k + l] * aq[k]) for k in rows) >> 12 for l in lags]
    im = [sum(int(zq[k + l] * ai[k] - zi[k + l] * aq[k]) for k in rows) >> 12 for l in lags]
    power = [r * r + i * i for r, i in zip(re, im)]
    ez = sum(int(zi[k] ** 2 + zq[k] ** 2) for k in rows) >> 12
    ea = sum(int(ai[k] ** 2 + aq[k] ** 2) for k in rows) >> 12
    peak = int(np.argmax(power))
    interior = 0 < peak < len(lags) - 1
    fraction = 0
    if interior:
        below, centre, above = power[peak - 1:peak + 2]
        curvature = 2 * centre - below - above
        if curvature > 0:
            fraction = (64 * (above - below) + curvature) // (2 * curvature)
    return {"re": re, "im": im, "power": power, "lag": int(lags[peak]), "fraction": fraction,
            "interior": interior, "ref_energy": ez, "obs_energy": ea,
            "correlated": power[peak] * 256 >= correlate.CORR_MIN * ez * ea,
            "powered": ea << 12 >= correlate.POWER_MIN * (n - 16)}


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(rtl, build_dir):
    sources = [ROOT / "rtl/common/dpd_sync.v", ROOT / "rtl/common/dpd_mult.v"]
    sources += sorted(pathlib.Path(rtl).glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-O2", f"-I{HERE}", "--top-module", "tb_capture_dev", "-o", "tb_capture_dev",
               "--Mdir", str(build_dir / "obj_dir"), str(HERE / "tb_capture_dev.sv")]
    command += [str(s) for s in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return build_dir / "obj_dir" / "tb_capture_dev"


def check(log_path, streams):
    failures = []
    captures = {}
    memory = {"ref": {}, "obs": {}}
    results = {}
    counts = {"words": 0, "bus": 0, "flags": 0, "load": 0, "cor": 0}
    ended = None

    def expect(condition, message):
        if not condition:
            failures.append(message)

    for line in log_path.read_text().splitlines():
        field = line.split()
        kind = field[0]
        if kind == "FAIL":
            failures.append("bench: " + line[5:])
        elif kind == "CAP":
            ident, element, delay, length, period, first_obs, status = map(int, field[1:8])
            expect(first_obs >= 0, f"capture {ident}: no observation sample after the start")
            reference, observation, ref_words, obs_words = expected_capture(
                streams, element, delay, length, period, first_obs)
            captures[ident] = (length, reference, observation, ref_words, obs_words)
            for k in range(length):
                memory["ref"][k] = ref_words[k]
                memory["obs"][k] = obs_words[k]
        elif kind == "WORD":
            ident, k = int(field[1]), int(field[2])
            ref_word, obs_word = int(field[3], 16), int(field[4], 16)
            _, _, _, ref_words, obs_words = captures[ident]
            expect(ref_word == ref_words[k], f"capture {ident} reference word {k}: "
                   f"{ref_word:09x}, model {ref_words[k]:09x}")
            expect(obs_word == obs_words[k], f"capture {ident} observation word {k}: "
                   f"{obs_word:09x}, model {obs_words[k]:09x}")
            counts["words"] += 1
        elif kind in ("BUSREF", "BUSOBS"):
            side = "ref" if kind == "BUSREF" else "obs"
            k, value = int(field[2]), int(field[3], 16)
            if k in memory[side]:
                expect(value == memory[side][k] & 0xFFFFFFFF,
                       f"{kind} word {k}: {value:08x}, model {memory[side][k] & 0xFFFFFFFF:08x}")
                counts["bus"] += 1
        elif kind in ("BUSREFFLAG", "BUSOBSFLAG"):
            side = "ref" if kind == "BUSREFFLAG" else "obs"
            j, value = int(field[2]), int(field[3], 16)
            for m in range(8):
                k = 8 * j + m
                if k in memory[side]:
                    expect((value >> (4 * m)) & 0xF == memory[side][k] >> 32,
                           f"{kind} {j} word {k}: flags {(value >> (4 * m)) & 0xF}, "
                           f"model {memory[side][k] >> 32}")
                    counts["flags"] += 1
        elif kind == "LOAD":
            k, ref_word, obs_word = int(field[1]), int(field[2], 16), int(field[3], 16)
            if k in memory["ref"]:
                expect(ref_word == memory["ref"][k], f"loaded reference word {k}")
                expect(obs_word == memory["obs"][k], f"loaded observation word {k}")
                counts["load"] += 1
        elif kind == "CORCYCLES":
            ident, cycles = int(field[1]), int(field[2])
            length = captures[ident][0]
            bound = CYCLE_BOUND[0] * length + CYCLE_BOUND[1]
            expect(cycles <= bound, f"correlation {ident}: {cycles} cycles above {bound}")
            print(f"correlation {ident}: N = {length}, {cycles} acc_clk cycles (bound {bound})")
        elif kind == "COR":
            results.setdefault(int(field[1]), {})[field[2]] = int(field[3])
        elif kind == "LATENCY":
            print(f"worst bus acknowledge: {field[1]} cpu_clk cycles")
        elif kind == "END":
            ended = int(field[1])

    for ident, got in results.items():
        length, reference, observation, _, _ = captures[ident]
        model = (correlate.correlate(reference, observation) if length > 2 * correlate.WINDOW + 2
                 else short_correlation(reference, observation))
        status = got["status"]
        flags = {"interior": 4, "correlated": 8, "powered": 16}
        expect(status & 3 == 2, f"correlation {ident}: status {status}")
        for name, bit in flags.items():
            expect(bool(status & bit) == bool(model[name]),
                   f"correlation {ident}: {name} {bool(status & bit)}, model {bool(model[name])}")
        for name, key in (("lag", "lag"), ("fraction", "fraction"), ("ez", "ref_energy"),
                          ("ea", "obs_energy")):
            expect(got[name] == int(model[key]),
                   f"correlation {ident}: {name} {got[name]}, model {int(model[key])}")
        for index in range(17):
            for name, key in ((f"re{index}", "re"), (f"im{index}", "im"), (f"p{index}", "power")):
                expect(got[name] == int(model[key][index]),
                       f"correlation {ident}: {name} {got[name]}, model {int(model[key][index])}")
        counts["cor"] += 1
        print(f"correlation {ident}: lag {got['lag']}, fraction {got['fraction']}, "
              f"status {status:#x}")

    expect(ended is not None, "bench did not finish")
    expect(ended == 0, f"bench reported {ended} failures")
    expect(counts["cor"] >= 3, "fewer than three correlations checked")
    expect(counts["load"] > 100, "too few loaded reads checked")
    print(f"checked: {counts['words']} port word pairs, {counts['bus']} bus words, "
          f"{counts['flags']} flag nibbles, {counts['load']} loaded reads, "
          f"{counts['cor']} correlations")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl/capture"))
    parser.add_argument("--build", default=str(ROOT / "build/unit-capture-dev"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--short", action="store_true", help="leave out the 16,384-sample case")
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build)
    case = build_dir / f"case-{args.seed}"
    shutil.rmtree(case, ignore_errors=True)
    case.mkdir(parents=True)

    streams = make_streams(np.random.default_rng(args.seed))
    write_streams(case, streams)
    binary = build(args.rtl, build_dir)
    run = subprocess.run([str(binary), f"+case={case}", f"+seed={args.seed}",
                          f"+full={0 if args.short else 1}"], capture_output=True, text=True,
                         timeout=3000)
    print(run.stdout.strip().splitlines()[-1] if run.stdout.strip() else "no bench output")
    if run.returncode != 0:
        print(run.stderr[-2000:])
        print("FAIL: bench exited with", run.returncode)
        return 1

    failures = check(case / "bench.log", streams)
    for message in failures[:40]:
        print("FAIL:", message)
    if len(failures) > 40:
        print(f"FAIL: {len(failures) - 40} more")
    print("capture_dev:", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
