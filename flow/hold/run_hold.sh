#!/bin/sh
# ============================================================================
# run_hold.sh   Hold test pair through nextpnr and the report
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${HOLD_OUT:-$root/build/hold}
mkdir -p "$out"
cd "$root"

# ----------------------------------------------------------------------------
# Synthesis and place and route of each variant
# ----------------------------------------------------------------------------

for late in none capture launch; do
    run=$out/$late
    rm -rf "$run"
    mkdir -p "$run"

    yosys -q -l "$run/synth.log" \
        -p "read_verilog flow/hold/hold_pair.v" \
        -p "chparam -set LATE \"$late\" hold_pair" \
        -p "synth_ecp5 -top hold_pair -json $run/hold_pair.json" || exit 1

    nextpnr-ecp5 -q --85k --package CABGA554 --speed 8 --seed 1 \
        --json "$run/hold_pair.json" --lpf flow/hold/hold_pair.lpf \
        --report "$run/report.json" --write "$run/routed.json" \
        --sdf "$run/routed.sdf" -l "$run/pnr.log" > /dev/null 2>&1
    echo $? > "$run/nextpnr.rc"
done

# ----------------------------------------------------------------------------
# Expected verdicts
# ----------------------------------------------------------------------------

# Both delayed variants violate hold on the pair whose capture clock is late.
# nextpnr passes that pair and flags the safe one with a late launch clock, so
# the report must fail both variants on their related clocks and the SDF bound
# on the margin.
status=0
for late in none capture launch; do
    run=$out/$late
    python3 flow/report.py --tables flow/hold "$run" > "$run/report.txt"
    report=$?
    python3 flow/hold/hold_bound.py --clocks flow/hold/clocks.csv "$run" > "$run/bound.txt"
    bound=$?
    echo "$late: nextpnr exit $(cat "$run/nextpnr.rc"), report exit $report, bound exit $bound"
    grep -E "^  (hold|[0-9]+ hold|hold not)" "$run/report.txt" | sed 's/^/    report: /'
    grep -E "^  (worst|FAIL)" "$run/bound.txt" | sed 's/^/    bound: /'

    case $late in
        none)    expected="0 0" ;;
        capture) expected="1 1" ;;
        launch)  expected="1 1" ;;
    esac
    if [ "$report $bound" != "$expected" ]; then
        echo "  expected report and bound exits $expected"
        status=1
    fi
done

[ $status -eq 0 ] && echo "run_hold: PASS" || echo "run_hold: FAIL"
exit $status
