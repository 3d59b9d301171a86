#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_lib changes.tcl eco.tcl extract.tcl session.tcl
need_case branch
case=build/cases/branch

# ROUND
cat >"$WORK/round.tcl" <<TCL
check::load_tool
set cfg [check::tool_config $case/anahuac.cfg]
file mkdir $WORK/round
set lines {{round 1} {remove rep_ok BUFx4_ASAP7_75t_SL sq0 r0}}
anahuac::eco::round \$cfg $case/start.odb [dict get \$cfg spef] \$lines $WORK/round
TCL
openroad_script round "$WORK/round.tcl"
round=$WORK/round
for corner in slow typical fast; do
    [ -s "$round/$corner.spef" ] || fail "the round wrote no $corner.spef"
done
id=$(head -n 1 "$round/slow.spef" | sed -n 's|^// anahuac_wiring_id \(.*\)$|\1|p')
[ -n "$id" ] || fail "slow.spef of the round does not begin with a wiring id line"
for corner in typical fast; do
    [ "$(head -n 1 "$round/$corner.spef")" = "// anahuac_wiring_id $id" ] || fail "$corner.spef carries another wiring id"
done
cat >"$WORK/property.tcl" <<TCL
read_db $round/state.odb
set property [odb::dbStringProperty_find [ord::get_db_block] anahuac_wiring_id]
check::expect {\$property ne "NULL" && [\$property getValue] eq "$id"} "state.odb does not carry wiring id $id"
TCL
openroad_script property "$WORK/property.tcl"

# LOADS
# The round's own SPEF is read; the start's SPEF, which annotates every net
# but the merged one as it was, and a SPEF of another wiring id are refused.
mkdir -p "$WORK/other"
for corner in slow typical fast; do
    sed "1s|.*|// anahuac_wiring_id other-$id|" "$round/$corner.spef" >"$WORK/other/$corner.spef"
done
load() {
    local label=$1 spefs=$2
    cat >"$WORK/$label.tcl" <<TCL
check::load_tool
set cfg [check::tool_config $case/anahuac.cfg]
set spefs [dict create slow $spefs/slow.spef typical $spefs/typical.spef fast $spefs/fast.spef]
set result [check::outcome {anahuac::session::load \$cfg $round/state.odb \$spefs -check_wiring_id 1}]
check::note "$label: \$result"
check::write_file $WORK/$label.result [lindex \$result 0]
TCL
    openroad_script "$label" "$WORK/$label.tcl"
}
load own "$round" &
load start "$case" &
load other "$WORK/other" &
wait
[ "$(cat "$WORK/own.result" 2>/dev/null)" = ok ] || fail "the round's own SPEF is refused ($WORK/own.log)"
for label in start other; do
    result=$(cat "$WORK/$label.result" 2>/dev/null)
    [ -n "$result" ] || fail "the load with the $label SPEF did not run ($WORK/$label.log)"
    [ "${result%% *}" = ANAHUAC ] || fail "the $label SPEF is read over the round's wires: $result"
done
echo "passed"
