#!/usr/bin/env bash
# ============================================================================
# spare_cases.sh  Spare flip-flops in both comparisons, good and wrong
# ============================================================================

# Usage: spare_cases.sh NETLIST SYNTH_DIR WORK_DIR
# NETLIST and SYNTH_DIR come from one synthesis run, and DESIGN_FILE names
# the RTL that they implement. EQUIVALENCE and SCOPE name the two checks.
set -uo pipefail

netlist=$1
synth_dir=$2
work=$3
here=$(dirname "$(readlink -f "$0")")
equivalence=${EQUIVALENCE:?EQUIVALENCE is not set}
scope=${SCOPE:?SCOPE is not set}
lib_dir=${KIT_LIB_DIR:?KIT_LIB_DIR is not set}
passed=0
failed=0

verdict() {
    if [ "$1" = pass ]; then
        echo "spare_case $2 PASS"
        passed=$((passed + 1))
    else
        echo "spare_case $2 FAIL $3"
        failed=$((failed + 1))
    fi
}

# A good case must pass both checks; a wrong one must fail in both, on the
# spare flop named, for the reason given
run_case() {
    local name=$1 wrong=$2 reason=$3
    local folder=$work/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! python3 "$here/add_spares.py" "$netlist" "$folder/netlist.v" ${wrong:+--wrong $wrong} > "$folder/add.log" 2>&1; then
        verdict fail "$name" "no copy with spares, see $folder/add.log"
        return
    fi

    python3 "$scope" --old "$netlist" --new "$folder/netlist.v" --work "$folder/scope" \
        --lib-dir "$lib_dir" --threads 4 > "$folder/scope.log" 2>&1
    local scope_status=$?
    "$equivalence" "$folder/netlist.v" "$synth_dir" "$folder/equivalence" > "$folder/equivalence.log" 2>&1
    local equivalence_status=$?
    tail -1 "$folder/scope.log" | cut -c1-200 | sed 's/^/    scope        /'
    grep "^FAIL spare\|equivalence_exit" "$folder/equivalence.log" | cut -c1-200 | sed 's/^/    equivalence  /'

    if [ -z "$wrong" ]; then
        if [ $scope_status -eq 0 ] && grep -q "^eco_scope PASS 0 of" "$folder/scope.log" \
            && [ $equivalence_status -eq 0 ] && grep -q "equivalence_exit 0 PASS" "$folder/equivalence.log"; then
            verdict pass "$name"
        else
            verdict fail "$name" "a netlist with plain spares was refused (scope $scope_status, equivalence $equivalence_status)"
        fi
        return
    fi
    if [ $scope_status -eq 1 ] && grep -q "^eco_scope FAIL .*spare flip-flop spare_case_0_flop .*$reason" "$folder/scope.log" \
        && [ $equivalence_status -eq 1 ] && grep -q "^FAIL spare flip-flop spare_case_0_flop .*$reason" "$folder/equivalence.log"; then
        verdict pass "$name"
    else
        verdict fail "$name" "not refused on spare_case_0_flop for '$reason' (scope $scope_status, equivalence $equivalence_status)"
    fi
}

run_case plain_spares "" ""
run_case data_from_logic d_logic "not by a tie cell"
run_case output_to_logic q_logic "which is no scan input"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 3 ]
