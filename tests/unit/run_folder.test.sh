#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
shared_recovery pipe
run=$RECOVERY

# FILES
for path in run.log changes.txt report.tsv summary.txt check \
    snapshot/slow.spef snapshot/typical.spef snapshot/fast.spef snapshot/floors.tsv snapshot/start_figures.tsv snapshot/sdc_objects.txt \
    result/result.odb result/result.def result/result.v result/slow.spef result/typical.spef result/fast.spef; do
    [ -e "$run/$path" ] || fail "the run folder has no $path"
done
rounds=$(grep -c '^round ' "$run/changes.txt")
[ "$rounds" -gt 0 ] || fail "the change list holds no round"
for folder in "$run"/round[0-9]*; do
    for path in proposal.txt apply.log state.odb slow.spef typical.spef fast.spef slack.tsv failures.tsv; do
        [ -e "$folder/$path" ] || fail "$(basename "$folder") has no $path"
    done
done
[ -d "$run/closing" ] || fail "the run folder has no closing round"

# TABLES
head -n 1 "$run/snapshot/floors.tsv" | grep -qx "$(printf 'scene\tcheck\tendpoint\tstart_slack_ps\tfloor_ps')" || fail "floors.tsv has header '$(head -n 1 "$run/snapshot/floors.tsv")'"
for folder in "$run"/round[0-9]*; do
    head -n 1 "$folder/slack.tsv" | grep -qx "$(printf 'scene\tcheck\tendpoint\tslack_ps\tfloor_ps')" || fail "$(basename "$folder")/slack.tsv has header '$(head -n 1 "$folder/slack.tsv")'"
    head -n 1 "$folder/failures.tsv" | grep -qx "$(printf 'kind\tscene\tobject\tvalue_ps\tlimit_ps\tedits')" || fail "$(basename "$folder")/failures.tsv has header '$(head -n 1 "$folder/failures.tsv")'"
done
grep -q '^// anahuac_wiring_id ' "$run/snapshot/slow.spef" || fail "the snapshot's SPEF carries no wiring id"

# LOG AND SUMMARY
# run.log gives one line to each stage with its time; the summary gives leakage
# by flavour, the figures of every scene, the outcomes and reasons, and stage times.
for stage in check snapshot propose verify finish; do
    grep -Eq "\b$stage\b.*[0-9.]+ s\b" "$run/run.log" || fail "run.log has no timed line for stage $stage"
done
summary=$run/summary.txt
for word in SLVT LVT RVT committed left_alone; do
    grep -qw "$word" "$summary" || fail "summary.txt does not mention $word"
done
for mode in func debug; do
    for corner in slow fast; do
        grep -Eq "\b$mode\b.*\b$corner\b|\b${mode}_$corner\b" "$summary" || fail "summary.txt gives no figures of $mode at $corner"
    done
done
awk -F '\t' 'NR > 1 && $7 == "left_alone" { print $9 }' "$run/report.tsv" | sort -u >"$WORK/reasons.txt"
while read -r reason; do
    grep -qw "$reason" "$summary" || fail "summary.txt does not count reason $reason"
done <"$WORK/reasons.txt"
grep -Eqi 'eco|round' "$summary" && grep -Eq '[0-9]+\.[0-9]+' "$summary" || fail "summary.txt gives no stage times"
echo "passed"
