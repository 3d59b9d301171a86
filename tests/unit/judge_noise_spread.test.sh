#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/judge-tests/noise_spread
rm -rf $out
mkdir -p $out

# Writes a tab-separated table from lines with single spaces.
table() {
    file=$1
    shift
    mkdir -p "$(dirname "$file")"
    printf '%s\n' "$@" | tr ' ' '\t' > "$file"
}

# Copies a table with some slacks changed: "scene check endpoint slack" for a tool table,
# "check endpoint slack" for a judge table.
edit() {
    from=$1
    to=$2
    shift 2
    mkdir -p "$(dirname "$to")"
    printf '%s\n' "$@" | awk -F '\t' -v OFS='\t' '
        NR == FNR { n = split($0, change, " "); key = change[1]; for (i = 2; i < n; i++) key = key " " change[i]
                    value[key] = change[n]; next }
        { key = $1 " " $2; column = 3; if (NF == 5) { key = key " " $3; column = 4 } }
        key in value { $column = value[key] }
        { print }' - "$from" > "$to"
}

# Runs spread and checks its exit status and, where given, a phrase of its output.
spread() {
    expected=$1
    phrase=$2
    shift 2
    status=0
    tclsh scripts/noise/spread.tcl "$@" > $out/spread.log 2>&1 || status=$?
    if [ $status -ne $expected ]; then
        echo "FAIL: spread $* exited with $status, expected $expected"
        cat $out/spread.log
        exit 1
    fi
    if [ -n "$phrase" ] && ! grep -qF "$phrase" $out/spread.log; then
        echo "FAIL: spread $* did not say '$phrase'"
        cat $out/spread.log
        exit 1
    fi
}

row() {
    awk -F '\t' -v f="$1" -v c="$2" -v s="$3" '$1 == f && $2 == c && $3 == s { print $4 " " $6 " " $7 }' $out/spread.tsv | paste -sd ';'
}
expect() {
    if [ "$(row "$1" "$2" "$3")" != "$4" ]; then
        echo "FAIL: $1 $2 $3 is '$(row "$1" "$2" "$3")', expected '$4'"
        exit 1
    fi
}

# TOOL START AND NOISE RUNS
table $out/tool/floors.tsv "scene check endpoint start_slack_ps floor_ps" \
    "func_slow setup r0/D 100.000 40.000" "func_slow setup r1/D 50.000 40.000" \
    "func_slow setup out 200.000 40.000" "func_slow setup q[0]/D 75.000 40.000" \
    "func_slow hold r0/D 20.000 5.000" "func_slow hold r1/D 10.000 5.000" \
    "func_slow hold out 30.000 5.000" "func_slow hold q[0]/D 15.000 5.000" \
    "func_fast setup r0/D 300.000 240.000" "func_fast setup r1/D 250.000 240.000" \
    "func_fast setup out 400.000 240.000" "func_fast setup q[0]/D 280.000 240.000" \
    "func_fast hold r0/D 8.000 5.000" "func_fast hold r1/D 5.000 5.000" \
    "func_fast hold out 12.000 5.000" "func_fast hold q[0]/D 6.000 5.000"
sed '1s/start_slack_ps/slack_ps/' $out/tool/floors.tsv > $out/tool/same.tsv
edit $out/tool/same.tsv $out/tool/a.tsv "func_slow setup r1/D 47.600" "func_fast hold out 11.100"
edit $out/tool/same.tsv $out/tool/b.tsv "func_slow setup r0/D 101.800" "func_fast hold r1/D 6.300"

# JUDGE START AND NOISE RUNS
judge() {
    folder=$1
    table $folder/figures.tsv "figure mode corner value unit" "setup_wns func slow 50.0000 ps" \
        "setup_tns func slow 0.0000 ps" "setup_wns func typical 120.0000 ps" "setup_wns func fast 250.0000 ps" \
        "hold_violations func fast 0 count" "hold_tns func fast 0.0000 ps" "cell_count - - 4 count"
    table $folder/scenes/func.slow.endpoints.tsv "check endpoint slack_ps" \
        "setup out 200.0000" "setup q[0]/D 75.0000" "setup r0/D 98.0000" "setup r1/D 50.5000" \
        "hold out 30.0000" "hold q[0]/D 15.0000" "hold r0/D 21.0000" "hold r1/D 10.0000"
    table $folder/scenes/func.typical.endpoints.tsv "check endpoint slack_ps" \
        "setup out 300.0000" "setup q[0]/D 130.0000" "setup r0/D 150.0000" "setup r1/D 120.0000" \
        "hold out 20.0000" "hold q[0]/D 9.0000" "hold r0/D 12.0000" "hold r1/D 7.0000"
    table $folder/scenes/func.fast.endpoints.tsv "check endpoint slack_ps" \
        "setup out 400.0000" "setup q[0]/D 283.5000" "setup r0/D 300.0000" "setup r1/D 250.0000" \
        "hold out 12.0000" "hold q[0]/D 6.0000" "hold r0/D 8.0000" "hold r1/D 5.0000"
}
judge $out/judge/start
judge $out/judge/a
edit $out/judge/start/scenes/func.typical.endpoints.tsv $out/judge/a/scenes/func.typical.endpoints.tsv "setup r0/D 154.0000"
judge $out/judge/b
edit $out/judge/start/scenes/func.slow.endpoints.tsv $out/judge/b/scenes/func.slow.endpoints.tsv "hold out 27.5000"

# TWO RUNS
tables="-out $out/spread.tsv -bands $out/bands.tsv"
# Setup: tool spread 2.4 ps, judge spread 4.0 ps, tool less judge -3.5 ps, so the guard is 8 ps.
# Hold: tool spread 1.3 ps, judge spread 2.5 ps, tool less judge -1.0 ps, so the guard is 4 ps.
spread 0 "setup_noise_ps 3, lowest setup_guard_ps 8" -start_judge $out/judge/start -start_slack $out/tool/floors.tsv \
    -noise_judge $out/judge/a -noise_slack $out/tool/a.tsv -noise_judge $out/judge/b -noise_slack $out/tool/b.tsv \
    $tables
grep -qF "hold_noise_ps 2, lowest hold_guard_ps 4" $out/spread.log || { echo "FAIL: hold settings"; cat $out/spread.log; exit 1; }
expect tool_spread_worst setup func_slow "-2.400 r1/D $out/tool/a.tsv"
expect tool_spread_worst hold func_fast "1.300 r1/D $out/tool/b.tsv"
expect tool_spread setup func_fast "0.000 - -"
expect judge_spread_worst setup func_typical "4.000 r0/D $out/judge/a"
expect judge_spread hold func_slow "-2.500 out $out/judge/b"
expect tool_judge_difference_worst setup func_fast "-3.500 q[0]/D $out/judge/start"
expect tool_judge_difference hold func_slow "-1.000 r0/D $out/judge/start"
expect setup_noise_ps setup func_slow "3 r1/D $out/tool/a.tsv"
expect hold_guard_ps hold - "4 - -"
expect tool_unmatched setup func_slow "0 - $out/tool/a.tsv;0 - $out/tool/b.tsv"

# The same as one list
spread 0 "setup_noise_ps 3, lowest setup_guard_ps 8" -start_judge $out/judge/start -start_slack $out/tool/floors.tsv \
    -noise_judge "$out/judge/a $out/judge/b" -noise_slack "$out/tool/a.tsv $out/tool/b.tsv" $tables

# BANDS
# The widest worsening over both runs: 3 ps for func WNS (second run) and 0.5 ps for fast hold TNS
# (first run, which the second improves); a run that only improves a figure gives it no band.
table $out/bands/start.tsv "figure mode corner value unit" "setup_wns func slow 12.5000 ps" \
    "setup_tns func slow 0.0000 ps" "hold_violations func fast 2 count" "hold_tns func fast -2.5000 ps" \
    "cell_count - - 4 count"
sed -e 's/^setup_wns\tfunc\tslow\t12.5000/setup_wns\tfunc\tslow\t10.5000/' \
    -e 's/^hold_tns\tfunc\tfast\t-2.5000/hold_tns\tfunc\tfast\t-3.0000/' $out/bands/start.tsv > $out/bands/noise.tsv
sed -e 's/^setup_wns\tfunc\tslow\t12.5000/setup_wns\tfunc\tslow\t9.5000/' \
    -e 's/^hold_tns\tfunc\tfast\t-2.5000/hold_tns\tfunc\tfast\t-2.0000/' $out/bands/start.tsv > $out/bands/noise2.tsv
sed 's/^setup_wns\tfunc\tslow\t12.5000/setup_wns\tfunc\tslow\t14.5000/' $out/bands/start.tsv > $out/bands/better.tsv
band() {
    awk -F '\t' -v f="$1" -v m="$2" -v c="$3" '$1 == f && $2 == m && $3 == c { print $4 }' $out/bands.tsv
}
spread 0 "band setup_wns func slow 3.0000 ps ($out/bands/noise2.tsv)" -start_figures $out/bands/start.tsv \
    -noise_figures $out/bands/noise.tsv -noise_figures $out/bands/noise2.tsv -bands $out/bands.tsv
if [ "$(band setup_wns func slow)" != 3.0000 ] || [ "$(band hold_tns func fast)" != 0.5000 ] \
    || [ "$(band hold_violations func fast)" != 0 ] || [ "$(wc -l < $out/bands.tsv)" -ne 5 ]; then
    echo "FAIL: bands are $(band setup_wns func slow) and $(band hold_tns func fast), expected 3.0000 and 0.5000"
    exit 1
fi
spread 0 "" -start_figures $out/bands/start.tsv -noise_figures $out/bands/better.tsv -bands $out/bands.tsv
test "$(band setup_wns func slow)" = 0.0000 || { echo "FAIL: an improving run gives a band"; exit 1; }
grep -v '^setup_tns' $out/bands/noise2.tsv > $out/bands/short.tsv
spread 1 "$out/bands/short.tsv has no setup_tns for func at slow" -start_figures $out/bands/start.tsv \
    -noise_figures $out/bands/noise.tsv -noise_figures $out/bands/short.tsv -bands $out/bands.tsv
test ! -e $out/bands.tsv || { echo "FAIL: a band table was written from a short noise table"; exit 1; }
spread 1 "given twice" -start_figures $out/bands/start.tsv -noise_figures "$out/bands/noise.tsv $out/bands/noise.tsv" \
    -bands $out/bands.tsv

# AN UNTIMED ENDPOINT AND A FEW UNMATCHED, UNDER THE LIMIT
edit $out/tool/a.tsv $out/tool/untimed.tsv "func_fast hold out untimed"
spread 0 "tool_unmatched func_fast hold: 1 of 4 endpoints on one side only, such as out" \
    -start_judge $out/judge/start -start_slack $out/tool/floors.tsv -noise_judge $out/judge/a \
    -noise_slack $out/tool/untimed.tsv -unmatched_pct 30 $tables
expect tool_unmatched hold func_fast "1 out $out/tool/untimed.tsv"
expect tool_spread_worst hold func_fast "0.000 - -"

# NAMES THAT DO NOT MATCH
# The escaped name of a bus bit must not pass as a zero spread.
sed 's/q\[0\]/q\\[0\\]/' $out/tool/a.tsv > $out/tool/escaped.tsv
spread 1 "do not match" -start_judge $out/judge/start -start_slack $out/tool/floors.tsv \
    -noise_judge $out/judge/a -noise_slack $out/tool/escaped.tsv $tables
test ! -e $out/spread.tsv || { echo "FAIL: a table was written although the names do not match"; exit 1; }
spread 1 "more than 1% of the endpoints do not match" -start_judge $out/judge/start \
    -start_slack $out/tool/floors.tsv -noise_judge $out/judge/a -noise_slack $out/tool/untimed.tsv $tables
sed 's/^\(setup\|hold\)\tq\[0\]/\1\tq_0_/' $out/judge/start/scenes/func.fast.endpoints.tsv > $out/renamed.tsv
cp -r $out/judge/start $out/judge/renamed
cp $out/renamed.tsv $out/judge/renamed/scenes/func.fast.endpoints.tsv
spread 1 "tool_judge_unmatched func_fast setup: 2 of 5 endpoints unmatched" -start_judge $out/judge/renamed \
    -start_slack $out/tool/floors.tsv -noise_judge $out/judge/renamed -noise_slack $out/tool/a.tsv $tables

# MISSING AND EMPTY TABLES
cp -r $out/judge/b $out/judge/missing
rm $out/judge/missing/scenes/func.typical.endpoints.tsv
spread 1 "no table $out/judge/missing/scenes/func.typical.endpoints.tsv" -start_judge $out/judge/start \
    -start_slack $out/tool/floors.tsv -noise_judge $out/judge/missing -noise_slack $out/tool/b.tsv $tables
cp -r $out/judge/b $out/judge/empty
head -1 $out/judge/b/scenes/func.slow.endpoints.tsv > $out/judge/empty/scenes/func.slow.endpoints.tsv
spread 1 "func.slow.endpoints.tsv holds no endpoint" -start_judge $out/judge/start \
    -start_slack $out/tool/floors.tsv -noise_judge $out/judge/empty -noise_slack $out/tool/b.tsv $tables
grep -v '^func_fast' $out/tool/b.tsv > $out/tool/scene_missing.tsv
spread 1 "times the scenes func_slow and start times func_fast func_slow" -start_judge $out/judge/start \
    -start_slack $out/tool/floors.tsv -noise_judge $out/judge/b -noise_slack $out/tool/scene_missing.tsv $tables
spread 1 "every noise run needs both" -start_judge $out/judge/start -start_slack $out/tool/floors.tsv \
    -noise_judge "$out/judge/a $out/judge/b" -noise_slack $out/tool/a.tsv $tables
echo PASS
