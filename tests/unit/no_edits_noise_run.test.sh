#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case branch
case=build/cases/branch

printf '%s\n' side_n w_out r0 >"$WORK/nets.txt"
anahuac noise recover -config $case/anahuac.cfg -no_edits -nets "$WORK/nets.txt" -out "$WORK/run"
[ "$RC" = 0 ] || fail "the noise run exits $RC ($WORK/noise.out)"
run=$WORK/run

# NO EDIT
grep -qE '^(swap|resize|remove|restore) ' "$run/changes.txt" && fail "the noise run's change list holds an edit"
grep -E '^route ' "$run/changes.txt" >"$WORK/routes.txt" || fail "the noise run's change list holds no route line"
for net in side_n w_out r0; do
    grep -qw -- "$net" "$WORK/routes.txt" || fail "the route line does not name $net"
done
for corner in slow typical fast; do
    head -n 1 "$run/result/$corner.spef" 2>/dev/null | grep -q '^// anahuac_wiring_id ' || fail "result/$corner.spef is missing or carries no wiring id"
done
diff <(grep -v '^//' $case/start.v) <(grep -v '^//' "$run/result/result.v") >"$WORK/netlist.diff" ||
    fail "the noise run changed the netlist ($WORK/netlist.diff)"

# SAME PLACE, AND THE WIRES OF OTHER NETS KEPT
# Fill is removed and inserted again, so its names may change.
components() {
    awk '$1 == "COMPONENTS" { inside = 1; next } $1 == "END" && $2 == "COMPONENTS" { inside = 0 }
        inside && $1 == "-" && $3 !~ /^(FILLER|DECAP)/ { print }' "$1" | sort
}
components $case/start.def >"$WORK/start.components"
components "$run/result/result.def" >"$WORK/result.components"
cmp -s "$WORK/start.components" "$WORK/result.components" || fail "the noise run moved cells"

wires() {
    awk '$1 == "NETS" { inside = 1; next } $1 == "END" && $2 == "NETS" { inside = 0 }
        inside && $1 == "-" { net = $2 } inside && net != "" { print net "\t" $0 }' "$1"
}
rerouted=$(grep -E '^(route|route_retry) ' "$run/changes.txt" | sed -E 's/^route(_retry)? //; s/[{}]//g' | tr ' ' '\n' | sort -u)
echo "$rerouted" >"$WORK/rerouted.txt"
keep() {
    awk -F '\t' 'NR == FNR { skip[$1] = 1; next } !($1 in skip)' "$WORK/rerouted.txt" -
}
wires $case/start.def | keep >"$WORK/start.wires"
wires "$run/result/result.def" | keep >"$WORK/result.wires"
[ -s "$WORK/start.wires" ] || fail "no wires read from the start's DEF"
cmp -s "$WORK/start.wires" "$WORK/result.wires" ||
    fail "wires of nets outside the list changed ($(diff "$WORK/start.wires" "$WORK/result.wires" | grep '^[<>]' | cut -f1 | sort -u | head -n 3 | tr '\n' ' '))"
echo "passed"
