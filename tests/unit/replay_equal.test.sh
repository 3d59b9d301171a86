#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
shared_recovery pipe
changes=$RECOVERY/changes.txt

grep -qE '^(swap|resize|remove) ' "$changes" || fail "the recovery's change list holds no edit, so replay shows nothing"
grep -qE '^route ' "$changes" || fail "the recovery's change list holds no rerouted round"
note "$(grep -cE '^(swap|resize|remove|restore) ' "$changes") edits, $(grep -cE '^route' "$changes") routes in $changes"

anahuac replay replay -config build/cases/pipe/anahuac.cfg -changes "$changes" -out "$WORK/replay"
[ "$RC" = 0 ] || fail "replay exits $RC ($WORK/replay.out)"

# SAME NETLIST, PLACEMENT AND WIRES
section() {
    awk -v name="$2" '$1 == name && $3 == ";" { inside = 1 } inside { print } $1 == "END" && $2 == name { inside = 0 }' "$1"
}
for file in "$RECOVERY/result/result.def" "$WORK/replay/result/result.def"; do
    [ -f "$file" ] || fail "missing $file"
done
for name in COMPONENTS NETS; do
    section "$RECOVERY/result/result.def" $name >"$WORK/recovery.$name"
    section "$WORK/replay/result/result.def" $name >"$WORK/replay.$name"
    [ -s "$WORK/recovery.$name" ] || fail "the recovery's DEF has no $name"
    if ! cmp -s "$WORK/recovery.$name" "$WORK/replay.$name"; then
        diff "$WORK/recovery.$name" "$WORK/replay.$name" >"$WORK/$name.diff"
        fail "DEF $name differ between recovery and replay ($(grep -c '^[<>]' "$WORK/$name.diff") lines, $WORK/$name.diff)"
    fi
done
diff <(grep -v '^//' "$RECOVERY/result/result.v") <(grep -v '^//' "$WORK/replay/result/result.v") >"$WORK/netlist.diff" ||
    fail "the netlists differ ($WORK/netlist.diff)"
echo "passed"
