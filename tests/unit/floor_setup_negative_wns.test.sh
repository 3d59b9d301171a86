#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case floor
case=build/cases/floor

# CONSTRAINTS
# Domain a fails by 20 ps and sets the scene's WNS. Domain b passes by 30 ps and
# has eight SLVT buffers: spent down to the worst endpoint plus the guard it
# would end near -5 ps, while the rule keeps it at the 10 ps guard.
cat >"$WORK/period.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set period_a [check::period_for \$cfg func clk_a r_a1/D slow -20]
set period_b [check::period_for \$cfg func clk_b r_b1/D slow 30]
set sdc [check::read_file tests/cases/floor.sdc]
set sdc [regsub {create_clock -name clk_a -period [0-9.]+} \$sdc "create_clock -name clk_a -period \$period_a"]
set sdc [regsub {create_clock -name clk_b -period [0-9.]+} \$sdc "create_clock -name clk_b -period \$period_b"]
check::write_file $WORK/floor.sdc \$sdc
check::note "clk_a period \$period_a, clk_b period \$period_b"
TCL
openroad_script period "$WORK/period.tcl"
# A 1 ps noise allowance: the paths of this case are short and their wires
# few, and a larger allowance would hide a loss of a few swaps.
config_edit $case/anahuac.cfg "$WORK/floor.cfg" "dict set cfg modes [list func $WORK/floor.sdc]; dict set cfg setup_noise_ps 1"

# RECOVERY
anahuac recover recover -config "$WORK/floor.cfg" -out "$WORK/run"
[ "$RC" = 0 ] || fail "recover exits $RC ($WORK/recover.out)"
[ -f "$WORK/run/result/result.odb" ] || fail "no result database"
awk -F '\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; next }
    $column["outcome"] == "committed" && $column["instance"] ~ /^(bb[0-9]+|u_b[01]|r_b[01])$/ { found = 1 }
    END { exit !found }' "$WORK/run/report.tsv" ||
    fail "nothing in domain b was committed, so its floor was never tried"

slack_table start "$WORK/floor.cfg" func $case/start.odb $case "$WORK/start.tsv" &
slack_table result "$WORK/floor.cfg" func "$WORK/run/result/result.odb" "$WORK/run/result" "$WORK/result.tsv" &
wait
[ -f "$WORK/start.tsv" ] && [ -f "$WORK/result.tsv" ] || fail "timing of the start or the result failed ($WORK/start.log, $WORK/result.log)"

# FLOORS, SLACK AND TNS
cat >"$WORK/compare.tcl" <<TCL
set cfg [check::config $WORK/floor.cfg]
check::tool_floors_follow_rule $WORK/run/snapshot/floors.tsv \$cfg {func_slow func_fast}
set start [check::slack_table $WORK/start.tsv]
set result [check::slack_table $WORK/result.tsv]
check::tool_timing_agrees $WORK/run/snapshot/floors.tsv \$start func 0.5
set noise [dict get \$cfg setup_noise_ps]
set guard [dict get \$cfg setup_guard_ps]

set slacks [dict get \$start {slow setup}]
check::expect {[check::worst \$slacks] < -10} "the start WNS is [check::worst \$slacks] ps, not negative enough to test the rule"
check::expect {[dict get \$slacks r_b1/D] >= \$guard + 15} "r_b1/D starts at [dict get \$slacks r_b1/D] ps, too near the guard to test the rule"

set before [dict get \$slacks r_b1/D]
set after [dict get \$result {slow setup} r_b1/D]
check::note "r_b1/D slow setup slack [format %.2f \$before] ps at the start, [format %.2f \$after] ps after"
check::expect {\$after >= \$guard - \$noise} \
  "r_b1/D fell to [format %.2f \$after] ps, below the guard less the noise ([expr {\$guard - \$noise}] ps)"

set start_tns [check::total_negative \$slacks]
set result_tns [check::total_negative [dict get \$result {slow setup}]]
check::note "slow setup TNS [format %.2f \$start_tns] ps at the start, [format %.2f \$result_tns] ps after"
check::expect {\$result_tns >= \$start_tns - \$noise} \
  "slow setup TNS fell from [format %.2f \$start_tns] to [format %.2f \$result_tns] ps"
check::result_holds_floors \$start \$result \$cfg
TCL
tclsh_script compare "$WORK/compare.tcl"
echo "passed"
