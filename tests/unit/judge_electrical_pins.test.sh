#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases/judge
out=$root/build/judge-tests2/electrical_pins
rm -rf $out
mkdir -p $out

# START
# The start has two slew violations in debug at the slow corner, u_dbg0/A and u_dbg1/A.
start=$out/start.tsv
{ cat $cases/figures_start.tsv; printf 'leakage_opensta_nw\tfunc\ttypical\t500.0000\tnW\n'; } > $start
start_pins=$cases/electrical_start.tsv
cp $cases/bands.tsv $out/bands.tsv
sha256sum $out/bands.tsv > $out/bands.sha256

# Copies the start table with some figures changed: "figure mode corner value" for each.
edit() {
    table=$1
    shift
    printf '%s\n' "$@" | awk -F '\t' -v OFS='\t' '
        NR == FNR { split($0, change, " "); value[change[1] " " change[2] " " change[3]] = change[4]; next }
        ($1 " " $2 " " $3) in value { $4 = value[$1 " " $2 " " $3] }
        { print }' - $start > $out/$table
}

# A pin table from lines of "kind mode corner pin".
pins() {
    table=$1
    shift
    { printf 'kind\tmode\tcorner\tpin\n'; [ $# -eq 0 ] || printf '%s\n' "$@" | tr ' ' '\t'; } > $out/$table
}

# Runs compare and checks its exit status.
compare() {
    expected=$1
    label=$2
    shift 2
    rm -f $out/bars.tsv
    status=0
    tclsh scripts/judge/compare.tcl "$@" > $out/$label.log 2>&1 || status=$?
    if [ $status -ne $expected ]; then
        echo "FAIL: $label: compare exits $status, expected $expected ($out/$label.log)"
        tail -3 $out/$label.log
        exit 1
    fi
    echo "$label: compare exits $status"
}
verdict() {
    awk -F '\t' -v b="$1" -v m="$2" -v c="$3" '$1 == b && $2 == m && $3 == c { print $NF }' $out/bars.tsv
}
frozen="-bands $out/bands.tsv -frozen $out/bands.sha256"

# THE SAME PINS
# Leakage falls to 0.70 of the start and nothing else moves.
edit result.tsv "leakage_nw func typical 700.0000"
pins same.tsv "slew debug slow u_dbg0/A" "slew debug slow u_dbg1/A"
compare 0 same -start $start -result $out/result.tsv -start_pins $start_pins -result_pins $out/same.tsv $frozen -out $out/bars.tsv
[ "$(verdict leakage_nw func typical)" = pass ] || { echo "FAIL: the leakage bar is '$(verdict leakage_nw func typical)'"; exit 1; }

# EQUAL COUNTS, ANOTHER PIN
# u_dbg1/A is fixed and u_dbg2/A breaks the slew limit, so the count stays at two.
pins swapped.tsv "slew debug slow u_dbg0/A" "slew debug slow u_dbg2/A"
compare 1 swapped -start $start -result $out/result.tsv -start_pins $start_pins -result_pins $out/swapped.tsv $frozen -out $out/bars.tsv
[ -s $out/bars.tsv ] || { echo "FAIL: swapped: no bar table"; exit 1; }
failing=$(awk -F '\t' '$2 == "debug" && $3 == "slow" && $NF == "fail" { print $1 }' $out/bars.tsv | paste -sd ' ')
# The bar is named by its kind (slew_violations, new_slew_pins or the like).
if ! echo " $failing " | grep -q 'slew'; then
    echo "FAIL: swapped: no slew bar of debug slow fails, the failing debug slow bars are '$failing'"
    exit 1
fi
others=$(awk -F '\t' 'NR > 1 && $NF == "fail" && !($2 == "debug" && $3 == "slow") { print $1, $2, $3 }' $out/bars.tsv | paste -sd ',')
[ -z "$others" ] || { echo "FAIL: swapped: bars of other scenes fail: $others"; exit 1; }

# The new pin alone at another corner, with that corner's count raised.
edit moved.tsv "leakage_nw func typical 700.0000" "slew_violations debug slow 1" "slew_violations debug fast 1"
pins moved_pins.tsv "slew debug slow u_dbg0/A" "slew debug fast u_dbg1/A"
compare 1 moved -start $start -result $out/moved.tsv -start_pins $start_pins -result_pins $out/moved_pins.tsv $frozen -out $out/bars.tsv

# A start pin fixed and no new one
edit fixed.tsv "leakage_nw func typical 700.0000" "slew_violations debug slow 1"
pins fixed_pins.tsv "slew debug slow u_dbg1/A"
compare 0 fixed -start $start -result $out/fixed.tsv -start_pins $start_pins -result_pins $out/fixed_pins.tsv $frozen -out $out/bars.tsv

# Header-only tables on both sides when neither has a violation
edit clean_start.tsv "slew_violations debug slow 0"
edit clean.tsv "leakage_nw func typical 700.0000" "slew_violations debug slow 0"
pins empty.tsv
compare 0 empty -start $out/clean_start.tsv -result $out/clean.tsv -start_pins $out/empty.tsv -result_pins $out/empty.tsv $frozen -out $out/bars.tsv

# MISSING PIN TABLES
compare 2 no_result_file -start $start -result $out/result.tsv -start_pins $start_pins -result_pins $out/absent.tsv $frozen -out $out/bars.tsv
compare 2 no_start_file -start $start -result $out/result.tsv -start_pins $out/absent.tsv -result_pins $out/same.tsv $frozen -out $out/bars.tsv
compare 2 no_result_option -start $start -result $out/result.tsv -start_pins $start_pins $frozen -out $out/bars.tsv
compare 2 no_start_option -start $start -result $out/result.tsv -result_pins $out/same.tsv $frozen -out $out/bars.tsv
echo PASS
