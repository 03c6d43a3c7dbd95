#!/usr/bin/env bash
# ============================================================================
# bench.sh  Top-level testbench runs in Poppy or Verilator
# ============================================================================

# Usage: tools/bench.sh [PATTERN]          runs whose plusargs match, of design.json's bench
#                                          and of the sign-off configuration's extra benches
#        tools/bench.sh --run PLUSARGS     one run of design.json's bench with the given plusargs
# SIMULATOR=verilator selects the open simulator instead of the team's.
# DESIGN_FILE names another design description (a patched copy's), and
# BENCH_WORK its own work folder. BENCH_CONFIG names the sign-off
# configuration whose [[extra_bench]] runs are added. It is
# signoff/dpc_unit.toml with the release's design description, and none with
# another one unless it is set.
set -uo pipefail
cd "$(dirname "$0")/.."

simulator=${SIMULATOR:-poppy}
threads=${THREADS:-4}
work=${BENCH_WORK:-build/bench_$simulator}
design=${DESIGN_FILE:-design.json}
if [ "$design" = design.json ]; then
    config=${BENCH_CONFIG-signoff/dpc_unit.toml}
else
    config=${BENCH_CONFIG-}
fi
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=0.952
run_seconds=900

# A run passes on exit 0 with BENCH PASS as its last bench line and no
# failure line of the bench, of either simulator or of an assertion
failure_lines='BENCH FAIL|%Error|%Fatal|Assertion failed|assertion failed|^ERROR:|^FATAL:'

fail() {
    echo "FAIL $*"
    exit 1
}

[ "$threads" -le 4 ] || threads=4
[ -f "$cells" ] || fail "no clock-gate model at $cells"
[ -f "$design" ] || fail "no design description $design"
[ -z "$config" ] || [ -f "$config" ] || fail "no sign-off configuration $config"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Benches and runs
# ----------------------------------------------------------------------------

# One line per run: bench number, top, bench files, plusargs. Bench 0 is
# design.json's; an extra bench with the same top and files joins it, and
# any other gets a number and a build of its own.
plan=$(python3 - "$design" "$config" <<'EOF'
import json
import sys

design_file, config_file = sys.argv[1], sys.argv[2]


def fail(text):
    sys.exit(f"{text}")


def strings(value, what):
    if not isinstance(value, list) or not all(isinstance(item, str) and item.strip() for item in value):
        fail(f"{what} is not a list of strings")
    return value


design = json.load(open(design_file))
bench = design.get("bench") or fail(f"{design_file} has no bench")
benches = [(bench["top"], strings(bench["files"], "bench files"), strings(bench["plusargs"], "bench plusargs"))]

if config_file:
    try:
        import tomllib
    except ImportError:
        fail("reading the sign-off configuration needs Python 3.11 or later (tomllib)")
    with open(config_file, "rb") as stream:
        try:
            config = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            fail(f"{config_file}: {error}")
    extras = config.get("extra_bench", [])
    if not isinstance(extras, list):
        fail(f"{config_file}: extra_bench is not an array of tables")
    for number, extra in enumerate(extras, 1):
        unknown = set(extra) - {"top", "files", "plusargs"}
        if unknown or not isinstance(extra.get("top"), str):
            fail(f"{config_file}: extra bench {number} has no top or unread keys {sorted(unknown)}")
        benches.append((extra["top"], strings(extra.get("files"), f"extra bench {number} files"),
                        strings(extra.get("plusargs"), f"extra bench {number} plusargs")))

groups = []
seen = set()
for top, files, runs in benches:
    key = (top, tuple(files))
    if key not in groups:
        groups.append(key)
    group = groups.index(key)
    for args in runs:
        if "\t" in args or (group, args) in seen:
            fail(f"run '{args}' is listed twice or holds a tab")
        seen.add((group, args))
        print(f"{group}\t{top}\t{' '.join(files)}\t{args}")
EOF
) || fail "no bench plan from $design${config:+ and $config}"

declare -A bench_top bench_files
run_bench=()
runs=()
while IFS=$'\t' read -r group top files args; do
    bench_top[$group]=$top
    bench_files[$group]=$files
    run_bench+=("$group")
    runs+=("$args")
done <<< "$plan"

if [ "${1:-}" = "--run" ]; then
    [ -n "${2:-}" ] || fail "--run needs plusargs"
    run_bench=(0)
    runs=("$2")
else
    pattern=${1:-.}
    selected_bench=()
    selected=()
    for index in "${!runs[@]}"; do
        if [[ ${runs[$index]} =~ $pattern ]]; then
            selected_bench+=("${run_bench[$index]}")
            selected+=("${runs[$index]}")
        fi
    done
    run_bench=("${selected_bench[@]}")
    runs=("${selected[@]}")
fi
[ ${#runs[@]} -gt 0 ] || fail "no bench run matches"

# ----------------------------------------------------------------------------
# Sources and builds
# ----------------------------------------------------------------------------

# Bench 0 works in the work folder itself, another in a folder of its own
bench_work() {
    if [ "$1" = 0 ]; then
        echo "$work"
    else
        echo "$work/extra_$1"
    fi
}

rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "no file list in $design"

for group in $(printf '%s\n' "${run_bench[@]}" | sort -u); do
    folder=$(bench_work "$group")
    mkdir -p "$folder"
    {
        echo "$rtl_files"
        echo model/fakeregfile_128x64.sv
        tr ' ' '\n' <<< "${bench_files[$group]}"
    } | sed "s#^#$PWD/#" > "$folder/files.f"
    echo "$cells" >> "$folder/files.f"

    # Verilator builds once for every run of a bench
    case $simulator in
        poppy) ;;
        verilator)
            verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
                -Wno-UNOPTFLAT -Wno-MODDUP --top-module "${bench_top[$group]}" --Mdir "$folder/obj" -o bench \
                -f "$folder/files.f" > "$folder/build.log" 2>&1 \
                || { tail -20 "$folder/build.log"; fail "bench build, see $folder/build.log"; }
            ;;
        *)
            fail "unknown simulator $simulator"
            ;;
    esac
done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
for index in "${!runs[@]}"; do
    args=${runs[$index]}
    group=${run_bench[$index]}
    folder=$(bench_work "$group")
    name=$(echo "$args" | tr -d '+' | tr ' =' '._')
    log=$folder/$name.log
    start=$SECONDS
    status=0
    # shellcheck disable=SC2086
    case $simulator in
        poppy)
            timeout $run_seconds poppy sim -f "$folder/files.f" --top "${bench_top[$group]}" --seed 1 \
                --threads "$threads" --build-threads "$threads" $args +period_ns=$period_ns > "$log" 2>&1 || status=$?
            ;;
        verilator)
            timeout $run_seconds "$folder/obj/bench" $args +period_ns=$period_ns > "$log" 2>&1 || status=$?
            ;;
    esac
    seconds=$((SECONDS - start))
    if [ $status -eq 0 ] && [ "$(grep -h '^BENCH ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -Eq "$failure_lines" "$log"; then
        echo "PASS  $args  ${seconds} s  $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
    else
        reason=$(grep -E -m1 -h "$failure_lines" "$log" || echo "no BENCH PASS, last line: $(tail -n 1 "$log")")
        echo "FAIL  $args  ${seconds} s  exit $status  ${reason:0:200}"
        failed=$((failed + 1))
    fi
done

echo "bench $simulator: ${#runs[@]} runs, $failed failed"
[ $failed -eq 0 ]
