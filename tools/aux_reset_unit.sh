#!/bin/bash
# ============================================================================
# aux_reset_unit.sh  Build and run the aux reset ordering bench
# ============================================================================
#
# Usage: tools/aux_reset_unit.sh [--rtl FOLDER] [--expect-fail] [CLOCK_OFFSET_NS...]
# Yosys lists every flip-flop of dpc_aux whose inputs see aux_rst, and the
# bench delays each one's sampling of the reset by one aux edge in turn.
# --rtl takes dpc_aux.sv and dpc_sync.sv from another folder. With
# --expect-fail the script passes only if the bench ran and found a fault.
# SIMULATOR=verilator selects the open simulator instead of the team's.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BENCH=$ROOT/tests/aux_reset
RTL=$ROOT/rtl
WORK=$ROOT/build/aux_reset_unit
SIMULATOR=${SIMULATOR:-poppy}

expect_fail=0
offsets=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl)
      RTL=$(cd "${2:?--rtl needs a folder}" && pwd) || exit 2
      shift 2
      ;;
    --expect-fail)
      expect_fail=1
      shift
      ;;
    *)
      offsets+=("$1")
      shift
      ;;
  esac
done
[ ${#offsets[@]} -gt 0 ] || offsets=(0.37 3.81 7.13)

for file in "$RTL/dpc_aux.sv" "$RTL/dpc_sync.sv"; do
  if [ ! -f "$file" ]; then
    echo "aux_reset_unit.sh: $file not found" >&2
    exit 2
  fi
done
tag=$(echo "$RTL" | md5sum | cut -c1-8)
work=$WORK/$SIMULATOR.$tag
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Flip-flops that sample aux_rst
# ----------------------------------------------------------------------------

if ! (cd "$work" && TMPDIR=/tmp timeout 300 yosys -q -l yosys.log \
      -p "read_slang $RTL/dpc_sync.sv $RTL/dpc_aux.sv --top dpc_aux; proc; flatten; write_json aux_netlist.json") \
      > "$work/yosys.out" 2>&1; then
  echo "aux_reset_unit.sh: netlist of dpc_aux failed, see $work/yosys.out" >&2
  exit 2
fi
if ! python3 "$BENCH/reset_flops.py" "$work/aux_netlist.json" "$work/aux_reset_flops.sv" > "$work/flops.txt"; then
  echo "aux_reset_unit.sh: no flip-flop list" >&2
  exit 2
fi
cat "$work/flops.txt"

printf '%s\n' "$RTL/dpc_sync.sv" "$RTL/dpc_aux.sv" "$work/aux_reset_flops.sv" \
  "$BENCH/dpc_aux_reset_tb.sv" > "$work/files.f"

# ----------------------------------------------------------------------------
# Build and runs
# ----------------------------------------------------------------------------

if [ "$SIMULATOR" = verilator ]; then
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --build-jobs 2 \
       --top-module dpc_aux_reset_tb -Mdir "$work/obj" -f "$work/files.f" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "aux_reset_unit.sh: bench build failed, see $work/build.log" >&2
    exit 2
  fi
elif [ "$SIMULATOR" != poppy ]; then
  echo "aux_reset_unit.sh: unknown simulator $SIMULATOR" >&2
  exit 2
fi

# A run counts only if it ends with a PASS or FAIL verdict line
passes=0
failures=0
broken=0
for offset in "${offsets[@]}"; do
  log=$work/offset_$offset.log
  case $SIMULATOR in
    poppy)
      (cd "$work" && timeout 600 poppy sim -f "$work/files.f" --top dpc_aux_reset_tb --seed 1 \
         --threads 2 --build-threads 2 +clock_offset="$offset") > "$log" 2>&1
      ;;
    verilator)
      timeout 600 "$work/obj/Vdpc_aux_reset_tb" +clock_offset="$offset" > "$log" 2>&1
      ;;
  esac
  status=$?
  verdict=$(grep -E '^AUX RESET (PASS|FAIL|BENCH BROKEN)' "$log" | tail -n 1)
  grep -E '^AUX RESET (FAIL|EVENT|BENCH)' "$log" | head -8
  if [ $status -ne 0 ] || [ -z "$verdict" ] || [[ $verdict == "AUX RESET BENCH"* ]]; then
    echo "clock offset $offset ns: bench broken, exit $status ($log)"
    broken=$((broken + 1))
  elif [[ $verdict == "AUX RESET PASS"* ]]; then
    echo "clock offset $offset ns: $verdict"
    passes=$((passes + 1))
  else
    echo "clock offset $offset ns: $verdict"
    failures=$((failures + 1))
  fi
done

if [ $broken -gt 0 ]; then
  echo "AUX RESET FAIL: $broken run(s) broken"
  exit 2
fi
if [ $expect_fail -eq 1 ]; then
  if [ $failures -gt 0 ]; then
    echo "expected failure seen in $failures of ${#offsets[@]} run(s) on $RTL"
    exit 0
  fi
  echo "AUX RESET FAIL: no fault found on $RTL, where one was expected"
  exit 1
fi
if [ $failures -gt 0 ]; then
  echo "AUX RESET FAIL: $failures of ${#offsets[@]} run(s)"
  exit 1
fi
echo "AUX RESET PASS: ${#offsets[@]} run(s) on $RTL"
