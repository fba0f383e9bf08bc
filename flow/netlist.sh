#!/usr/bin/env bash
# ============================================================================
# netlist.sh   Simulation netlist of the synthesized dpd_top
# ============================================================================
set -eu

# -e empties the CPU program memory. The short scenario runs the RTL with
# no firmware.hex, so the CPU there executes zeros and halts, and the
# netlist must do the same or the firmware's table writes disturb the run.
blank=""
if [ "${1:-}" = -e ]; then
    values=$(for row in $(seq 0 63); do printf -- '-set INITVAL_%02X 0 ' "$row"; done)
    blank="select -assert-min 1 t:DP16KD c:u_cpu.program_memory.* %i; setparam $values t:DP16KD c:u_cpu.program_memory.* %i;"
    shift
fi

if [ $# != 2 ]; then
    echo "usage: flow/netlist.sh [-e] SYNTH_JSON NETLIST_V"
    exit 2
fi
json=$1
netlist=$2
[ -f "$json" ] || { echo "FAIL no synthesized netlist $json"; exit 1; }
mkdir -p "$(dirname "$netlist")"
export TMPDIR=${TMPDIR:-/tmp}

# The module is renamed so that tests/top/x/dpd_top_shell.v can take the
# name dpd_top and give the testbench the internal nets it refers to.
# Scope records carry no logic and have no Verilog form.
yosys -q -l "$netlist.log" -p "read_json $json; hierarchy -top dpd_top; delete t:\$scopeinfo; $blank \
    rename dpd_top dpd_top_gate; tee -q -o $netlist.stat stat; write_verilog -noattr $netlist"

# Every cell must have a simulation model
cells=$(awk 'listing && NF == 2 {print $2} $2 == "cells" {listing = 1}' "$netlist.stat" | sort -u)
[ -n "$cells" ] || { echo "FAIL no cells listed in $netlist.stat"; exit 1; }
unknown=""
for cell in $cells; do
    case $cell in
        TRELLIS_FF|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D) ;;
        EHXPLLL|ECLKSYNCB|CLKDIVF|ECLKBRIDGECS|DCCA|IDDRX2F|ODDRX2F) ;;
        *) unknown="$unknown $cell" ;;
    esac
done
[ -z "$unknown" ] || { echo "FAIL cells without a simulation model:$unknown"; exit 1; }
echo "netlist $netlist: $(awk '$2 == "cells" {print $1}' "$netlist.stat") cells of types" $cells
