#!/bin/bash
# ============================================================================
# tracker_unit.sh  Build and run the tracker unit bench
# ============================================================================
#
# Usage: tools/tracker_unit.sh [--self-test] [SEED]
# The bench runs at CAM_ENTRIES 32 and 8. With --self-test each size runs
# with two flipped bits per entry, which the correction cannot undo, and the
# script passes only if every such run fails. SIMULATOR=verilator selects the
# open simulator instead of the team's.

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FILES=$ROOT/tests/tracker/files.f
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
WORK=$ROOT/build/tracker_unit
SIMULATOR=${SIMULATOR:-poppy}

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
seed=${1:-1}

if [ ! -f "$CELLS" ]; then
  echo "tracker_unit.sh: clock-gate model $CELLS not found" >&2
  exit 2
fi
mkdir -p "$WORK"

# One run at one CAM size; the bench prints TRACKER PASS only when every check held
run_size() {
  local size=$1
  local log=$WORK/cam$size${self_test:+_self$self_test}.log
  local plusargs=""
  [ $self_test -eq 1 ] && plusargs="+self_test"
  case $SIMULATOR in
    poppy)
      (cd "$WORK" && poppy sim -F "$FILES" "$CELLS" --top dpc_tracker_tb -G CAM_ENTRIES=$size \
         --seed "$seed" --threads 2 --build-threads 2 $plusargs) > "$log" 2>&1
      ;;
    verilator)
      local sources
      sources=$(sed "s#^\.\./\.\./#$ROOT/#" "$FILES")
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -j 2 --build-jobs 2 \
        --top-module dpc_tracker_tb -GCAM_ENTRIES=$size -Mdir "$WORK/vl_cam$size" \
        $sources "$CELLS" > "$log" 2>&1 &&
      "$WORK/vl_cam$size/Vdpc_tracker_tb" +verilator+seed+$seed $plusargs >> "$log" 2>&1
      ;;
    *)
      echo "tracker_unit.sh: unknown simulator $SIMULATOR" >&2
      return 2
      ;;
  esac
  local status=$?
  if [ $status -eq 0 ] && grep -q "^TRACKER PASS" "$log"; then
    echo "CAM_ENTRIES $size: pass ($log)"
    return 0
  fi
  echo "CAM_ENTRIES $size: fail, exit $status ($log)"
  grep -m 5 -i "error\|TRACKER FAIL" "$log"
  return 1
}

failures=0
for size in 32 8; do
  run_size $size || failures=$((failures + 1))
done

if [ $self_test -eq 1 ]; then
  if [ $failures -eq 2 ]; then
    echo "self-test: both sizes failed on double-bit upsets, as they must"
    exit 0
  fi
  echo "self-test: $((2 - failures)) run(s) passed with uncorrectable keys"
  exit 1
fi
[ $failures -eq 0 ]
