#!/usr/bin/env python3
# ============================================================================
# run_loop.py   Closed-loop runs of the bit-exact model
# ============================================================================

import argparse
import concurrent.futures
import csv
import os
import pathlib
import sys
import time

# One BLAS thread per worker, because the runs are spread over processes
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

MODEL = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL))

from dpd import loop, signal  # noqa: E402

SCENARIOS      = ("converge", "long", "ceiling", "low-traffic", "limit", "scale-offset", "noise",
                  "endurance")
# Left out of --all, because it runs for its own number of fits
SHORT_SCENARIOS = SCENARIOS[:-1]
SETTLED        = 10
NMSE_TARGET    = -40.0
ACPR_GAIN      = 15.0
POWER_STEP     = 0.05
PHASE_STEP     = 0.5
LOW_FITS       = 40
RETURN_FITS    = 20
LIMIT_LOW      = 16000
LIMIT_FULL     = 32767
OFFSET         = 1.02
OFFSET_FITS    = 240
MEASURE_EVERY  = 20
LONG_FITS      = 100
DRIFT_WINDOW   = 100
DRIFT_LIMIT    = 0.02
KNOT_BOUND     = 33423360 / (1 << 24)
BOTTOM_BOUND   = 66846720 / (1 << 24)

FIELDS = ["scenario", "module", "element", "stage", "fit", "level", "status", "nmse", "bare_nmse",
          "acpr_lower", "acpr_upper", "bare_lower", "bare_upper", "power", "phase", "gain_re",
          "gain_im", "residual", "held", "rows", "excluded", "limited", "peak", "lag", "repeats",
          "scale_re", "scale_im", "coef_max", "clamped", "held_change", "seconds"]


def spline_magnitude(element):
    return np.hypot(element.spline_re, element.spline_im) / float(1 << 24)


def step(run, element, scenario, stage, level=loop.NORMAL_DBFS, measure=True):
    start = time.time()
    record = run.fit(element, level, measure)
    record.update(scenario=scenario, module=element.module, stage=stage,
                  coef_max=float(spline_magnitude(element).max()), seconds=time.time() - start)
    if element.scale is not None:
        record["scale_re"], record["scale_im"] = element.scale
    record["spline"] = (element.spline_re + 1j * element.spline_im) / float(1 << 24)
    return record


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def single(module, length, seed, arrangement, limit):
    run = loop.Loop(modules=(module,), length=length, seed=seed, arrangement=arrangement)
    run.elements[0].limit = limit
    return run, run.elements[0]


def converge(module, fits, length, seed, arrangement, limit):
    run, element = single(module, length, seed, arrangement, limit)
    return [step(run, element, "converge", "normal") for _ in range(fits)]


def long_run(module, fits, length, seed, arrangement, limit):
    records = converge(module, LONG_FITS, length, seed, arrangement, limit)
    return [dict(record, scenario="long") for record in records]


def ceiling(module, fits, length, seed, arrangement, limit):
    records = converge(module, LONG_FITS, length, seed, arrangement, LIMIT_FULL)
    return [dict(record, scenario="ceiling") for record in records]


def low_traffic(module, fits, length, seed, arrangement, limit):
    run, element = single(module, length, seed, arrangement, limit)
    records = [step(run, element, "low-traffic", "normal") for _ in range(fits // 2)]
    records += [step(run, element, "low-traffic", "low", loop.LOW_DBFS) for _ in range(LOW_FITS)]
    records += [step(run, element, "low-traffic", "return") for _ in range(RETURN_FITS)]
    return records


def limited(module, fits, length, seed, arrangement, limit):
    run, element = single(module, length, seed, arrangement, LIMIT_LOW)
    return [step(run, element, "limit", "limited") for _ in range(fits)]


def scale_offset(module, fits, length, seed, arrangement, limit):
    run, element = single(module, length, seed, arrangement, limit)
    records = [step(run, element, "scale-offset", "normal") for _ in range(fits // 2)]

    # Observation scale off by 2 %, then low traffic
    element.scale = tuple(int(round(v * OFFSET)) for v in element.scale)
    before = element.spline_re + 1j * element.spline_im
    always_held = np.ones(before.size, dtype=bool)
    for count in range(OFFSET_FITS):
        measure = count % MEASURE_EVERY == 0 or count == OFFSET_FITS - 1
        record = step(run, element, "scale-offset", "low", loop.LOW_DBFS, measure)
        always_held &= record.get("held_mask", np.zeros(before.size, dtype=bool))
        now = element.spline_re + 1j * element.spline_im
        change = np.abs(now - before)[always_held]
        record["held_change"] = float(change.max()) / (1 << 24) if change.size else float("inf")
        record["held_count"] = int(always_held.sum())
        records.append(record)
    records += [step(run, element, "scale-offset", "return") for _ in range(RETURN_FITS // 2)]
    return records


def noise(module, fits, length, seed, arrangement, limit):
    run = loop.Loop(modules=(0, 1, 2, 3), length=length, seed=seed, arrangement=arrangement)
    for element in run.elements:
        element.limit = limit
    records = []
    for stage, rounds in (("normal", fits // 2), ("noise", 4), ("return", fits // 2)):
        for _ in range(rounds):
            run.elements[1].noise_only = stage == "noise"
            for element in run.elements:
                records.append(step(run, element, "noise", stage))
    return records


def endurance(module, fits, length, seed, arrangement, limit):
    records = converge(module, fits, length, seed, arrangement, limit)
    return [dict(record, scenario="endurance") for record in records]


RUNNERS = {"endurance": endurance, "converge": converge, "long": long_run, "ceiling": ceiling, "low-traffic": low_traffic,
           "limit": limited, "scale-offset": scale_offset, "noise": noise}


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

def settled(records, stage):
    rows = [r for r in records if r["stage"] == stage and r["status"] != "skipped" and "nmse" in r]
    return rows[SETTLED:]


def largest_step(rows, key):
    values = [r[key] for r in rows]
    return max((abs(b - a) for a, b in zip(values, values[1:])), default=float("inf"))


def check_settled(rows, label):
    checks = []
    if len(rows) < 2:
        return [(f"{label} settled fits", len(rows), 2, False)]
    worst = max(r["nmse"] for r in rows)
    improvement = min(min(r["acpr_lower"] - r["bare_lower"], r["acpr_upper"] - r["bare_upper"]) for r in rows)
    checks.append((f"{label} worst NMSE dB", worst, NMSE_TARGET, worst <= NMSE_TARGET))
    checks.append((f"{label} least ACPR gain dB", improvement, ACPR_GAIN, improvement >= ACPR_GAIN))
    power = largest_step(rows, "power")
    phase = largest_step(rows, "phase")
    checks.append((f"{label} power step dB", power, POWER_STEP, power <= POWER_STEP))
    checks.append((f"{label} phase step deg", phase, PHASE_STEP, phase <= PHASE_STEP))
    return checks


def check_drift(records, label):
    """Mean of every B-spline coefficient over the last window of fits against
    its mean over fits 100 to 199, so that fit-to-fit noise averages out."""
    if len(records) < 3 * DRIFT_WINDOW:
        return [(f"{label} fits for the drift check", len(records), 3 * DRIFT_WINDOW, False)]
    splines = np.array([r["spline"] for r in records])
    early = splines[DRIFT_WINDOW:2 * DRIFT_WINDOW].mean(axis=0)
    late = splines[-DRIFT_WINDOW:].mean(axis=0)
    drift = np.abs(late - early)
    worst = int(np.argmax(drift))

    # A coefficient held at its bound shows no drift, so reaching it fails too
    bound = np.where(np.arange(splines.shape[1]) % 16 == 0, BOTTOM_BOUND, KNOT_BOUND)
    margin = (bound - np.abs(splines)).min(axis=0)
    closest = int(np.argmin(margin))
    return [(f"{label} drift of coefficient {worst % 16} of tap {worst // 16}", float(drift[worst]),
             DRIFT_LIMIT, drift[worst] <= DRIFT_LIMIT),
            (f"{label} margin of coefficient {closest % 16} of tap {closest // 16} to its bound",
             float(margin[closest]), 0.001, margin[closest] >= 0.001)]


def write_splines(path, records):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["module", "fit"] + [f"{part}{u}" for u in range(64) for part in ("re", "im")])
        for record in records:
            values = [f"{v:.6f}" for c in record["spline"] for v in (c.real, c.imag)]
            writer.writerow([record["module"], record["fit"]] + values)


def evaluate(scenario, module, records):
    label = f"{scenario} module {module}"
    if scenario == "converge":
        return check_settled(settled(records, "normal"), label)

    if scenario == "endurance":
        clamped = sum(r.get("clamped", 0) for r in records)
        refused = sum(r["status"] != "swapped" for r in records)
        checks = check_settled(settled(records, "normal"), label) + [
            (f"{label} clamped table coefficients", clamped, 0, clamped == 0),
            (f"{label} fits not swapped", refused, 0, refused == 0)]
        return checks + check_drift(records, label)

    if scenario in ("long", "ceiling"):
        clamped = sum(r.get("clamped", 0) for r in records)
        checks = check_settled(settled(records, "normal"), label) + [
            (f"{label} clamped table coefficients", clamped, 0, clamped == 0)]
        if scenario == "ceiling":
            drive = max((r["drive"] for r in records if "drive" in r), default=float("inf"))
            checks.append((f"{label} largest DAC magnitude", drive, loop.DRIVE_MAX,
                           drive <= loop.DRIVE_MAX))
        return checks

    if scenario == "low-traffic":
        back = [r for r in records if r["stage"] == "return" and "nmse" in r]
        reached = next((k for k, r in enumerate(back) if r["nmse"] <= NMSE_TARGET), None)
        tail = max((r["nmse"] for r in back[-5:]), default=float("inf"))
        return [(f"{label} fits to -40 dB after low traffic", reached if reached is not None else -1,
                 RETURN_FITS, reached is not None),
                (f"{label} worst NMSE of last 5 dB", tail, NMSE_TARGET, tail <= NMSE_TARGET)]

    if scenario == "limit":
        rows = [r for r in records if "nmse" in r][SETTLED:]
        if not rows:
            return [(f"{label} settled fits", 0, 1, False)]
        growth = max(r["coef_max"] for r in rows) / rows[0]["coef_max"]
        spread = max(r["power"] for r in rows) - min(r["power"] for r in rows)
        clamped = sum(r.get("clamped", 0) for r in records)
        return [(f"{label} coefficient growth ratio", growth, 1.02, growth <= 1.02),
                (f"{label} power spread dB", spread, 0.1, spread <= 0.1),
                (f"{label} clamped table coefficients", clamped, 0, clamped == 0)]

    if scenario == "scale-offset":
        low = [r for r in records if r["stage"] == "low"]
        change = max((r.get("held_change", float("inf")) for r in low), default=float("inf"))
        held = low[-1].get("held_count", 0) if low else 0
        back = [r for r in records if r["stage"] == "return" and "nmse" in r]
        tail = max((r["nmse"] for r in back[-3:]), default=float("inf"))
        return [(f"{label} change of always-held coefficients", change, 0.0, change == 0.0),
                (f"{label} coefficients held in every low fit", held, 32, held >= 32),
                (f"{label} worst NMSE of last 3 on return dB", tail, NMSE_TARGET, tail <= NMSE_TARGET)]

    if scenario == "noise":
        noisy = [r for r in records if r["stage"] == "noise"]
        victim = [r for r in noisy if r["element"] == 1]
        others = [r for r in noisy if r["element"] != 1]
        kept = all(r["status"] != "swapped" for r in victim)
        refitted = all(r["status"] == "swapped" for r in others)
        checks = [("noise element 1 never swapped", int(kept), 1, kept),
                  ("noise other elements swapped every round", int(refitted), 1, refitted)]
        for element in range(4):
            rows = [r for r in records if r["element"] == element and r["stage"] == "return" and "nmse" in r]
            worst = max((r["nmse"] for r in rows[-3:]), default=float("inf"))
            checks.append((f"noise element {element} worst NMSE of last 3 dB", worst, NMSE_TARGET,
                           worst <= NMSE_TARGET))
        return checks
    raise ValueError(scenario)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def task(arguments):
    scenario, module = arguments[:2]
    start = time.time()
    records = RUNNERS[scenario](*arguments[1:])
    return scenario, module, records, time.time() - start


def write_csv(path, records):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, extrasaction="ignore")
        writer.writeheader()
        for record in records:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value)
                             for key, value in record.items()})


def main():
    parser = argparse.ArgumentParser(description="Closed-loop runs of the bit-exact model")
    parser.add_argument("--scenario", choices=SCENARIOS, action="append")
    parser.add_argument("--all", action="store_true", help="every scenario on every module")
    parser.add_argument("--modules", type=int, nargs="+", default=[0, 1, 2, 3])
    parser.add_argument("--fits", type=int, default=24)
    parser.add_argument("--endurance-fits", type=int, default=1000)
    parser.add_argument("--length", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1, help="traffic and receiver noise seed")
    parser.add_argument("--arrangement", choices=sorted(signal.ARRANGEMENTS), default="equal",
                        help="carrier powers of the test signal")
    parser.add_argument("--limit", type=int, default=loop.OPERATING_LIMIT,
                        help="LIMIT of every run but limit and ceiling")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default=str(MODEL.parent / "runs" / "model-loop"))
    options = parser.parse_args()

    scenarios = SHORT_SCENARIOS if options.all else (options.scenario or [])
    if not scenarios:
        parser.error("name a --scenario or give --all")
    tasks = []
    for scenario in scenarios:
        modules = [0] if scenario == "noise" else options.modules
        fits = options.endurance_fits if scenario == "endurance" else options.fits
        tasks += [(scenario, module, fits, options.length, options.seed, options.arrangement,
                   options.limit) for module in modules]

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    # A worker that dies raises BrokenProcessPool here instead of hanging the run
    with concurrent.futures.ProcessPoolExecutor(min(options.jobs, len(tasks))) as pool:
        results = list(pool.map(task, tasks))

    failed = 0
    by_scenario = {}
    for scenario, module, records, seconds in results:
        by_scenario.setdefault(scenario, []).extend(records)
        print(f"{scenario:13s} module {module}: {len(records)} fits in {seconds:.0f} s")
        for name, value, limit, passed in evaluate(scenario, module, records):
            failed += not passed
            print(f"  {'PASS' if passed else 'FAIL'}  {name:48s} {value:9.3f}  limit {limit}")
    for scenario, records in by_scenario.items():
        write_csv(out / f"{scenario}.csv", records)
        write_splines(out / f"{scenario}-splines.csv", records)
    print(f"{'FAILED' if failed else 'PASSED'}: {failed} target checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
