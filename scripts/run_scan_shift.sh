#!/usr/bin/env bash
# ==============================================================================
# run_scan_shift.sh
# Gate-level scan shift through every chain
# ==============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

out=${SCAN_OUT:-build/scan}
seed=${SCAN_SEED:-1}
results=build/flow/results/ihp-sg13g2/gsq/base
started=$(date +%s)

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

for tool in openroad yosys verilator python3; do
    command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# ==============================================================================
# Netlist
# ==============================================================================

input=${1:-}
if [ -z "$input" ]; then
    if [ -f "$results/6_final.odb" ]; then
        input=$results/6_final.odb
    else
        input=$(ls -t "$results"/5_*.odb "$results"/4_*.odb "$results"/3_place.odb 2> /dev/null | head -1)
    fi
fi
[ -n "$input" ] && [ -f "$input" ] || fail "no database found (given '${1:-}', searched $results)"

mkdir -p "$out"
rm -f "$out"/trace.json "$out"/plusargs.txt "$out"/sim.log

# A netlist given in place of a database is taken as it is; the flow's
# chain report is then compared only if SCAN_REPORT names it
case "$input" in
    *.odb)
        echo "database: $input"
        SCAN_DATABASE=$input SCAN_NETLIST=$out/netlist.v \
            openroad -exit -no_init scripts/scan_shift_netlist.tcl > "$out/netlist.log" 2>&1 \
            || fail "openroad could not write the netlist (see $out/netlist.log)"
        report=${SCAN_REPORT:-$(dirname "${input/\/results\//\/reports\/}")/3_scan_chains.rpt}
        ;;
    *.v)
        echo "netlist: $input"
        [ "$input" -ef "$out/netlist.v" ] || cp "$input" "$out/netlist.v"
        report=${SCAN_REPORT:-}
        ;;
    *)
        fail "not a database or netlist: $input"
        ;;
esac

# ==============================================================================
# Cell models
# ==============================================================================

# Standard cells from the typical Liberty, SRAMs as empty shells: the SRAMs
# are in no chain and their outputs reach only the flops' functional inputs
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
sram_libs=""
for macro in $(grep -o "^ *RM_IHPSG13_[A-Za-z0-9_]*" "$out/netlist.v" | sort -u); do
    lib=$sram_lib_dir/${macro}_typ_1p20V_25C.lib
    [ -f "$lib" ] || fail "no Liberty for SRAM $macro"
    sram_libs="$sram_libs $lib"
done

cell_script="read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v"
if [ -n "$sram_libs" ]; then
    cell_script="$cell_script; design -reset; read_liberty -lib $sram_libs"
    cell_script="$cell_script; write_verilog -noattr -blackboxes $out/srams.v"
else
    : > "$out/srams.v"
fi
yosys -q -l "$out/cells.log" -p "$cell_script" > /dev/null 2>&1 \
    || fail "yosys could not build the cell models (see $out/cells.log)"

cell_models="$out/cells.v $out/srams.v tb/sg13g2_slgcp_1.sv"

# ==============================================================================
# Chains
# ==============================================================================

report_option=""
if [ -n "$report" ] && [ -f "$report" ]; then
    echo "flow chain report: $report"
    report_option="--report $report"
elif [ -n "$report" ]; then
    fail "flow chain report $report not found"
else
    echo "flow chain report: none given, lengths from the netlist alone"
fi

# shellcheck disable=SC2086
python3 scripts/scan_shift_chains.py trace "$out/netlist.v" --cells $cell_models $report_option \
    --output "$out/trace.json" --plusargs "$out/plusargs.txt" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace could not run (see $out/trace.log)"

# ==============================================================================
# Simulation
# ==============================================================================

rm -rf "$out/obj"
# shellcheck disable=SC2086
verilator --binary --timing -j 3 --Mdir "$out/obj" -o gsq_scan_sim --top-module gsq_scan_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    $cell_models "$out/netlist.v" tb/gsq_scan_tb.sv > "$out/verilate.log" 2>&1 \
    || fail "verilator could not build the simulation (see $out/verilate.log)"

# Flops start from random values, so nothing but the shifted pattern is known
# shellcheck disable=SC2046
timeout 300 "$out/obj/gsq_scan_sim" $(cat "$out/plusargs.txt") +seed="$seed" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$out/sim.log" 2>&1
echo "simulation exit status $?, log $out/sim.log"
grep "^phase" "$out/sim.log"

python3 scripts/scan_shift_chains.py summary "$out/trace.json" "$out/sim.log"
status=$?
echo "run time $(( $(date +%s) - started )) s"
exit $status
