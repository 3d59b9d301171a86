#!/usr/bin/env bash
# time limit: 300
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
for command in signoff sta make tclsh; do
    command -v $command >/dev/null || fail "$command is not on PATH"
done
start=build/cases/pipe

# ONE-MODE CONFIGURATION
# pipe with its debug mode left out: the tool's configuration and the judge's MODES
# name func alone, and nothing else is written for the block.
config=$WORK/one_mode.cfg
config_with $start/anahuac.cfg $config modes "{func tests/cases/pipe_func.sdc}"
modes="func tests/cases/pipe_func.sdc"

cat >$WORK/design.json <<EOF
{"top": "pipe", "files": ["tests/cases/pipe.v"], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 0.4, "target_ns": 0.4}],
 "reset": null, "bench": null, "spec": null, "model": null, "macros": ["fakeram7_64x21"], "platform": "asap7",
 "flow": {"config": null, "sdc": ["tests/cases/pipe_func.sdc"]},
 "goal": null, "lineage": {"kind": "own", "documents": []}}
EOF
cat >$WORK/signoff.toml <<EOF
kind = "block"
kit = "asap7"
design = "$WORK/design.json"
cells = 100

[vars]
odb = "$start/start.odb"

[files]
odb = "\$odb"

[[mode]]
name = "func"
sdc = ["tests/cases/pipe_func.sdc"]

[[macro]]
name = "fakeram7_64x21"
EOF

# The start is judged while the tool runs.
judge_background() {
    local label=$1 db=$2
    note "make judge DB=$db OUT=$WORK/$label &"
    ( make --no-print-directory judge CONFIG=$WORK/signoff.toml DB=$db OUT=$WORK/$label MODES="$modes" \
        >"$WORK/$label.out" 2>&1; echo $? >"$WORK/$label.status" ) &
}
judge_background judge-start $start/start.odb

# CHECK
anahuac check check -config $config -out $WORK/check
[ "$RC" = 0 ] || fail "check of the one-mode configuration exits $RC ($WORK/check.out)"
report=$WORK/check/check/report.tsv
[ -f "$report" ] || fail "check wrote no $report"
failed=$(awk -F '\t' 'NR > 1 && $2 != "pass" { print $1 }' "$report")
[ -z "$failed" ] || fail "check does not pass: $(echo $failed) ($report)"

# A SECOND MODE WITHOUT ITS SDC
missing=$WORK/debug_missing.sdc
config_with $start/anahuac.cfg $WORK/missing_sdc.cfg modes "{func tests/cases/pipe_func.sdc debug $missing}"
anahuac check_missing check -config $WORK/missing_sdc.cfg -out $WORK/check_missing
[ "$RC" = 1 ] || fail "check with a missing SDC for mode debug exits $RC, not 1 ($WORK/check_missing.out)"
only_error_written $WORK/check_missing
grep -q "SDC of mode debug: $missing does not exist" $WORK/check_missing/error.txt ||
    fail "check's error does not name the missing SDC of mode debug: $(head -n 1 $WORK/check_missing/error.txt)"
anahuac recover_missing recover -config $WORK/missing_sdc.cfg -out $WORK/recover_missing
[ "$RC" = 1 ] || fail "recover with a missing SDC for mode debug exits $RC, not 1 ($WORK/recover_missing.out)"
only_error_written $WORK/recover_missing

# RECOVERY
run=$WORK/recover
anahuac recover recover -config $config -out $run
[ "$RC" = 0 ] || fail "the one-mode recovery exits $RC ($WORK/recover.out)"
changes=$run/changes.txt
[ -f "$changes" ] || fail "the recovery wrote no $changes"
grep -qE '^(remove|resize) ' "$changes" || fail "the recovery's change list holds no removal or resize"
grep -qE '^route ' "$changes" || fail "the recovery's change list holds no route line"
committed=$(awk -F '\t' 'NR > 1 && ($2 == "remove" || $2 == "resize") && $7 == "committed"' $run/report.tsv | wc -l)
[ "$committed" -gt 0 ] || fail "report.tsv commits no removal or resize, so no reroute round was kept"
grep -qE '^[0-9]+ +committed +reroute' $run/summary.txt || fail "summary.txt shows no committed reroute round"
note "$committed removals and resizes committed, $(grep -c '^route' "$changes") route lines"

# REPLAY
anahuac replay replay -config $config -changes $changes -out $WORK/replay
[ "$RC" = 0 ] || fail "replay exits $RC ($WORK/replay.out)"
tests/e2e/same_layout.sh $run/result/result.odb $WORK/replay/result/result.odb $WORK/same_layout \
    >$WORK/same_layout.out 2>&1 || fail "replay does not give the recovery's layout ($WORK/same_layout.out)"
diff <(grep -v '^//' $run/result/result.v) <(grep -v '^//' $WORK/replay/result/result.v) >$WORK/netlist.diff ||
    fail "the replayed netlist differs ($WORK/netlist.diff)"

# JUDGE
judge_background judge-result $run/result/result.odb
wait

# Sign-off fails the case's own SDC items (no port budgets, the macro's derate) and its
# start hold at the slow corner, so a judgement may end with that verdict once its
# figures are written, as long as the result fails exactly what the start fails.
signoff_failures() {
    tclsh <<TCL
package require json
set report [json::json2dict [read [open $1/signoff/report.json]]]
dict for {check entry} [dict get \$report checks] {
    if {[dict get \$entry status] ne "fail"} continue
    set named 0
    foreach item [dict get \$entry items] {
        if {[dict get \$item status] eq "fail"} { puts \$check:[dict get \$item name]; set named 1 }
    }
    if {!\$named} { puts \$check }
}
TCL
}
for label in judge-start judge-result; do
    status=$(status_of $label)
    note "$label exit $status ($WORK/$label.out)"
    if [ "$status" != 0 ]; then
        grep -q '^judge: figures written, but signoff run failed' $WORK/$label.out ||
            fail "make judge of $label exits $status without its figures ($WORK/$label.out)"
    fi
    for table in figures.tsv histogram.tsv electrical.tsv; do
        [ -s $WORK/$label/$table ] || fail "$label wrote no $table"
    done
    signoff_failures $WORK/$label | sort >$WORK/$label.signoff_failures ||
        fail "cannot read $WORK/$label/signoff/report.json"
done
diff $WORK/judge-start.signoff_failures $WORK/judge-result.signoff_failures >$WORK/signoff_failures.diff ||
    fail "sign-off fails other items on the result than on the start ($WORK/signoff_failures.diff)"

# A judge asked for a mode that sign-off did not time stops.
make --no-print-directory judge-figures SIGNOFF=$WORK/judge-start/signoff OUT=$WORK/judge-missing \
    MODES="$modes debug tests/cases/pipe_debug.sdc" >$WORK/judge-missing.out 2>&1 &&
    fail "judge-figures with a mode debug that sign-off did not time exits 0"
grep -q 'judge: signoff timed no mode debug' $WORK/judge-missing.out ||
    fail "judge-figures does not name the missing mode ($WORK/judge-missing.out)"

# COMPARE
bands=$WORK/bands.tsv
printf 'figure\tmode\tcorner\tband\tunit\n' >$bands
printf '%s\t%s\t%s\t%s\t%s\n' setup_wns func slow 0.0000 ps setup_tns func slow 0.0000 ps \
    hold_violations func fast 0 count hold_tns func fast 0.0000 ps >>$bands
sha256sum $bands >$WORK/bands.sha256
make --no-print-directory compare START=$WORK/judge-start RESULT=$WORK/judge-result BANDS=$bands \
    FROZEN=$WORK/bands.sha256 OUT=$WORK/bars >$WORK/compare.out 2>&1
status=$?
note "compare exit $status: $(grep '^compare: [0-9]' $WORK/compare.out)"
[ "$status" = 0 ] || fail "compare exits $status ($WORK/compare.out)"
bars=$WORK/bars/bars.tsv
rows=$(($(wc -l <$bars) - 1))
[ "$rows" = 15 ] || fail "bars.tsv has $rows bars, one mode gives 15"
for bar in "hold_violations func fast" "hold_tns func fast" "setup_wns func slow" "setup_tns func slow" \
    "leakage_nw func typical" "cell_area_um2 - -"; do
    awk -F '\t' -v want="$bar" '$1 " " $2 " " $3 == want { found = 1 } END { exit !found }' $bars ||
        fail "bars.tsv has no bar $bar"
done

# A band table that bands a second mode is refused.
debug_bands=$WORK/bands_debug.tsv
cp $bands $debug_bands
printf 'setup_wns\tdebug\tslow\t0.0000\tps\n' >>$debug_bands
sha256sum $debug_bands >$WORK/bands_debug.sha256
make --no-print-directory compare START=$WORK/judge-start RESULT=$WORK/judge-result BANDS=$debug_bands \
    FROZEN=$WORK/bands_debug.sha256 OUT=$WORK/bars_debug >$WORK/compare_debug.out 2>&1 &&
    fail "compare with a band of mode debug exits 0"
grep -q 'bands setup_wns debug slow, which is no banded bar' $WORK/compare_debug.out ||
    fail "compare does not refuse the band of mode debug ($WORK/compare_debug.out)"

# ONLY FUNC IN THE OUTPUTS
for round in $run/round*/; do
    scenes=$(awk -F '\t' 'NR > 1 { print $1 }' $round/slack.tsv | sort -u | tr '\n' ' ')
    [ "$scenes" = "func_fast func_slow " ] ||
        fail "$(basename $round)/slack.tsv times scenes '$scenes', not func_fast and func_slow"
done
for label in judge-start judge-result; do
    timed=$(ls $WORK/$label/signoff/timing | tr '\n' ' ')
    [ "$timed" = "func " ] || fail "sign-off of $label timed modes '$timed'"
    scenes=$(cd $WORK/$label/scenes && ls *.tsv | sed 's/\..*//' | sort -u)
    [ "$scenes" = func ] || fail "$label has scenes of modes $(echo $scenes)"
    [ $(ls $WORK/$label/scenes/*.endpoints.tsv | wc -l) = 3 ] || fail "$label has no three func scenes"
    rows=$(($(wc -l <$WORK/$label/figures.tsv) - 1))
    [ "$rows" = $((3 * 9 + 7 + 8)) ] || fail "$label/figures.tsv has $rows figures, one mode gives 42"
done

# Every table with a scene or mode column names func alone.
tables=$(find $run $WORK/replay $WORK/judge-start $WORK/judge-result $WORK/bars -name '*.tsv' ! -path '*/signoff/*' \
    ! -path '*/scenes/*')
awk -F '\t' '
    FNR == 1 { scene = 0; mode = 0; for (i = 1; i <= NF; i++) { if ($i == "scene") scene = i; if ($i == "mode") mode = i }; next }
    scene && $scene !~ /^func_(slow|typical|fast)$/ { print FILENAME ": scene " $scene; exit 1 }
    mode && $mode != "func" && $mode != "-" { print FILENAME ": mode " $mode; exit 1 }' $tables >$WORK/modes.out ||
    fail "a table names another mode: $(cat $WORK/modes.out)"
others=$(grep -rIlw debug $run $WORK/replay $WORK/judge-start $WORK/judge-result $WORK/bars \
    --exclude='*.spef' --exclude='*.def' --exclude='*.v' | head -n 3)
[ -z "$others" ] || fail "outputs name the debug mode: $(echo $others)"
scenes=$(grep -rIhoE '\b[A-Za-z0-9]+_(slow|typical|fast)\b' $run $WORK/replay $WORK/bars \
    --exclude='*.spef' --exclude='*.def' --exclude='*.v' | sort -u | grep -v '^func_' | head -n 3)
[ -z "$scenes" ] || fail "outputs name scenes of another mode: $(echo $scenes)"
echo "passed"
