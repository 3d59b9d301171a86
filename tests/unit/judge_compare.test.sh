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

# Writes a pin table for a figures table: "kind mode corner pin" for each violating pin.
pins() {
    table=$1
    shift
    { printf 'kind\tmode\tcorner\tpin\n'; [ $# -eq 0 ] || printf '%s\n' "$@" | tr ' ' '\t'; } > $out/$table
}
pins start_pins.tsv "slew debug slow u1/Y" "slew debug slow u2/Y"

# FROZEN BANDS
printf '%s\n' "figure mode corner band unit" "setup_wns func slow 2.0000 ps" "setup_tns func slow 0.0000 ps" \
    "hold_violations func fast 0 count" "hold_tns func fast 0.0000 ps" "setup_wns debug slow 0.0000 ps" \
    "setup_tns debug slow 2.0000 ps" "hold_violations debug fast 1 count" "hold_tns debug fast 0.5000 ps" \
    | tr ' ' '\t' > $out/bands.tsv
sha256sum $out/bands.tsv > $out/bands.sha256
frozen="-bands $out/bands.tsv -frozen $out/bands.sha256"

# A GOOD RESULT
edit good.tsv "leakage_nw func typical 780.0000" "setup_wns func slow 11.0000" "setup_tns debug slow -11.5000" \
    "hold_violations debug fast 3" "hold_tns debug fast -2.9000" "cell_area_um2 - - 1990.0000"
compare 0 -start $start -result $out/good.tsv -start_pins $out/start_pins.tsv -result_pins $out/start_pins.tsv \
    $frozen -out $out/bars.tsv
test "$(wc -l < $out/bars.tsv)" -eq $((1 + 1 + 2 * 4 + 2 * 3 * 3 + 1))
expect_bar leakage_nw func typical pass
expect_bar setup_wns func slow pass
expect_bar hold_violations debug fast pass

# LEAKAGE NOT RECOVERED
edit leaky.tsv "leakage_nw func typical 810.0000"
compare 1 -start $start -result $out/leaky.tsv -start_pins $out/start_pins.tsv -result_pins $out/start_pins.tsv \
    $frozen -out $out/bars.tsv
expect_bar leakage_nw func typical fail

# BEYOND THE NOISE BAND
edit worse.tsv "leakage_nw func typical 700.0000" "hold_tns debug fast -3.1000" "setup_wns func slow 10.4000"
compare 1 -start $start -result $out/worse.tsv -start_pins $out/start_pins.tsv -result_pins $out/start_pins.tsv \
    $frozen -out $out/bars.tsv
expect_bar hold_tns debug fast fail
expect_bar setup_wns func slow fail

# NEW ELECTRICAL VIOLATION AND MORE AREA
edit electrical.tsv "leakage_nw func typical 700.0000" "fanout_violations func fast 1" "cell_area_um2 - - 2000.0100"
pins electrical_pins.tsv "slew debug slow u1/Y" "slew debug slow u2/Y" "fanout func fast u3/Y"
compare 1 -start $start -result $out/electrical.tsv -start_pins $out/start_pins.tsv \
    -result_pins $out/electrical_pins.tsv $frozen -out $out/bars.tsv
expect_bar new_fanout_pins func fast fail
expect_bar cell_area_um2 - - fail

# A ROW MISSING, A BAD VALUE, A MISSING TABLE
grep -v "^hold_tns	debug	fast" $out/good.tsv > $out/short.tsv
compare 2 -start $start -result $out/short.tsv -start_pins $out/start_pins.tsv -result_pins $out/start_pins.tsv \
    $frozen -out $out/bars.tsv
grep -q "lacks hold_tns debug fast" $out/compare.log
test ! -e $out/bars.tsv
sed 's/^setup_wns	func	slow	11.0000/setup_wns	func	slow	n\/a/' $out/good.tsv > $out/unread.tsv
compare 2 -start $start -result $out/unread.tsv -start_pins $out/start_pins.tsv -result_pins $out/start_pins.tsv \
    $frozen -out $out/bars.tsv
grep -q "no numeric value" $out/compare.log
compare 2 -start $start -result $out/absent.tsv -start_pins $out/start_pins.tsv -result_pins $out/start_pins.tsv \
    $frozen -out $out/bars.tsv
grep -q "no figures table" $out/compare.log
echo PASS
