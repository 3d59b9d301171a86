#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case floor
case=build/cases/floor

# CONSTRAINTS
# Three modes. In func r_a1/D sets the slow setup WNS at 25 ps and r_b1/D sits
# 2 ps above it, inside the 3 ps noise spread, so it is near-critical but not
# the worst, and a larger hold uncertainty on clk_a leaves r_a0/D 1.5 ps of
# fast hold slack. In tight r_b1/D sets the WNS and r_a1/D sits 0.5 ps beyond
# the spread, and r_b0/D 0.6 ps beyond the hold spread. In failing the WNS is
# -2 ps at r_a1/D and r_b1/D has 2.5 ps, under the spread. Hold is near-critical
# below the 3 ps hold guard, not the 1 ps hold spread, so r_a0/D at 1.5 ps is
# near-critical and held to the 1 ps judge difference, and r_b0/D sits 0.6 ps
# beyond the guard.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set hold [check::slacks hold fast]
proc mode_sdc {file period_a period_b hold_clock hold_uncertainty} {
  set sdc [check::read_file tests/cases/floor.sdc]
  set sdc [regsub {create_clock -name clk_a -period [0-9.]+} \$sdc "create_clock -name clk_a -period \$period_a"]
  set sdc [regsub {create_clock -name clk_b -period [0-9.]+} \$sdc "create_clock -name clk_b -period \$period_b"]
  append sdc "set_clock_uncertainty -hold \$hold_uncertainty \[get_clocks \$hold_clock\]\n"
  check::write_file \$file \$sdc
}
mode_sdc $WORK/func.sdc [check::period_for \$cfg func clk_a r_a1/D slow 25] [check::period_for \$cfg func clk_b r_b1/D slow 27] \
  clk_a [format %.2f [expr {10 + [dict get \$hold r_a0/D] - 1.5}]]
mode_sdc $WORK/tight.sdc [check::period_for \$cfg func clk_a r_a1/D slow 33.5] [check::period_for \$cfg func clk_b r_b1/D slow 30] \
  clk_b [format %.2f [expr {10 + [dict get \$hold r_b0/D] - 3.6}]]
mode_sdc $WORK/failing.sdc [check::period_for \$cfg func clk_a r_a1/D slow -2] [check::period_for \$cfg func clk_b r_b1/D slow 2.5] clk_a 10
mode_sdc $WORK/single.sdc [check::period_for \$cfg func clk_a r_a1/D slow -3] [check::period_for \$cfg func clk_b r_b1/D slow 100] clk_a 10

# The loss that a slower ab5 gives r_a1/D, which the round below is made to take.
set before [dict get [check::slacks setup slow] r_a1/D]
[[ord::get_db_block] findInst ab5] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set loss [expr {\$before - [dict get [check::slacks setup slow] r_a1/D]}]
check::write_file $WORK/loss.txt [format %.3f \$loss]
check::note "ab5 to LVT costs r_a1/D [format %.3f \$loss] ps of slow setup slack"
TCL
openroad_script constraints "$WORK/constraints.tcl"
config_edit $case/anahuac.cfg "$WORK/modes.cfg" \
    "dict set cfg modes [list func $WORK/func.sdc tight $WORK/tight.sdc failing $WORK/failing.sdc]; dict set cfg setup_noise_ps 3; dict set cfg hold_noise_ps 1; dict set cfg hold_guard_ps 3; dict set cfg hold_judge_difference_ps 1; dict set cfg setup_wns_band_ps {func 0.4 tight 0 failing 0.4}"

# NEAR-CRITICAL TABLE
# A dry run takes the snapshot. Membership and held-to values are worked out
# here from the start slack of floors.tsv.
anahuac dry recover -config "$WORK/modes.cfg" -dry_run -out "$WORK/dry"
[ "$RC" = 0 ] || fail "the dry run exits $RC ($WORK/dry.out)"
[ -f "$WORK/dry/snapshot/nearcrit.tsv" ] || fail "the snapshot wrote no nearcrit.tsv"
cat >"$WORK/table.tcl" <<TCL
set cfg [check::config $WORK/modes.cfg]
set bands [dict get \$cfg setup_wns_band_ps]
set noise [dict create setup [dict get \$cfg setup_noise_ps] hold [dict get \$cfg hold_noise_ps]]
set slacks {}
foreach row [check::tsv $WORK/dry/snapshot/floors.tsv {scene check endpoint start_slack_ps floor_ps}] {
  dict set slacks [list [dict get \$row scene] [dict get \$row check]] [dict get \$row endpoint] [dict get \$row start_slack_ps]
}

set expected {}
set shown {held_below_start 0 held_at_zero 0 hold 0 hold_above_noise 0 outside_near 0 negative_wns 0}
foreach mode {func tight failing} {
  foreach {corner check} {slow setup fast hold} {
    set key [list \${mode}_\$corner \$check]
    check::expect {[dict exists \$slacks \$key]} "floors.tsv has no \$key rows"
    set endpoints [dict get \$slacks \$key]
    set wns [check::worst \$endpoints]
    set spread [dict get \$noise \$check]
    dict for {endpoint slack} \$endpoints {
      if {\$check eq "setup"} {
        set limit [expr {\$wns < 0 ? \$spread : \$wns + \$spread}]
        set held [expr {min(\$slack, max(\$wns - [dict get \$bands \$mode], 0.0))}]
      } else {
        set limit [dict get \$cfg hold_guard_ps]
        set held [expr {min(\$slack, [dict get \$cfg hold_judge_difference_ps])}]
      }
      if {\$slack < \$limit} {
        dict set expected [list {*}\$key \$endpoint] [list \$slack \$held]
        if {\$held < \$slack - 0.1 && \$held > 0} {
          dict incr shown held_below_start
        }
        if {\$check eq "setup" && \$held == 0 && \$slack > 0} {
          dict incr shown held_at_zero
        }
        if {\$check eq "setup" && \$wns < 0} {
          dict incr shown negative_wns
        }
        if {\$check eq "hold"} {
          dict incr shown hold
          if {\$slack >= \$spread} {
            dict incr shown hold_above_noise
          }
        }
      } elseif {\$slack < \$limit + 1.0} {
        dict incr shown outside_near
      }
    }
  }
}
dict for {what count} \$shown {
  check::expect {\$count > 0} "the constraints give no case of \$what, so the table is not tested"
}

set header [lindex [split [check::read_file $WORK/dry/snapshot/nearcrit.tsv] \n] 0]
check::expect {\$header eq [join {scene check endpoint start_slack_ps held_to_ps} \t]} "nearcrit.tsv has header '\$header'"
set found {}
foreach row [check::tsv $WORK/dry/snapshot/nearcrit.tsv {scene check endpoint start_slack_ps held_to_ps}] {
  set key [list [dict get \$row scene] [dict get \$row check] [dict get \$row endpoint]]
  check::expect {[dict exists \$expected \$key]} "nearcrit.tsv lists \$key, which is not near-critical"
  check::expect {![dict exists \$found \$key]} "nearcrit.tsv lists \$key twice"
  lassign [dict get \$expected \$key] slack held
  check::expect {abs([dict get \$row start_slack_ps] - \$slack) <= 0.01} "\$key: nearcrit.tsv gives start slack [dict get \$row start_slack_ps], floors.tsv \$slack"
  check::expect {abs([dict get \$row held_to_ps] - \$held) <= 0.01} "\$key is held to [dict get \$row held_to_ps] ps, the rule gives [format %.3f \$held]"
  dict set found \$key 1
}
dict for {key values} \$expected {
  check::expect {[dict exists \$found \$key]} "nearcrit.tsv does not list \$key (start slack [lindex \$values 0] ps)"
}
check::note "nearcrit.tsv lists the [dict size \$expected] near-critical endpoints with their held-to values: [dict keys \$expected]"
TCL
tclsh_script table "$WORK/table.tcl"

# A STATE UNDER THE HELD-TO VALUE
# One mode in which r_a1/D starts failing by 3 ps and r_b1/D is far from
# the WNS, so that domain b has room for removals, with the screen off so
# that they are made. openroad is shadowed by a script that runs each stage
# with detailed_route hooked. After the first detailed routing ab5 becomes
# LVT, which takes r_a1/D under its held-to value, its start slack. The noise
# spread and the bands are set wider than that loss, so that only the held-to
# value can fail the state. The endpoint stays above its floor less the noise,
# the WNS and TNS stay inside their bands and the violation count is the same.
loss=$(cat "$WORK/loss.txt")
noise=$(awk -v loss="$loss" 'BEGIN { printf "%d", int(loss) + 3 }')
band=$((noise - 1))
config_edit $case/anahuac.cfg "$WORK/single.cfg" \
    "dict set cfg modes [list func $WORK/single.sdc]; dict set cfg setup_noise_ps $noise; dict set cfg setup_wns_band_ps $band; dict set cfg setup_tns_band_ps $band; dict set cfg victim_screen 0; dict set cfg max_reroute_rounds 1"
real=$(command -v openroad)
mkdir -p "$WORK/shim"
cat >"$WORK/shim/hook.tcl" <<TCL
rename detailed_route test_detailed_route
proc detailed_route {args} {
  set result [uplevel 1 [list test_detailed_route {*}\$args]]
  if {![file exists $ROOT/$WORK/injected]} {
    [[ord::get_db_block] findInst ab5] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    close [open $ROOT/$WORK/injected w]
    puts "test hook: ab5 made BUFx2_ASAP7_75t_L after detailed routing"
  }
  return \$result
}
TCL
cat >"$WORK/shim/openroad" <<SH
#!/usr/bin/env bash
args=("\$@")
last=\${args[\${#args[@]}-1]}
if [[ "\$last" == *.tcl ]]; then
    wrapper=\$(mktemp "$ROOT/$WORK/shim/stage.XXXXXX")
    printf 'source %s\nsource %s\n' "$ROOT/$WORK/shim/hook.tcl" "\$last" >"\$wrapper"
    args[\${#args[@]}-1]=\$wrapper
fi
exec "$real" "\${args[@]}"
SH
chmod +x "$WORK/shim/openroad"
PATH=$ROOT/$WORK/shim:$PATH anahuac recover recover -config "$WORK/single.cfg" -out "$WORK/run"
[ "$RC" = 0 ] || fail "recover exits $RC ($WORK/recover.out)"
[ -e "$WORK/injected" ] || fail "no detailed routing ran, so the state was never made ($WORK/run/run.log)"
run=$WORK/run
[ -f "$run/round1/state.odb" ] || fail "round 1 wrote no state"
[ -f "$run/snapshot/nearcrit.tsv" ] || fail "the snapshot wrote no nearcrit.tsv"

slack_table state "$WORK/single.cfg" func "$run/round1/state.odb" "$run/round1" "$WORK/state.tsv"
cat >"$WORK/state.tcl" <<TCL
set cfg [check::config $WORK/single.cfg]
set noise [dict get \$cfg setup_noise_ps]
set held {}
foreach row [check::tsv $run/snapshot/nearcrit.tsv {scene check endpoint held_to_ps}] {
  dict set held [list [dict get \$row scene] [dict get \$row check] [dict get \$row endpoint]] [dict get \$row held_to_ps]
}
check::expect {[dict exists \$held {func_slow setup r_a1/D}]} "nearcrit.tsv does not list r_a1/D in func_slow setup"
set held_to [dict get \$held {func_slow setup r_a1/D}]
set floor ""
foreach row [check::tsv $run/snapshot/floors.tsv {scene check endpoint floor_ps}] {
  if {[dict get \$row scene] eq "func_slow" && [dict get \$row check] eq "setup" && [dict get \$row endpoint] eq "r_a1/D"} {
    set floor [dict get \$row floor_ps]
  }
}
check::expect {\$floor ne ""} "floors.tsv has no slow setup floor of r_a1/D"
set slack [dict get [check::slack_table $WORK/state.tsv] {slow setup} r_a1/D]
check::note "round 1 state: r_a1/D at [format %.3f \$slack] ps, held to \$held_to, floor \$floor less \$noise"
check::expect {\$slack < \$held_to - 0.1 && \$slack > \$floor - \$noise + 0.1} \
  "r_a1/D ends at [format %.3f \$slack] ps in the round 1 state, not between its floor less the noise and its held-to value"

set failed 0
foreach row [check::tsv $run/round1/failures.tsv {kind scene object}] {
  if {[dict get \$row kind] eq "endpoint" && [dict get \$row scene] eq "func_slow" && [dict get \$row object] eq "r_a1/D"} {
    set failed 1
  }
}
check::expect {\$failed} "the round 1 state is accepted with r_a1/D under its held-to value: round1/failures.tsv does not name it"
TCL
tclsh_script state "$WORK/state.tcl"

# The state was not kept, so the result has ab5 as the start has it.
cat >"$WORK/result.tcl" <<TCL
read_db $run/result/result.odb
set master [[[[ord::get_db_block] findInst ab5] getMaster] getName]
check::expect {\$master eq "BUFx2_ASAP7_75t_SL"} "the result keeps ab5 as \$master, so the round 1 state was committed"
TCL
openroad_script result "$WORK/result.tcl"
echo "passed"
