#!/bin/sh
# ============================================================================
# ooc_capture.sh   Out-of-context synthesis and timing of dpd_capture
# ============================================================================
# Usage: flow/ooc_capture.sh [seed ...]   (seeds 1 and 2 by default, run in parallel)

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${CAP_RTL:-$root/rtl/capture}
out=${CAP_OOC_OUT:-$root/build/rtl-capture/ooc}
seeds=${*:-1 2}
mkdir -p "$out"
rm -f "$out"/report_*.json "$out"/nextpnr_*.log

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$out/yosys.log" -p "
    read_verilog $rtl/dpd_capture.v $rtl/dpd_capture_write.v
    read_verilog $rtl/dpd_capture_buffer.v $rtl/dpd_correlator.v
    read_verilog $root/rtl/common/dpd_sync.v $root/rtl/common/dpd_mult.v
    synth_ecp5 -nowidelut -top dpd_capture -json $out/dpd_capture.json
    tee -q -o $out/stat.txt stat"

# A net with two drivers is a wiring fault, not a timing matter
if grep -A3 "Drivers conflicting" "$out/yosys.log"; then
    echo "FAIL: conflicting drivers in the synthesis log"
    exit 1
fi

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# dsp_clk is closed a third above its 120 MHz and acc_clk a third above its
# 80 MHz, because the full device takes margin back. cpu_clk (50 MHz) gets
# half as much again.

cat > "$out/clocks.py" <<'PY'
ctx.addClock("dsp_clk", 160)
ctx.addClock("acc_clk", 106.7)
ctx.addClock("cpu_clk", 75)
PY

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --placer static --json "$out/dpd_capture.json" \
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
cell_targets = {"MULT18X18D": 6, "DP16KD": 64}
clock_targets = {"dsp_clk": 160.0, "acc_clk": 106.7, "cpu_clk": 75.0}
failed = []

stat = (out / "stat.txt").read_text()
cells = {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s+(\w+)$", stat, re.M)}
for name in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    print(f"{name:16s} {cells.get(name, 0):7d}")
luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
print(f"{'LUT4 + 2 CCU2C':16s} {luts:7d}")
for name, count in cell_targets.items():
    if cells.get(name) != count:
        failed.append(f"{name} count {cells.get(name)} differs from {count}")

print(f"{'seed':>6s} " + " ".join(f"{name:>9s}" for name in clock_targets))
for seed in seeds:
    report = out / f"report_{seed}.json"
    if not report.is_file():
        failed.append(f"seed {seed}: no timing report")
        continue
    fmax = json.loads(report.read_text())["fmax"]
    row = []
    for name, target in clock_targets.items():
        if name not in fmax:
            failed.append(f"seed {seed}: {name} not timed")
            row.append(f"{'-':>9s}")
            continue
        achieved = fmax[name]["achieved"]
        row.append(f"{achieved:9.2f}")
        if achieved < target:
            failed.append(f"seed {seed}: {name} {achieved:.2f} MHz below {target} MHz")
    print(f"{seed:>6s} " + " ".join(row))

for message in failed:
    print(f"FAIL: {message}")
sys.exit(1 if failed else 0)
PY
