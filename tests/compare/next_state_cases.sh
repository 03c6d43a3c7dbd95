#!/usr/bin/env bash
# ============================================================================
# next_state_cases.sh  Wrong release changes that the comparison must reject
# ============================================================================

# Usage: next_state_cases.sh OLD_NETLIST EXPECTED BUILD_DIR PATCH...
# Each patch's netlist is BUILD_DIR/case_NAME/synth/dpc_unit.v, and its
# "expect" lines are exactly the points that the comparison must report.
set -uo pipefail

old=$1
expected=$2
build=$3
shift 3
count=$#
scope=${SCOPE:?SCOPE is not set}
passed=0
failed=0

for patch in "$@"; do
    name=$(basename "$patch" .patch)
    folder=$build/case_$name
    new=$folder/synth/dpc_unit.v
    if [ ! -s "$new" ]; then
        echo "next_state_case $name FAIL no netlist at $new"
        failed=$((failed + 1))
        continue
    fi

    python3 "$scope" --old "$old" --new "$new" --expect "$expected" --work "$folder/scope" \
        ${SCOPE_OPTIONS:-} > "$folder/scope.log" 2>&1
    status=$?
    sed -n 's/^expect //p' "$patch" | sort > "$folder/listed.txt"
    grep -E '^(missing|unexpected|undecided) ' "$folder/scope.log" | awk '{print $1, $2}' | sort > "$folder/seen.txt"
    verdict=$(grep '^eco_scope ' "$folder/scope.log" | tail -1)
    echo "$name: $verdict"
    sed 's/^/    /' "$folder/seen.txt"
    if [ $status -eq 1 ] && [[ $verdict == "eco_scope FAIL"* ]] && [ -s "$folder/listed.txt" ] \
        && cmp -s "$folder/listed.txt" "$folder/seen.txt"; then
        echo "next_state_case $name rejected as listed PASS"
        passed=$((passed + 1))
    else
        echo "next_state_case $name FAIL exit $status, points other than listed in $patch"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $count -gt 0 ] && [ $passed -eq $count ]
