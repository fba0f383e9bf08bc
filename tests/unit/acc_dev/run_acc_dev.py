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
]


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

    path.with_suffix(".par").write_text(f"{length} {offset} {scale_i} {scale_q}\n")
    for suffix, (i, q, f) in ((".ref", (ref_i, ref_q, ref_flags)), (".obs", (obs_i, obs_q, obs_flags))):
        words = ebr_word(i, q, f)
        path.with_suffix(suffix).write_text("".join(f"{int(w):09x}\n" for w in words))

    reference = {"i": ref_i, "q": ref_q, "flags": ref_flags}
    observation = {"i": obs_i, "q": obs_q, "flags": obs_flags}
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
    parser.add_argument("--cases", type=int, default=len(CASES))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    failed = 0
    for number, (length, offset, seed, amplitude, flag_rate) in enumerate(CASES[:args.cases]):
        path = args.work / f"case{number}"
        expected = make_case(path, length, offset, seed, amplitude, flag_rate)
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
        rows = int(expected["rows"]) + int(expected["excluded"])
        per_row = (scalars.get("cycles", 0) / rows) if rows else 0.0
        status = "PASS" if not errors else "FAIL"
        print(f"case {number}: N {length:5d} offset {offset:3d} rows {expected['rows']:5d} "
              f"excluded {expected['excluded']:3d} cycles {scalars.get('cycles', 0):7d} "
              f"({per_row:.1f} per row)  {status}")
        for message in errors[:8]:
            print(f"    {message}")
        failed += bool(errors)

    print(f"acc_dev: {args.cases - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
