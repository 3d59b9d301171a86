#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
source "$(dirname "$0")/rewire_case.sh"
need_tool
need_case victim

# The recovery of backout_rewire: the pass of round 1 rewires from the start
# and the pass of round 2 from the state that round 1 committed.
rewire_recovery
run=$WORK/run
changes=$run/changes.txt
[ "$(grep -c '^rewire ' "$changes")" -ge 2 ] || fail "the change list has fewer than two rewire lines ($changes)"
grep -q '^rewire 1 ' "$changes" || fail "no rewire line takes wire from round 1 ($changes)"

# SAME LAYOUT
anahuac replay replay -config "$WORK/rewire.cfg" -changes "$changes" -out "$WORK/replay"
[ "$RC" = 0 ] || fail "replay exits $RC ($WORK/replay.out)"
bash tests/e2e/same_layout.sh "$run/result/result.odb" "$WORK/replay/result/result.odb" "$WORK/layout" >"$WORK/layout.out" 2>&1 ||
    fail "replay does not give the recovery's layout: $(tail -n 1 "$WORK/layout.out")"
diff <(grep -v '^//' "$run/result/result.v") <(grep -v '^//' "$WORK/replay/result/result.v") >"$WORK/netlist.diff" ||
    fail "the netlists differ ($WORK/netlist.diff)"
note "$(tail -n 1 "$WORK/layout.out")"

# SPOILED LISTS
# Each list changes one line of a back-out pass: the checksum of the wire, the
# round that the wire comes from (the start, or the pass's own round), an
# extra net that does not connect as at the start, a reroute line left out,
# and a reroute of a rewired net that no marker names.
cat >"$WORK/spoil.tcl" <<TCL
set lines [check::change_lines $changes]
set rewires [lsearch -all -regexp \$lines {^rewire }]
set reroutes [lsearch -all -regexp \$lines {^reroute }]
check::expect {[llength \$rewires] >= 2 && [llength \$reroutes] == [llength \$rewires]} "the list has [llength \$rewires] rewire and [llength \$reroutes] reroute lines"
set first [lindex \$rewires 0]
set last [lsearch -regexp \$lines {^rewire 1 }]
check::expect {[lindex \$lines \$first 1] == 0} "the first rewire line does not take wire from the start: [lindex \$lines \$first]"
check::expect {"w1" ni [lindex \$lines \$first 3]} "the first rewire line already names w1"
set reroute [lindex \$reroutes end]
check::expect {[lindex \$lines \$reroute 1] eq {}} "the last reroute line names nets, so a reroute of e_long is no change of it"

proc spoil {name index line} {
  set copy [lreplace \$::lines \$index \$index {*}\$line]
  check::expect {\$copy ne \$::lines} "the \$name list is the recovery's"
  check::write_file $WORK/\$name.txt [join \$copy \n]\n
  check::note "\$name: line [expr {\$index + 1}] [expr {\$line eq {} ? "left out" : "becomes [lindex \$line 0]"}]"
}
set line [lindex \$lines \$last]
spoil checksum \$last [list [lreplace \$line 2 2 [string repeat 0 64]]]
spoil round_start \$last [list [lreplace \$line 1 1 0]]
spoil round_own \$last [list [lreplace \$line 1 1 2]]
set line [lindex \$lines \$first]
spoil extra_net \$first [list [lreplace \$line 3 3 [concat [lindex \$line 3] w1]]]
spoil no_reroute \$reroute {}
spoil wrong_reroute \$reroute [list {reroute e_long}]
TCL
tclsh_script spoil "$WORK/spoil.tcl"

lists="checksum round_start round_own extra_net no_reroute wrong_reroute"
for list in $lists; do
    anahuac_background "$list" replay -config "$WORK/rewire.cfg" -changes "$WORK/$list.txt" -out "$WORK/$list"
done
wait
for list in $lists; do
    status=$(status_of "$list")
    [ "$status" = 1 ] || fail "replay of the $list list exits $status, not 1 ($WORK/$list.out)"
    only_error_written "$WORK/$list"
    no_database "$WORK/$list"
    note "$list: $(head -c 200 "$WORK/$list/error.txt")"
done
echo "passed"
