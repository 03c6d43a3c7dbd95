#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh  Unbounded equivalence proofs of single RTL mutants
# ============================================================================
#
# Usage: tests/proofs/mutant_proof.sh NUMBER | --self-test
#
# Exit status 0 means proved equivalent, 1 a counterexample, 2 undecided,
# timed out or not run. With --self-test the two caught changes below must
# each end in a counterexample.

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PROOF_DIR:-$root/build/proofs}
cam_entries=${CAM_ENTRIES:-8}
time_limit=${PROOF_TIMEOUT_S:-1200}

for tool in yosys sby yosys-abc yices-smt2 sed diff; do
    command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 2; }
done

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each mutant is one edit of one RTL file, made here on a copy. The count of
# changed lines guards against a pattern that no longer matches, which would
# compare the RTL with itself.
define_mutant() {
    case $1 in
    10)
        # dpc_cfg.sv: request_byte_enable[1] inverted at the register output,
        # which its own hold path also reads
        source=dpc_cfg.sv
        changed_lines=4
        edit=(-e '/^[[:space:]]*request_byte_enable <= cfg_req_data\[51:49\];/d'
              -e '/^[[:space:]]*logic \[2:0\][[:space:]]*request_byte_enable;/a\
  logic [2:0]  byte_enable_stored;\
  assign request_byte_enable = byte_enable_stored ^ 3'"'"'b010;\
  always_ff @(posedge core_clk) byte_enable_stored <= accept ? cfg_req_data[51:49] : request_byte_enable;')
        ;;
    102)
        # dpc_tracker.sv: 'recheck_state_q == RECHECK_IDLE' stuck at 1 in the
        # load of recheck_desc_q
        source=dpc_tracker.sv
        changed_lines=2
        edit=(-e 's/if (recheck_state_q == RECHECK_IDLE && recheck_waiting) begin/if (1'"'"'b1 \&\& recheck_waiting) begin/')
        ;;
    91)
        # dpc_cfg.sv: write_here of port 0 stuck at 1 in the DPC Control write
        source=dpc_cfg.sv
        changed_lines=2
        edit=(-e 's/if (write_here && select_control && request_byte_enable\[2\]) begin/if ((p == 0 || write_here) \&\& select_control \&\& request_byte_enable[2]) begin/')
        ;;
    17)
        # dpc_tracker.sv: cancel_q inverted in the way 0 valid-bit clear
        source=dpc_tracker.sv
        changed_lines=2
        edit=(-e 's/if (cancel_q && cancel_target_q == TARGET_WAY0) begin/if (!cancel_q \&\& cancel_target_q == TARGET_WAY0) begin/')
        ;;
    *)
        return 1
        ;;
    esac
}

make_mutant() {
    local folder=$1
    mkdir -p "$folder"
    sed "${edit[@]}" "$root/rtl/$source" > "$folder/$source" || return 1
    local count
    count=$(diff "$root/rtl/$source" "$folder/$source" | grep -c '^[<>]')
    if [ "$count" != "$changed_lines" ]; then
        echo "FAIL: the edit changed $count lines of $source, not $changed_lines"
        return 1
    fi
    diff "$root/rtl/$source" "$folder/$source" > "$folder/mutant.diff"
    return 0
}

# Box of the RAM wrapper, from its own port list
ram_box() {
    sed -n '/^module dpc_ram_128x64/,/^);/p' "$root/rtl/dpc_ram_128x64.sv" > "$1/ram_box.sv"
    echo "endmodule" >> "$1/ram_box.sv"
}

# ----------------------------------------------------------------------------
# Proof jobs
# ----------------------------------------------------------------------------

# Configuration completer: property directed reachability on the miter of the
# two copies. Both clocks and every input are free, and both copies start
# from zeros.
cfg_job() {
    local job=$1
    cat > "$job.sby" <<EOF
[options]
mode prove
multiclock on
timeout $time_limit

[engines]
abc pdr

[script]
plugin -i slang
read_slang --top dpc_cfg original/dpc_cfg.sv
proc
rename dpc_cfg original
design -stash original
read_slang --top dpc_cfg mutant/dpc_cfg.sv
proc
rename dpc_cfg mutant
design -stash mutant
design -copy-from original -as original original
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -make_assert original mutant miter
hierarchy -top miter
zinit -all

[files]
original/dpc_cfg.sv $root/rtl/dpc_cfg.sv
mutant/dpc_cfg.sv $mutant_dir/dpc_cfg.sv
EOF
}

# Tracker, step 1: the recheck lemmas of the original RTL hold in every port.
# The port is taken from zeros with all inputs free. Registers on core_clk are
# cut to free inputs, so the slice clock is the only clock and may be gated
# in any pattern. RAM wrapper outputs are free.
port_lemma_job() {
    local job=$1
    cat > "$job.sby" <<EOF
[options]
mode prove
depth 4
timeout $time_limit

[engines]
smtbmc yices

[script]
plugin -i slang
read_verilog -sv -lib ram_box.sv
read_slang --top dpc_port -G CAM_ENTRIES=$cam_entries -D LEMMAS_ASSUMED=0 -D QUEUE_PACING $port_files tracker_lemmas.sv
hierarchy -top dpc_port
proc
flatten
memory
expose -cut w:core_clk %co:+[CLK] t:\$dff %i %co:+[Q] w:* %i
expose -evert t:dpc_ram_128x64
setundef -undriven -anyseq
zinit -all

[files]
ram_box.sv $work_dir/ram_box.sv
tracker_lemmas.sv $root/tests/proofs/tracker_lemmas.sv
$(for file in $port_files; do echo "$file $root/rtl/$file"; done)
EOF
}

# Tracker, step 2: miter of the original and the mutant, with every register
# and output compared and the recheck lemma assumed of the original. Each RAM
# wrapper is cut: its pins are compared and its read data is one free input
# shared by both copies.
tracker_miter_job() {
    local job=$1
    local copy
    local script=""
    for copy in original mutant; do
        script+="read_verilog -sv -lib ram_box.sv
read_slang --top dpc_tracker -G CAM_ENTRIES=$cam_entries -D LEMMAS_ASSUMED=1 $(for file in $tracker_files; do
            if [ "$file" = dpc_tracker.sv ]; then echo -n "$copy/$file "; else echo -n "$file "; fi
        done)$([ $copy = original ] && echo tracker_lemmas.sv)
hierarchy -top dpc_tracker
proc
flatten
memory
expose -evert t:dpc_ram_128x64
expose -dff
rename dpc_tracker $copy
design -stash $copy
"
    done
    cat > "$job.sby" <<EOF
[options]
mode prove
depth 2
timeout $time_limit

[engines]
smtbmc yices

[script]
plugin -i slang
${script}design -copy-from original -as original original
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -make_assert original mutant miter
hierarchy -top miter
zinit -all

[files]
ram_box.sv $work_dir/ram_box.sv
tracker_lemmas.sv $root/tests/proofs/tracker_lemmas.sv
original/dpc_tracker.sv $root/rtl/dpc_tracker.sv
mutant/dpc_tracker.sv $mutant_dir/dpc_tracker.sv
$(for file in $tracker_files; do [ "$file" = dpc_tracker.sv ] || echo "$file $root/rtl/$file"; done)
EOF
}

tracker_files="dpc_pkg.sv dpc_secded_encode.sv dpc_secded_decode.sv dpc_cam.sv dpc_tracker.sv"
port_files="$tracker_files dpc_queue.sv dpc_flush.sv dpc_cpl_format.sv dpc_port.sv"

# ----------------------------------------------------------------------------
# Running a job
# ----------------------------------------------------------------------------

# Prints the verdict and returns 0 proved, 1 counterexample, 2 anything else
run_job() {
    local job=$1
    local start=$SECONDS
    rm -rf "$job"
    (cd "$(dirname "$job")" && TMPDIR=/tmp sby -f "$(basename "$job").sby" > "$job.log" 2>&1)
    local seconds=$((SECONDS - start))
    local status
    status=$(awk '{print $1; exit}' "$job/status" 2>/dev/null)
    local engine
    engine=$(sed -n 's/.*summary: engine_0 (\(.*\)) returned.*/\1/p' "$job.log" | head -1)
    case $status in
    PASS)
        echo "$(basename "$job"): proved, $engine, ${seconds} s, $(grep -o 'successful proof by k-induction\|Property proved' "$job.log" | head -1)"
        return 0
        ;;
    FAIL)
        echo "$(basename "$job"): counterexample, $engine, ${seconds} s, $(grep -o 'counterexample trace.*' "$job.log" | head -1)"
        return 1
        ;;
    *)
        # the witness converter can fail after the engine found the trace
        if grep -q 'was asserted in frame' "$job.log"; then
            echo "$(basename "$job"): counterexample, $engine, ${seconds} s, $(grep -o 'asserted in frame [0-9]*' "$job.log" | head -1)"
            return 1
        fi
        echo "$(basename "$job"): undecided (${status:-no status}), ${seconds} s, see $job.log"
        return 2
        ;;
    esac
}

prove() {
    local number=$1
    define_mutant "$number" || { echo "FAIL: no mutant $number here"; return 2; }
    work_dir=$work/mutant_$number
    mutant_dir=$work_dir/mutant
    rm -rf "$work_dir"
    mkdir -p "$work_dir"
    make_mutant "$mutant_dir" || return 2
    ram_box "$work_dir"

    local status
    case $source in
    dpc_cfg.sv)
        cfg_job "$work_dir/cfg_miter"
        run_job "$work_dir/cfg_miter"
        status=$?
        ;;
    dpc_tracker.sv)
        port_lemma_job "$work_dir/port_lemmas"
        tracker_miter_job "$work_dir/tracker_miter"
        run_job "$work_dir/port_lemmas"
        status=$?
        if [ $status -ne 0 ]; then
            echo "mutant $number: the lemmas of the original RTL were not proved"
            return 2
        fi
        run_job "$work_dir/tracker_miter"
        status=$?
        ;;
    esac
    case $status in
    0) echo "mutant $number: EQUIVALENT" ;;
    1) echo "mutant $number: DIFFERENT" ;;
    *) echo "mutant $number: UNDECIDED" ;;
    esac
    return $status
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

if [ "${1:-}" = "--self-test" ]; then
    status=0
    for number in 91 17; do
        prove "$number"
        result=$?
        if [ $result -ne 1 ]; then
            echo "FAIL: mutant $number, which the bench catches, gave no counterexample"
            status=1
        fi
    done
    [ $status -eq 0 ] && echo "self-test PASS"
    exit $status
fi

[ $# -eq 1 ] || { echo "Usage: $0 NUMBER | --self-test"; exit 2; }
prove "$1"
