#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks: function, flow, constraints, equivalence
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  $((SECONDS - start)) s  (last lines of $log below)"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# Sign-off's function checks run on release 1.3.1, the patched RTL and bench
# of the metal-only ECO, in the background beside the flow: the two share no
# file, and their threads (7 and 8) fill the machine's 15 cores. One after the
# other, on an idle machine, the function checks took 1,210 s and the other
# steps 1,188 s, 2,405 s in all (run 22), over the 30-minute aim.
step eco_sources make eco-sources
function_log=build/ci/function.log
function_start=$SECONDS
signoff run signoff/dpc_unit_eco2.toml --only lock,design,bench,coverage,mutants -j 7 \
    --out build/signoff/ci > "$function_log" 2>&1 &
function_pid=$!

step bench make eco-bench
step tracker_unit make tracker-unit

# Release 1.3's flow at full size through detailed routing, with its own gate
step flow make final early-def
step flow_gate make flow-gate

# The metal-only ECO and its equivalence proof, beside the early check; both
# take four threads while the function checks run
eco_log=build/ci/metal_eco.log
eco_start=$SECONDS
{ make metal-eco THREADS=4 && make eco-equivalence THREADS=4; } > "$eco_log" 2>&1 &
eco_pid=$!

# Constraints and taps on the placed design
step early signoff run signoff/dpc_unit.toml --early build/flow/4_place.def -j 4

# Floorplan and scan targets
step floorplan make check-floorplan

# The last netlist of the flow against the RTL
step equivalence make equivalence

if wait "$eco_pid"; then
    passed=$((passed + 1))
    echo "PASS  metal_eco  $((SECONDS - eco_start)) s, with its equivalence proof"
else
    failed=$((failed + 1))
    failures+=(metal_eco)
    echo "FAIL  metal_eco  $((SECONDS - eco_start)) s  (last lines of $eco_log below)"
    tail -n 25 "$eco_log" | sed 's/^/      /'
fi

# The function checks' own exit status decides their step
if wait "$function_pid"; then
    passed=$((passed + 1))
    echo "PASS  function  $((SECONDS - function_start)) s from the start, beside the steps above"
else
    failed=$((failed + 1))
    failures+=(function)
    echo "FAIL  function  $((SECONDS - function_start)) s  (last lines of $function_log below)"
    tail -n 25 "$function_log" | sed 's/^/      /'
fi

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
