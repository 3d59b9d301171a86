#!/usr/bin/env bash
# Usage: scripts/noise/start_noise.sh BLOCK   (make noise-runs-BLOCK, which sets the variables below)
# GATE, if set, is a command that takes a memory estimate in GB and a command,
# and runs the command when that much memory is free (for a shared machine).
set -uo pipefail
cd "$(dirname "$0")/../.."

block=${1:?block name}
for variable in TOOL_CONFIG SIGNOFF MODES GDS_FLOW; do
    test -n "${!variable:-}" || { echo "noise: $variable is not set for $block (run make noise-runs-$block)"; exit 2; }
done
run=build/run/$block
start=build/start/$block/start.odb
random_seed=${RANDOM_SEED:-29}
passes_seed=${PASSES_SEED:-31}
mkdir -p $run
printf 'step\tseconds\tstatus\n' > $run/noise_times.tsv
gate() {
    local gigabytes=$1
    shift
    if [ -n "${GATE:-}" ]; then
        $GATE $gigabytes "$@"
    else
        "$@"
    fi
}
step() {
    local name=$1
    shift
    local begin=$(date +%s)
    "$@" > $run/$name.log 2>&1
    local status=$?
    printf '%s\t%d\t%d\n' $name $(( $(date +%s) - begin )) $status >> $run/noise_times.tsv
    echo "noise: $name exit $status after $(( $(date +%s) - begin )) s"
    if [ $status -ne 0 ]; then
        tail -n 20 $run/$name.log
        exit 1
    fi
}
judge() {
    gate 12 make --no-print-directory judge CONFIG=$SIGNOFF DB=$1 OUT=$2 MODES="$MODES"
}
sample() {
    gate 6 env ODB=$start COUNT=$1 SEED=$2 OUT=$3 openroad -no_init -no_splash -exit scripts/noise/sample_nets.tcl
}

# START
step start gate 14 make --no-print-directory start-$block
test -s $run/judge-start/figures.tsv || step judge_start judge $start $run/judge-start

# With a gate the tool runs each heavy stage through it (stage_gate).
config=$TOOL_CONFIG
if [ -n "${GATE:-}" ]; then
    config=$run/anahuac.cfg
    cp $TOOL_CONFIG $config
    printf 'set stage_gate {%s}\n' "$GATE" >> $config
fi

# SAMPLES
# The dry proposal's nets, a random sample of the same size, and a second
# random sample of that size split into as many passes as a recovery's
# reroute rounds, since each pass draws its own noise.
rm -rf $run/dry
step dry bin/anahuac-pwr recover -config $config -dry_run -out $run/dry
count=$(grep -c . $run/dry/nets.txt)
test "$count" -gt 0 || { echo "noise: the dry proposal reroutes no net"; exit 1; }
rounds=$(tclsh <<TCL
source lib/anahuac/config.tcl
puts [dict get [anahuac::config::read $TOOL_CONFIG] max_reroute_rounds]
TCL
) || { echo "noise: cannot read max_reroute_rounds from $TOOL_CONFIG"; exit 1; }
step sample_random sample $count $random_seed $run/random_nets.txt
step sample_passes sample $count $passes_seed $run/passes_nets.txt
split -n l/$rounds -d $run/passes_nets.txt $run/passes_nets.
pass_lists=$(ls $run/passes_nets.[0-9]*)
echo "noise: $count nets a sample, the third in $rounds passes"

# NO-EDIT REROUTES
# The three runs are independent and go side by side; each heavy stage still
# passes the memory gate when one is given.
chain() {
    local name=$1 lists=$2
    rm -rf $run/noise-$name
    step noise_$name bin/anahuac-pwr recover -config $config -no_edits \
        $(for list in $lists; do echo -nets $list; done) -out $run/noise-$name
    step judge_noise_$name judge $run/noise-$name/result/result.odb $run/judge-noise-$name
}
chain dry $run/dry/nets.txt &
dry_job=$!
chain random $run/random_nets.txt &
random_job=$!
chain passes "$pass_lists" &
passes_job=$!
failed=0
for job in $dry_job $random_job $passes_job; do
    wait $job || failed=1
done
test $failed -eq 0 || { echo "noise: a no-edit reroute or its judgement failed"; exit 1; }

# SPREAD
# Noise allowances, guards and the band table by spread.tcl; the last pass's
# slack table is the state that each run left.
slacks=""
for name in dry random passes; do
    last=$(ls -d $run/noise-$name/round* | sort -V | tail -1)
    slacks="$slacks $last/slack.tsv"
done
step spread make --no-print-directory spread START_JUDGE=$run/judge-start START_SLACK=$run/noise-dry/snapshot/floors.tsv \
    NOISE_JUDGE="$run/judge-noise-dry $run/judge-noise-random $run/judge-noise-passes" NOISE_SLACK="$slacks" OUT=$run/spread

# COUPLING
# The spread of the endpoints that no rerouted net's path reaches, for
# setup_coupling_ps and hold_coupling_ps.
runs=""
for name in dry random passes; do
    case $name in
        dry) lists=$run/dry/nets.txt ;;
        random) lists=$run/random_nets.txt ;;
        passes) lists=$pass_lists ;;
    esac
    last=$(ls -d $run/noise-$name/round* | sort -V | tail -1)
    runs="$runs {$name $last/slack.tsv $(echo $lists)}"
done
# Paths are searched within the allowances that spread.tcl just set.
cp $config $run/coupling.cfg
awk -F'\t' '$1 == "setup_noise_ps" || $1 == "hold_noise_ps" {print "set " $1 " " $4}' $run/spread/spread.tsv >> $run/coupling.cfg
test $(grep -c '_noise_ps' $run/coupling.cfg) -ge 2 || { echo "noise: spread.tsv gives no noise allowances"; exit 1; }
step coupling gate 8 make --no-print-directory coupling CONFIG=$run/coupling.cfg FLOORS=$run/noise-dry/snapshot/floors.tsv \
    RUNS="$runs" OUT=$run/coupling

# DRC
drc="GDS_FLOW=$GDS_FLOW GDS_CONFIG=$SIGNOFF"
step drc_start gate 4 make --no-print-directory drc $drc DB=$start OUT=$run/drc-start &
jobs_drc=$!
for name in dry random passes; do
    step drc_noise_$name gate 4 make --no-print-directory drc $drc DB=$run/noise-$name/result/result.odb OUT=$run/drc-noise-$name &
    jobs_drc="$jobs_drc $!"
done
failed=0
for job in $jobs_drc; do
    wait $job || failed=1
done
test $failed -eq 0 || { echo "noise: a DRC run failed"; exit 1; }
step drc_bands make --no-print-directory drc-bands START=$run/drc-start \
    REROUTES="$run/drc-noise-dry $run/drc-noise-random $run/drc-noise-passes" OUT=$run/drc-bands

column -t $run/noise_times.tsv
