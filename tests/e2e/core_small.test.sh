#!/usr/bin/env bash
# Reduced core end to end: stock flow, recovery, judge of start and result.
# time limit: 5400
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/e2e/core_small
rm -rf "$out"
mkdir -p "$out"
modes="func blocks/core/sdc/func.sdc debug blocks/core/sdc/debug.sdc"

# START
make --no-print-directory start-core-small

# The start is judged while the tool runs.
make --no-print-directory judge CONFIG=signoff/core_small.toml DB=build/start/core_small/start.odb \
    OUT="$out/judge-start" MODES="$modes" > "$out/judge-start.log" 2>&1 &
judge_start=$!

# RECOVERY
bin/anahuac-pwr recover -config blocks/core/anahuac_small.cfg -out "$out/recover"
test -f "$out/recover/result/result.odb"
test -s "$out/recover/changes.txt"
test -s "$out/recover/report.tsv"

make --no-print-directory judge CONFIG=signoff/core_small.toml DB="$out/recover/result/result.odb" \
    OUT="$out/judge-result" MODES="$modes" > "$out/judge-result.log" 2>&1 &
judge_result=$!

# NOISE
# A no-edit reroute of the result's own nets gives each bar its noise band.
tclsh <<TCL > "$out/nets.txt"
set channel [open $out/recover/changes.txt]
foreach line [split [read \$channel] \n] {
    if {[lindex \$line 0] in {route route_retry}} {
        foreach net [lindex \$line 1] { puts [list \$net] }
    }
}
TCL
sort -u -o "$out/nets.txt" "$out/nets.txt"
test -s "$out/nets.txt"
bin/anahuac-pwr recover -config blocks/core/anahuac_small.cfg -no_edits -nets "$out/nets.txt" -out "$out/noise"
make --no-print-directory judge CONFIG=signoff/core_small.toml DB="$out/noise/result/result.odb" \
    OUT="$out/judge-noise" MODES="$modes"

for job in $judge_start $judge_result; do
    if ! wait $job; then
        tail -n 5 "$out"/judge-*.log
        exit 1
    fi
done

# BARS
make --no-print-directory compare START="$out/judge-start/figures.tsv" \
    RESULT="$out/judge-result/figures.tsv" NOISE="$out/judge-noise/figures.tsv" OUT="$out/bars"
