#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
case=build/cases/pipe

# CONSTRAINTS
# One mode. Hold uncertainty at two clock pins puts two removals at 45 ps of
# fast hold slack: ram_rb0, on the path that the RAM launches to r_m0/D, and
# ram_ab0, on the path that the RAM captures at addr_in[0]. Each then has
# 35 ps of fast hold room above the 5 ps guard and the 5 ps reserve, so a
# memory guard of 34 ps leaves it alone and a guard of 0 lets it be removed.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set hold [dict get [check::slacks hold fast] {ram0/addr_in[0]}]
set capture [format %.3f [expr {10 + \$hold - 45}]]
set_clock_uncertainty -hold \$capture [get_pins ram0/clk]
set hold [dict get [check::slacks hold fast] r_m0/D]
set launch [format %.3f [expr {10 + \$hold - 45}]]
set_clock_uncertainty -hold \$launch [get_pins r_m0/CLK]
set sdc [check::read_file tests/cases/pipe_func.sdc]
append sdc "set_clock_uncertainty -hold \$capture \[get_pins ram0/clk\]\n"
append sdc "set_clock_uncertainty -hold \$launch \[get_pins r_m0/CLK\]\n"
check::write_file $WORK/func.sdc \$sdc
TCL
openroad_script constraints "$WORK/constraints.tcl"

# RUNS
# Dry runs with one number for the guard (0 and 34 ps), the eight keys all at
# 34 ps, and three keyed guards: 34 ps on fast hold launch alone, on fast hold
# capture alone, and on every key but those two and slow hold launch. ram_rb0
# has less slow hold room than fast after its removal, so slow hold launch is
# left at 0 in the last.
keys() {
    local value=$1
    shift
    local pairs="" key
    for key in slow_setup_launch slow_setup_capture slow_hold_launch slow_hold_capture \
        fast_setup_launch fast_setup_capture fast_hold_launch fast_hold_capture; do
        if [[ " $* " == *" $key "* ]]; then
            pairs="$pairs $key 34"
        else
            pairs="$pairs $key $value"
        fi
    done
    echo "{${pairs# }}"
}
common="dict set cfg modes [list func $WORK/func.sdc]; dict set cfg victim_screen 0; dict set cfg hold_guard_ps 5; dict set cfg reroute_reserve_ps 5"
config_edit $case/anahuac.cfg "$WORK/zero.cfg" "$common; dict set cfg memory_guard_ps 0"
config_edit $case/anahuac.cfg "$WORK/single.cfg" "$common; dict set cfg memory_guard_ps 34"
config_edit $case/anahuac.cfg "$WORK/eight.cfg" "$common; dict set cfg memory_guard_ps $(keys 34)"
config_edit $case/anahuac.cfg "$WORK/launch.cfg" "$common; dict set cfg memory_guard_ps $(keys 0 fast_hold_launch)"
config_edit $case/anahuac.cfg "$WORK/capture.cfg" "$common; dict set cfg memory_guard_ps $(keys 0 fast_hold_capture)"
config_edit $case/anahuac.cfg "$WORK/others.cfg" "$common; dict set cfg memory_guard_ps $(keys 0 slow_setup_launch slow_setup_capture slow_hold_capture fast_setup_launch fast_setup_capture)"
grep -q 'fast_hold_launch 34' "$WORK/launch.cfg" || fail "configuration launch does not set fast_hold_launch"
for runs in "zero single eight" "launch capture others"; do
    for run in $runs; do
        anahuac_background $run recover -config "$WORK/$run.cfg" -dry_run -out "$WORK/$run"
    done
    wait
done

# ROOM BY OUR OWN TIMING
# On the tool's extraction of the start: the fast hold room of both removals,
# the delay that each removal takes off its path (its cost is about that, and
# must exceed the 1 ps that a 34 ps guard leaves), ram_ab0's slow hold room,
# which a 34 ps slow hold capture guard must not use up, and the setup room of
# both, which a 34 ps setup guard must not use up either.
[ "$(status_of zero)" = 0 ] || fail "zero: the dry run exits $(status_of zero) ($WORK/zero.out)"
cat >"$WORK/room.tcl" <<TCL
set cfg [check::config $WORK/zero.cfg]
set snapshot $WORK/zero/snapshot
set spefs [dict create slow \$snapshot/slow.spef typical \$snapshot/typical.spef fast \$snapshot/fast.spef]
check::load_timing \$cfg func \$snapshot/state.odb \$spefs
proc worst_path {buffer delay corner} {
  set paths [find_timing_paths -through [get_pins \$buffer/Y] -path_delay \$delay -corner \$corner]
  check::expect {[llength \$paths]} "no \$delay path at \$corner passes \$buffer"
  return [lindex \$paths 0]
}
proc buffer_delay {path buffer} {
  set arrivals {}
  foreach point [get_property \$path points] {
    dict set arrivals [get_full_name [get_property \$point pin]] [get_property \$point arrival]
  }
  return [expr {[dict get \$arrivals \$buffer/Y] - [dict get \$arrivals \$buffer/A]}]
}
set guard 34
foreach corner {slow fast} {
  set wns(\$corner) [check::worst [check::slacks setup \$corner]]
}
foreach buffer {ram_rb0 ram_ab0} {
  set path [worst_path \$buffer min fast]
  set room [expr {[get_property \$path slack] - 5 - 5}]
  set delay [buffer_delay \$path \$buffer]
  check::note "\$buffer: fast hold room [format %.3f \$room] ps, delay [format %.3f \$delay] ps"
  check::expect {abs(\$room - 35) < 0.5} "\$buffer has [format %.3f \$room] ps of fast hold room, not about 35 ps"
  check::expect {\$delay > 3} "\$buffer delays its path by only [format %.3f \$delay] ps at the fast corner"
  foreach corner {slow fast} {
    set slack [get_property [worst_path \$buffer max \$corner] slack]
    set room [expr {\$slack - max(\$wns(\$corner), 0.0) - 10 - 5}]
    check::note "\$buffer: \$corner setup room [format %.3f \$room] ps"
    check::expect {\$room > \$guard + 5} "\$buffer has only [format %.3f \$room] ps of \$corner setup room, too little beside a \$guard ps guard"
  }
}
set path [worst_path ram_ab0 min slow]
set room [expr {[get_property \$path slack] - 5 - 5}]
set delay [buffer_delay \$path ram_ab0]
check::note "ram_ab0: slow hold room [format %.3f \$room] ps, delay [format %.3f \$delay] ps"
check::expect {\$room - \$guard > 2 * \$delay + 5} "ram_ab0 has only [format %.3f \$room] ps of slow hold room, too little beside a \$guard ps guard"
TCL
openroad_script room "$WORK/room.tcl"

# OUTCOMES
row_of() {
    awk -F '\t' -v instance=$2 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
        $column["instance"] == instance && $column["move"] ~ /^remove/ { print $column["move"], $column["outcome"], $column["detail"] }' "$1"
}
guarded() {
    local run=$1 instance=$2 row
    row=$(row_of "$WORK/$run/report.tsv" $instance)
    [ "$(wc -l <<<"$row")" = 1 ] && [ -n "$row" ] || fail "$run: report.tsv has no single removal row for $instance ($row)"
    [[ "$row" == "remove"*" left_alone memory_guard" ]] || fail "$run: $instance is '$row', not left alone for memory_guard"
    grep -qE "^remove $instance " "$WORK/$run/round1/proposal.txt" && fail "$run: the proposal removes $instance"
    note "$run: $instance $row"
}
removed() {
    local run=$1 instance=$2 row
    row=$(row_of "$WORK/$run/report.tsv" $instance)
    [ "$(wc -l <<<"$row")" = 1 ] && [ -n "$row" ] || fail "$run: report.tsv has no single removal row for $instance ($row)"
    [[ "$row" == *" memory_guard" || "$row" == *" no_slack" ]] && fail "$run: $instance is '$row', though its guard leaves it room"
    grep -qE "^remove $instance " "$WORK/$run/round1/proposal.txt" || fail "$run: the proposal does not remove $instance ($row)"
    note "$run: $instance $row, proposed"
}
check_run() {
    local run=$1 rb0=$2 ab0=$3
    [ "$(status_of $run)" = 0 ] || fail "$run: the dry run exits $(status_of $run): $(head -c 200 "$WORK/$run/error.txt" 2>/dev/null) ($WORK/$run.out)"
    $rb0 $run ram_rb0
    $ab0 $run ram_ab0
}

# One number acts on every corner, check and side.
check_run zero removed removed
check_run single guarded guarded

# Eight keys of one value act as that number.
check_run eight guarded guarded
cmp -s <(cut -f1,2,7,9 "$WORK/single/report.tsv" | sort) <(cut -f1,2,7,9 "$WORK/eight/report.tsv" | sort) ||
    fail "eight keys of 34 ps give other outcomes than one number of 34 ps: $(diff <(cut -f1,2,7,9 "$WORK/single/report.tsv" | sort) <(cut -f1,2,7,9 "$WORK/eight/report.tsv" | sort) | grep '^[<>]' | head -n 2 | tr '\n\t' '  ')"

# Each key acts on its own corner, check and side alone.
check_run launch guarded removed
check_run capture removed guarded
check_run others removed removed
echo "passed"
