#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_lib config.tcl changes.tcl

# LISTS
sum=$(printf 'start' | sha256sum | cut -c1-64)
good="start $sum
round 1
swap u_s0 XOR2x1_ASAP7_75t_SL XOR2x1_ASAP7_75t_L
eco_begin
resize rb0 BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
remove rb1 BUFx4_ASAP7_75t_SL r0 r1
legalize {rb0 rb2}
route {r0}
fill"
lists=$WORK/lists
mkdir -p "$lists"
echo "$good" >"$lists/good.txt"
echo "$good" | sed 1d >"$lists/no_start.txt"
echo "$good" | awk 'NR == 1 { first = $0; next } NR == 2 { print; print first; next } { print }' >"$lists/start_second.txt"
echo "$good" | sed 's/^swap /retime /' >"$lists/unknown_verb.txt"
echo "$good" | sed 's/^fill$/fill_all/' >"$lists/unknown_verb_last.txt"
echo "$good" | sed 's/^swap u_s0 XOR2x1_ASAP7_75t_SL XOR2x1_ASAP7_75t_L$/swap u_s0 XOR2x1_ASAP7_75t_SL/' >"$lists/short_swap.txt"
echo "$good" | sed 's/^legalize {rb0 rb2}$/legalize {rb0 rb2/' >"$lists/not_a_list.txt"
: >"$lists/empty.txt"

# PARSE
cat >"$WORK/parse.tcl" <<TCL
check::load_tool {config changes}
set result [check::outcome {anahuac::changes::parse $lists/good.txt}]
check::expect {[lindex \$result 0] eq "ok"} "a good list is rejected: [lindex \$result 1]"
set lines [anahuac::changes::parse $lists/good.txt]
check::expect {[llength \$lines] == 9} "a good list of 9 lines parses to [llength \$lines]"
check::expect {[lindex \$lines 0 0] eq "start" && [lindex \$lines 7 1] eq "r0"} "parsed lines differ from the file: \$lines"
foreach bad {no_start start_second unknown_verb unknown_verb_last short_swap not_a_list empty} {
  set result [check::outcome [list anahuac::changes::parse $lists/\$bad.txt]]
  check::expect {[lindex \$result 0] eq {ANAHUAC INPUT}} "list \$bad gives '\$result', not an input error"
  check::note "\$bad: [lindex \$result 1]"
}
TCL
tclsh_script parse "$WORK/parse.tcl"

# REPLAY OF A BAD LIST
# The list is rejected before the start is read, so any case will do.
need_case branch
for bad in no_start unknown_verb; do
    anahuac "replay_$bad" replay -config build/cases/branch/anahuac.cfg -changes "$lists/$bad.txt" -out "$WORK/replay_$bad"
    [ "$RC" = 1 ] || fail "replay of list $bad exits $RC, not 1"
    only_error_written "$WORK/replay_$bad"
done
echo "passed"
