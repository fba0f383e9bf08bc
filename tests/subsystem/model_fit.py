#!/usr/bin/env python3
# ============================================================================
# model_fit.py   Model fits compared with the host firmware build
# ============================================================================

import argparse
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from dpd import accumulate, framer, loop, solver  # noqa: E402

FILLED = solver.FILLED


def interleave(re, im):
    out = np.empty(2 * len(re), dtype=np.int64)
    out[0::2], out[1::2] = re, im
    return out


def write_sums(path, sums, drive_limit, scale, gain_prev, spline_re, spline_im):
    lines = [f"energy {int(sums['ref_energy'])}",
             f"drive_limit {int(drive_limit)}",
             f"scale {int(scale[0])} {int(scale[1])}",
             f"gain_prev {int(gain_prev[0])} {int(gain_prev[1])}",
             "coef " + " ".join(str(int(v)) for v in interleave(spline_re, spline_im)),
             "cross " + " ".join(str(int(v)) for v in interleave(sums["cross_re"], sums["cross_im"])),
             "gram " + " ".join(str(int(v)) for v in interleave(sums["gram_re"], sums["gram_im"]))]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_result(text):
    result = {}
    for line in text.splitlines():
        key, *values = line.split()
        result[key] = [int(v) for v in values]
    return result


# ----------------------------------------------------------------------------
# Model fits with their sums
# ----------------------------------------------------------------------------

class Recorder:
    """Keeps the arguments and result of every accumulate call of the loop."""

    def __init__(self):
        self.calls = []
        self.original = accumulate.accumulate

    def __call__(self, reference, observation, offset, scale_re, scale_im):
        sums = self.original(reference, observation, offset, scale_re, scale_im)
        self.calls.append({"reference": reference, "observation": observation, "offset": offset,
                           "scale": (scale_re, scale_im), "sums": sums})
        return sums


# A previous gain moved by more than GAIN_RANGE before fit `refuse` makes the
# model refuse that fit, so the refusal path is compared too
def model_fits(module, length, seed, fits, refuse=None):
    run = loop.Loop(modules=(module,), length=length, seed=seed)
    element = run.elements[0]
    recorder = Recorder()
    loop.accumulate.accumulate = recorder
    cases = []
    try:
        for index in range(fits):
            if index == refuse:
                element.gain_prev = (element.gain_prev[0] - 2 * loop.GAIN_RANGE, element.gain_prev[1])
            before = {"spline_re": element.spline_re.copy(), "spline_im": element.spline_im.copy(),
                      "gain_prev": tuple(element.gain_prev), "bank": element.bank}
            count = len(recorder.calls)
            record = run.fit(element, measure=False)
            if len(recorder.calls) == count:
                cases.append({"record": record, "sums": None})
                continue
            call = recorder.calls[-1]
            bank = element.bank
            drive_limit = min(element.limit, framer.LIMIT_CEILING, loop.DRIVE_MAX)
            cases.append({"record": record, "before": before, "limit": drive_limit, **call,
                          "after": {"spline_re": element.spline_re.copy(),
                                    "spline_im": element.spline_im.copy(),
                                    "scale": tuple(element.scale), "gain_prev": tuple(element.gain_prev),
                                    "seg_i": element.coef_i[bank, :, :FILLED, :].copy(),
                                    "seg_q": element.coef_q[bank, :, :FILLED, :].copy()}})
    finally:
        loop.accumulate.accumulate = recorder.original
    return cases


# ----------------------------------------------------------------------------
# Host build against the model
# ----------------------------------------------------------------------------

def compare(case, result):
    errors = []
    record, after, before = case["record"], case["after"], case["before"]
    swapped = record["status"] == "swapped"
    if result["accepted"] != [int(swapped)]:
        errors.append(f"accepted {result['accepted']} but the model {record['status']}")
    if result["gain"] != [record["gain_re"], record["gain_im"]]:
        errors.append(f"gain {result['gain']} != model {[record['gain_re'], record['gain_im']]}")
    if result["residual"] != [record["residual"]]:
        errors.append(f"residual {result['residual']} != model {record['residual']}")
    if result["status"] != [record["solve_status"]]:
        errors.append(f"solve status {result['status']} != model {record['solve_status']}")
    source = after if swapped else before
    expected = interleave(source["spline_re"], source["spline_im"])
    if list(expected) != result["coef"]:
        errors.append(f"{sum(a != b for a, b in zip(expected, result['coef']))} coefficients differ")
    scale = after["scale"] if swapped else case["scale"]
    if result["scale"] != [int(scale[0]), int(scale[1])]:
        errors.append(f"scale {result['scale']} != model {scale}")
    if swapped:
        for tap in range(4):
            segments = np.stack([after["seg_i"][tap], after["seg_q"][tap]], axis=-1).reshape(-1)
            if list(segments) != result[f"segments{tap}"]:
                errors.append(f"tap {tap} segments differ")
    return errors


def check_host(args):
    folder = pathlib.Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    failures = compared = 0
    for module in args.modules:
        cases = model_fits(module, args.length, args.seed, args.fits, args.refuse)
        for index, case in enumerate(cases):
            if case["sums"] is None:
                print(f"module {module} fit {index}: {case['record']['status']} before accumulation")
                continue
            path = folder / f"sums_m{module}_f{index}.txt"
            write_sums(path, case["sums"], case["limit"], case["scale"], case["before"]["gain_prev"],
                       case["before"]["spline_re"], case["before"]["spline_im"])
            if args.corrupt and index == 0:
                text = path.read_text().split("\n")
                gram = text[6].split()
                gram[1] = str(int(gram[1]) + 4096)
                text[6] = " ".join(gram)
                path.write_text("\n".join(text))
            output = subprocess.run([args.host, str(path)], capture_output=True, text=True)
            if output.returncode != 0:
                print(f"module {module} fit {index}: host build failed: {output.stderr.strip()}")
                failures += 1
                continue
            errors = compare(case, read_result(output.stdout))
            compared += 1
            status = case["record"]["status"]
            print(f"module {module} fit {index}: {status}, rows {case['sums']['rows']}, "
                  f"gain ({case['record']['gain_re']}, {case['record']['gain_im']}), residual "
                  f"{case['record']['residual']}: " + ("match" if not errors else "; ".join(errors)))
            failures += bool(errors)
    print(f"model_fit: {compared} fits compared, {failures} failed")
    if failures or compared == 0:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--host", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--modules", type=int, nargs="+", default=[0, 2])
    parser.add_argument("--length", type=int, default=512)
    parser.add_argument("--fits", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--refuse", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    check_host(parser.parse_args())


if __name__ == "__main__":
    main()
