#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_lib changes.tcl session.tcl timing.tcl candidates.tcl select.tcl
need_case floor
export WORK

# EARLIER EDITS
# An earlier batch swaps one buffer of domain A's chain to LVT and is
# confirmed. Its predicted cost is set to twenty times the measured one, so
# that it is the costliest edit on r_a1/D's path. The second batch swaps the
# other eleven buffers at four times their measured cost, takes r_a1/D under
# its target and needs more than one pass. Giving up that batch, in part or
# whole, must never give up the earlier swap, and a batch given up whole must
# leave every slack as the earlier batch left it.
cat >"$WORK/confirm.tcl" <<'TCL'
check::load_tool
set work $::env(WORK)
set case build/cases/floor
set cfg [check::tool_config $case/anahuac.cfg]
anahuac::session::load $cfg $case/start.odb [dict get $cfg spef] -check_wiring_id 0
anahuac::timing::write_floors $cfg $work/floors.tsv
set floors [anahuac::timing::read_floors $work/floors.tsv]
set start_electrical [anahuac::timing::all_electrical]
set start_targets [anahuac::select::targets $cfg $floors [anahuac::timing::all_endpoint_slacks] \
  [anahuac::candidates::memory_endpoints]]

# Endpoint slacks by plain timer commands
proc our_slacks {} {
  set result {}
  foreach scene {func_slow func_fast} {
    foreach check {setup hold} {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $result [list $scene $check] $endpoint] || $slack < [dict get $result [list $scene $check] $endpoint]} {
          dict set result [list $scene $check] $endpoint $slack
        }
      }
    }
  }
  return $result
}

proc masters {} {
  set result {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict set result [$instance getName] [[$instance getMaster] getName]
  }
  return $result
}

proc scaled {candidate factor} {
  foreach kind {through side} {
    dict set candidate $kind [dict map {key cost} [dict get $candidate $kind] {expr {$factor * $cost}}]
  }
  return $candidate
}

set start_slacks [our_slacks]
check::expect {[dict size $start_slacks] == 4} "we time [dict size $start_slacks] scene and check pairs, not 4"

# CHAIN
set chain {}
foreach candidate [anahuac::candidates::collect $cfg {swap}] {
  if {[regexp {^ab[0-9]+$} [dict get $candidate instance]] && [dict get $candidate outcome] eq "open"} {
    lappend chain $candidate
  }
}
check::expect {[llength $chain] == 12} "[llength $chain] of the chain's buffers are open swap candidates, not 12"
set measured {}
foreach candidate [anahuac::select::measure_resizes $chain [anahuac::select::scene_keys]] {
  dict set measured [dict get $candidate instance] $candidate
}
check::expect {[dict size $measured] == 12} "[dict size $measured] of the 12 swaps were measured"
check::expect {[dict exists $measured ab5]} "ab5 was not measured"
set earlier_name ab5
set earlier [scaled [dict get $measured $earlier_name] 20.0]
set second {}
dict for {name candidate} $measured {
  if {$name ne $earlier_name} {
    lappend second [scaled $candidate 4.0]
  }
}

# The earlier swap must lead the give-up order on the failing path.
set key {func_slow setup}
proc predicted {candidate key} {
  return [expr {max([dict get $candidate through $key], [dict get $candidate side $key])}]
}
set earlier_cost [predicted $earlier $key]
foreach candidate $second {
  set cost [predicted $candidate $key]
  check::expect {$earlier_cost > $cost} \
    "[dict get $candidate instance] is predicted at [format %.2f $cost] ps, not under the earlier swap's [format %.2f $earlier_cost] ps"
}

# EARLIER BATCH
# The setup targets of r_a1/D are its start slacks, since it is the worst
# endpoint of each scene. Each is lowered by the swap's measured loss and a
# margin of 1 ps, so that the earlier swap fits and the rest of the chain does not.
set margin 1.0
anahuac::select::apply_edit $earlier
set earlier_slacks [our_slacks]
set earlier_masters [masters]
check::expect {[dict get $earlier_masters $earlier_name] eq "BUFx2_ASAP7_75t_L"} \
  "$earlier_name is [dict get $earlier_masters $earlier_name] after its swap, not BUFx2_ASAP7_75t_L"
set targets $start_targets
foreach scene {func_slow func_fast} {
  set key [list $scene setup]
  set loss [expr {[dict get $start_slacks $key r_a1/D] - [dict get $earlier_slacks $key r_a1/D]}]
  set target [dict get $start_targets $key r_a1/D]
  check::expect {abs($target - [dict get $start_slacks $key r_a1/D]) < 0.01} \
    "r_a1/D's $key target is [format %.3f $target] ps, not its start slack, so the case shows nothing"
  check::expect {$loss > 0.1} "the swap of $earlier_name takes [format %.3f $loss] ps from r_a1/D in $key"
  dict set targets $key r_a1/D [expr {$target - $loss - $margin}]
  check::note "$earlier_name takes [format %.3f $loss] ps from r_a1/D in $key,\
    its target is lowered to [format %.3f [dict get $targets $key r_a1/D]] ps"
}

set outcome [check::outcome {set given_up [anahuac::select::confirm $targets $start_electrical [list $earlier]]}]
check::expect {[lindex $outcome 0] eq "ok"} "confirm of the earlier batch stops: [lindex $outcome 1]"
check::expect {[dict size $given_up] == 0} "confirm of the earlier batch gives up [dict keys $given_up]"

# The state that the earlier batch left
proc back_after_earlier {label} {
  set masters [masters]
  dict for {name master} $::earlier_masters {
    check::expect {[dict get $masters $name] eq $master} "$label: $name is [dict get $masters $name], it was $master"
  }
  set applied [dict keys $anahuac::select::applied]
  check::expect {$applied eq [list $::earlier_name]} \
    "$label: the session counts '$applied' applied, not only $::earlier_name"
  set slacks [our_slacks]
  set worst 0.0
  dict for {key endpoints} $::earlier_slacks {
    dict for {endpoint before} $endpoints {
      set after [dict get $slacks $key $endpoint]
      check::expect {abs($after - $before) <= 1e-6} \
        "$label: $endpoint $key slack is [format %.6f $after] ps, the earlier batch left [format %.6f $before] ps"
      set worst [expr {max($worst, abs($after - $before))}]
    }
  }
  return $worst
}
back_after_earlier "after the earlier batch"

proc apply_second {} {
  foreach candidate $::second {
    anahuac::select::apply_edit $candidate
  }
  set slack [dict get [our_slacks] {func_slow setup} r_a1/D]
  set target [dict get $::targets {func_slow setup} r_a1/D]
  check::expect {$slack < $target - 10} \
    "the second batch leaves r_a1/D at [format %.2f $slack] ps over its target [format %.2f $target] ps, so the case shows nothing"
  return $slack
}

# ONE PASS
set slack [apply_second]
check::note "with the second batch r_a1/D has [format %.2f $slack] ps of func_slow setup slack,\
  its target is [format %.2f [dict get $targets {func_slow setup} r_a1/D]] ps"
set outcome [check::outcome {set given_up [anahuac::select::confirm $targets $start_electrical $second 1]}]
check::expect {[lindex $outcome 0] eq "ok"} "confirm with a limit of one pass stops: [lindex $outcome 1]"
check::expect {![dict exists $given_up $earlier_name]} \
  "confirm of the second batch gives up $earlier_name of the earlier batch: $given_up"
foreach candidate $second {
  set name [dict get $candidate instance]
  check::expect {[dict exists $given_up $name]} "$name is kept, though its batch ran out of passes"
  check::expect {[dict get $given_up $name] eq "no_slack"} "$name is given up for [dict get $given_up $name], not no_slack"
}
check::expect {[dict size $given_up] == [llength $second]} \
  "[dict size $given_up] edits are given up ([dict keys $given_up]), the second batch holds [llength $second]"
set drift [back_after_earlier "limit of one pass"]
check::note "with a limit of one pass the second batch is given up whole, $earlier_name stays,\
  and no slack moved by more than [format %.1e $drift] ps"

# DEFAULT LIMIT
apply_second
set outcome [check::outcome {set given_up [anahuac::select::confirm $targets $start_electrical $second]}]
check::expect {[lindex $outcome 0] eq "ok"} "confirm with its default limit stops: [lindex $outcome 1]"
check::expect {![dict exists $given_up $earlier_name]} \
  "confirm with its default limit gives up $earlier_name of the earlier batch: $given_up"
check::expect {$anahuac::select::passes >= 2} "one pass settles the second batch, so the default limit shows nothing"
set names [lmap candidate $second {dict get $candidate instance}]
dict for {name reason} $given_up {
  check::expect {$name in $names} "confirm with its default limit gives up $name, which is not in the second batch"
}
set now [[[ord::get_db_block] findInst $earlier_name] getMaster]
check::expect {[$now getName] eq "BUFx2_ASAP7_75t_L"} "with the default limit $earlier_name is [$now getName] again"
check::expect {[dict exists $anahuac::select::applied $earlier_name]} \
  "with the default limit the session no longer counts $earlier_name applied"
set slacks [our_slacks]
dict for {key endpoints} $slacks {
  dict for {endpoint slack} $endpoints {
    set target [dict get $targets $key $endpoint]
    check::expect {$slack >= $target - 0.001} \
      "with the default limit $endpoint $key slack is [format %.3f $slack] ps, under its target [format %.3f $target] ps"
  }
}
check::note "with its default limit confirm settles in $anahuac::select::passes passes, gives up\
  [dict size $given_up] of [llength $second] swaps and keeps $earlier_name"
TCL
openroad_script confirm "$WORK/confirm.tcl"
echo "passed"
