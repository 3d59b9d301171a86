#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases/judge
out=$root/build/judge-tests2/frozen_bands
rm -rf $out
mkdir -p $out/frozen $out/edited $out/other

# START AND RESULT
start=$out/start.tsv
{ cat $cases/figures_start.tsv; printf 'leakage_opensta_nw\tfunc\ttypical\t500.0000\tnW\n'; } > $start
pins=$cases/electrical_start.tsv

# Copies the start table with some figures changed: "figure mode corner value" for each.
edit() {
    table=$1
    shift
    printf '%s\n' "$@" | awk -F '\t' -v OFS='\t' '
        NR == FNR { split($0, change, " "); value[change[1] " " change[2] " " change[3]] = change[4]; next }
        ($1 " " $2 " " $3) in value { $4 = value[$1 " " $2 " " $3] }
        { print }' - $start > $out/$table
}
edit result.tsv "leakage_nw func typical 700.0000" "setup_wns func slow 12.2000"
edit beyond.tsv "leakage_nw func typical 700.0000" "setup_wns func slow 11.9000"

# Runs compare on a band table and its checksum file and checks the exit status.
compare() {
    expected=$1
    label=$2
    result=$3
    shift 3
    rm -f $out/bars.tsv
    status=0
    tclsh scripts/judge/compare.tcl -start $start -result $result -start_pins $pins -result_pins $pins "$@" \
        -out $out/bars.tsv > $out/$label.log 2>&1 || status=$?
    if [ $status -ne $expected ]; then
        echo "FAIL: $label: compare exits $status, expected $expected ($out/$label.log)"
        tail -3 $out/$label.log
        exit 1
    fi
    echo "$label: compare exits $status"
}

# THE FROZEN TABLE
# Paths are written whole, so the listed path is the one given to -bands from any folder.
cp $cases/bands.tsv $out/frozen/bands.tsv
sha256sum $out/frozen/bands.tsv > $out/frozen/bands.sha256
compare 0 frozen $out/result.tsv -bands $out/frozen/bands.tsv -frozen $out/frozen/bands.sha256
band=$(awk -F '\t' '$1 == "setup_wns" && $2 == "func" && $3 == "slow" && $NF == "pass" { print "pass" }' $out/bars.tsv)
[ "$band" = pass ] || { echo "FAIL: frozen: setup_wns func slow 0.3 ps under the start with a band of 0.4 ps does not pass"; exit 1; }

# The band is the frozen one: 0.6 ps under the start is beyond it.
compare 1 beyond $out/beyond.tsv -bands $out/frozen/bands.tsv -frozen $out/frozen/bands.sha256
verdict=$(awk -F '\t' '$1 == "setup_wns" && $2 == "func" && $3 == "slow" { print $NF }' $out/bars.tsv)
[ "$verdict" = fail ] || { echo "FAIL: beyond: setup_wns func slow 0.6 ps under the start is '$verdict' with a band of 0.4 ps"; exit 1; }

# AN EDITED TABLE
# setup_wns func slow widened by 0.001 ps where the frozen table lies, checksum left alone.
sed 's/^setup_wns\tfunc\tslow\t0\.4000/setup_wns\tfunc\tslow\t0.4010/' $out/frozen/bands.tsv > $out/edited/bands.tsv
cmp -s $out/frozen/bands.tsv $out/edited/bands.tsv && { echo "FAIL: the band was not edited"; exit 1; }
sed "s|$out/frozen/|$out/edited/|" $out/frozen/bands.sha256 > $out/edited/bands.sha256
compare 2 edited $out/result.tsv -bands $out/edited/bands.tsv -frozen $out/edited/bands.sha256

# A TABLE THAT IS NOT LISTED
# The same bytes under another name
cp $out/frozen/bands.tsv $out/other/bands.tsv
compare 2 not_listed $out/result.tsv -bands $out/other/bands.tsv -frozen $out/frozen/bands.sha256

# -bands with no checksum file
compare 2 no_frozen $out/result.tsv -bands $out/frozen/bands.tsv

# A TABLE THAT LACKS A BANDED BAR
# Each banded bar left out in turn, every table frozen with its own checksum.
for row in "setup_wns func slow" "setup_tns func slow" "hold_violations func fast" "hold_tns func fast" \
    "setup_wns debug slow" "setup_tns debug slow" "hold_violations debug fast" "hold_tns debug fast"; do
    name=$(echo $row | tr ' ' _)
    mkdir -p $out/lacks/$name
    key=$(echo $row | tr ' ' '\t')
    grep -v "^$key	" $out/frozen/bands.tsv > $out/lacks/$name/bands.tsv
    [ "$(wc -l < $out/lacks/$name/bands.tsv)" -eq 8 ] || { echo "FAIL: $row was not left out"; exit 1; }
    sha256sum $out/lacks/$name/bands.tsv > $out/lacks/$name/bands.sha256
    compare 2 lacks_$name $out/result.tsv -bands $out/lacks/$name/bands.tsv -frozen $out/lacks/$name/bands.sha256
done
echo PASS
