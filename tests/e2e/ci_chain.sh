#!/usr/bin/env bash
# Usage: CI_BUILD=build/ci tests/e2e/ci_chain.sh (make ci-e2e sets the rest)
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${CI_BUILD:-build/ci}
cores=${CI_CORES:-8}
modes=${CI_MODES:-func blocks/ci/sdc/func.sdc debug blocks/ci/sdc/debug.sdc}
nets=${CI_NOISE_NETS:-120}
seed=${CI_NOISE_SEED:-23}
out=$build/e2e
start=$build/start
rm -rf "$out"
mkdir -p "$out"

# Each step's time and exit status go into times.tsv, with its output in
# NAME.log, and a last row 'end' once the chain has run through. ci.test.sh
# takes the chain's outcome from that table, not from its exit status.
printf 'step\tseconds\tstatus\n' > "$out/times.tsv"
step() {
    local name=$1
    shift
    local begin=$SECONDS
    echo "ci: $name"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    printf '%s\t%d\t%d\n' "$name" $((SECONDS - begin)) $status >> "$out/times.tsv"
    if [ $status -ne 0 ]; then
        tail -n 20 "$out/$name.log"
        echo "ci: $name exit $status ($out/$name.log)"
    fi
    return $status
}

# A step whose output the later ones need stops the chain.
needed() {
    step "$@" || exit 1
}

judge() {
    make --no-print-directory judge CONFIG=signoff/ci.toml DB="$1" OUT="$2" MODES="$modes" CI_BUILD="$build"
}

# The stock flow must leave hold buffers, so that hold-cell removal has work.
hold_buffers() {
    test -s "$start/start.v" || { echo "ci: no netlist $start/start.v"; return 1; }
    local holds
    holds=$(grep -c '^ *BUF[^ ]* *hold[0-9]* *(' "$start/start.v")
    echo "ci: $holds hold buffers of the stock flow in $start/start.v"
    [ "$holds" -gt 0 ]
}

freeze_bands() {
    sha256sum "$out/spread/bands.tsv" > "$out/bands.sha256" &&
    tclsh tests/e2e/settings.tcl -template blocks/ci/anahuac.cfg.in -start "$start" -out "$out/anahuac.cfg" \
        -spread "$out/spread/spread.tsv" -bands "$out/spread/bands.tsv"
}

recovery() {
    bin/anahuac-pwr recover -config "$out/anahuac.cfg" -out "$out/recover" || return 1
    test -f "$out/recover/result/result.odb" || { echo "ci: the recovery wrote no result.odb"; return 1; }
    test -s "$out/recover/changes.txt" || { echo "ci: the recovery wrote no change list"; return 1; }
}

# compare.tcl is run without make, because make gives one status for its exit
# 1 (a bar fails) and its exit 2 (a table that cannot be read).
bars() {
    mkdir -p "$out/bars"
    tclsh scripts/judge/compare.tcl -start "$out/judge-start/figures.tsv" -result "$out/judge-result/figures.tsv" \
        -start_pins "$out/judge-start/electrical.tsv" -result_pins "$out/judge-result/electrical.tsv" \
        -bands "$out/spread/bands.tsv" -frozen "$out/bands.sha256" -out "$out/bars/bars.tsv"
}

# A reroute round must be kept.
reroute_round() {
    local routes
    routes=$(grep -c '^route ' "$out/recover/changes.txt")
    echo "ci: $routes route lines in $out/recover/changes.txt"
    [ "$routes" -gt 0 ] && return 0
    echo "ci: the recovery kept no reroute round (see $out/recover/summary.txt)"
    return 1
}

# START
needed flow make --no-print-directory start-ci CI_BUILD="$build" CI_CORES="$cores"
needed hold_buffers hold_buffers

# The start is judged while the noise run goes on.
step judge_start judge "$start/start.odb" "$out/judge-start" &
judge_start=$!

# NOISE RUN
needed sample env ODB="$start/start.odb" COUNT="$nets" SEED="$seed" OUT="$out/noise_nets.txt" \
    openroad -no_init -no_splash -exit scripts/noise/sample_nets.tcl
needed noise_settings tclsh tests/e2e/settings.tcl -template blocks/ci/anahuac.cfg.in -start "$start" \
    -out "$out/noise.cfg"
needed noise_run bin/anahuac-pwr recover -config "$out/noise.cfg" -no_edits -nets "$out/noise_nets.txt" \
    -out "$out/noise"
needed judge_noise judge "$out/noise/result/result.odb" "$out/judge-noise"
wait $judge_start || exit 1

# SETTINGS
# Guards, noise allowances and the band table by spread.tcl, frozen with its checksum.
needed spread make --no-print-directory spread START_JUDGE="$out/judge-start" \
    START_SLACK="$out/noise/snapshot/floors.tsv" NOISE_JUDGE="$out/judge-noise" \
    NOISE_SLACK="$out/noise/round1/slack.tsv" OUT="$out/spread"
needed settings freeze_bands

# RECOVERY
needed recovery recovery
needed judge_result judge "$out/recover/result/result.odb" "$out/judge-result"

# BARS
# Every bar is asserted, and the recovery must have kept a reroute round.
status=0
step bars bars || status=1
grep '^compare: ' "$out/bars.log"
step reroute reroute_round || status=1
printf 'end\t%d\t%d\n' $SECONDS $status >> "$out/times.tsv"
tr '\t' ' ' < "$out/times.tsv"
exit $status
