#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case floor
case=build/cases/floor

# CONSTRAINTS
# A hold uncertainty on clk_a sets r_a0/D's fast hold slack. With hold_noise_ps
# 10, hold_guard_ps 13 and hold_judge_difference_ps 2.7, mode mid puts r_a0/D
# at 11 ps, between the allowance and the guard, mode low at 1.5 ps, under the
# judge difference, and mode high at 13.5 ps, above the guard.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set hold [dict get [check::slacks hold fast] r_a0/D]
proc mode_sdc {file period_a period_b hold_uncertainty} {
  set sdc [check::read_file tests/cases/floor.sdc]
  set sdc [regsub {create_clock -name clk_a -period [0-9.]+} \$sdc "create_clock -name clk_a -period \$period_a"]
  set sdc [regsub {create_clock -name clk_b -period [0-9.]+} \$sdc "create_clock -name clk_b -period \$period_b"]
  append sdc "set_clock_uncertainty -hold \$hold_uncertainty \[get_clocks clk_a\]\n"
  check::write_file \$file \$sdc
}
foreach {mode target} {mid 11 low 1.5 high 13.5} {
  mode_sdc $WORK/\$mode.sdc 400 400 [format %.3f [expr {10 + \$hold - \$target}]]
}

# One mode for the round: r_a1/D sets the setup WNS at 13 ps, so that domain a
# has no room, and domain b is far from it, so that it has room for removals.
# r_a0/D starts 1 ps above the noise allowance.
set period_a [check::period_for \$cfg func clk_a r_a1/D slow 13]
set period_b [check::period_for \$cfg func clk_b r_b1/D slow 100]

# The hold slack that r_a0/D loses when r_a1 launches from an SLVT flop, which
# the round below is made to take. The slow corner's loss is larger, and the
# noise allowance must cover it, or the slow hold WNS would fail the state.
set before [dict get [check::slacks hold fast] r_a0/D]
set before_slow [dict get [check::slacks hold slow] r_a0/D]
[[ord::get_db_block] findInst r_a1] swapMaster [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_SL]
set loss [expr {\$before - [dict get [check::slacks hold fast] r_a0/D]}]
set loss_slow [expr {\$before_slow - [dict get [check::slacks hold slow] r_a0/D]}]
check::write_file $WORK/loss.txt [format %.3f \$loss]
check::note "r_a1 to SLVT costs r_a0/D [format %.3f \$loss] ps of fast hold slack and [format %.3f \$loss_slow] ps of slow"

set noise [expr {int(max(\$loss, \$loss_slow)) + 3}]
check::write_file $WORK/noise.txt \$noise
mode_sdc $WORK/single.sdc \$period_a \$period_b [format %.3f [expr {10 + \$hold - (\$noise + 1)}]]
TCL
openroad_script constraints "$WORK/constraints.tcl"
loss=$(cat "$WORK/loss.txt")
noise=$(cat "$WORK/noise.txt")
awk -v loss="$loss" 'BEGIN { exit !(loss > 1.5) }' || fail "r_a1 to SLVT costs r_a0/D only $loss ps, too little to tell the held-to values apart"

# NEAR-CRITICAL TABLE
# A dry run takes the snapshot; membership and held-to values are worked out
# here from the start slack of floors.tsv. The first run leaves the judge
# difference unset, so every near-critical hold endpoint is held to its own
# start slack.
modes="mid $WORK/mid.sdc low $WORK/low.sdc high $WORK/high.sdc"
config_edit $case/anahuac.cfg "$WORK/unset.cfg" \
    "dict set cfg modes [list $modes]; dict set cfg hold_noise_ps 10; dict set cfg hold_guard_ps 13"
config_edit $case/anahuac.cfg "$WORK/set.cfg" \
    "dict set cfg modes [list $modes]; dict set cfg hold_noise_ps 10; dict set cfg hold_guard_ps 13; dict set cfg hold_judge_difference_ps 2.7"

table_check() {
    local label=$1 config=$2 difference=$3
    anahuac $label recover -config "$config" -dry_run -out "$WORK/$label"
    [ "$RC" = 0 ] || fail "$label: the dry run exits $RC ($WORK/$label.out)"
    [ -f "$WORK/$label/snapshot/nearcrit.tsv" ] || fail "$label: the snapshot wrote no nearcrit.tsv"
    cat >"$WORK/$label.tcl" <<TCL
set slacks {}
foreach row [check::tsv $WORK/$label/snapshot/floors.tsv {scene check endpoint start_slack_ps floor_ps}] {
  if {[dict get \$row check] eq "hold" && [string match *_fast [dict get \$row scene]]} {
    dict set slacks [dict get \$row scene] [dict get \$row endpoint] [dict get \$row start_slack_ps]
  }
}
set expected {}
set shown {between 0 under_difference 0 above_guard 0}
foreach mode {mid low high} {
  check::expect {[dict exists \$slacks \${mode}_fast]} "$label: floors.tsv has no \${mode}_fast hold rows"
  dict for {endpoint slack} [dict get \$slacks \${mode}_fast] {
    if {\$slack < 13} {
      set held [expr {"$difference" eq "" ? \$slack : min(\$slack, $difference + 0)}]
      dict set expected [list \${mode}_fast hold \$endpoint] [list \$slack \$held]
      if {\$slack >= 10} {
        dict incr shown between
      } elseif {\$slack < 2.7} {
        dict incr shown under_difference
      }
    } elseif {\$slack < 14} {
      dict incr shown above_guard
    }
  }
}
dict for {what count} \$shown {
  check::expect {\$count > 0} "$label: the constraints give no hold endpoint \$what, so the table is not tested"
}
set slack [dict get \$slacks mid_fast r_a0/D]
check::expect {\$slack >= 10.5 && \$slack <= 11.5} "$label: r_a0/D starts at \$slack ps in mid, not near 11 ps"

set found {}
foreach row [check::tsv $WORK/$label/snapshot/nearcrit.tsv {scene check endpoint start_slack_ps held_to_ps}] {
  if {[dict get \$row check] ne "hold"} {
    continue
  }
  set key [list [dict get \$row scene] hold [dict get \$row endpoint]]
  check::expect {[dict exists \$expected \$key]} "$label: nearcrit.tsv lists \$key, which is not near-critical"
  check::expect {![dict exists \$found \$key]} "$label: nearcrit.tsv lists \$key twice"
  lassign [dict get \$expected \$key] slack held
  check::expect {abs([dict get \$row start_slack_ps] - \$slack) <= 0.01} "$label: \$key: nearcrit.tsv gives start slack [dict get \$row start_slack_ps], floors.tsv \$slack"
  check::expect {abs([dict get \$row held_to_ps] - \$held) <= 0.01} "$label: \$key is held to [dict get \$row held_to_ps] ps, the rule gives [format %.3f \$held]"
  dict set found \$key 1
}
dict for {key values} \$expected {
  check::expect {[dict exists \$found \$key]} "$label: nearcrit.tsv does not list \$key (start slack [lindex \$values 0] ps)"
}
check::note "$label: nearcrit.tsv holds the [dict size \$expected] near-critical hold endpoints: [join [lmap {key values} \$expected {list [lindex \$key 0] [lindex \$key 2] [lindex \$values 1]}] {, }]"
TCL
    tclsh_script $label "$WORK/$label.tcl"
}
table_check unset_table "$WORK/unset.cfg" ""
table_check set_table "$WORK/set.cfg" 2.7

# ACCEPTANCE
# One mode in which r_a0/D starts 1 ps above the noise allowance and 2 ps under
# the guard, so its floor less the allowance is 1 ps. openroad is shadowed by a
# script that runs each stage with detailed_route hooked: after the first
# detailed routing r_a1 becomes SLVT, which takes r_a0/D down by the loss. The
# judge difference is set 1 ps above the slack that this leaves, then 1 ps
# under it, and left unset, which holds r_a0/D to its start slack.
real=$(command -v openroad)
shim() {
    local label=$1
    mkdir -p "$WORK/$label/shim"
    cat >"$WORK/$label/shim/hook.tcl" <<TCL
rename detailed_route test_detailed_route
proc detailed_route {args} {
  set result [uplevel 1 [list test_detailed_route {*}\$args]]
  if {![file exists $ROOT/$WORK/$label/injected]} {
    [[ord::get_db_block] findInst r_a1] swapMaster [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_SL]
    close [open $ROOT/$WORK/$label/injected w]
    puts "test hook: r_a1 made DFFHQNx1_ASAP7_75t_SL after detailed routing"
  }
  return \$result
}
TCL
    cat >"$WORK/$label/shim/openroad" <<SH
#!/usr/bin/env bash
args=("\$@")
last=\${args[\${#args[@]}-1]}
if [[ "\$last" == *.tcl ]]; then
    wrapper=\$(mktemp "$ROOT/$WORK/$label/shim/stage.XXXXXX")
    printf 'source %s\nsource %s\n' "$ROOT/$WORK/$label/shim/hook.tcl" "\$last" >"\$wrapper"
    args[\${#args[@]}-1]=\$wrapper
fi
exec "$real" "\${args[@]}"
SH
    chmod +x "$WORK/$label/shim/openroad"
}

start=$(awk -v n="$noise" 'BEGIN { printf "%.3f", n + 1 }')
left=$(awk -v s="$start" -v l="$loss" 'BEGIN { printf "%.3f", s - l }')
above=$(awk -v s="$left" 'BEGIN { printf "%.3f", s + 1 }')
below=$(awk -v s="$left" 'BEGIN { printf "%.3f", s - 1 }')
note "r_a0/D starts near $start ps and is left near $left ps; held to $above ps it must fail, to $below ps pass"
common="dict set cfg modes [list func $WORK/single.sdc]; dict set cfg hold_noise_ps $noise; dict set cfg hold_guard_ps $((noise + 3)); dict set cfg dont_touch {u_a1 r_a0 r_a1}; dict set cfg victim_screen 0; dict set cfg max_reroute_rounds 1"
config_edit $case/anahuac.cfg "$WORK/fails.cfg" "$common; dict set cfg hold_judge_difference_ps $above"
config_edit $case/anahuac.cfg "$WORK/passes.cfg" "$common; dict set cfg hold_judge_difference_ps $below"
config_edit $case/anahuac.cfg "$WORK/start_slack.cfg" "$common"
for label in fails passes start_slack; do
    shim $label
    PATH=$ROOT/$WORK/$label/shim:$PATH anahuac_background $label recover -config "$WORK/$label.cfg" -out "$WORK/$label/run"
done
wait
for label in fails passes start_slack; do
    [ "$(status_of $label)" = 0 ] || fail "$label: recover exits $(status_of $label) ($WORK/$label.out)"
    [ -e "$WORK/$label/injected" ] || fail "$label: no detailed routing ran, so the state was never made ($WORK/$label/run/run.log)"
    [ -f "$WORK/$label/run/round1/state.odb" ] || fail "$label: round 1 wrote no state"
done

# Our own slack of r_a0/D in each round 1 state, against the held-to value of
# nearcrit.tsv and the floor less the allowance
state_check() {
    local label=$1 verdict=$2
    local run=$WORK/$label/run
    slack_table ${label}_state "$WORK/$label.cfg" func "$run/round1/state.odb" "$run/round1" "$WORK/$label/state.tsv"
    cat >"$WORK/$label/verdict.tcl" <<TCL
set cfg [check::config $WORK/$label.cfg]
set held ""
foreach row [check::tsv $run/snapshot/nearcrit.tsv {scene check endpoint start_slack_ps held_to_ps}] {
  if {[dict get \$row scene] eq "func_fast" && [dict get \$row check] eq "hold" && [dict get \$row endpoint] eq "r_a0/D"} {
    set held [dict get \$row held_to_ps]
    set start [dict get \$row start_slack_ps]
  }
}
check::expect {\$held ne ""} "$label: nearcrit.tsv does not list r_a0/D in func_fast hold"
set difference [expr {[dict exists \$cfg hold_judge_difference_ps] ? [dict get \$cfg hold_judge_difference_ps] : ""}]
set rule [expr {\$difference eq "" ? \$start : min(\$start, \$difference)}]
check::expect {abs(\$held - \$rule) <= 0.01} "$label: r_a0/D is held to \$held ps, the rule gives [format %.3f \$rule]"
set lowest [expr {min(\$start, [dict get \$cfg hold_guard_ps]) - [dict get \$cfg hold_noise_ps]}]
set slack [dict get [check::slack_table $WORK/$label/state.tsv] {fast hold} r_a0/D]
check::note "$label: r_a0/D starts at \$start ps, held to \$held, floor less the noise \$lowest, round 1 state [format %.3f \$slack]"
check::expect {\$slack > \$lowest + 0.2} "$label: r_a0/D ends at [format %.3f \$slack] ps, not above its floor less the noise ([format %.3f \$lowest])"
set named 0
foreach row [check::tsv $run/round1/failures.tsv {kind scene object}] {
  if {[dict get \$row kind] eq "endpoint" && [dict get \$row scene] eq "func_fast" && [dict get \$row object] eq "r_a0/D"} {
    set named 1
  }
}
if {"$verdict" eq "fail"} {
  check::expect {\$slack < \$held - 0.2} "$label: r_a0/D ends at [format %.3f \$slack] ps, not under its held-to value \$held"
  check::expect {\$named} "$label: the round 1 state is accepted with r_a0/D under its held-to value: round1/failures.tsv does not name it"
} else {
  check::expect {\$slack > \$held + 0.2} "$label: r_a0/D ends at [format %.3f \$slack] ps, not above its held-to value \$held"
  check::expect {!\$named} "$label: round1/failures.tsv names r_a0/D, though it ends above its held-to value and its floor less the noise"
}
TCL
    tclsh_script ${label}_verdict "$WORK/$label/verdict.tcl"

    # A kept state leaves r_a1 as the hook made it; a failed one is not kept.
    local want=DFFHQNx1_ASAP7_75t_L
    [ "$verdict" = pass ] && want=DFFHQNx1_ASAP7_75t_SL
    cat >"$WORK/$label/result.tcl" <<TCL
read_db $run/result/result.odb
set master [[[[ord::get_db_block] findInst r_a1] getMaster] getName]
check::expect {\$master eq "$want"} "$label: the result has r_a1 as \$master, not $want"
TCL
    openroad_script ${label}_result "$WORK/$label/result.tcl"
}
state_check fails fail
state_check passes pass
state_check start_slack fail
echo "passed"
