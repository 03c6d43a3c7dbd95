#!/usr/bin/env bash
# ============================================================================
# bench.sh  Top-level testbench runs in Verilator
# ============================================================================
# Usage: scripts/bench.sh [RUN-PATTERN]   (runs whose plusargs match, default all)
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/bench
pattern=${1:-.}
mkdir -p "$work"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    --top-module dpc_tb --Mdir "$work/obj" -o bench \
    "${rtl[@]}" model/fakeregfile_128x64.sv "${bench[@]}" "$cells" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "BUILD FAIL"; exit 1; }

failed=0
for args in "${runs[@]}"; do
    [[ $args =~ $pattern ]] || continue
    name=$(echo "$args" | tr -d '+' | tr ' =' '._')
    # shellcheck disable=SC2086
    if "$work/obj/bench" $args +period_ns=0.952 > "$work/$name.log" 2>&1 \
        && [ "$(grep -h '^BENCH ' "$work/$name.log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$work/$name.log"; then
        echo "PASS  $args  $(grep -h '^FIGURE' "$work/$name.log" | tr '\n' ' ')"
    else
        echo "FAIL  $args  $(grep -m1 -h 'BENCH FAIL\|Error' "$work/$name.log")"
        failed=1
    fi
done
exit $failed
