#!/usr/bin/env bash
# ============================================================================
# run_models.sh  Murphi protocol model checks
# ============================================================================
#
# Usage: model/run_models.sh [--self-test]
#
# Each model must finish without error within TIME_LIMIT seconds. With
# --self-test, each mutation below is applied to a copy of its model and the
# check must fail on it.

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
models="$root/model/murphi"
work="$root/build/model"
threads=2
time_limit=${TIME_LIMIT:-300}

for tool in rumur cc timeout sed; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found (apt package rumur)"; exit 2; }
done
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build and run one model; returns 0 only on a clean, complete run
# ----------------------------------------------------------------------------

check() {
    local source=$1
    local name=$2
    local log="$work/$name.log"

    rumur --threads "$threads" --deadlock-detection stuck \
          --output "$work/$name.c" "$source" >"$log" 2>&1 || return 1
    cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1 || return 1

    local start=$SECONDS
    timeout "$time_limit" "$work/$name" >>"$log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local explored
    explored=$(grep -E 'states, .* rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        echo "$name: TIME-OUT after ${time_limit} s"
        return 1
    fi
    if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "$name: ERROR ($(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^[[:space:]]*//'))"
        return 1
    fi
    echo "$name: pass, $explored, ${seconds} s wall"
    return 0
}

# ----------------------------------------------------------------------------
# Normal run
# ----------------------------------------------------------------------------

run_all() {
    local failed=0
    for name in dpc_messages dpc_tracker_pipeline; do
        check "$models/$name.m" "$name" || failed=1
    done
    return $failed
}

# ----------------------------------------------------------------------------
# Self-test mutations: model, sed expression, what it removes
# ----------------------------------------------------------------------------

mutations=(
    "dpc_messages|s/fabric_cpl.valid \& !(fabric_in.valid \& fabric_in.key = fabric_cpl.key)/fabric_cpl.valid/|header gate behind fabricP_in_"
    "dpc_messages|s/^      ClearKey(KeyOf(egress\[i\].request));//|key clear when the drain answers a queued NP"
    "dpc_messages|s/state = CONTAINED \& IngressEmpty()/state = CONTAINED/|release only with the ingress side empty"
    "dpc_messages|s/state = RUN \& !port_eg.valid \& egress\[i\].valid$/& \& i = 0/|posted request passes a blocked NP"
    "dpc_tracker_pipeline|s/^  LANDED   : 3;/  LANDED   : 2;/|three-entry landed-update buffer"
    "dpc_tracker_pipeline|s/if current.kind != NONE \& current.unit = u \& !current.retire then/if false then/|data forwarding from write-back"
    "dpc_tracker_pipeline|s/live\[u\] := valid\[u\] \& !(current.kind != NONE \& current.unit = u \& current.retire);/live[u] := valid[u];/|retirement forwarding from write-back"
    "dpc_tracker_pipeline|s/if live\[u\] \& u != compare.unit then/if false then/|purge lookup per allocation"
)

self_test() {
    local failed=0
    local entry name expression purpose mutant
    for entry in "${mutations[@]}"; do
        IFS='|' read -r name expression purpose <<<"$entry"
        mutant="$work/mutant_$name.m"
        sed "$expression" "$models/$name.m" >"$mutant"
        if cmp -s "$mutant" "$models/$name.m"; then
            echo "SELF-TEST FAIL: mutation did not apply ($purpose)"
            failed=1
            continue
        fi
        if check "$mutant" "mutant_$name" >/dev/null; then
            echo "SELF-TEST FAIL: $name passes without $purpose"
            failed=1
        elif ! grep -q 'error trace for' "$work/mutant_$name.log"; then
            echo "SELF-TEST FAIL: $name mutant did not build or run ($purpose)"
            failed=1
        else
            echo "self-test: $name fails without $purpose, as expected"
        fi
    done
    return $failed
}

case "${1:-}" in
    --self-test) self_test ;;
    "")          run_all ;;
    *)           echo "usage: $0 [--self-test]"; exit 2 ;;
esac
