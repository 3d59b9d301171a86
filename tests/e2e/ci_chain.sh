#!/usr/bin/env bash
# Usage: CI_BUILD=build/ci tests/e2e/ci_chain.sh (make ci-e2e sets the rest)
set -euo pipefail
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

# Each part's wall time goes into times.tsv.
echo -e "part\tseconds" > "$out/times.tsv"
timed() {
    local part=$1
    shift
    local began=$SECONDS
    echo "ci: $part" >&2
    "$@"
    echo -e "$part\t$((SECONDS - began))" >> "$out/times.tsv"
}

judge() {
    make --no-print-directory judge CONFIG=signoff/ci.toml DB="$1" OUT="$2" MODES="$modes" \
        CI_BUILD="$build" > "$2.log" 2>&1 || { tail -n 20 "$2.log"; echo "ci: judge of $1 failed ($2.log)"; return 1; }
}

# START
timed flow make --no-print-directory start-ci CI_BUILD="$build" CI_CORES="$cores"

# The stock flow must leave hold buffers, so that hold-cell removal has work.
holds=$(grep -c '^ *BUF[^ ]* *hold[0-9]* *(' "$start/start.v" || true)
echo "ci: $holds hold buffers of the stock flow in $start/start.v"
if [ "$holds" -eq 0 ]; then
    echo "ci: the start holds no hold buffer of the stock flow"
    exit 1
fi

# The start is judged while the noise run goes on.
timed judge_start judge "$start/start.odb" "$out/judge-start" &
judge_start=$!

# NOISE RUN
timed sample env ODB="$start/start.odb" COUNT="$nets" SEED="$seed" OUT="$out/noise_nets.txt" \
    openroad -no_init -no_splash -exit scripts/noise/sample_nets.tcl > "$out/sample.log" 2>&1
tclsh tests/e2e/settings.tcl -template blocks/ci/anahuac.cfg.in -start "$start" -out "$out/noise.cfg"
timed noise_run bin/anahuac-pwr recover -config "$out/noise.cfg" -no_edits -nets "$out/noise_nets.txt" \
    -out "$out/noise" > "$out/noise.log" 2>&1 || { tail -n 20 "$out/noise.log"; exit 1; }
timed judge_noise judge "$out/noise/result/result.odb" "$out/judge-noise"
wait $judge_start

# SETTINGS
# Guards, noise allowances and the band table by spread.tcl, frozen with its checksum.
make --no-print-directory spread START_JUDGE="$out/judge-start" START_SLACK="$out/noise/snapshot/floors.tsv" \
    NOISE_JUDGE="$out/judge-noise" NOISE_SLACK="$out/noise/round1/slack.tsv" OUT="$out/spread" > "$out/spread.log"
sha256sum "$out/spread/bands.tsv" > "$out/bands.sha256"
tclsh tests/e2e/settings.tcl -template blocks/ci/anahuac.cfg.in -start "$start" -out "$out/anahuac.cfg" -spread "$out/spread/spread.tsv" -bands "$out/spread/bands.tsv"

# RECOVERY
timed recovery bin/anahuac-pwr recover -config "$out/anahuac.cfg" -out "$out/recover" > "$out/recover.log" 2>&1 \
    || { tail -n 20 "$out/recover.log"; exit 1; }
test -f "$out/recover/result/result.odb"
test -s "$out/recover/changes.txt"
timed judge_result judge "$out/recover/result/result.odb" "$out/judge-result"

# BARS
# Every bar is asserted, and the recovery must have kept a reroute round.
status=0
make --no-print-directory compare START="$out/judge-start" RESULT="$out/judge-result" \
    BANDS="$out/spread/bands.tsv" FROZEN="$out/bands.sha256" OUT="$out/bars" || status=1
if ! grep -q '^route ' "$out/recover/changes.txt"; then
    echo "ci: the recovery kept no reroute round (see $out/recover/summary.txt)"
    status=1
fi
tr "\t" " " < "$out/times.tsv"
exit $status
