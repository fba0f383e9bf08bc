#!/usr/bin/env bash
# ============================================================================
# run.sh   Build tb_top and run one top-level scenario
# ============================================================================
set -u

scenario=${1:-}
seed=${2:-1}
if [ -z "$scenario" ]; then
    echo "usage: tests/top/run.sh SCENARIO [SEED]"
    echo "scenarios: basic swap relock clockloss gap domainreset contend short resetcount loop selftest"
    exit 2
fi
case $seed in
    ''|*[!0-9]*) echo "seed must be a non-negative integer"; exit 2 ;;
esac
case ${TB_TIMEOUT_PS-0}:${TB_WALL_LIMIT-0} in
    *[!0-9:]*|:*|*:) echo "TB_TIMEOUT_PS and TB_WALL_LIMIT must be whole numbers (ps and s)"; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tb-top}
work=$build/runs/$scenario-$seed
tb=$root/sim/tb
export PYTHONPATH=$root/model:$tb

abort() {
    echo "FAIL $*"
    echo "$scenario: 0 passed, 1 failed"
    exit 1
}

# ============================================================================
# Tools and sources
# ============================================================================
for tool in verilator python3 timeout find flock; do
    command -v "$tool" >/dev/null || abort "missing tool $tool"
done
version=$(verilator --version | awk '{print $2}')
[ "$(printf '%s\n' 5.046 "$version" | sort -V | head -n 1)" = 5.046 ] \
    || abort "Verilator $version found first in PATH, 5.046 or later needed"
python3 -c "import numpy" 2>/dev/null || abort "python3 has no numpy"
python3 -c "import dpd.vectors, dpd.predistorter, dpd.framer" 2>/dev/null \
    || abort "bit-exact model (dpd.vectors) not importable from $root/model"
mkdir -p "$build" || abort "cannot create $build"
build=$(cd "$build" && pwd)
work=$build/runs/$scenario-$seed

tb_sources="$tb/tb_top.sv"
tb_includes="$tb/tb_modem.svh $tb/tb_obs.svh $tb/tb_dac.svh $tb/tb_spi.svh $tb/tb_scenarios.svh"
loop_files="$tb/tb_loop.svh $tb/tb_loop_dpi.c $tb/tb_loop_vectors.py $tb/tb_loop_check.py $root/csrc/pa_model.c"
for file in $tb_sources $tb_includes $tb/tb_loopback.sv $tb/tb_check.py $tb/tb_vectors.py $loop_files; do
    [ -f "$file" ] || abort "missing testbench file $file"
done

if [ "$scenario" = selftest ]; then
    variant=loopback
    sources="$tb/tb_loopback.sv $tb_sources"
    defines="-DTB_LOOPBACK"
else
    variant=dut
    [ -d "$root/rtl" ] || abort "missing rtl/"
    [ -d "$root/sim/prims" ] || abort "missing sim/prims/"
    rtl=$(find "$root/rtl" "$root/sim/prims" -type f \( -name '*.v' -o -name '*.sv' \) | sort)
    [ -n "$rtl" ] || abort "no RTL sources under rtl/ and sim/prims/"
    if [ -n "${NETLIST:-}" ]; then
        # Netlist of flow/netlist.sh in place of rtl/, on the Yosys cell models
        [ -f "$NETLIST" ] || abort "missing netlist $NETLIST"
        variant=netlist
        cells=$(yosys-config --datdir)/ecp5
        rtl="$(realpath "$NETLIST") $cells/common_sim.vh $cells/ccu2c_sim.vh $root/tests/top/x/dpd_top_shell.v"
        rtl="$rtl $(find "$root/sim/prims" -name '*.v' | sort)"
    fi
    echo "$rtl" | xargs grep -l "^[[:space:]]*module[[:space:]]\+dpd_top\b" >/dev/null \
        || abort "no module dpd_top under rtl/"
    sources="$rtl $tb_sources"
    defines=""
    if [ "$scenario" = loop ]; then
        # PA models and receiver in C, and the probes into the design, in a
        # build of their own so that the other scenarios never depend on them
        variant=loop
        defines="-DTB_LOOP"
        tb_includes="$tb_includes $tb/tb_loop.svh"
        dpi_sources="$tb/tb_loop_dpi.c $root/csrc/pa_model.c"
        dpi_flags="-I$root/csrc -ffp-contract=off"
        # -O2 in place of Verilator's -Os runs this long scenario about a
        # third faster
        make_flags="-MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_GLOBAL=-O2"
    fi
fi
includes=$(for file in $sources; do dirname "$file"; done | sort -u | sed 's/^/-I/')

# ============================================================================
# Build, once per change of the source set
# ============================================================================
objdir=$build/obj-$variant
binary=$objdir/tb_top
list=$objdir/sources.txt
mkdir -p "$objdir"
exec 9> "$objdir/.lock"
flock 9
stale=0
[ -x "$binary" ] || stale=1
echo "$sources $defines ${dpi_sources:-} ${make_flags:-}" | tr ' ' '\n' | sort > "$list.new"
cmp -s "$list" "$list.new" || stale=1
for file in $sources $tb_includes ${dpi_sources:-}; do
    [ "$file" -nt "$binary" ] && stale=1
done
if [ $stale = 1 ]; then
    # Runs started earlier keep the old binary, so the new one is moved in
    echo "building $variant testbench"
    rm -f "$objdir/tb_top.next"
    verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
        --output-split 4000 --output-split-cfuncs 4000 ${make_flags:-} \
        ${dpi_sources:+-CFLAGS "$dpi_flags"} \
        --top-module tb_top --Mdir "$objdir" -o tb_top.next $defines $includes $sources ${dpi_sources:-} \
        > "$objdir/build.log" 2>&1 || { tail -30 "$objdir/build.log"; abort "Verilator build failed"; }
    mv "$objdir/tb_top.next" "$binary"
    mv "$list.new" "$list"
fi
flock -u 9
[ -x "$binary" ] || abort "no testbench binary $binary"

# ============================================================================
# One simulation and its check
# ============================================================================
# Arguments: tag, model case, testbench scenario, samples, seed, simulated
# time beyond the table load in us, wall-time guard in seconds, plusargs
run_one() {
    local tag=$1 case=$2 bench=$3 samples=$4 run_seed=$5 body_us=$6 wall=$7
    shift 7
    local dir=$work/$tag
    [ -n "${NETLIST:-}" ] && wall=$((wall * 4))
    [ -n "${TB_WALL_LIMIT:-}" ] && wall=$TB_WALL_LIMIT
    rm -rf "$dir"
    mkdir -p "$dir"
    echo "== $tag: case $case, testbench $bench, seed $run_seed $*"

    if [ "$case" = loop ]; then
        python3 "$tb/tb_loop_vectors.py" --out "$dir/vectors" --samples "$samples" --seed "$run_seed" \
            ${LOOP_NOISE:+--noise-module "$LOOP_NOISE"} > "$dir/vectors.txt" 2>&1 &&
        python3 "$tb/tb_vectors.py" --vectors "$dir/vectors" --out "$dir/mem" --segments used \
            >> "$dir/vectors.txt" 2>&1
    elif [ "$case" = loopback ]; then
        python3 "$tb/tb_vectors.py" --loopback "$samples" --seed "$run_seed" \
            --vectors "$dir/vectors" --out "$dir/mem" > "$dir/vectors.txt" 2>&1
    else
        python3 -m dpd.vectors --case "$case" --out "$dir/vectors" --samples "$samples" \
            --seed "$run_seed" > "$dir/vectors.txt" 2>&1 &&
        python3 "$tb/tb_vectors.py" --vectors "$dir/vectors" --out "$dir/mem" \
            --segments "${TB_SEGMENTS:-used}" >> "$dir/vectors.txt" 2>&1
    fi
    if [ $? != 0 ] || ! cp "$firmware" "$dir/firmware.hex"; then
        cat "$dir/vectors.txt"
        echo '{"passed": 0, "failed": 1, "latency_bits": null}' > "$dir/result.json"
        echo "FAIL $tag: vector generation"
        return
    fi

    # Simulated-time bound
    local rows
    rows=$(sed -n 's/.*+table_rows=\([0-9]*\).*/\1/p' "$dir/mem/plusargs")
    if [ -z "$rows" ]; then
        echo '{"passed": 0, "failed": 1, "latency_bits": null}' > "$dir/result.json"
        echo "FAIL $tag: no +table_rows in $dir/mem/plusargs"
        return
    fi
    local bound_ps=$(( (rows * ROW_PS + body_us * 1000000) * 5 / 4 ))
    [ -n "${TB_TIMEOUT_PS:-}" ] && bound_ps=$TB_TIMEOUT_PS

    # The CPU reads firmware.hex from the working directory
    local start=$SECONDS
    (cd "$dir" && timeout --kill-after=60 "$wall" "$binary" +scenario="$bench" +seed="$run_seed" \
        +log="$dir/tb.log" +timeout_ps="$bound_ps" $(cat "$dir/mem/plusargs") "$@" > "$dir/sim.txt" 2>&1)
    local status=$?
    echo "   simulation: exit $status, $((SECONDS - start)) s wall, bound $bound_ps ps simulated"
    grep -E "FAIL|Error|error" "$dir/sim.txt" | head -20

    local check_args=""
    [ "$case" = loopback ] && check_args="--loopback"
    [ "$case" = loop ] && check_args="--rounds ${LOOP_ROUNDS:-0}"
    [ -n "${TB_CORRUPT:-}" ] && check_args="$check_args --corrupt-expected $TB_CORRUPT"
    local checker=$tb/tb_check.py
    [ "$case" = loop ] && checker=$tb/tb_loop_check.py
    python3 "$checker" run --vectors "$dir/vectors" --log "$dir/tb.log" --scenario "$bench" \
        --result "$dir/result.json" $check_args > "$dir/check.txt" 2>&1
    sed 's/^/   /' "$dir/check.txt"
    local reason=""
    if grep -q "^C [0-9]* FAIL simulated-time limit" "$dir/tb.log" 2>/dev/null; then
        reason="simulated-time limit of $bound_ps ps reached"
    elif [ $status = 124 ] || [ $status = 137 ]; then
        reason="wall-time guard of $wall s reached"
    elif [ $status != 0 ] || [ ! -f "$dir/result.json" ]; then
        reason="simulator exit status $status"
    fi
    if [ -n "$reason" ]; then
        echo "   FAIL $tag: $reason"
        echo '{"passed": 0, "failed": 1, "latency_bits": null}' > "$dir/abort.json"
    fi
}

# ============================================================================
# Scenarios
# ============================================================================
# Each run is bounded in simulated time by its table load plus the rest of
# the scenario in us, raised by a quarter (Top-Level Testbench, section Time
# limits). A table row costs three SPI writes of 5.85 us. The wall-time
# guard only catches a simulator that stops advancing time.
ROW_PS=17550000

rm -rf "$work"
mkdir -p "$work"
summary_args=""

# The CPU runs the real firmware in every scenario. It visits no element
# until the host sets ADAPT, so the data-path scenarios see it idle.
# Runs started side by side share the image, so one builds it at a time
command -v riscv64-unknown-elf-gcc >/dev/null || abort "missing tool riscv64-unknown-elf-gcc"
mkdir -p "$build/firmware"
exec 8> "$build/firmware/.lock"
flock 8
make -C "$root/firmware" BUILD="$build/firmware" "$build/firmware/firmware.hex" \
    > "$work/firmware.txt" 2>&1 || { tail -20 "$work/firmware.txt"; abort "firmware build failed"; }
flock -u 8
firmware=$build/firmware/firmware.hex

case $scenario in
    basic)
        TB_SEGMENTS=all run_one basic basic basic 4096 "$seed" 2000 14400 +run_samples=6000
        TB_SEGMENTS=all run_one trim trim basic 4096 "$seed" 2000 14400 +run_samples=6000
        ;;
    swap)
        run_one swap basic swap 4096 "$seed" 8000 14400
        ;;
    relock)
        # 4 runs of 5 relocks, each with its own lock phases and reference delay
        RANDOM=$seed
        for run in 0 1 2 3; do
            delay=$((RANDOM % 4000))
            run_one "relock$run" basic relock 4096 "$((seed * 16 + run))" 7000 14400 \
                +relocks=5 +pll_ref_delay_ps=$delay +spare_banks=0 +obs_off
        done
        summary_args="--same-latency"
        ;;
    clockloss)
        run_one clockloss basic clockloss 4096 "$seed" 6000 14400 +stops=6 +spare_banks=0 +obs_off
        ;;
    gap)
        run_one gap basic gap 4096 "$seed" 7000 14400 +gaps=8 +spare_banks=0 +obs_off
        ;;
    domainreset)
        run_one domainreset trim domainreset 4096 "$seed" 7000 14400 +spare_banks=2
        ;;
    contend)
        run_one contend basic contend 4096 "$seed" 5000 14400 +spare_banks=0
        ;;
    short)
        run_one short short short 512 "$seed" 4000 3600 +traffic_bank=1 +spare_banks=0 +obs_off

        # The same log with a flipped expected bit and with a one-sample
        # latency step must both fail
        middle=$(awk '$1 == "E" && $3 == "check_begin" {b = $2} $1 == "E" && $3 == "check_end" {e = $2}
                      END {if (b && e) printf "%d", (b + e) / 2}' "$work/short/tb.log")
        detected=0
        for plant in "--corrupt-expected 2 300" "--shift-outputs-after ${middle:-0}"; do
            if [ -n "$middle" ] && ! python3 "$tb/tb_check.py" run --vectors "$work/short/vectors" \
                    --log "$work/short/tb.log" --scenario short $plant > "$work/planted.txt" 2>&1; then
                detected=$((detected + 1))
                grep -m 1 FAIL "$work/planted.txt" | cut -c 1-160 | sed 's/^/   planted: /'
            else
                echo "   FAIL planted checker fault '$plant' was not detected"
            fi
        done
        ok=$([ $detected = 2 ] && echo 1 || echo 0)
        echo "{\"passed\": $ok, \"failed\": $((1 - ok)), \"latency_bits\": null}" > "$work/planted.json"
        ;;
    resetcount)
        # No table is loaded, and the case only feeds the checker
        run_one resetcount short resetcount 512 "$seed" 18000 3600
        ;;
    loop)
        # Closed loop with the firmware: fits, simulated time and wall-time
        # guard from the environment, because a CPU solve costs minutes of
        # simulation. LOOP_MUTE is a mask of muted elements, LOOP_NOISE a
        # module whose output is replaced by noise, LOOP_ROUNDS the swaps
        # that every other element must reach.
        loop_ms=${LOOP_MS:-200}
        case $loop_ms in
            ''|*[!0-9]*) abort "LOOP_MS must be a whole number of milliseconds" ;;
        esac
        run_one loop loop loop 16384 "$seed" $(( (loop_ms + 30) * 1000 )) "${LOOP_WALL:-14400}" +obs_off \
            +loop_channel="$work/loop/vectors/channel.txt" +loop_fits="${LOOP_FITS:-2}" \
            +loop_ms="$loop_ms" +loop_length="${LOOP_LENGTH:-512}" +loop_mute="${LOOP_MUTE:-0}"
        ;;
    selftest)
        # Loopback: a clean run must pass, and each planted fault must fail
        run_one clean loopback selftest 2048 "$seed" 1000 1800
        run_one glitch loopback selftest 2048 "$seed" 1000 1800 +loopback_glitch_ps=12000000
        run_one shift loopback selftest 2048 "$seed" 1000 1800 +loopback_shift_ps=12000000
        TB_CORRUPT="2 400" run_one corrupt loopback selftest 2048 "$seed" 1000 1800
        planted=0
        for tag in glitch shift corrupt; do
            python3 -c "import json,sys; sys.exit(json.load(open('$work/$tag/result.json'))['failed'] == 0)" \
                && planted=$((planted + 1)) || echo "FAIL planted fault '$tag' was not detected"
            mv "$work/$tag/result.json" "$work/$tag/detected.json"
        done
        echo "planted faults detected: $planted of 3"
        ok=$([ $planted = 3 ] && echo 1 || echo 0)
        echo "{\"passed\": $ok, \"failed\": $((1 - ok)), \"latency_bits\": null}" > "$work/planted.json"
        ;;
    *)
        abort "unknown scenario $scenario"
        ;;
esac

results=$(find "$work" -maxdepth 2 \( -name result.json -o -name abort.json -o -name planted.json \) | sort)
[ -n "$results" ] || abort "no results"
python3 "$tb/tb_check.py" summary --name "$scenario" $summary_args $results
