#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
case=build/cases/pipe

# CONSTRAINTS
# One mode. A negative hold uncertainty at the RAM's clock pin opens hold room
# on the RAM's input paths alone, and puts ram_ab0, which drives addr_in[0],
# at 45 ps of fast hold slack. The period puts its slow setup slack at 700 ps,
# so it is a hold cell (H < 50 ps, 10 H < S) with room for the 18 ps memory
# guard above the 5 ps guard and the 5 ps reserve.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set hold [dict get [check::slacks hold fast] {ram0/addr_in[0]}]
set period [check::period_for \$cfg func clk {ram0/addr_in[0]} slow 700]
set sdc [check::read_file tests/cases/pipe_func.sdc]
set sdc [regsub {create_clock -name clk -period [0-9.]+} \$sdc "create_clock -name clk -period \$period"]
append sdc "set_clock_uncertainty -setup 10 \[get_pins ram0/clk\]\n"
append sdc "set_clock_uncertainty -hold [format %.3f [expr {10 + \$hold - 45}]] \[get_pins ram0/clk\]\n"
check::write_file $WORK/func.sdc \$sdc

# Present slew and load at the two RAM pins whose limits run C lowers, the
# largest over the corners, and the load that each removal adds: the output
# net's load less the buffer's input pin.
proc checks {corner} {
  # The body runs in with_output_to_variable's own frame, so the corner is put in it here.
  with_output_to_variable report "report_check_types -max_capacitance -no_line_splits -max_count 100000 -corner \$corner"
  set result {}
  set section ""
  foreach line [split \$report \n] {
    if {[regexp {^max (capacitance)\$} \$line -> section]} {
      continue
    }
    if {\$section ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)\$} \$line -> pin limit value]} {
      dict set result \$section \$pin \$value
    }
  }
  return \$result
}
set load 0.0
set added_slew ""
set added_load ""
foreach corner {slow typical fast} {
  set values [checks \$corner]
  foreach pin {ram0/rd_out[0] ram_ab0/Y ram_rb0/Y} {
    check::expect {[dict exists \$values capacitance \$pin]} "report_check_types gives no capacitance of \$pin at \$corner"
  }
  set load [expr {max(\$load, [dict get \$values capacitance ram0/rd_out\[0\]])}]
  foreach {name buffer} {added_slew ram_ab0 added_load ram_rb0} {
    set input [get_property [lindex [get_lib_pins */[get_property [get_cells \$buffer] ref_name]/A] 0] capacitance]
    set added [expr {[dict get \$values capacitance \$buffer/Y] - \$input}]
    set \$name [expr {[set \$name] eq "" ? \$added : min([set \$name], \$added)}]
  }
}
# The kit's Liberty gives addr_in no slew limit, so its slew is not in that report.
set slew [get_property [get_pins {ram0/addr_in[0]}] slew_max]
check::note "ram0/addr_in\[0\] slew [format %.2f \$slew] ps, ram_ab0 removal adds [format %.3f \$added_slew] fF to its net"
check::note "ram0/rd_out\[0\] load [format %.3f \$load] fF, ram_rb0 removal adds [format %.3f \$added_load] fF"
check::expect {\$added_slew > 0.5 && \$added_load > 0.05} "the removals add too little load to tell the limits apart"
check::write_file $WORK/limits.txt "[format %.6f [expr {(\$slew + 0.5) / 1000.0}]] [format %.7f [expr {(\$load + \$added_load / 2) / 1000.0}]]"
TCL
openroad_script constraints "$WORK/constraints.tcl"

# RAM LIBERTY WITH LOWER LIMITS
# A run-time copy of the kit's fakeram7_64x21 Liberty whose addr_in slew limit
# lies 0.5 ps above the present slew of addr_in[0], and whose rd_out load limit
# lies above the present load of rd_out[0] by half the load that removing
# ram_rb0 adds. Only the limits differ.
read -r slew_limit load_limit <"$WORK/limits.txt"
ram_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x21.lib
[ -f "$ram_lib" ] || fail "no RAM Liberty $ram_lib"
awk -v slew="$slew_limit" -v load="$load_limit" '
    /^ *bus\(addr_in\)/ { print; print "        max_transition : " slew ";"; next }
    /^ *bus\(rd_out\)/ { in_rd_out = 1 }
    in_rd_out && /max_capacitance/ { sub(/max_capacitance : [0-9.]+/, "max_capacitance : " load); in_rd_out = 0 }
    { print }' "$ram_lib" >"$WORK/fakeram7_64x21.lib"
grep -q "max_transition : $slew_limit;" "$WORK/fakeram7_64x21.lib" || fail "the Liberty copy has no addr_in slew limit"
grep -q "max_capacitance : $load_limit;" "$WORK/fakeram7_64x21.lib" || fail "the Liberty copy has no rd_out load limit"

# RUNS
# A recovers with the 18 ps memory guard. B, a dry run, has a memory guard of
# 1 ps more than ram_ab0's room above its 5 ps floor and the 5 ps reserve, so
# only the guard is short. C, a dry run, reads the Liberty copy.
common="dict set cfg modes [list func $WORK/func.sdc]; dict set cfg victim_screen 0; dict set cfg hold_guard_ps 5; dict set cfg reroute_reserve_ps 5"
config_edit $case/anahuac.cfg "$WORK/a.cfg" "$common; dict set cfg memory_guard_ps 18"
config_edit $case/anahuac.cfg "$WORK/b.cfg" "$common; dict set cfg memory_guard_ps 36"
config_edit $case/anahuac.cfg "$WORK/c.cfg" "$common; dict set cfg memory_guard_ps 18
dict set cfg liberty [dict map {corner files} [dict get \$cfg liberty] {
  lmap file \$files {expr {[file tail \$file] eq {fakeram7_64x21.lib} ? {$WORK/fakeram7_64x21.lib} : \$file}}
}]"
grep -q "$WORK/fakeram7_64x21.lib" "$WORK/c.cfg" || fail "configuration C does not read the Liberty copy"
anahuac_background a recover -config "$WORK/a.cfg" -out "$WORK/a"
anahuac_background b recover -config "$WORK/b.cfg" -dry_run -out "$WORK/b"
anahuac_background c recover -config "$WORK/c.cfg" -dry_run -out "$WORK/c"
wait
for run in a b c; do
    [ "$(status_of $run)" = 0 ] || fail "run $run exits $(status_of $run) ($WORK/$run.out)"
done

# ROOM BY OUR OWN TIMING
# ram_ab0's fast hold and slow setup slack through its output on the tool's
# extraction of the start, against the hold-cell rule and the room rule.
cat >"$WORK/room.tcl" <<TCL
set cfg [check::config $WORK/a.cfg]
set spefs [dict create slow $WORK/a/snapshot/slow.spef typical $WORK/a/snapshot/typical.spef fast $WORK/a/snapshot/fast.spef]
check::load_timing \$cfg func $WORK/a/snapshot/state.odb \$spefs
set pin [get_pins ram_ab0/Y]
set paths [find_timing_paths -through \$pin -path_delay min -corner fast]
check::expect {[llength \$paths]} "no fast hold path passes ram_ab0"
set hold [get_property [lindex \$paths 0] slack]
set paths [find_timing_paths -through \$pin -path_delay max -corner slow]
check::expect {[llength \$paths]} "no slow setup path passes ram_ab0"
set setup [get_property [lindex \$paths 0] slack]
check::note "ram_ab0: fast hold [format %.3f \$hold] ps, slow setup [format %.3f \$setup] ps"
check::expect {\$hold < 50 && 10 * \$hold < \$setup} "ram_ab0 is no hold cell by our own timing (H \$hold, S \$setup)"
check::expect {\$hold - 5 - 5 - 18 > 5} "ram_ab0 has [format %.3f [expr {\$hold - 28}]] ps of room with the memory guard, too little for a removal"
check::expect {\$hold - 5 - 5 - 36 < 0 && \$hold - 5 - 5 > 5} "ram_ab0's room [format %.3f [expr {\$hold - 10}]] ps does not lie under run B's 36 ps guard"
TCL
openroad_script room "$WORK/room.tcl"

# OUTCOMES
row_of() {
    awk -F '\t' -v instance=$2 -v move=$3 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
        $column["instance"] == instance && ($column["move"] == move || (move == "removal" && $column["move"] ~ /^remove/)) {
            print $column["move"], $column["outcome"], $column["detail"] }' "$1"
}
expect_row() {
    local report=$1 instance=$2 want=$3 label=$4
    local found
    found=$(row_of "$report" $instance removal)
    [ "$(wc -l <<<"$found")" = 1 ] && [ -n "$found" ] || fail "$label: report.tsv has no single removal row for $instance ($found)"
    [[ "$found" == $want ]] || fail "$label: $instance is '$found', not '$want'"
    note "$label: $instance $found"
}

# A: removed in front of addr_in[0], and with the limits of the kit's Liberty
# ram_rb0 is not refused at the macro pin
expect_row "$WORK/a/report.tsv" ram_ab0 "remove_hold committed *" A
grep -qE '^remove ram_ab0 ' "$WORK/a/changes.txt" || fail "A: the change list does not remove ram_ab0"
grep -qw ram_ab0 "$WORK/a/result/result.v" && fail "A: the result netlist still holds ram_ab0"
row=$(row_of "$WORK/a/report.tsv" ram_rb0 removal)
[ -n "$row" ] || fail "A: report.tsv has no removal row for ram_rb0"
[[ "$row" == *macro_pin* ]] && fail "A: ram_rb0 is '$row', though its removal keeps rd_out[0] within the kit's limits"
note "A: ram_rb0 $row"

# B: room only without the guard
expect_row "$WORK/b/report.tsv" ram_ab0 "remove_hold left_alone memory_guard" B

# C: the merged nets would take addr_in[0] past its slew limit and rd_out[0]
# past its load limit
expect_row "$WORK/c/report.tsv" ram_ab0 "remove_hold left_alone macro_pin" C
expect_row "$WORK/c/report.tsv" ram_rb0 "remove* left_alone macro_pin" C
grep -E '^ram_ab0	remove' "$WORK/c/round1/candidates.tsv" | grep -qF 'slew ram0/addr_in[0]' ||
    fail "C: the candidate table does not give addr_in[0]'s slew as the limit that ram_ab0 breaks"
grep -E '^ram_rb0	remove' "$WORK/c/round1/candidates.tsv" | grep -qF 'capacitance ram0/rd_out[0]' ||
    fail "C: the candidate table does not give rd_out[0]'s load as the limit that ram_rb0 breaks"
echo "passed"
