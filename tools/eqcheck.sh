#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh  Equivalence of the flow's last netlist with the RTL
# ============================================================================

# Usage: eqcheck.sh NETLIST SYNTH_DIR WORK_DIR [--self-test]
# SYNTH_DIR holds the stages and hints of the synthesis that the netlist came from.
# The self-test clears the write mask of one RAM in a copy of the netlist,
# which the RTL ties high, and must be told apart (exit 1).
set -uo pipefail

netlist=$1
synth_dir=$2
work=$3
mode=${4:-}
lib_dir=${KIT_LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
cam_entries=${CAM_ENTRIES:?CAM_ENTRIES is not set}
threads=${THREADS:-4}
budget_s=${EQCHECK_BUDGET_S:-1800}
[ "${4:-}" = "--self-test" ] && budget_s=600

fail() {
    echo "FAIL $*"
    echo "eqcheck_exit ${status:-n/a} FAIL"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -d "$synth_dir/stages" ] && [ -d "$synth_dir/hints" ] || fail "no stages or hints in $synth_dir"

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$synth_dir/stages" "$synth_dir/hints" "$work/in/"

# Slow-corner libraries of the three flavours, as synthesis reads them
libraries=()
library_options=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        library=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -1)
        [ -n "$library" ] || fail "no $group $vt library in $lib_dir"
        libraries+=("$(readlink -f "$library")")
        library_options+=(--lib "$(readlink -f "$library")")
    done
done

# Reference from the RTL with the RAM as a black box and no scan outputs; the
# RAM's model gives the box its pins
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "no file list in design.json"
gatesyn ref --top dpc_unit -G CAM_ENTRIES=$cam_entries "${library_options[@]}" \
    --blackbox fakeregfile_128x64 --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" tb/dpc_fault_pkg.sv model/fakeregfile_128x64.sv $sources > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; fail "reference not written"; }
grep -q "^stop\b" "$work/in/findings.txt" && fail "the reference stopped, see $work/in/findings.txt"

# An x in the reference (a case default, an undriven bit) is a don't-care of the
# RTL, so the netlist may hold any value there; the findings are listed here.
golden_x=free
if grep -E "^(x|undriven|full_case|parallel_case)\b" "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# The stages of synthesis name the RAM without defining it, so each copy gets
# the box's ports, or the search reads none of them
for stage in "$work"/in/stages/*.v "$work"/in/hints/*.v; do
    [ -f "$stage" ] && cat "$work/in/ref.v.boxes" >> "$stage"
done

# Netlist copy whose scan outputs are inner wires
python3 - "$netlist" "$work/in/netlist.v" $mode <<'PYTHON' || fail "scan outputs not taken off the netlist"
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+dpc_unit\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output\s+(\[15:0\])\s+scan_out\s*;", r"\1wire \2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration")
if len(sys.argv) > 3:
    text, count = re.subn(r"\.wmask_in\(\{[^}]*\}\)", ".wmask_in(64'h0)", text, count=1)
    if count != 1:
        sys.exit("no RAM write mask to change")
open(sys.argv[2], "w").write(text)
PYTHON

quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget_s|" -e "s|@THREADS@|$threads|" \
    tools/eqcheck_job.yaml > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer, which fails as well
cd "$work"
eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -5 run.log
if [ "$mode" = "--self-test" ]; then
    [ $status -eq 1 ] || fail "the changed netlist gave exit $status, not 1"
    echo "eqcheck_self_test exit 1 PASS"
    exit 0
fi
if [ $status -ne 0 ]; then
    fail "eqcheck exit $status, see $work/run.log"
fi
echo "eqcheck_exit 0 PASS"
