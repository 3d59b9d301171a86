#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case branch
case=build/cases/branch

# Outcome and reason of one row of a dry run's report.tsv, or "missing".
report_row() {
    local report=$1 instance=$2 move=$3
    awk -F '\t' -v instance="$instance" -v move="$move" '
        NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
        $column["instance"] == instance && $column["move"] == move { print $column["outcome"], $column["detail"]; found = 1 }
        END { if (!found) print "missing" }' "$report"
}

proposes() {
    grep -q "^remove $2 " "$1/round1/proposal.txt" 2>/dev/null
}

# SLEW
# The case's SDC limits transition to 110 ps. Removing slew_rep leaves the weak
# hold buffer slew_drv driving twelve register inputs, which breaks that limit
# once the merged net is routed (backout_electrical shows it). rep_ok's removal
# breaks no limit and has the slack for it.
anahuac slew recover -config $case/anahuac.cfg -dry_run -out "$WORK/slew"
[ "$RC" = 0 ] || fail "the dry run exits $RC ($WORK/slew.out)"
[ -f "$WORK/slew/report.tsv" ] || fail "the dry run wrote no report.tsv"
row=$(report_row "$WORK/slew/report.tsv" slew_rep remove)
note "slew_rep remove: $row"
[ "$row" = "left_alone electrical" ] || fail "slew_rep remove is '$row', not left alone for electrical, though it breaks the 110 ps slew limit"
proposes "$WORK/slew" slew_rep && fail "the proposal removes slew_rep"
proposes "$WORK/slew" rep_ok || fail "the proposal does not remove rep_ok, so the capacitance case below shows nothing"

# CAPACITANCE
# rep_ok sits between r_side0 and u_r0. Without it r_side0/QN drives the wire of
# both nets and u_r0/A. A limit for the whole design is set between that load
# and r_side0/QN's present load at every corner, by our own timing. It is
# written in fF, the Liberty's unit.
cat >"$WORK/limit.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set loads [get_pins -of_objects [get_nets sq0] -filter "direction == input"]
check::expect {[llength \$loads] == 1 && [get_full_name [lindex \$loads 0]] eq "rep_ok/A"} "net sq0 has loads other than rep_ok/A"
set sq0 [get_nets sq0]
set r0 [get_nets r0]
set highest 0.0
set lowest 1e9
foreach corner {slow typical fast} {
  set present [expr {[\$sq0 pin_capacitance \$corner max] + [\$sq0 wire_capacitance \$corner max]}]
  set merged [expr {[\$sq0 wire_capacitance \$corner max] + [\$r0 wire_capacitance \$corner max] + [\$r0 pin_capacitance \$corner max]}]
  check::note "\$corner: r_side0/QN drives [format %.3f [expr {\$present * 1e15}]] fF, [format %.3f [expr {\$merged * 1e15}]] fF without rep_ok"
  set highest [expr {max(\$highest, \$present)}]
  set lowest [expr {min(\$lowest, \$merged)}]
}
check::expect {\$lowest > \$highest * 1.3} "removing rep_ok adds too little load to r_side0/QN to set a limit between"
set limit [format %.3f [expr {(\$highest + \$lowest) / 2 * 1e15}]]
check::write_file $WORK/capacitance.sdc "[check::read_file tests/cases/branch.sdc]\nset_max_capacitance \$limit \[current_design\]\n"
check::note "capacitance limit \$limit fF"
TCL
openroad_script limit "$WORK/limit.tcl"
config_edit $case/anahuac.cfg "$WORK/capacitance.cfg" "dict set cfg modes [list func $WORK/capacitance.sdc]"

anahuac capacitance recover -config "$WORK/capacitance.cfg" -dry_run -out "$WORK/capacitance"
[ "$RC" = 0 ] || fail "the dry run with a capacitance limit exits $RC ($WORK/capacitance.out)"
[ -f "$WORK/capacitance/report.tsv" ] || fail "the dry run with a capacitance limit wrote no report.tsv"
row=$(report_row "$WORK/capacitance/report.tsv" rep_ok remove)
note "rep_ok remove: $row"
proposes "$WORK/capacitance" rep_ok && fail "the proposal removes rep_ok, though r_side0/QN would then break the capacitance limit"
[ "$row" = "left_alone electrical" ] || fail "rep_ok remove is '$row', not left alone for electrical, though r_side0/QN would break the capacitance limit"
echo "passed"
