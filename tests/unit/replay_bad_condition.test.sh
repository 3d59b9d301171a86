#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
need_case branch
shared_recovery pipe
changes=$RECOVERY/changes.txt

# WRONG CONDITIONS IN A RECOVERY'S LIST
# The first and the last edit each get a condition that the state does not
# meet: a swap or resize expects another master, a removal other nets.
edits=$(grep -nE '^(swap|resize|remove) ' "$changes" | cut -d: -f1)
[ -n "$edits" ] || fail "the recovery's change list holds no edit"
first=$(echo "$edits" | head -n 1)
last=$(echo "$edits" | tail -n 1)
spoil() {
    awk -v target="$1" 'NR == target {
        if ($1 == "remove") { swap = $4; $4 = $5; $5 = swap } else { $3 = $4 }
    } { print }' "$changes" >"$2"
}
spoil "$first" "$WORK/first.txt"
spoil "$last" "$WORK/last.txt"
sed "1s/^start .*/start $(printf other | sha256sum | cut -c1-64)/" "$changes" >"$WORK/checksum.txt"
for list in first last checksum; do
    cmp -s "$changes" "$WORK/$list.txt" && fail "the $list edit left the list as it was"
done
note "spoiled line $first: $(sed -n "${first}p" "$WORK/first.txt")"
note "spoiled line $last: $(sed -n "${last}p" "$WORK/last.txt")"

for list in first last checksum; do
    anahuac_background "$list" replay -config build/cases/pipe/anahuac.cfg -changes "$WORK/$list.txt" -out "$WORK/$list"
done
wait
for list in first last checksum; do
    status=$(status_of $list)
    [ "$status" = 1 ] || fail "replay of the list with a wrong $list condition exits $status, not 1 ($WORK/$list.out)"
    only_error_written "$WORK/$list"
    note "$list: $(head -c 200 "$WORK/$list/error.txt")"
done
inst=$(sed -n "${last}p" "$changes" | awk '{print $2}')
grep -qw -- "$inst" "$WORK/last/error.txt" || fail "the error does not name $inst, whose condition failed"

# A BACK-OUT REPLAYS
# A restore can only hold against the state that the removal before it left,
# never against the start.
cat >"$WORK/place.tcl" <<TCL
read_db build/cases/branch/start.odb
set inst [[ord::get_db_block] findInst rep_ok]
check::write_file $WORK/place.txt "[\$inst getLocation] [\$inst getOrient]"
TCL
openroad_script place "$WORK/place.tcl"
read -r x y orient <"$WORK/place.txt"
sum=$(sha256sum build/cases/branch/start.odb | cut -c1-64)
cat >"$WORK/backout.txt" <<LIST
start $sum
round 1
eco_begin
remove rep_ok BUFx4_ASAP7_75t_SL sq0 r0
legalize {}
route sq0
fill
round 2
eco_begin
restore rep_ok BUFx4_ASAP7_75t_SL sq0 r0 $x $y $orient {{u_r0 A}}
legalize rep_ok
route {sq0 r0}
fill
LIST
sed 's/{{u_r0 A}}/{{u_r0 B}}/' "$WORK/backout.txt" >"$WORK/bad_restore.txt"
anahuac_background backout replay -config build/cases/branch/anahuac.cfg -changes "$WORK/backout.txt" -out "$WORK/backout"
anahuac_background bad_restore replay -config build/cases/branch/anahuac.cfg -changes "$WORK/bad_restore.txt" -out "$WORK/bad_restore"
wait
[ "$(status_of backout)" = 0 ] || fail "replay of a removal and its restore exits $(status_of backout) ($WORK/backout.out)"
[ -f "$WORK/backout/result/result.def" ] || fail "replay of a removal and its restore wrote no result"
grep -q "^ *- rep_ok BUFx4_ASAP7_75t_SL .*( $x $y )" "$WORK/backout/result/result.def" ||
    fail "rep_ok is not back at $x $y after the restore"
[ "$(status_of bad_restore)" = 1 ] || fail "replay of a restore with a wrong load exits $(status_of bad_restore), not 1"
only_error_written "$WORK/bad_restore"
echo "passed"
