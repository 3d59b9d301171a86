#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case floor
case=build/cases/floor

# CONSTRAINTS
# Domain a gets a period that leaves its worst path 50 ps, so that twelve SLVT
# buffers, each about 4 ps slower in LVT, fit above the 10 ps guard but not above
# the start WNS. Domain b keeps plenty of room, so the tool has work to do.
cat >"$WORK/period.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set period [check::period_for \$cfg func clk_a r_a1/D slow 50]
set sdc [regsub {create_clock -name clk_a -period [0-9.]+} [check::read_file tests/cases/floor.sdc] "create_clock -name clk_a -period \$period"]
check::write_file $WORK/floor.sdc \$sdc
check::note "clk_a period \$period"
TCL
openroad_script period "$WORK/period.tcl"
# A 1 ps noise allowance: the paths of this case are short and their wires
# few, and a larger allowance would hide a loss of a few swaps.
config_edit $case/anahuac.cfg "$WORK/floor.cfg" "dict set cfg modes [list func $WORK/floor.sdc]; dict set cfg setup_noise_ps 1"

# RECOVERY
anahuac recover recover -config "$WORK/floor.cfg" -out "$WORK/run"
[ "$RC" = 0 ] || fail "recover exits $RC ($WORK/recover.out)"
[ -f "$WORK/run/result/result.odb" ] || fail "no result database"
[ "$(outcome_count "$WORK/run/report.tsv" committed)" -gt 0 ] || fail "nothing was committed, so the floor was never tried"

slack_table start "$WORK/floor.cfg" func $case/start.odb $case "$WORK/start.tsv" &
slack_table result "$WORK/floor.cfg" func "$WORK/run/result/result.odb" "$WORK/run/result" "$WORK/result.tsv" &
wait
[ -f "$WORK/start.tsv" ] && [ -f "$WORK/result.tsv" ] || fail "timing of the start or the result failed ($WORK/start.log, $WORK/result.log)"

# FLOORS AND SLACK
cat >"$WORK/compare.tcl" <<TCL
set cfg [check::config $WORK/floor.cfg]
check::tool_floors_follow_rule $WORK/run/snapshot/floors.tsv \$cfg {func_slow func_fast}
set start [check::slack_table $WORK/start.tsv]
set result [check::slack_table $WORK/result.tsv]
check::tool_timing_agrees $WORK/run/snapshot/floors.tsv \$start func 0.5
set noise [dict get \$cfg setup_noise_ps]
set start_wns [check::worst [dict get \$start {slow setup}]]
set result_wns [check::worst [dict get \$result {slow setup}]]
check::note "slow setup WNS [format %.2f \$start_wns] ps at the start, [format %.2f \$result_wns] ps after"
check::expect {\$start_wns > [dict get \$cfg setup_guard_ps] + 20} "the start WNS is [format %.2f \$start_wns] ps, too near the guard to test the rule"
check::expect {\$result_wns >= \$start_wns - \$noise} \
  "slow setup WNS fell from [format %.2f \$start_wns] to [format %.2f \$result_wns] ps, below the start less \$noise ps"
check::result_holds_floors \$start \$result \$cfg
TCL
tclsh_script compare "$WORK/compare.tcl"
echo "passed"
