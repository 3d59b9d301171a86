#!/usr/bin/env bash
# Reduced core end to end, outside CI: stock flow, judged start, no-edit noise
# run of a random sample and its judgement, settings and bands from it,
# recovery with one reroute round, judged result, and every bar.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/e2e/core_small
start=build/start/core_small
modes="func blocks/core/sdc/func.sdc debug blocks/core/sdc/debug.sdc"
nets=${CORE_SMALL_NOISE_NETS:-390}
seed=${CORE_SMALL_NOISE_SEED:-29}
rm -rf "$out"
mkdir -p "$out"

judge() {
    make --no-print-directory judge CONFIG=signoff/core_small.toml DB="$1" OUT="$2" MODES="$modes" > "$2.log" 2>&1 \
        || { tail -n 20 "$2.log"; echo "core_small: judge of $1 failed ($2.log)"; return 1; }
}

# START
make --no-print-directory start-core-small

# The start is judged while the noise run goes on.
judge "$start/start.odb" "$out/judge-start" &
judge_start=$!

# NOISE RUN
ODB=$start/start.odb COUNT=$nets SEED=$seed OUT=$out/noise_nets.txt \
    openroad -no_init -no_splash -exit scripts/noise/sample_nets.tcl > "$out/sample.log" 2>&1
bin/anahuac-pwr recover -config blocks/core/anahuac_small.cfg -no_edits -nets "$out/noise_nets.txt" -out "$out/noise"
judge "$out/noise/result/result.odb" "$out/judge-noise"
wait $judge_start

# SETTINGS
make --no-print-directory spread START_JUDGE="$out/judge-start" START_SLACK="$out/noise/snapshot/floors.tsv" \
    NOISE_JUDGE="$out/judge-noise" NOISE_SLACK="$out/noise/round1/slack.tsv" OUT="$out/spread"
sha256sum "$out/spread/bands.tsv" > "$out/bands.sha256"
tclsh tests/e2e/settings.tcl -template blocks/core/anahuac_small.cfg -out "$out/anahuac.cfg" \
    -spread "$out/spread/spread.tsv" -bands "$out/spread/bands.tsv"

# RECOVERY
bin/anahuac-pwr recover -config "$out/anahuac.cfg" -out "$out/recover"
test -f "$out/recover/result/result.odb"
test -s "$out/recover/changes.txt"
test -s "$out/recover/report.tsv"
judge "$out/recover/result/result.odb" "$out/judge-result"

# BARS
make --no-print-directory compare START="$out/judge-start" RESULT="$out/judge-result" \
    BANDS="$out/spread/bands.tsv" FROZEN="$out/bands.sha256" OUT="$out/bars"
