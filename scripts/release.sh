#!/usr/bin/env bash
# Usage: scripts/release.sh BLOCK   (make release-BLOCK, which sets the variables below)
# GATE, if set, is a command that takes a memory estimate in GB and a command,
# and runs the command when that much memory is free (for a shared machine).
set -uo pipefail
cd "$(dirname "$0")/.."

block=${1:?block name}
for variable in TOOL_CONFIG SIGNOFF MODES NOISE GDS_FLOW; do
    test -n "${!variable:-}" || { echo "release: $variable is not set for $block (run make release-$block)"; exit 2; }
done
out=build/release/$block
start=build/start/$block/start.odb
modes=$MODES
bands="BANDS=$NOISE/bands.tsv FROZEN=$NOISE/bands.sha256"
drc="GDS_FLOW=$GDS_FLOW GDS_CONFIG=$SIGNOFF"
mkdir -p $out
printf 'step\tseconds\tstatus\n' > $out/times.tsv
# Every gated command's estimate, wait, measured peak and time (memory_gate.sh).
export MEMORY_GATE_RECORD=$PWD/$out/memory.tsv
printf 'estimate_gb\twait_s\tpeak_kb\tseconds\tcommand\n' > $MEMORY_GATE_RECORD
failed=0
gate() {
    local gigabytes=$1
    shift
    if [ -n "${GATE:-}" ]; then
        $GATE $gigabytes "$@"
    else
        "$@"
    fi
}

# Each step is timed into times.tsv. A step whose output the later ones need
# stops the run; a failed bar or check is recorded and the run goes on.
step() {
    local kind=$1 name=$2
    shift 2
    local begin=$(date +%s)
    "$@" > $out/$name.log 2>&1
    local status=$?
    printf '%s\t%d\t%d\n' $name $(( $(date +%s) - begin )) $status >> $out/times.tsv
    echo "release: $name exit $status after $(( $(date +%s) - begin )) s"
    if [ $status -ne 0 ]; then
        failed=1
        if [ $kind = needed ]; then
            tail -n 20 $out/$name.log
            exit 1
        fi
    fi
}

# START
step needed freeze scripts/freeze.sh $block --check
step needed flow gate 14 make --no-print-directory start-$block
step checked judge_start gate 12 make --no-print-directory judge CONFIG=$SIGNOFF DB=$start \
    OUT=$out/judge-start MODES="$modes"
test -s $out/judge-start/figures.tsv || { echo "release: the start was not judged"; exit 1; }

# RECOVERY AND REPLAY
# With a gate the tool runs each heavy stage through it, so that the waits
# stay off its clock, and the configuration gets the gate as stage_gate.
rm -rf $out/recover $out/replay $out/noise
config=$TOOL_CONFIG
if [ -n "${GATE:-}" ]; then
    config=$out/anahuac.cfg
    cp $TOOL_CONFIG $config
    printf 'set stage_gate {%s}\n' "$GATE" >> $config
fi
step needed recover bin/anahuac-pwr recover -config $config -out $out/recover
step checked replay bin/anahuac-pwr replay -config $config -changes $out/recover/changes.txt -out $out/replay
step checked same_layout gate 6 tests/e2e/same_layout.sh $out/recover/result/result.odb $out/replay/result/result.odb $out/replay-compare

# JUDGEMENT
step checked judge_result gate 12 make --no-print-directory judge CONFIG=$SIGNOFF DB=$out/recover/result/result.odb \
    OUT=$out/judge-result MODES="$modes"
step checked bars make --no-print-directory compare START=$out/judge-start RESULT=$out/judge-result $bands OUT=$out/bars
step checked logic gate 8 signoff run $SIGNOFF --only frozen,equiv -D odb=$out/recover/result/result.odb \
    --out $out/signoff-logic

# The hold-cell table: each start hold cell's reason where it was left alone,
# and start, predicted and delivered fast hold slack where it was removed.
# The delivered slack is the committed state's, which the summary names.
state=$(sed -n 's/^The run finished\. The result is the state in \(.*\)\.$/\1/p' $out/recover/summary.txt)
step checked hold_table env HOLD_CONFIG=$config HOLD_RUN=$out/recover ${state:+HOLD_RESULT=$state} \
    HOLD_OUT=$out/hold_table openroad -no_init -no_splash -exit scripts/noise/hold_table.tcl

# NO-EDIT REROUTE OF THE RESULT'S NETS
tclsh <<TCL > $out/result_nets.txt
set channel [open $out/recover/changes.txt]
foreach line [split [read \$channel] \n] {
    if {[lindex \$line 0] in {route route_retry}} {
        foreach net [lindex \$line 1] { puts [list \$net] }
    }
}
TCL
sort -u -o $out/result_nets.txt $out/result_nets.txt
if [ -s $out/result_nets.txt ]; then
    step checked noise bin/anahuac-pwr recover -config $config -no_edits -nets $out/result_nets.txt -out $out/noise
    step checked judge_noise gate 12 make --no-print-directory judge CONFIG=$SIGNOFF DB=$out/noise/result/result.odb \
        OUT=$out/judge-noise MODES="$modes"
    # A no-edit run keeps the start's leakage, so only its leakage bar may fail.
    step checked bars_noise bash -c "make --no-print-directory compare START=$out/judge-start RESULT=$out/judge-noise \
        $bands OUT=$out/bars-noise; test -s $out/bars-noise/bars.tsv && \
        awk -F '\t' 'NR > 1 && \$1 != \"leakage_nw\" && \$NF != \"pass\" { bad = 1 } END { exit bad }' $out/bars-noise/bars.tsv"
else
    echo "release: the result has no route line, so no net of it was rerouted"
fi

# DRC
step checked drc_start gate 4 make --no-print-directory drc $drc DB=$start OUT=$out/drc-start
step checked drc_result gate 4 make --no-print-directory drc $drc DB=$out/recover/result/result.odb OUT=$out/drc-result
step checked drc_compare make --no-print-directory drc-compare START=$out/drc-start RESULT=$out/drc-result \
    BANDS=$NOISE/drc_bands.tsv FROZEN=$NOISE/drc_bands.sha256

column -t $out/times.tsv
exit $failed
