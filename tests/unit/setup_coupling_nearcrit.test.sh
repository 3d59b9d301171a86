#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case floor
case=build/cases/floor

# CONSTRAINTS
# Three modes, with a noise spread of 10 ps and a coupling spread of 3 ps. In
# func r_a1/D sets the slow setup WNS at 25 ps and r_b1/D sits 6 ps above it,
# between the two limits. In tight r_b1/D sets the WNS and r_a1/D sits 1.5 ps
# above it, under both. In failing the WNS is -2 ps at r_a1/D and r_b1/D has
# 6 ps, between the limits again. Each register pair's D pin has a second
# path, from the other register, about 8 ps above its worst, so it is a victim
# path under the noise limit and not under the coupling limit.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
proc mode_sdc {file period_a period_b} {
  set sdc [check::read_file tests/cases/floor.sdc]
  set sdc [regsub {create_clock -name clk_a -period [0-9.]+} \$sdc "create_clock -name clk_a -period \$period_a"]
  set sdc [regsub {create_clock -name clk_b -period [0-9.]+} \$sdc "create_clock -name clk_b -period \$period_b"]
  check::write_file \$file \$sdc
}
mode_sdc $WORK/func.sdc [check::period_for \$cfg func clk_a r_a1/D slow 25] [check::period_for \$cfg func clk_b r_b1/D slow 31]
mode_sdc $WORK/tight.sdc [check::period_for \$cfg func clk_a r_a1/D slow 31.5] [check::period_for \$cfg func clk_b r_b1/D slow 30]
mode_sdc $WORK/failing.sdc [check::period_for \$cfg func clk_a r_a1/D slow -2] [check::period_for \$cfg func clk_b r_b1/D slow 6]
TCL
openroad_script constraints "$WORK/constraints.tcl"
common="dict set cfg modes [list func $WORK/func.sdc tight $WORK/tight.sdc failing $WORK/failing.sdc]; dict set cfg setup_noise_ps 10; dict set cfg hold_guard_ps 3; dict set cfg setup_wns_band_ps {func 0.4 tight 0 failing 0.4}"
config_edit $case/anahuac.cfg "$WORK/plain.cfg" "$common"
config_edit $case/anahuac.cfg "$WORK/coupled.cfg" "$common; dict set cfg setup_coupling_ps 3"

# DRY RUNS
anahuac_background plain recover -config "$WORK/plain.cfg" -dry_run -out "$WORK/plain"
anahuac_background coupled recover -config "$WORK/coupled.cfg" -dry_run -out "$WORK/coupled"
wait

# PATHS BY OUR OWN TIMING
# Every setup path to each endpoint at the slow corner of each mode, on the
# tool's extraction of the start, with its slack and the nets of its data path.
[ "$(status_of plain)" = 0 ] || fail "plain: the dry run exits $(status_of plain) ($WORK/plain.out)"
for mode in func tight failing; do
    cat >"$WORK/paths_$mode.tcl" <<TCL
set cfg [check::config $WORK/plain.cfg]
set snapshot $WORK/plain/snapshot
set spefs [dict create slow \$snapshot/slow.spef typical \$snapshot/typical.spef fast \$snapshot/fast.spef]
check::load_timing \$cfg $mode \$snapshot/state.odb \$spefs
set text "endpoint\tslack_ps\tnets\n"
foreach endpoint [dict keys [check::slacks setup slow]] {
  set paths [find_timing_paths -to [get_pins \$endpoint] -path_delay max -corner slow \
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
# Near-critical setup endpoints, their held-to values and their victim nets,
# worked out here from floors.tsv and our own paths, against nearcrit.tsv and
# victims.tsv. LIMIT is the coupling spread, or the noise spread when none is set.
tables_check() {
    local label=$1 limit=$2
    [ -f "$WORK/$label/snapshot/nearcrit.tsv" ] || fail "$label: the snapshot wrote no nearcrit.tsv"
    [ -f "$WORK/$label/snapshot/victims.tsv" ] || fail "$label: the snapshot wrote no victims.tsv"
    cat >"$WORK/$label.tcl" <<TCL
set cfg [check::config $WORK/$label.cfg]
set limit $limit
set noise [dict get \$cfg setup_noise_ps]
set bands [dict get \$cfg setup_wns_band_ps]
set slacks {}
foreach row [check::tsv $WORK/$label/snapshot/floors.tsv {scene check endpoint start_slack_ps floor_ps}] {
  if {[dict get \$row check] eq "setup"} {
    dict set slacks [dict get \$row scene] [dict get \$row endpoint] [dict get \$row start_slack_ps]
  }
}

set expected {}
set victims {}
set shown {between_limits 0 under_limit 0 negative_wns 0 second_path_between 0}
foreach mode {func tight failing} {
  set scene \${mode}_slow
  check::expect {[dict exists \$slacks \$scene]} "$label: floors.tsv has no setup rows of \$scene"
  set endpoints [dict get \$slacks \$scene]
  set wns [check::worst \$endpoints]
  set paths {}
  foreach row [check::tsv $WORK/paths_\$mode.tsv {endpoint slack_ps nets}] {
    dict lappend paths [dict get \$row endpoint] [list [dict get \$row slack_ps] [dict get \$row nets]]
  }
  dict for {endpoint slack} \$endpoints {
    set over [expr {\$slack - max(\$wns, 0.0)}]
    if {\$over >= \$limit} {
      if {\$over < \$noise} {
        dict incr shown between_limits
      }
      continue
    }
    if {\$slack > \$wns} {
      dict incr shown under_limit
    }
    if {\$wns < 0} {
      dict incr shown negative_wns
    }
    set held [expr {min(\$slack, max(\$wns - [dict get \$bands \$mode], 0.0))}]
    dict set expected [list \$scene setup \$endpoint] [list \$slack \$held]
    check::expect {[dict exists \$paths \$endpoint]} "$label: we find no setup path to \$endpoint in \$mode"
    set worst 1e30
    foreach path [dict get \$paths \$endpoint] {
      set worst [expr {min(\$worst, [lindex \$path 0])}]
    }
    set nets {}
    foreach path [dict get \$paths \$endpoint] {
      set above [expr {[lindex \$path 0] - \$worst}]
      if {\$above <= \$limit} {
        lappend nets {*}[lindex \$path 1]
      } elseif {\$above < \$noise} {
        dict incr shown second_path_between
      }
    }
    dict set victims [list \$scene \$endpoint] [lsort -unique \$nets]
  }
}
if {\$limit < \$noise} {
  dict for {what count} \$shown {
    check::expect {\$count > 0} "$label: the constraints give no case of \$what, so the limit is not tested"
  }
}

set found {}
foreach row [check::tsv $WORK/$label/snapshot/nearcrit.tsv {scene check endpoint start_slack_ps held_to_ps}] {
  if {[dict get \$row check] ne "setup"} {
    continue
  }
  set key [list [dict get \$row scene] setup [dict get \$row endpoint]]
  check::expect {[dict exists \$expected \$key]} "$label: nearcrit.tsv lists \$key, which is not near-critical below the \$limit ps limit"
  check::expect {![dict exists \$found \$key]} "$label: nearcrit.tsv lists \$key twice"
  lassign [dict get \$expected \$key] slack held
  check::expect {abs([dict get \$row held_to_ps] - \$held) <= 0.01} "$label: \$key is held to [dict get \$row held_to_ps] ps, the rule gives [format %.3f \$held]"
  dict set found \$key 1
}
dict for {key values} \$expected {
  check::expect {[dict exists \$found \$key]} "$label: nearcrit.tsv does not list \$key (start slack [lindex \$values 0] ps, limit \$limit ps)"
}

set listed {}
foreach row [check::tsv $WORK/$label/snapshot/victims.tsv {scene check endpoint net}] {
  if {[dict get \$row check] eq "setup"} {
    dict lappend listed [list [dict get \$row scene] [dict get \$row endpoint]] [dict get \$row net]
  }
}
dict for {key nets} \$listed {
  check::expect {[dict exists \$victims \$key]} "$label: victims.tsv lists setup victims of \$key, which is not near-critical"
}
dict for {key nets} \$victims {
  set given [expr {[dict exists \$listed \$key] ? [lsort -unique [dict get \$listed \$key]] : {}}]
  set missing [lmap net \$nets {if {\$net in \$given} continue; set net}]
  set extra [lmap net \$given {if {\$net in \$nets} continue; set net}]
  check::expect {\$missing eq {} && \$extra eq {}} \
    "$label: victims of \$key within \$limit ps of the worst path: victims.tsv lacks {\$missing} and adds {\$extra}"
}
check::note "$label: [dict size \$expected] near-critical setup endpoints below the \$limit ps limit, victims [join [lmap {key nets} \$victims {list \$key [llength \$nets]}] {, }]"
TCL
    tclsh_script $label "$WORK/$label.tcl"
}

# Without the setting the noise spread is the limit, as before.
tables_check plain 10

[ "$(status_of coupled)" = 0 ] || fail "coupled: the dry run exits $(status_of coupled): $(head -c 200 "$WORK/coupled/error.txt" 2>/dev/null) ($WORK/coupled.out)"
tables_check coupled 3
echo "passed"
