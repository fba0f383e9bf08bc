#!/bin/sh
# ============================================================================
# ooc_obs.sh   Out-of-context synthesis and timing of dpd_obs
# ============================================================================
# Usage: flow/ooc_obs.sh [seed ...]   (seeds 1 and 2 by default, run in parallel)

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OBS_OOC_OUT:-$root/build/obs/ooc}
seeds=${*:-1 2}
mkdir -p "$out"
rm -f "$out"/report_*.json "$out"/nextpnr_*.log
export TMPDIR=${TMPDIR:-/tmp}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

python3 "$root/rtl/obs/gen_weights.py" --check

yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/common/dpd_sync.v $root/rtl/common/dpd_mult.v
    read_verilog $root/rtl/io/dpd_xfifo.v $root/rtl/regs/dpd_regs_cfg.v
    read_verilog $root/rtl/obs/dpd_obs.v $root/rtl/obs/dpd_obs_align.v
    read_verilog $root/rtl/obs/dpd_obs_release.v $root/rtl/obs/dpd_obs_weights.v
    synth_ecp5 -nowidelut -top dpd_obs -json $out/dpd_obs.json
    tee -q -o $out/stat.txt stat"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# obs_sclk and dsp_clk are closed a third above their 120 MHz and cpu_clk a
# half above its 50 MHz, as for the other blocks

cat > "$out/clocks.py" <<'PY'
ctx.addClock("obs_clk", 160)
ctx.addClock("dsp_clk", 160)
ctx.addClock("cpu_clk", 75)
PY

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --placer static --json "$out/dpd_obs.json" \
        --pre-pack "$out/clocks.py" --seed "$seed" \
        --report "$out/report_$seed.json" --log "$out/nextpnr_$seed.log" \
        > /dev/null 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Results against the targets
# ----------------------------------------------------------------------------

python3 - "$out" $seeds <<'PY'
import json, pathlib, re, sys

out, seeds = pathlib.Path(sys.argv[1]), sys.argv[2:]
targets = {"MULT18X18D": 8, "DP16KD": 2}
clocks = {"obs_clk": 160.0, "dsp_clk": 160.0, "cpu_clk": 75.0}
failed = []

stat = (out / "stat.txt").read_text()
cells = {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s+(\w+)$", stat, re.M)}
for name in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    print(f"{name:12s} {cells.get(name, 0):7d}")
for name, count in targets.items():
    if cells.get(name) != count:
        failed.append(f"{name} count {cells.get(name)} differs from {count}")

print(f"{'seed':>6s} " + " ".join(f"{name + ' MHz':>12s}" for name in clocks))
for seed in seeds:
    report = out / f"report_{seed}.json"
    if not report.is_file():
        failed.append(f"seed {seed}: no timing report")
        continue
    fmax = json.loads(report.read_text())["fmax"]
    row = []
    for name, target in clocks.items():
        if name not in fmax:
            failed.append(f"seed {seed}: {name} not timed")
            row.append(f"{'-':>12s}")
            continue
        achieved = fmax[name]["achieved"]
        row.append(f"{achieved:12.2f}")
        if achieved < target:
            failed.append(f"seed {seed}: {name} {achieved:.2f} MHz below {target:.0f} MHz")
    print(f"{seed:>6s} " + " ".join(row))

for message in failed:
    print(f"FAIL: {message}")
sys.exit(1 if failed else 0)
PY
