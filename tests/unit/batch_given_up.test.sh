#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_lib changes.tcl session.tcl timing.tcl candidates.tcl select.tcl
need_case floor
export WORK

# CONFIRMATION
# The batch swaps the twelve SLVT buffers of domain A's chain to LVT. r_a1/D is
# the worst setup endpoint of func_slow, so its target is its start slack and
# the batch takes it under. Each edit's predicted cost is set to four times the
# measured one, so that a pass gives up only a quarter of the edits needed and
# the endpoint fails again. With a limit of one pass, confirmation runs out of
# passes and must give up the whole batch.
cat >"$WORK/confirm.tcl" <<'TCL'
check::load_tool
set work $::env(WORK)
set case build/cases/floor
set cfg [check::tool_config $case/anahuac.cfg]
anahuac::session::load $cfg $case/start.odb [dict get $cfg spef] -check_wiring_id 0
anahuac::timing::write_floors $cfg $work/floors.tsv
set floors [anahuac::timing::read_floors $work/floors.tsv]
set start_electrical [anahuac::timing::all_electrical]
set targets [anahuac::select::targets $cfg $floors [anahuac::timing::all_endpoint_slacks] \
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

set start_masters [masters]
set start_slacks [our_slacks]
check::expect {[dict size $start_slacks] == 4} "we time [dict size $start_slacks] scene and check pairs, not 4"

# Same masters, slacks and met targets as at the start
proc back_at_start {label targets} {
  dict for {name master} $::start_masters {
    set now [[[ord::get_db_block] findInst $name] getMaster]
    check::expect {[$now getName] eq $master} "$label: $name is [$now getName], it was $master"
  }
  set slacks [our_slacks]
  dict for {key endpoints} $::start_slacks {
    dict for {endpoint before} $endpoints {
      set after [dict get $slacks $key $endpoint]
      check::expect {abs($after - $before) < 0.01} \
        "$label: $endpoint $key slack is [format %.3f $after] ps, it was [format %.3f $before] ps"
      set target [dict get $targets $key $endpoint]
      check::expect {$after >= $target - 0.001} \
        "$label: $endpoint $key slack [format %.3f $after] ps is under its target [format %.3f $target] ps"
    }
  }
  check::expect {[dict size $anahuac::select::applied] == 0} \
    "$label: the session still counts [dict size $anahuac::select::applied] edits applied"
}

# BATCH
set chain {}
foreach candidate [anahuac::candidates::collect $cfg {swap}] {
  if {[regexp {^ab[0-9]+$} [dict get $candidate instance]] && [dict get $candidate outcome] eq "open"} {
    lappend chain $candidate
  }
}
check::expect {[llength $chain] == 12} "[llength $chain] of the chain's buffers are open swap candidates, not 12"
set batch {}
foreach candidate [anahuac::select::measure_resizes $chain [anahuac::select::scene_keys]] {
  foreach kind {through side} {
    dict set candidate $kind [dict map {key cost} [dict get $candidate $kind] {expr {4.0 * $cost}}]
  }
  lappend batch $candidate
}
check::expect {[llength $batch] == 12} "[llength $batch] of the 12 swaps were measured"
back_at_start "after measuring" $targets

foreach candidate $batch {
  anahuac::select::apply_edit $candidate
}
set slack [dict get [our_slacks] {func_slow setup} r_a1/D]
set target [dict get $targets {func_slow setup} r_a1/D]
check::note "with the batch applied r_a1/D has [format %.2f $slack] ps of func_slow setup slack, its target is [format %.2f $target] ps"
check::expect {$slack < $target - 10} "the batch does not take r_a1/D under its target, so the case shows nothing"

# ENOUGH PASSES
set outcome [check::outcome {set given_up [anahuac::select::confirm $targets $start_electrical $batch]}]
check::expect {[lindex $outcome 0] eq "ok"} "confirm with its default limit stops: [lindex $outcome 1]"
check::note "with its default limit confirm settles in $anahuac::select::passes passes"
check::expect {$anahuac::select::passes >= 2} "one pass of giving up settles the batch, so the case shows nothing"
back_at_start "default limit" $targets

# ONE PASS
foreach candidate $batch {
  anahuac::select::apply_edit $candidate
}
set outcome [check::outcome {set given_up [anahuac::select::confirm $targets $start_electrical $batch 1]}]
check::expect {[lindex $outcome 0] eq "ok"} "confirm with a limit of one pass stops: [lindex $outcome 1]"
foreach candidate $batch {
  set name [dict get $candidate instance]
  check::expect {[dict exists $given_up $name]} "$name is kept, though its batch ran out of passes"
  check::expect {[dict get $given_up $name] eq "no_slack"} "$name is given up for [dict get $given_up $name], not no_slack"
}
check::expect {[dict size $given_up] == 12} "[dict size $given_up] edits are given up, the batch holds 12"
back_at_start "limit of one pass" $targets
check::note "with a limit of one pass all 12 swaps are given up as no_slack and the start is back"

# NO EDIT IN REACH
# r_b1/D is asked for 5 ps more than it has. No edit of the batch is on its
# paths, so every way out ends in an error, the batch given up or not.
set raised $targets
dict set raised {func_slow setup} r_b1/D [expr {[dict get $start_slacks {func_slow setup} r_b1/D] + 5.0}]
foreach {label edits limit pattern} [list \
    "no edit, default limit" {} 40 {no edit in reach} \
    "no edit, one pass" {} 1 {still fall under their targets} \
    "the batch, default limit" $batch 40 {no edit in reach} \
    "the batch, one pass" $batch 1 {still fall under their targets}] {
  foreach candidate $edits {
    anahuac::select::apply_edit $candidate
  }
  set outcome [check::outcome {anahuac::select::confirm $raised $start_electrical $edits $limit}]
  check::note "$label: $outcome"
  check::expect {[lindex $outcome 0] eq {ANAHUAC STAGE}} "$label: confirm returns with r_b1/D under its target"
  check::expect {[string match "*$pattern*r_b1/D*" [lindex $outcome 1]]} \
    "$label: confirm stops with '[lindex $outcome 1]', not '$pattern' at r_b1/D"
  back_at_start $label $targets
}
TCL
openroad_script confirm "$WORK/confirm.tcl"
echo "passed"
