#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"

# A planted copy of scripts/gds is given as GDS_SCRIPTS.
scripts=${GDS_SCRIPTS:-scripts/gds}
stock=$(python3 -B $scripts/stock_rules.py) || fail "the installed sign-off gives no stock rule list"
for rule in M4.S.5 V5.M6.AUX.2; do
    grep -qx "$rule" <<<"$stock" || fail "sign-off no longer lists $rule as a stock rule"
done
grep -qx M2.W.1 <<<"$stock" && fail "sign-off lists M2.W.1 as a stock rule"

# DRC FOLDERS
# Folders as make drc leaves them, with one sign-off window over the test area.
# Each marker is given as "rule x y" and drawn as a 0.1 um square.
drc_folder() {
    local folder=$WORK/$1
    shift
    mkdir -p $folder/signoff
    printf '%s\n' '{"top": "core", "checks": {"drc": {"status": "pass", "items": [{"name": "deck"}]}}}' \
        > $folder/signoff/report.json
    printf 'x1\ty1\tx2\ty2\n0.0000\t0.0000\t100.0000\t100.0000\n' > $folder/signoff_windows.tsv
    printf 'rule\tcell\tx1\ty1\tx2\ty2\n' > $folder/drc_markers.tsv
    local marker
    for marker in "$@"; do
        set -- $marker
        printf '%s\tcore\t%s\t%s\t%s\t%s\n' $1 $2 $3 $(awk -v x=$2 -v y=$3 'BEGIN { printf "%.4f\t%.4f", x + 0.1, y + 0.1 }')
    done >> $folder/drc_markers.tsv
    cp $folder/drc_markers.tsv $folder/signoff_markers.tsv
}

# Markers of one rule, 1 um apart in a row
markers() {
    local rule=$1 count=$2 x=$3 y=$4 index
    for ((index = 0; index < count; index++)); do
        echo "$rule $((x + index)) $y"
    done
}

# The start has ten M4.S.5 markers, four V5.M6.AUX.2 and one M2.W.1. The
# reroutes move M4.S.5 to 12, 9 and 11 (band 2, from 8 to 12) and V5.M6.AUX.2
# to 3, 4 and 4 (band 1), at other places than the start's.
mapfile -t start < <(markers M4.S.5 10 1 10; markers V5.M6.AUX.2 4 1 20; echo "M2.W.1 50 50")
drc_folder start "${start[@]}"
mapfile -t reroute1 < <(markers M4.S.5 12 1 11; markers V5.M6.AUX.2 3 1 23; echo "M2.W.1 50 50")
mapfile -t reroute2 < <(markers M4.S.5 9 1 12; markers V5.M6.AUX.2 4 1 21; echo "M2.W.1 50 50")
mapfile -t reroute3 < <(markers M4.S.5 11 1 13; markers V5.M6.AUX.2 4 1 22; echo "M2.W.1 50 50")
drc_folder reroute1 "${reroute1[@]}"
drc_folder reroute2 "${reroute2[@]}"
drc_folder reroute3 "${reroute3[@]}"
reroutes="-reroute $WORK/reroute1 -reroute $WORK/reroute2 -reroute $WORK/reroute3"

# Runs one script and checks its exit status: run EXPECTED LABEL SCRIPT ARGUMENTS...
run() {
    local expected=$1 label=$2 script=$3
    shift 3
    local status=0
    tclsh $scripts/$script.tcl "$@" > $WORK/$label.log 2>&1 || status=$?
    note "$label: $script exits $status"
    [ $status -eq $expected ] || fail "$label: $script exits $status, not $expected ($(tail -n 1 $WORK/$label.log))"
}

# THE BAND TABLE
run 0 bands bands -start $WORK/start $reroutes -out $WORK/frozen/drc_bands.tsv
table=$WORK/frozen/drc_bands.tsv
frozen=$WORK/frozen/drc_bands.sha256
sha256sum --quiet -c $frozen || fail "bands: $frozen does not hold the table's checksum"
row() {
    awk -F '\t' -v rule=$1 '$1 == rule { $1 = $1; print }' $2
}
[ "$(row M4.S.5 $table)" = "M4.S.5 10 9 12 2" ] || fail "bands: M4.S.5 row is '$(row M4.S.5 $table)', not 'M4.S.5 10 9 12 2'"
[ "$(row V5.M6.AUX.2 $table)" = "V5.M6.AUX.2 4 3 4 1" ] || fail "bands: V5.M6.AUX.2 row is '$(row V5.M6.AUX.2 $table)'"
[ "$(row M2.W.1 $table)" = "" ] || fail "bands: M2.W.1 is banded, though it is no stock rule"
rows=$(grep -vc '^#' $table)
[ $rows -eq $(( $(wc -l <<<"$stock") + 1 )) ] || fail "bands: the table has $((rows - 1)) rows for $(wc -l <<<"$stock") stock rules"

# Too few reroutes
run 2 two_reroutes bands -start $WORK/start -reroute $WORK/reroute1 -reroute $WORK/reroute2 -out $WORK/two/drc_bands.tsv
[ -e $WORK/two/drc_bands.tsv ] && fail "two_reroutes: a band table was written from two reroutes"
run 2 same_reroute bands -start $WORK/start -reroute $WORK/reroute1 -reroute $WORK/reroute2 -reroute $WORK/reroute2 \
    -out $WORK/same/drc_bands.tsv

# RESULTS
# compare EXPECTED LABEL RESULT ARGUMENTS...
compare() {
    local expected=$1 label=$2 result=$3
    shift 3
    run $expected $label compare -start $WORK/start -result $WORK/$result -out $WORK/$label/drc_compare.tsv "$@"
}
verdict() {
    awk -F '\t' -v scope=$2 -v rule=$3 '$1 == scope && $2 == rule { print $NF }' $WORK/$1/drc_compare.tsv
}

# Stock markers all moved, counts inside the bands (M4.S.5 12, V5.M6.AUX.2 3)
mapfile -t inside < <(markers M4.S.5 12 1 30; markers V5.M6.AUX.2 3 1 31; echo "M2.W.1 50 50")
drc_folder inside "${inside[@]}"
compare 0 inside inside -bands $table -frozen $frozen
[ "$(verdict inside die M4.S.5)" = pass ] || fail "inside: M4.S.5 at 12 against 10 with a band of 2 is '$(verdict inside die M4.S.5)'"

# One non-stock marker at a new place, stock rules as in the start
drc_folder new_place "${start[@]}" "M2.W.1 60 60"
compare 1 new_place new_place -bands $table -frozen $frozen
[ "$(verdict new_place die M2.W.1)" = fail ] || fail "new_place: a new M2.W.1 marker is '$(verdict new_place die M2.W.1)'"
grep -q 'M2.W.1: 1 markers at new places' $WORK/new_place.log || fail "new_place: the new M2.W.1 marker is not named"

# The non-stock marker moved, its count unchanged
drc_folder moved "${start[@]:0:14}" "M2.W.1 60 60"
compare 1 moved moved -bands $table -frozen $frozen

# Stock counts one past each end of a band: M4.S.5 at 13, V5.M6.AUX.2 at 2
mapfile -t above < <(markers M4.S.5 13 1 10; markers V5.M6.AUX.2 4 1 20; echo "M2.W.1 50 50")
drc_folder above "${above[@]}"
compare 1 above above -bands $table -frozen $frozen
[ "$(verdict above die M4.S.5)" = fail ] || fail "above: M4.S.5 at 13 against 10 with a band of 2 is '$(verdict above die M4.S.5)'"
mapfile -t below < <(markers M4.S.5 10 1 10; markers V5.M6.AUX.2 2 1 20; echo "M2.W.1 50 50")
drc_folder below "${below[@]}"
compare 1 below below -bands $table -frozen $frozen
[ "$(verdict below die V5.M6.AUX.2)" = fail ] || fail "below: V5.M6.AUX.2 at 2 against 4 with a band of 1 is '$(verdict below die V5.M6.AUX.2)'"

# A stock rule with no marker anywhere keeps a band of 0
drc_folder stock_new "${start[@]}" "M6.S.5 70 70"
compare 1 stock_new stock_new -bands $table -frozen $frozen

# THE TABLE'S CHECKSUM
# M4.S.5's band widened to 3, checksum file left as it was
mkdir -p $WORK/edited
sed 's/^M4\.S\.5\t10\t9\t12\t2$/M4.S.5\t10\t9\t12\t3/' $table > $WORK/edited/drc_bands.tsv
cmp -s $table $WORK/edited/drc_bands.tsv && fail "edited: the band was not edited"
sed "s|$WORK/frozen/|$WORK/edited/|" $frozen > $WORK/edited/drc_bands.sha256
compare 2 edited inside -bands $WORK/edited/drc_bands.tsv -frozen $WORK/edited/drc_bands.sha256
compare 2 edited_frozen inside -bands $WORK/edited/drc_bands.tsv -frozen $frozen
compare 2 no_frozen inside -bands $table

# A STOCK RULE WITH NO BAND ROW
mkdir -p $WORK/lacks
grep -v '^M4\.S\.5	' $table > $WORK/lacks/drc_bands.tsv
sha256sum $WORK/lacks/drc_bands.tsv > $WORK/lacks/drc_bands.sha256
compare 2 lacks inside -bands $WORK/lacks/drc_bands.tsv -frozen $WORK/lacks/drc_bands.sha256

# NO STOCK LIST
# A sign-off with no ASAP7 module, and one whose list is empty
mkdir -p $WORK/no_signoff $WORK/empty_signoff/signoff
touch $WORK/empty_signoff/signoff/__init__.py
echo 'STOCK = set()' > $WORK/empty_signoff/signoff/asap7.py
for signoff in no_signoff empty_signoff; do
    run 2 bands_$signoff bands -start $WORK/start $reroutes -out $WORK/$signoff/drc_bands.tsv -signoff $WORK/$signoff
    compare 2 compare_$signoff inside -bands $table -frozen $frozen -signoff $WORK/$signoff
done
echo PASS
