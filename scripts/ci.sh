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

# Sign-off's function checks, the bench in the four-state simulator and the
# unit bench of the tracker
step function signoff run signoff/dpc_unit.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
step bench make bench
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

echo
[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
