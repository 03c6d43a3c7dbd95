#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh  Scan shift simulation of a netlist in Poppy
# ============================================================================

# Usage: scan_shift.sh NETLIST WORK_DIR [--self-test]
set -euo pipefail

netlist=$1
work=$2
mode=${3:-}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
threads=${THREADS:-4}

fail() {
    echo "FAIL $*"
    echo "scan_shift_errors n/a FAIL"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$work"

# Cell models: the kit's RVT files in place, LVT and SLVT over them
models=$(ls "$kit_models"/asap7sc7p5t_*_RVT_*.v) || fail "no cell models in $kit_models"
python3 scripts/kit_flavours.py "$work/kit_flavours.v" $models "$kit_models/empty.v" || fail "cell flavour models"

run() {
    local design=$1 plusargs=$2 log=$3
    {
        echo "$models" | tr ' ' '\n'
        echo "$kit_models/empty.v"
        echo "$work/kit_flavours.v"
        echo "tb/dpc_fault_pkg.sv"
        echo "model/fakeregfile_128x64.sv"
        echo "$design"
        echo "scripts/scan_shift_tb.sv"
    } > "$work/files.f"
    timeout 1200 poppy sim -f "$work/files.f" -f "$plusargs" --top scan_shift_tb -nospecify \
        --threads "$threads" --build-threads "$threads" > "$log" 2>&1
}

if [ "$mode" = "--self-test" ]; then
    # A copy with chain 5 cut at its middle flop must fail
    python3 scripts/scan_chains.py "$netlist" "$work/chains.f" --cut 5 "$work/cut.v" > "$work/chains.log" \
        || fail "chain trace, see $work/chains.log"
    if run "$work/cut.v" "$work/chains.f" "$work/self_test.log"; then
        tail -3 "$work/self_test.log"
        fail "the cut chain passed"
    fi
    grep -m 3 "^FAIL" "$work/self_test.log" || fail "the cut netlist did not run, see $work/self_test.log"
    grep "^scan_shift_errors" "$work/self_test.log" || fail "no verdict in $work/self_test.log"

    # The intact netlist against the opposite polarity of chain 15 must fail too
    awk -F= '/^\+invert_15=/ { print $1 "=" 1 - $2; next } { print }' "$work/chains.f" > "$work/inverted.f"
    if run "$netlist" "$work/inverted.f" "$work/inverted.log"; then
        fail "the inverted chain passed"
    fi
    grep "^scan_shift_errors" "$work/inverted.log" || fail "no verdict in $work/inverted.log"
    echo "scan_shift_self_test cut_chain 5 inverted_chain 15 PASS"
    exit 0
fi

python3 scripts/scan_chains.py "$netlist" "$work/chains.f" > "$work/chains.log" \
    || { cat "$work/chains.log"; fail "chain trace"; }
tail -1 "$work/chains.log"
status=0
run "$netlist" "$work/chains.f" "$work/shift.log" || status=$?
grep "^chain \|^FAIL" "$work/shift.log" | head -40 || true
grep -q "^scan_shift_errors 0 PASS" "$work/shift.log" && [ $status -eq 0 ] || {
    tail -5 "$work/shift.log"
    fail "shift simulation, see $work/shift.log"
}
grep "^scan_shift_errors" "$work/shift.log"
