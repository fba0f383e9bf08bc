#!/bin/sh
# ============================================================================
# ooc_acc.sh   Out-of-context synthesis and timing of dpd_acc
# ============================================================================
# Usage: flow/ooc_acc.sh [seed ...]   (seeds 1 and 2 by default, run in parallel)

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${ACC_RTL:-$root/rtl/acc}
out=${ACC_OOC_OUT:-$root/build/rtl-acc/ooc}
seeds=${*:-1 2}
mkdir -p "$out"
rm -f "$out"/report_*.json "$out"/nextpnr_*.log "$out"/stat.txt
export TMPDIR=${TMPDIR:-/tmp}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

yosys -q -l "$out/yosys.log" -p "
    read_verilog $root/rtl/common/dpd_sync.v $root/rtl/common/dpd_mult.v
    read_verilog $rtl/dpd_acc.v $rtl/dpd_acc_engine.v $rtl/dpd_acc_isqrt.v
    read_verilog $rtl/dpd_acc_map.v $rtl/dpd_acc_bank.v
    synth_ecp5 -nowidelut -top dpd_acc -json $out/dpd_acc.json
    tee -q -o $out/stat.txt stat"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# acc_clk is closed a third above its 80 MHz, because the full device takes
# margin back, and cpu_clk (50 MHz) gets the same margin

cat > "$out/clocks.py" <<'PY'
ctx.addClock("acc_clk", 107)
ctx.addClock("cpu_clk", 67)
PY

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --placer static --json "$out/dpd_acc.json" \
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
targets = {"MULT18X18D": 16, "DP16KD": 15}
clocks = {"acc_clk": 107.0, "cpu_clk": 67.0}
failed = []

stat_path = out / "stat.txt"
stat = stat_path.read_text() if stat_path.is_file() else ""
cells = {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s+(\w+)$", stat, re.M)}
if not cells:
    failed.append("no synthesis statistics")
for name in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
    print(f"{name:12s} {cells.get(name, 0):7d}")
print(f"{'LUT4 + 2 CCU2C':12s} {cells.get('LUT4', 0) + 2 * cells.get('CCU2C', 0):7d}")
for name, count in targets.items():
    if cells.get(name) != count:
        failed.append(f"{name} count {cells.get(name)} differs from {count}")

print(f"{'seed':>6s} {'clock':>8s} {'MHz':>8s} {'target':>7s}")
for seed in seeds:
    report = out / f"report_{seed}.json"
    if not report.is_file():
        failed.append(f"seed {seed}: no timing report")
        continue
    fmax = json.loads(report.read_text())["fmax"]
    for clock, target in clocks.items():
        if clock not in fmax:
            failed.append(f"seed {seed}: {clock} not timed")
            continue
        achieved = fmax[clock]["achieved"]
        print(f"{seed:>6s} {clock:>8s} {achieved:8.2f} {target:7.0f}")
        if achieved < target:
            failed.append(f"seed {seed}: {clock} {achieved:.2f} MHz below {target:.0f} MHz")

for message in failed:
    print(f"FAIL: {message}")
sys.exit(1 if failed else 0)
PY
