#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case floor
case=build/cases/floor

# CONSTRAINTS
# A hold uncertainty on each register's clock pin sets the fast hold slack of
# its D pin alone. It takes the place of the clock's 10 ps, so it is 10 ps
# plus the present slack less the target. The targets (ps) fall on both sides
# of each limit that the configurations below give: 4.2 (1.5 + 2.7), the 8 ps
# guard and 8.7 ps sum of guard_lower, and the 13 ps guard. The second hold
# path of r_a1/D and r_b1/D, from the other register, lies about 2.3 ps above
# the worst, so it is a victim path within 10 ps and not within 1.5 ps.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set slacks [check::slacks hold fast]
set targets {
  low {r_a0 1.5 r_a1 3 r_b0 13.5 r_b1 20}
  mid {r_a0 8.3 r_a1 30 r_b0 11 r_b1 3.5}
}
dict for {mode registers} \$targets {
  set sdc [check::read_file tests/cases/floor.sdc]
  dict for {register target} \$registers {
    set uncertainty [expr {10 + [dict get \$slacks \$register/D] - \$target}]
    check::expect {\$uncertainty > 0} "\$register/D has only [dict get \$slacks \$register/D] ps of fast hold slack"
    append sdc "set_clock_uncertainty -hold [format %.3f \$uncertainty] \[get_pins \$register/CLK\]\n"
  }
  check::write_file $WORK/\$mode.sdc \$sdc
}
TCL
openroad_script constraints "$WORK/constraints.tcl"

# CONFIGURATIONS
# Each is label, hold_guard_ps, hold_coupling_ps and hold_judge_difference_ps,
# with hold_noise_ps 10. A dash leaves the key out.
configurations="coupled 13 1.5 2.7
no_difference 13 1.5 -
no_coupling 13 - 2.7
guard_lower 8 6 2.7"
while read -r label guard coupling difference; do
    edit="dict set cfg modes [list low $WORK/low.sdc mid $WORK/mid.sdc]; dict set cfg hold_noise_ps 10; dict set cfg hold_guard_ps $guard"
    [ "$coupling" = - ] || edit="$edit; dict set cfg hold_coupling_ps $coupling"
    [ "$difference" = - ] || edit="$edit; dict set cfg hold_judge_difference_ps $difference"
    config_edit $case/anahuac.cfg "$WORK/$label.cfg" "$edit"
done <<<"$configurations"

# DRY RUNS
anahuac_background no_coupling recover -config "$WORK/no_coupling.cfg" -dry_run -out "$WORK/no_coupling"
anahuac_background coupled recover -config "$WORK/coupled.cfg" -dry_run -out "$WORK/coupled"
wait
anahuac_background no_difference recover -config "$WORK/no_difference.cfg" -dry_run -out "$WORK/no_difference"
anahuac_background guard_lower recover -config "$WORK/guard_lower.cfg" -dry_run -out "$WORK/guard_lower"
wait

# PATHS BY OUR OWN TIMING
# Every fast hold path to each endpoint of each mode, on the tool's extraction
# of the start, with its slack and the nets of its data path.
[ "$(status_of no_coupling)" = 0 ] || fail "no_coupling: the dry run exits $(status_of no_coupling) ($WORK/no_coupling.out)"
for mode in low mid; do
    cat >"$WORK/paths_$mode.tcl" <<TCL
set cfg [check::config $WORK/no_coupling.cfg]
set snapshot $WORK/no_coupling/snapshot
set spefs [dict create slow \$snapshot/slow.spef typical \$snapshot/typical.spef fast \$snapshot/fast.spef]
check::load_timing \$cfg $mode \$snapshot/state.odb \$spefs
set text "endpoint\tslack_ps\tnets\n"
foreach endpoint [dict keys [check::slacks hold fast]] {
  set paths [find_timing_paths -to [get_pins \$endpoint] -path_delay min -corner fast \
    -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach path \$paths {
    set nets {}
    foreach point [get_property \$path points] {
      set net [get_nets -quiet -of_objects [get_property \$point pin]]
      if {\$net ni {"" NULL}} {
        lappend nets [get_full_name \$net]
      }
    }
    append text "\$endpoint\t[format %.3f [get_property \$path slack]]\t[lsort -unique \$nets]\n"
  }
}
check::write_file $WORK/paths_$mode.tsv \$text
TCL
    openroad_script paths_$mode "$WORK/paths_$mode.tcl"
done

# TABLES
# Near-critical hold endpoints, their held-to values and their victim nets,
# worked out here from floors.tsv and our own paths, against nearcrit.tsv and
# victims.tsv. The limit is the guard, or hold_coupling_ps plus
# hold_judge_difference_ps where both are set and the sum is lower; the
# victim search takes hold_coupling_ps where it is set and hold_noise_ps
# otherwise. The second and third arguments are limits and a search margin
# that a mistaken rule would use, and the constraints must give an endpoint or
# a path between each of them and the right one.
tables_check() {
    local label=$1 wrong_limits=$2 wrong_margin=$3
    [ -f "$WORK/$label/snapshot/nearcrit.tsv" ] || fail "$label: the snapshot wrote no nearcrit.tsv"
    [ -f "$WORK/$label/snapshot/victims.tsv" ] || fail "$label: the snapshot wrote no victims.tsv"
    cat >"$WORK/$label.tcl" <<TCL
set cfg [check::config $WORK/$label.cfg]
set wrong_limits {$wrong_limits}
set wrong_margin {$wrong_margin}
set noise [dict get \$cfg hold_noise_ps]
set guard [dict get \$cfg hold_guard_ps]
set coupling [expr {[dict exists \$cfg hold_coupling_ps] ? [dict get \$cfg hold_coupling_ps] : ""}]
set difference [expr {[dict exists \$cfg hold_judge_difference_ps] ? [dict get \$cfg hold_judge_difference_ps] : ""}]
set limit \$guard
if {\$coupling ne "" && \$difference ne ""} {
  set limit [expr {min(\$guard, \$coupling + \$difference)}]
}
set margin [expr {\$coupling eq "" ? \$noise : \$coupling}]
set slacks {}
foreach row [check::tsv $WORK/$label/snapshot/floors.tsv {scene check endpoint start_slack_ps floor_ps}] {
  if {[dict get \$row check] eq "hold" && [string match *_fast [dict get \$row scene]]} {
    dict set slacks [dict get \$row scene] [dict get \$row endpoint] [dict get \$row start_slack_ps]
  }
}

set expected {}
set victims {}
set shown {}
foreach wrong \$wrong_limits {
  dict set shown "an endpoint between the \$limit ps limit and \$wrong ps" 0
}
if {\$wrong_margin ne ""} {
  dict set shown "a victim path between \$margin ps and \$wrong_margin ps of the worst" 0
}
dict set shown "an endpoint above the limit" 0
if {\$difference ne ""} {
  dict set shown "a near-critical endpoint above hold_judge_difference_ps" 0
}
foreach mode {low mid} {
  set scene \${mode}_fast
  check::expect {[dict exists \$slacks \$scene]} "$label: floors.tsv has no hold rows of \$scene"
  set paths {}
  foreach row [check::tsv $WORK/paths_\$mode.tsv {endpoint slack_ps nets}] {
    dict lappend paths [dict get \$row endpoint] [list [dict get \$row slack_ps] [dict get \$row nets]]
  }
  dict for {endpoint slack} [dict get \$slacks \$scene] {
    foreach wrong \$wrong_limits {
      if {\$slack >= min(\$limit, \$wrong) && \$slack < max(\$limit, \$wrong)} {
        dict incr shown "an endpoint between the \$limit ps limit and \$wrong ps"
      }
    }
    if {\$slack >= \$limit} {
      dict incr shown "an endpoint above the limit"
      continue
    }
    set held [expr {\$difference eq "" ? \$slack : min(\$slack, \$difference)}]
    if {\$difference ne "" && \$slack > \$difference} {
      dict incr shown "a near-critical endpoint above hold_judge_difference_ps"
    }
    dict set expected [list \$scene hold \$endpoint] [list \$slack \$held]
    check::expect {[dict exists \$paths \$endpoint]} "$label: we find no hold path to \$endpoint in \$mode"
    set worst 1e30
    foreach path [dict get \$paths \$endpoint] {
      set worst [expr {min(\$worst, [lindex \$path 0])}]
    }
    set nets {}
    set others {}
    foreach path [dict get \$paths \$endpoint] {
      set above [expr {[lindex \$path 0] - \$worst}]
      if {\$above <= \$margin} {
        lappend nets {*}[lindex \$path 1]
      }
      if {\$wrong_margin ne "" && \$above <= \$wrong_margin} {
        lappend others {*}[lindex \$path 1]
      }
    }
    set nets [lsort -unique \$nets]
    if {\$wrong_margin ne "" && [lsort -unique \$others] ne \$nets} {
      dict incr shown "a victim path between \$margin ps and \$wrong_margin ps of the worst"
    }
    dict set victims [list \$scene \$endpoint] \$nets
  }
}
dict for {what count} \$shown {
  check::expect {\$count > 0} "$label: the constraints give no case of \$what, so the rule is not tested"
}

set found {}
foreach row [check::tsv $WORK/$label/snapshot/nearcrit.tsv {scene check endpoint start_slack_ps held_to_ps}] {
  if {[dict get \$row check] ne "hold"} {
    continue
  }
  set key [list [dict get \$row scene] hold [dict get \$row endpoint]]
  check::expect {[dict exists \$expected \$key]} "$label: nearcrit.tsv lists \$key, which is not near-critical below the \$limit ps limit"
  check::expect {![dict exists \$found \$key]} "$label: nearcrit.tsv lists \$key twice"
  lassign [dict get \$expected \$key] slack held
  check::expect {abs([dict get \$row start_slack_ps] - \$slack) <= 0.01} "$label: \$key: nearcrit.tsv gives start slack [dict get \$row start_slack_ps], floors.tsv \$slack"
  check::expect {abs([dict get \$row held_to_ps] - \$held) <= 0.01} "$label: \$key is held to [dict get \$row held_to_ps] ps, the rule gives [format %.3f \$held]"
  dict set found \$key 1
}
dict for {key values} \$expected {
  check::expect {[dict exists \$found \$key]} "$label: nearcrit.tsv does not list \$key (start slack [lindex \$values 0] ps, limit \$limit ps)"
}

set listed {}
foreach row [check::tsv $WORK/$label/snapshot/victims.tsv {scene check endpoint net}] {
  if {[dict get \$row check] eq "hold"} {
    dict lappend listed [list [dict get \$row scene] [dict get \$row endpoint]] [dict get \$row net]
  }
}
dict for {key nets} \$listed {
  check::expect {[dict exists \$victims \$key]} "$label: victims.tsv lists hold victims of \$key, which is not near-critical"
}
dict for {key nets} \$victims {
  set given [expr {[dict exists \$listed \$key] ? [lsort -unique [dict get \$listed \$key]] : {}}]
  set missing [lmap net \$nets {if {\$net in \$given} continue; set net}]
  set extra [lmap net \$given {if {\$net in \$nets} continue; set net}]
  check::expect {\$missing eq {} && \$extra eq {}} \
    "$label: hold victims of \$key within \$margin ps of the worst path: victims.tsv lacks {\$missing} and adds {\$extra}"
}
check::note "$label: limit \$limit ps, search \$margin ps, near-critical [join [lmap {key values} \$expected {list [lindex \$key 0] [lindex \$key 2] [lindex \$values 1]}] {, }]"
TCL
    tclsh_script $label "$WORK/$label.tcl"
}

# Without hold_coupling_ps the guard and hold_noise_ps stay, as before.
tables_check no_coupling "2.7 4.2" 1.5

for label in coupled no_difference guard_lower; do
    [ "$(status_of $label)" = 0 ] ||
        fail "$label: the dry run exits $(status_of $label): $(head -c 200 "$WORK/$label/error.txt" 2>/dev/null) ($WORK/$label.out)"
done
tables_check coupled 13 10
tables_check no_difference "1.5 4.2" 10
tables_check guard_lower 8.7 ""

# CONFIGURATION ERRORS
# A coupling spread equal to the noise spread, its largest value, is taken.
# A negative one, one above hold_noise_ps and a word give status 1 and an
# error that names the setting, and a recovery writes no database.
config_with $case/anahuac.cfg "$WORK/equal.cfg" hold_noise_ps 3 hold_coupling_ps 3
anahuac equal check -config "$WORK/equal.cfg" -out "$WORK/equal"
[ "$RC" = 0 ] || fail "equal: check exits $RC, not 0: $(head -c 200 "$WORK/equal/error.txt" 2>/dev/null) ($WORK/equal.out)"

config_with $case/anahuac.cfg "$WORK/negative.cfg" hold_coupling_ps -1
config_with $case/anahuac.cfg "$WORK/above.cfg" hold_noise_ps 3 hold_coupling_ps 3.5
config_with $case/anahuac.cfg "$WORK/word.cfg" hold_coupling_ps three
for bad in negative above word; do
    anahuac $bad check -config "$WORK/$bad.cfg" -out "$WORK/$bad"
    [ "$RC" = 1 ] || fail "$bad: check exits $RC, not 1 ($WORK/$bad.out)"
    only_error_written "$WORK/$bad"
    grep -q hold_coupling_ps "$WORK/$bad/error.txt" || fail "$bad: the error does not name hold_coupling_ps: $(head -c 200 "$WORK/$bad/error.txt")"
    note "$bad: $(head -c 160 "$WORK/$bad/error.txt")"
done

anahuac recover_above recover -config "$WORK/above.cfg" -out "$WORK/recover_above"
[ "$RC" = 1 ] || fail "recover with above exits $RC, not 1 ($WORK/recover_above.out)"
only_error_written "$WORK/recover_above"
no_database "$WORK/recover_above"
echo "passed"
