#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
start=tests/cases/judge/figures_start.tsv
out=build/judge-tests/compare
rm -rf $out
mkdir -p $out

# Copies the start table with some figures changed: "figure mode corner value" for each.
edit() {
    table=$1
    shift
    printf '%s\n' "$@" | awk -F '\t' -v OFS='\t' '
        NR == FNR { split($0, change, " "); value[change[1] " " change[2] " " change[3]] = change[4]; next }
        ($1 " " $2 " " $3) in value { $4 = value[$1 " " $2 " " $3] }
        { print }' - $start > $out/$table
}

# Runs compare and checks its exit status and, where given, a word of its output.
compare() {
    expected=$1
    shift
    status=0
    tclsh scripts/judge/compare.tcl "$@" > $out/compare.log 2>&1 || status=$?
    if [ $status -ne $expected ]; then
        echo "FAIL: compare $* exited with $status, expected $expected"
        cat $out/compare.log
        exit 1
    fi
}
expect_bar() {
    verdict=$(awk -F '\t' -v b="$1" -v m="$2" -v c="$3" '$1 == b && $2 == m && $3 == c { print $NF }' $out/bars.tsv)
    if [ "$verdict" != "$4" ]; then
        echo "FAIL: bar $1 $2 $3 is '$verdict', expected '$4'"
        exit 1
    fi
}

# NOISE RUN
edit noise.tsv "setup_wns func slow 10.5000" "setup_tns debug slow -12.0000" "hold_tns debug fast -3.0000" \
    "hold_violations debug fast 3"

# A GOOD RESULT
edit good.tsv "leakage_nw func typical 780.0000" "setup_wns func slow 11.0000" "setup_tns debug slow -11.5000" \
    "hold_violations debug fast 3" "hold_tns debug fast -2.9000" "cell_area_um2 - - 1990.0000"
compare 0 -start $start -result $out/good.tsv -noise $out/noise.tsv -out $out/bars.tsv
test "$(wc -l < $out/bars.tsv)" -eq $((1 + 1 + 2 * 4 + 2 * 3 * 3 + 1))
expect_bar leakage_nw func typical pass
expect_bar setup_wns func slow pass
expect_bar hold_violations debug fast pass

# NO NOISE TABLE: the same result breaks its bars, and the output says the bands are zero
compare 1 -start $start -result $out/good.tsv -out $out/bars.tsv
grep -q "no noise table" $out/compare.log
expect_bar setup_wns func slow fail
expect_bar hold_violations debug fast fail
test "$(awk -F '\t' '$1 == "setup_wns" && $2 == "func" { print $6 }' $out/bars.tsv)" = none

# LEAKAGE NOT RECOVERED
edit leaky.tsv "leakage_nw func typical 810.0000"
compare 1 -start $start -result $out/leaky.tsv -noise $out/noise.tsv -out $out/bars.tsv
expect_bar leakage_nw func typical fail

# BEYOND THE NOISE BAND
edit worse.tsv "leakage_nw func typical 700.0000" "hold_tns debug fast -3.1000" "setup_wns func slow 10.4000"
compare 1 -start $start -result $out/worse.tsv -noise $out/noise.tsv -out $out/bars.tsv
expect_bar hold_tns debug fast fail
expect_bar setup_wns func slow fail

# NEW ELECTRICAL VIOLATION AND MORE AREA
edit electrical.tsv "leakage_nw func typical 700.0000" "fanout_violations func fast 1" "cell_area_um2 - - 2000.0100"
compare 1 -start $start -result $out/electrical.tsv -noise $out/noise.tsv -out $out/bars.tsv
expect_bar fanout_violations func fast fail
expect_bar cell_area_um2 - - fail

# TWO NOISE RUNS
# The second run worsens func slow WNS by 3 ps and improves debug fast hold TNS, so the bands are the
# widest worsening over both runs: 3 ps for that WNS and still 0.5 ps for that TNS.
edit noise2.tsv "setup_wns func slow 9.5000" "hold_tns debug fast -2.0000"
edit close.tsv "leakage_nw func typical 780.0000" "setup_wns func slow 9.6000" "hold_tns debug fast -2.9000"
compare 1 -start $start -result $out/close.tsv -noise $out/noise.tsv -out $out/bars.tsv
expect_bar setup_wns func slow fail
compare 0 -start $start -result $out/close.tsv -noise $out/noise.tsv -noise $out/noise2.tsv -out $out/bars.tsv
expect_bar setup_wns func slow pass
expect_bar hold_tns debug fast pass
band() {
    awk -F '\t' -v b="$1" -v m="$2" -v c="$3" '$1 == b && $2 == m && $3 == c { print $6 }' $out/bars.tsv
}
if [ "$(band setup_wns func slow)" != 3.0000 ] || [ "$(band hold_tns debug fast)" != 0.5000 ]; then
    echo "FAIL: bands are $(band setup_wns func slow) and $(band hold_tns debug fast), expected 3.0000 and 0.5000"
    exit 1
fi
grep -q "band setup_wns func slow 3.0000 from $out/noise2.tsv" $out/compare.log
compare 0 -start $start -result $out/close.tsv -noise "$out/noise2.tsv $out/noise.tsv" -out $out/bars.tsv
test "$(band setup_wns func slow)" = 3.0000

# A run that only improves a figure gives it no band.
edit better.tsv "setup_wns func slow 14.5000"
edit slower.tsv "leakage_nw func typical 780.0000" "setup_wns func slow 12.4000"
compare 1 -start $start -result $out/slower.tsv -noise $out/better.tsv -out $out/bars.tsv
expect_bar setup_wns func slow fail
test "$(band setup_wns func slow)" = 0.0000

# A noise table that lacks a row or is given twice
grep -v "^setup_tns	debug	slow" $out/noise2.tsv > $out/noise_short.tsv
compare 2 -start $start -result $out/good.tsv -noise $out/noise.tsv -noise $out/noise_short.tsv -out $out/bars.tsv
grep -q "noise $out/noise_short.tsv lacks setup_tns debug slow" $out/compare.log
compare 2 -start $start -result $out/good.tsv -noise $out/noise.tsv -noise $out/noise.tsv -out $out/bars.tsv
grep -q "given twice" $out/compare.log

# A ROW MISSING, A BAD VALUE, A MISSING TABLE
grep -v "^hold_tns	debug	fast" $out/good.tsv > $out/short.tsv
compare 2 -start $start -result $out/short.tsv -noise $out/noise.tsv -out $out/bars.tsv
grep -q "lacks hold_tns debug fast" $out/compare.log
test ! -e $out/bars.tsv
sed 's/^setup_wns	func	slow	11.0000/setup_wns	func	slow	n\/a/' $out/good.tsv > $out/unread.tsv
compare 2 -start $start -result $out/unread.tsv -noise $out/noise.tsv -out $out/bars.tsv
grep -q "no numeric value" $out/compare.log
compare 2 -start $start -result $out/absent.tsv -out $out/bars.tsv
grep -q "no figures table" $out/compare.log
echo PASS
