#!/usr/bin/env python3
# ============================================================================
# run_acc_dev.py   Random captures through the accumulator against the model
# ============================================================================

import argparse
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from dpd import accumulate  # noqa: E402
from dpd.capture import ebr_word  # noqa: E402

# Length, offset, seed, amplitude, flag probability
CASES = [
    (64, 0, 1, 8000, 0.00),
    (64, -8, 2, 20000, 0.02),
    (64, 8, 3, 32767, 0.02),
    (512, 0, 4, 12000, 0.01),
    (512, 3, 5, 32767, 0.00),
    (512, -5, 6, 6000, 0.03),
    (512, -8, 7, 32767, 0.01),
    (512, 8, 8, 16000, 0.01),
    (200, 1, 9, 300, 0.00),
    (8, 8, 10, 1000, 0.00),
    (16384, -3, 11, 32767, 0.001),
    (16384, 0, 12, 20000, 0.00),
]


# One observation word per segment 0 to 11, the largest that a saturated
# 16-bit pair can reach
SEGMENT_WORDS = [(4096 * s + 2048, 0) for s in range(8)] + \
                [(int((4096 * s + 2048) / np.sqrt(2)), int((4096 * s + 2048) / np.sqrt(2))) for s in range(8, 11)] + \
                [(32173, 32173)]


def de_bruijn(symbols, order):
    sequence, word = [], [0] * (order + 1)

    def extend(t, p):
        if t > order:
            if order % p == 0:
                sequence.extend(word[1:p + 1])
            return
        word[t] = word[t - p]
        extend(t + 1, p)
        for symbol in range(word[t - p] + 1, symbols):
            word[t] = symbol
            extend(t + 1, t)

    extend(1, 1)
    return sequence


def segment_words(part):
    # Every sequence of four segments appears as the taps of one row in one
    # of the two parts
    cycle = de_bruijn(len(SEGMENT_WORDS), 4)
    line = cycle + cycle[:3]
    half = len(cycle) // 2
    chosen = line[:half + 3] if part == 0 else line[half:]
    return np.array([SEGMENT_WORDS[s] for s in chosen], dtype=np.int64)


def write_case(path, length, offset, scale_i, scale_q, reference, observation):
    path.with_suffix(".par").write_text(f"{length} {offset} {scale_i} {scale_q}\n")
    for suffix, words in ((".ref", reference), (".obs", observation)):
        words = ebr_word(words["i"], words["q"], words["flags"])
        path.with_suffix(suffix).write_text("".join(f"{int(w):09x}\n" for w in words))


def make_segment_case(path, part):
    words = segment_words(part)
    length = len(words)
    rng = np.random.default_rng(100 + part)
    reference = {"i": rng.integers(-32768, 32768, length), "q": rng.integers(-32768, 32768, length),
                 "flags": np.zeros(length, dtype=np.int64)}
    observation = {"i": words[:, 0], "q": words[:, 1], "flags": np.zeros(length, dtype=np.int64)}
    write_case(path, length, 0, 16384, 0, reference, observation)
    return accumulate.accumulate(reference, observation, 0, 16384, 0)


def make_case(path, length, offset, seed, amplitude, flag_rate):
    rng = np.random.default_rng(seed)

    # Runs of equal samples give back-to-back updates of one entry
    ref_i = rng.integers(-amplitude, amplitude + 1, length)
    ref_q = rng.integers(-amplitude, amplitude + 1, length)
    obs_i = rng.integers(-amplitude, amplitude + 1, length)
    obs_q = rng.integers(-amplitude, amplitude + 1, length)
    obs_i[10:20] = obs_i[min(10, length - 1)]
    obs_q[10:20] = obs_q[min(10, length - 1)]
    if amplitude == 32767:
        obs_i[30:40] = -32768
        obs_q[30:40] = -32768

    ref_flags = (rng.random(length) < flag_rate) * rng.integers(1, 4, length)
    obs_flags = (rng.random(length) < flag_rate) * 4
    scale_i = int(rng.integers(-131072, 131072)) if seed % 3 == 0 else int(rng.integers(12000, 24000))
    scale_q = int(rng.integers(-131072, 131072)) if seed % 3 == 0 else int(rng.integers(-6000, 6000))

    reference = {"i": ref_i, "q": ref_q, "flags": ref_flags}
    observation = {"i": obs_i, "q": obs_q, "flags": obs_flags}
    write_case(path, length, offset, scale_i, scale_q, reference, observation)
    try:
        return accumulate.accumulate(reference, observation, offset, scale_i, scale_q)
    except ValueError as error:
        if "no rows" not in str(error):
            raise
        zeros = np.zeros(accumulate.PACKED, dtype=np.int64)
        cross = np.zeros(accumulate.UNKNOWNS, dtype=np.int64)
        return {"gram_re": zeros, "gram_im": zeros, "cross_re": cross, "cross_im": cross,
                "ref_energy": 0, "rows": 0, "excluded": 0}


def compare(expected, out_path):
    found = {"gram_re": {}, "gram_im": {}, "cross_re": {}, "cross_im": {}}
    scalars = {}
    for line in out_path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] in found:
            found[fields[0]][int(fields[1])] = int(fields[2])
        elif len(fields) == 2:
            scalars[fields[0]] = int(fields[1])
        else:
            return [f"unparsed line: {line}"], scalars

    errors = []
    for name, size in (("gram_re", 2080), ("gram_im", 2080), ("cross_re", 64), ("cross_im", 64)):
        if len(found[name]) != size:
            errors.append(f"{name}: {len(found[name])} values, {size} expected")
            continue
        for index in range(size):
            if found[name][index] != int(expected[name][index]):
                errors.append(f"{name}[{index}] = {found[name][index]}, model {int(expected[name][index])}")
    for name, key in (("energy", "ref_energy"), ("rows", "rows"), ("excluded", "excluded")):
        if name not in scalars:
            errors.append(f"{name} missing")
        elif scalars[name] != int(expected[key]):
            errors.append(f"{name} = {scalars[name]}, model {int(expected[key])}")
    return errors, scalars


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--cases", type=int, default=len(CASES) + 2)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # The random cases, then the two parts of the segment sequence
    failed = 0
    for number in range(args.cases):
        path = args.work / f"case{number}"
        if number < len(CASES):
            length, offset, seed, amplitude, flag_rate = CASES[number]
            expected = make_case(path, length, offset, seed, amplitude, flag_rate)
        else:
            seed, offset = number, 0
            expected = make_segment_case(path, number - len(CASES))
            length = int(expected["rows"]) + 3
        out_path = path.with_suffix(".out")
        out_path.unlink(missing_ok=True)
        run = subprocess.run([str(args.sim), f"+case={path}", f"+out={out_path}", f"+seed={seed}"],
                             capture_output=True, text=True, timeout=1200)
        log = run.stdout + run.stderr
        path.with_suffix(".log").write_text(log)
        errors = []
        if run.returncode != 0 or "RESULT: PASS" not in log:
            errors.append("bench did not pass: " + " | ".join(
                line for line in log.splitlines() if line.startswith(("FAIL", "RESULT"))))
        if out_path.is_file():
            more, scalars = compare(expected, out_path)
            errors += more
        else:
            errors.append("no output file")
            scalars = {}
        # Clearing, one frame of 33 cycles per word pair and eight more, drain
        samples = length - abs(offset)
        run_cycles = 512 + (33 * (samples + 8) + 8 if samples > 3 else 0)
        if scalars.get("cycles") != run_cycles:
            errors.append(f"run of {scalars.get('cycles')} acc_clk cycles, {run_cycles} expected")
        rows = int(expected["rows"]) + int(expected["excluded"])
        per_row = (scalars.get("cycles", 0) / rows) if rows else 0.0
        status = "PASS" if not errors else "FAIL"
        print(f"case {number}: N {length:5d} offset {offset:3d} rows {expected['rows']:5d} "
              f"excluded {expected['excluded']:3d} cycles {scalars.get('cycles', 0):7d} "
              f"({per_row:.1f} per row, {scalars.get('cycles', 0) / 80e3:.3f} ms)  {status}")
        for message in errors[:8]:
            print(f"    {message}")
        failed += bool(errors)

    print(f"acc_dev: {args.cases - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
