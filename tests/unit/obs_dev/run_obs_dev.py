#!/usr/bin/env python3
# ============================================================================
# run_obs_dev.py   Observation unit bench against the bit-exact model
# ============================================================================

import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))

from model.dpd.observe import align, full_scale, iq_correct  # noqa: E402

WORDS = 24000
RTL = ["rtl/common/dpd_sync.v", "rtl/common/dpd_mult.v", "rtl/io/dpd_xfifo.v",
       "rtl/regs/dpd_regs_cfg.v", "rtl/obs/dpd_obs.v", "rtl/obs/dpd_obs_align.v",
       "rtl/obs/dpd_obs_release.v", "rtl/obs/dpd_obs_weights.v"]


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

def coefficient_set(rng, large):
    if large:
        m = [int(v) for v in rng.integers(-(1 << 17), 1 << 17, 4)]
    else:
        m = [16384 + int(rng.integers(-3000, 3000)), int(rng.integers(-2000, 2000)),
             int(rng.integers(-2000, 2000)), 16384 + int(rng.integers(-3000, 3000))]
    dc = [int(v) for v in rng.integers(-(1 << 15), 1 << 15, 2)] if large else \
         [int(v) for v in rng.integers(-400, 400, 2)]
    return m + dc


def codes(rng, count):
    # Mostly moderate traffic, with full-scale codes and full-range bursts
    level = rng.choice([300.0, 900.0, 2500.0], size=count, p=[0.55, 0.4, 0.05])
    oi = np.clip(np.round(rng.standard_normal(count) * level), -2048, 2047).astype(np.int64)
    oq = np.clip(np.round(rng.standard_normal(count) * level), -2048, 2047).astype(np.int64)
    edge = rng.random(count) < 0.01
    oi[edge] = rng.choice([-2048, 2047], size=int(edge.sum()))
    return oi, oq


def write_case(path, seed):
    rng = np.random.default_rng(seed)
    select = int(rng.integers(0, 4))
    phase = int(rng.integers(0, 64))
    phase_next = int(rng.integers(0, 64))
    sets = [coefficient_set(rng, large=(seed % 3 == 2 and e == select)) for e in range(4)]
    set_b = coefficient_set(rng, large=(seed % 2 == 1))
    oi, oq = codes(rng, WORDS)
    lines = [f"{WORDS} {select} {phase} {phase_next}"]
    lines += [" ".join(str(v) for v in s) for s in sets]
    lines.append(" ".join(str(v) for v in set_b))
    lines += [f"{(i & 0xFFF) << 12 | (q & 0xFFF):06x}" for i, q in zip(oi, oq)]
    path.write_text("\n".join(lines) + "\n")
    return oi, oq


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def signed16(text):
    v = int(text, 16)
    return v - 65536 if v & 0x8000 else v


def model(oi, oq, config, start):
    phase, m11, m12, m21, m22, dc_i, dc_q = config
    oi, oq = oi[start:], oq[start:]
    ci, cq = iq_correct(oi, oq, (m11, m12, m21, m22), (dc_i, dc_q))
    return align(ci, cq, full_scale(oi, oq), phase)


def compare(log_path, oi, oq):
    config, start, segments, current = None, 0, [], None
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "config":
            config = tuple(int(v) for v in fields[1:])
        elif fields[0] == "restart":
            start = int(fields[1])
        elif fields[0] == "out":
            if fields[1] == "1":
                if current is None:
                    current = {"config": config, "start": start, "words": []}
                    segments.append(current)
                current["words"].append((signed16(fields[2]), signed16(fields[3]), int(fields[4])))
            else:
                current = None
        else:
            raise ValueError(f"unparsed line: {line}")

    failures, compared = [], 0
    for number, segment in enumerate(segments):
        ai, aq, flag = model(oi, oq, segment["config"], segment["start"])
        got = segment["words"]
        first = got[0]
        offsets = [n for n in range(len(ai)) if (ai[n], aq[n], int(flag[n])) == first]
        match = None
        for offset in offsets:
            if offset + len(got) <= len(ai) and all(
                    (ai[offset + k], aq[offset + k], int(flag[offset + k])) == got[k] for k in range(len(got))):
                match = offset
                break
        if match is None:
            failures.append(f"segment {number} ({len(got)} words, start {segment['start']}): no match in the model")
        else:
            compared += len(got)
            print(f"segment {number}: {len(got)} words equal to model samples {segment['start'] + match} on, "
                  f"{sum(w[2] for w in got)} flagged, "
                  f"{sum(1 for w in got if abs(w[0]) == 32767 or w[0] == -32768)} I saturated")
    return failures, compared, len(segments)


# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run the dpd_obs bench on several seeds")
    parser.add_argument("--build", default=str(ROOT / "build" / "unit-obs-dev"))
    parser.add_argument("--rtl", default=str(ROOT), help="root of the RTL to test (a broken copy, say)")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    sources = [str(pathlib.Path(args.rtl) / f) for f in RTL]
    subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "-j", "4", "--top-module", "tb_dpd_obs", str(HERE / "tb_dpd_obs.sv"), *sources,
                    "-o", "tb_dpd_obs"], cwd=build, check=True, stdout=subprocess.DEVNULL)

    failed = 0
    for seed in args.seeds:
        case = build / f"case_{seed}.txt"
        log = build / f"run_{seed}.log"
        oi, oq = write_case(case, seed)
        phase_ps = 700 + (seed * 1931) % 7600
        run = subprocess.run([str(build / "obj_dir" / "tb_dpd_obs"), f"+case={case}", f"+log={log}",
                              f"+seed={seed}", f"+dsp_phase_ps={phase_ps}"],
                             capture_output=True, text=True, cwd=build)
        print(run.stdout.strip())
        summary = [l for l in run.stdout.splitlines() if l.startswith("tb_dpd_obs:")]
        bench_ok = run.returncode == 0 and summary and summary[-1].endswith(" 0 failed")
        failures, compared, segments = compare(log, oi, oq) if log.is_file() else (["no log"], 0, 0)
        if segments < 6:
            failures.append(f"only {segments} settled segments")
        for message in failures:
            print(f"FAIL seed {seed}: {message}")
        ok = bench_ok and not failures
        failed += not ok
        print(f"seed {seed} (dsp phase {phase_ps} ps): {compared} words compared, {'pass' if ok else 'FAIL'}")
    print(f"run_obs_dev: {len(args.seeds) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
