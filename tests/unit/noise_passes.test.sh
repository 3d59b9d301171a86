#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case branch
case=build/cases/branch

# NET LISTS
# The first list sorts after the second, so that a driver which sorts or
# merges the lists cannot pass for one that keeps their order.
printf '%s\n' x3 w_out >"$WORK/first.txt"
printf '%s\n' side_n r0 >"$WORK/second.txt"

# Route lines of a change list, one a line with its nets sorted
route_lines() {
    grep -E '^route ' "$1" | sed -E 's/^route //; s/[{}]//g' | while read -r line; do
        tr ' ' '\n' <<<"$line" | sort | tr '\n' ' ' | sed 's/ $//'
        echo
    done
}
sorted() {
    sort "$1" | tr '\n' ' ' | sed 's/ $//'
}

# Wiring id written at the top of a SPEF
wiring_id() {
    head -n 1 "$1" 2>/dev/null | sed -n 's|^// anahuac_wiring_id ||p'
}

# TWO PASSES
anahuac two recover -config $case/anahuac.cfg -no_edits -nets "$WORK/first.txt" -nets "$WORK/second.txt" -out "$WORK/two"
[ "$RC" = 0 ] || fail "the noise run with two net lists exits $RC ($WORK/two.out)"
run=$WORK/two
grep -qE '^(swap|resize|remove|restore) ' "$run/changes.txt" && fail "the noise run's change list holds an edit"
rounds=$(grep -c '^round ' "$run/changes.txt")
[ "$rounds" = 2 ] || fail "two net lists give $rounds round lines in changes.txt, not 2"
mapfile -t routes < <(route_lines "$run/changes.txt")
[ ${#routes[@]} = 2 ] || fail "two net lists give ${#routes[@]} route lines, not 2: ${routes[*]}"
[ "${routes[0]}" = "$(sorted "$WORK/first.txt")" ] ||
    fail "the first route line routes '${routes[0]}', not the first list '$(sorted "$WORK/first.txt")'"
[ "${routes[1]}" = "$(sorted "$WORK/second.txt")" ] ||
    fail "the second route line routes '${routes[1]}', not the second list '$(sorted "$WORK/second.txt")'"

# Each route line follows its own round line, in order
awk '$1 == "round" { round = $2 } $1 == "route" { print round }' "$run/changes.txt" | tr '\n' ' ' >"$WORK/route_rounds.txt"
[ "$(cat "$WORK/route_rounds.txt")" = "1 2 " ] ||
    fail "the route lines fall in rounds '$(cat "$WORK/route_rounds.txt")', not '1 2'"

# Each round routed its own list, and the second was verified
for round in 1 2; do
    folder=$run/round$round
    [ -f "$folder/state.odb" ] || fail "round $round wrote no state.odb"
    [ -f "$folder/slack.tsv" ] || fail "round $round has no slack.tsv, so its state was not verified"
    for corner in slow typical fast; do
        [ -n "$(wiring_id "$folder/$corner.spef")" ] || fail "round$round/$corner.spef is missing or carries no wiring id"
    done
done
[ -e "$run/round3" ] && fail "two net lists made a third round"
for round in 1 2; do
    list=$([ $round = 1 ] && echo first || echo second)
    if [ -f "$run/round$round/route_nets.txt" ]; then
        [ "$(sorted "$run/round$round/route_nets.txt")" = "$(sorted "$WORK/$list.txt")" ] ||
            fail "round$round/route_nets.txt lists '$(sorted "$run/round$round/route_nets.txt")', not the $list list"
    fi
done
first_id=$(wiring_id "$run/round1/fast.spef")
second_id=$(wiring_id "$run/round2/fast.spef")
[ "$first_id" != "$second_id" ] || fail "both rounds carry the wiring id $first_id, so round 2 routed nothing"
for corner in slow typical fast; do
    [ "$(wiring_id "$run/result/$corner.spef")" = "$second_id" ] ||
        fail "result/$corner.spef carries wiring id '$(wiring_id "$run/result/$corner.spef")', not round 2's $second_id"
done
note "round 1 routes ${routes[0]}, round 2 routes ${routes[1]}; the result has round 2's wiring id $second_id"

# ONE PASS
anahuac one recover -config $case/anahuac.cfg -no_edits -nets "$WORK/first.txt" -out "$WORK/one"
[ "$RC" = 0 ] || fail "the noise run with one net list exits $RC ($WORK/one.out)"
rounds=$(grep -c '^round ' "$WORK/one/changes.txt")
[ "$rounds" = 1 ] || fail "one net list gives $rounds round lines, not 1"
mapfile -t routes < <(route_lines "$WORK/one/changes.txt")
[ ${#routes[@]} = 1 ] && [ "${routes[0]}" = "$(sorted "$WORK/first.txt")" ] ||
    fail "one net list gives route lines '${routes[*]}', not one with '$(sorted "$WORK/first.txt")'"
[ -e "$WORK/one/round2" ] && fail "one net list made a second round"
[ -f "$WORK/one/round1/slack.tsv" ] || fail "round 1 of the one-list run was not verified"
echo "passed"
