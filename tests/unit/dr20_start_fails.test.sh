#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case victim
case=build/cases/victim

# CONSTRAINTS
# The start fails twice, with r_v1/D at -4 ps of slow setup slack, the WNS,
# and r_v0/D at -1.5 ps of fast hold slack, from a larger hold uncertainty on
# clk_v. A maximum delay leaves r_v2/D 1 ps of setup slack, so that a
# downsize of v_inv, on its path, would make a new violation. Domain clk_e
# has room for edits far from clk_v.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set period [check::period_for \$cfg func clk_v r_v1/D slow -4]
set uncertainty [format %.2f [expr {5 + [dict get [check::slacks hold fast] r_v0/D] + 1.5}]]
set sdc [regsub {create_clock -name clk_v -period [0-9.]+} [check::read_file tests/cases/victim.sdc] "create_clock -name clk_v -period \$period"]
append sdc "set_clock_uncertainty -hold \$uncertainty \[get_clocks clk_v\]\n"
check::write_file $WORK/trial.sdc "\$sdc\nset_max_delay 100 -to \[get_pins r_v2/D\]\n"
read_sdc $WORK/trial.sdc
set trial [dict get [check::slacks setup slow] r_v2/D]
set limit [format %.2f [expr {100 + 1.0 - \$trial}]]
check::write_file $WORK/failing.sdc "\$sdc\nset_max_delay \$limit -to \[get_pins r_v2/D\]\n"
check::note "clk_v period \$period, hold uncertainty \$uncertainty, r_v2/D maximum delay \$limit"
TCL
openroad_script constraints "$WORK/constraints.tcl"
config_edit $case/anahuac.cfg "$WORK/failing.cfg" \
    "dict set cfg modes [list func $WORK/failing.sdc]; dict set cfg setup_wns_band_ps 0.5; dict set cfg setup_tns_band_ps 1; dict set cfg hold_tns_band_ps 1"

slack_table start "$WORK/failing.cfg" func $case/start.odb $case "$WORK/start.tsv"
cat >"$WORK/start.tcl" <<TCL
set start [check::slack_table $WORK/start.tsv]
foreach {key endpoint low high} {{slow setup} r_v1/D -4.3 -3.7 {fast hold} r_v0/D -1.8 -1.2 {slow setup} r_v2/D 0.7 1.3} {
  set slack [dict get \$start \$key \$endpoint]
  check::expect {\$slack > \$low && \$slack < \$high} "\$endpoint starts at [format %.3f \$slack] ps in \$key, not between \$low and \$high"
}
foreach key {{slow setup} {fast hold}} {
  set failing {}
  dict for {endpoint slack} [dict get \$start \$key] {
    if {\$slack < 0} {
      lappend failing \$endpoint
    }
  }
  check::expect {[llength \$failing] == 1} "\$key fails at [llength \$failing] endpoints at the start: \$failing"
}
TCL
tclsh_script start "$WORK/start.tcl"

# RECOVERY
anahuac recover recover -config "$WORK/failing.cfg" -out "$WORK/run"
[ "$RC" = 0 ] || fail "recover exits $RC ($WORK/recover.out)"
run=$WORK/run
[ -f "$run/snapshot/nearcrit.tsv" ] || fail "the snapshot wrote no nearcrit.tsv"
slack_table result "$WORK/failing.cfg" func "$run/result/result.odb" "$run/result" "$WORK/result.tsv"

cat >"$WORK/check.tcl" <<TCL
set start_slack {}
foreach row [check::tsv $run/snapshot/floors.tsv {scene check endpoint start_slack_ps}] {
  dict set start_slack [list [dict get \$row scene] [dict get \$row check] [dict get \$row endpoint]] [dict get \$row start_slack_ps]
}

# HELD-TO VALUES
set held {}
foreach row [check::tsv $run/snapshot/nearcrit.tsv {scene check endpoint start_slack_ps held_to_ps}] {
  dict set held [list [dict get \$row scene] [dict get \$row check] [dict get \$row endpoint]] [dict get \$row held_to_ps]
}
foreach key {{func_slow setup r_v1/D} {func_fast hold r_v0/D}} {
  check::expect {[dict exists \$held \$key]} "nearcrit.tsv does not list \$key, which fails at the start"
  check::expect {abs([dict get \$held \$key] - [dict get \$start_slack \$key]) <= 0.01} \
    "\$key is held to [dict get \$held \$key] ps, not to its start slack [dict get \$start_slack \$key] ps"
}
check::expect {[dict exists \$held {func_slow setup r_v2/D}]} "nearcrit.tsv does not list r_v2/D, 1 ps from a new violation"
check::expect {abs([dict get \$held {func_slow setup r_v2/D}]) <= 0.01} "r_v2/D is held to [dict get \$held {func_slow setup r_v2/D}] ps, not to 0"

# EDITS ELSEWHERE AND NO REVERTED ROUND
set committed {}
foreach row [check::tsv $run/report.tsv {instance move outcome}] {
  set outcome [dict get \$row outcome]
  check::expect {\$outcome ne "reverted"} "[dict get \$row instance] [dict get \$row move] ends reverted"
  if {\$outcome eq "committed" && [dict get \$row move] in {resize remove remove_hold}} {
    lappend committed "[dict get \$row instance] [dict get \$row move]"
  }
  if {[dict get \$row instance] eq "v_inv"} {
    check::expect {\$outcome ne "committed"} "v_inv [dict get \$row move] is committed, on the path of r_v2/D"
  }
}
check::expect {[llength \$committed] > 0} "no resize or removal is committed, though clk_e has room"
set routed 0
foreach line [check::change_lines $run/changes.txt] {
  if {[lindex \$line 0] eq "route"} {
    incr routed
  }
}
check::expect {\$routed > 0} "the change list holds no committed reroute"

# A failure of an endpoint that fails at the start must be a fall below it.
foreach file [glob -nocomplain $run/round*/failures.tsv $run/round*/backout*/failures.tsv] {
  foreach row [check::tsv \$file {kind scene object value_ps}] {
    if {[dict get \$row kind] ne "endpoint"} {
      continue
    }
    foreach check {setup hold} {
      set key [list [dict get \$row scene] \$check [dict get \$row object]]
      if {[dict exists \$start_slack \$key] && [dict get \$start_slack \$key] < 0} {
        check::expect {[dict get \$row value_ps] < [dict get \$start_slack \$key] - 0.0005} \
          "\$file fails [dict get \$row object] in [dict get \$row scene] at [dict get \$row value_ps] ps, its start slack"
      }
    }
  }
}

# NO NEW VIOLATION, BY OUR OWN TIMING
set start [check::slack_table $WORK/start.tsv]
set result [check::slack_table $WORK/result.tsv]
foreach key {{slow setup} {fast hold}} {
  dict for {endpoint before} [dict get \$start \$key] {
    set after [dict get \$result \$key \$endpoint]
    set limit [expr {min(\$before, 0.0) - 0.05}]
    check::expect {\$after >= \$limit} "\$endpoint \$key falls from [format %.3f \$before] to [format %.3f \$after] ps"
  }
}
check::note "committed: \$committed; r_v2/D [format %.3f [dict get \$result {slow setup} r_v2/D]] ps in the result"
TCL
tclsh_script check "$WORK/check.tcl"
echo "passed"
