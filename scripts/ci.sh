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

# Sign-off's function checks run in the background, beside the flow: the two
# share no file, and their threads (7 and 8) fill the machine's 15 cores. One
# after the other, on an idle machine, the function checks took 1,210 s and
# the other steps 1,188 s, 2,405 s in all (run 22), over the 30-minute aim.
function_log=build/ci/function.log
function_start=$SECONDS
signoff run signoff/dpc_unit.toml --only lock,design,bench,coverage,mutants -j 7 \
    --out build/signoff/ci > "$function_log" 2>&1 &
function_pid=$!

step bench make bench
step aux_reset_unit make aux-reset-unit
step tracker_unit make tracker-unit

# The flow at full size through detailed routing, with its own gate
step flow make final early-def
step flow_gate make flow-gate

# Constraints and taps on the placed design
step early signoff run signoff/dpc_unit.toml --early build/flow/4_place.def -j 8

# Floorplan and scan targets
step floorplan make check-floorplan

# The last netlist of the flow against the RTL
step equivalence make equivalence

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
