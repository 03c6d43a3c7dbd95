#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh  Equivalence of the flow's last netlist with the RTL
# ============================================================================

# Usage: eqcheck.sh NETLIST SYNTH_DIR WORK_DIR [--self-test]
# SYNTH_DIR is the synthesis folder of the run that the netlist came from; its
# hints folder holds the stages as well. The self-test turns the output buffer
# of cfg_req_ready into an inverter in a copy of the netlist, which must be
# told apart (exit 1).
set -uo pipefail

netlist=$1
synth_dir=$2
work=$3
mode=${4:-}
lib_dir=${KIT_LIB_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM}
cam_entries=${CAM_ENTRIES:?CAM_ENTRIES is not set}
threads=${THREADS:-4}
budget_s=${EQUIVALENCE_BUDGET_S:-900}

fail() {
    echo "FAIL $*"
    echo "equivalence_exit ${status:-n/a} FAIL"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$synth_dir/hints/hints.lec" ] || fail "no hints in $synth_dir"

# Snapshot
# The flow may rewrite its outputs while this runs, so the netlist and the hints
# are copied first, together. The checker refuses a path through a symbolic
# link and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/snapshot"
mkdir -p "$work/in" "$work/snapshot"
cp "$netlist" "$work/snapshot/netlist.v"
cp -r "$synth_dir/hints" "$work/in/"

# Job keys that the hints ask for
while read -r key value; do
    grep -q "^$key *$value\$" tools/eqcheck_job.yaml || fail "the hints need '$key $value', which the job lacks"
done < <(sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec")

# Spare flip-flops
# A spare_* flop is left out only while its D is tied and its output reaches
# scan inputs alone, and it becomes a tie-low cell in the copy; any other
# spare flop stops the proof here, by name.
python3 scripts/spare_flops.py "$work/snapshot/netlist.v" --lib-dir "$lib_dir" \
    --write "$work/snapshot/without_spares.v" > "$work/spares.log" 2>&1
spare_status=$?
grep "^FAIL" "$work/spares.log"
grep "^spare_flops " "$work/spares.log" || fail "no verdict on the spare flip-flops, see $work/spares.log"
[ $spare_status -eq 0 ] || fail "a spare flip-flop is not a plain spare, see $work/spares.log"

# Netlist and hints of one synthesis run
# Hints of another run leave most registers without a partner and the search
# ends without an answer, so the flip-flops of the netlist are held against
# the registers that the synthesis kept.
python3 - "$work/snapshot/without_spares.v" "$work/in/hints/ladder.txt" <<'PYTHON' || fail "the netlist and $synth_dir come from different synthesis runs"
import re, sys
text = open(sys.argv[1]).read()
flops = {name.lstrip("\\") for name in re.findall(r"^\s*(?:SDF|DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_\w+\s+(\S+)", text, re.M)}
kept = set()
for line in open(sys.argv[2]):
    fields = line.rstrip("\n").split("\t")
    if len(fields) == 6 and fields[1] == "kept":
        kept.add(fields[2])
for label, names in (("only in the netlist", flops - kept), ("only in the hints", kept - flops)):
    if names:
        print(f"{len(names)} registers {label}, e.g. {sorted(names)[0]}")
if flops != kept:
    sys.exit(1)
print(f"registers: {len(flops)} in the netlist and the hints")
PYTHON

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
design=${DESIGN_FILE:-design.json}
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "no file list in $design"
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
for stage in "$work"/in/hints/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
done

# Netlist copy
# Scan outputs become inner wires. Fill and tap cells of every flavour go, so
# that the job can refuse any other instance that the checker would drop.
python3 - "$work/snapshot/without_spares.v" "$work/in/netlist.v" $mode <<'PYTHON' || fail "netlist copy not written"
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

text, count = re.subn(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
if re.search(r"^\s*(?:FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_", text, re.M):
    sys.exit("a fill or tap cell has connections")
print(f"netlist: {count} fill and tap cells left out")

# Self-test: one gate changed
if len(sys.argv) > 3:
    text, count = re.subn(r"^(\s*)BUFx\w*?(_ASAP7_75t_\w+\s+\S+\s*\([^;]*\.Y\(cfg_req_ready\))",
                          r"\1INVx2\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("no output buffer of cfg_req_ready to change")
    print("self-test: the output buffer of cfg_req_ready is an inverter")
open(sys.argv[2], "w").write(text)
PYTHON

quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@BUDGET@|$budget_s|" -e "s|@THREADS@|$threads|" \
    tools/eqcheck_job.yaml > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer, which fails as well
cd "$work"
rm -f report.json
start=$SECONDS
eqcheck --config job.yaml > run.log 2>&1
status=$?
echo "eqcheck_wall_s $((SECONDS - start))"
grep "Verdict:" run.log | tail -1 | cut -c1-400
if [ "$mode" = "--self-test" ]; then
    [ $status -eq 1 ] || fail "the changed netlist gave exit $status, not 1"
    echo "eqcheck_self_test exit 1 PASS"
    exit 0
fi
[ $status -eq 0 ] || fail "eqcheck exit $status, see $work/run.log"

# A pass must rest on every instance of the netlist copy; the report names
# dropped instances among its assumptions, and only when there are some
dropped=$(python3 -c '
import json, re
report = json.load(open("report.json"))
count = 0 if report["verdict"] == "EQUIVALENT" else "unknown"
for line in report["assumes"]:
    found = re.search(r"instances dropped: (\d+) in the golden, (\d+) in the candidate", line)
    if found:
        count = int(found.group(1)) + int(found.group(2))
print(count)')
[ "$dropped" = "0" ] || fail "the checker dropped $dropped instances, see $work/report.json"
echo "equivalence_exit 0 PASS"
