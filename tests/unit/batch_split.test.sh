#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_lib changes.tcl session.tcl timing.tcl candidates.tcl select.tcl
need_case floor
case=build/cases/floor
export WORK

# CONSTRAINTS
# A maximum delay puts r_a0/D at 0 ps, so that it holds the scene's WNS and
# both chains get room over the 10 ps guard: r_a1/D starts at 45 ps and
# r_b1/D at 55 ps. The swaps on chain a take about 47 ps of it together and
# those on the worst path of chain b about 60 ps, so about half of each fits.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set period_a [check::period_for \$cfg func clk_a r_a1/D slow 45]
set period_b [check::period_for \$cfg func clk_b r_b1/D slow 55]
set_max_delay 100 -to [get_pins r_a0/D]
set limit [format %.2f [expr {100 - [dict get [check::slacks setup slow] r_a0/D]}]]
set sdc [check::read_file tests/cases/floor.sdc]
set sdc [regsub {create_clock -name clk_a -period [0-9.]+} \$sdc "create_clock -name clk_a -period \$period_a"]
set sdc [regsub {create_clock -name clk_b -period [0-9.]+} \$sdc "create_clock -name clk_b -period \$period_b"]
append sdc "set_max_delay \$limit -to \[get_pins r_a0/D\]\n"
check::write_file $WORK/floor.sdc \$sdc
check::note "clk_a period \$period_a, clk_b period \$period_b, r_a0/D maximum delay \$limit"
TCL
openroad_script constraints "$WORK/constraints.tcl"
config_edit $case/anahuac.cfg "$WORK/floor.cfg" "dict set cfg modes [list func $WORK/floor.sdc]"

# SPLIT THRESHOLD
# The case has too few candidates for a batch of more than 75 edits, so propose
# is run from a copy of select.tcl that splits batches of more than 16.
export SPLIT_ABOVE=16
sed "s/\[llength \$batch\] > 75}/[llength \$batch] > $SPLIT_ABOVE}/" "$ANAHUAC_LIB/select.tcl" >"$WORK/select.tcl"
if grep -q "\[llength \$batch\] > $SPLIT_ABOVE}" "$WORK/select.tcl"; then
    note "select.tcl copied with batches of more than $SPLIT_ABOVE edits split"
else
    note "select.tcl holds no split of batches of more than 75 edits; propose runs unchanged"
fi

# PROPOSAL
# Propose sees each swap's cost at a quarter of its measured loss, so its first
# batch takes all 24 swaps, about 1.5 times the room of either chain. Confirm
# sees four times the measured loss and has one pass, so that pass gives up too
# few edits and the batch does not settle. A batch of twelve takes about half
# of each chain and fits without a pass.
cat >"$WORK/propose.tcl" <<'TCL'
check::load_tool
source $::env(WORK)/select.tcl
set work $::env(WORK)
set split_above $::env(SPLIT_ABOVE)
set cfg [check::tool_config $work/floor.cfg]
anahuac::session::load $cfg build/cases/floor/start.odb [dict get $cfg spef] -check_wiring_id 0
anahuac::timing::write_floors $cfg $work/floors.tsv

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

# Our own targets: floor plus reserve, capped at the start slack
set start_slacks [our_slacks]
check::expect {[dict size $start_slacks] == 4} "we time [dict size $start_slacks] scene and check pairs, not 4"
set reserve [dict get $cfg reroute_reserve_ps]
set targets {}
dict for {key floors} [check::floors $start_slacks [dict get $cfg setup_guard_ps] [dict get $cfg hold_guard_ps]] {
  dict for {endpoint floor} $floors {
    dict set targets $key $endpoint [expr {min($floor + $reserve, [dict get $start_slacks $key $endpoint])}]
  }
}
set slack [dict get $start_slacks {func_slow setup} r_a0/D]
check::expect {abs($slack) < 0.5} "r_a0/D starts at [format %.2f $slack] ps of func_slow setup slack, not 0 ps"

# COSTS
set measured {}
rename anahuac::select::measure_resizes anahuac::select::measure_resizes_tool
proc anahuac::select::measure_resizes {candidates keys} {
  set result {}
  foreach candidate [measure_resizes_tool $candidates $keys] {
    dict set ::measured [dict get $candidate instance] $candidate
    foreach kind {through side} {
      dict set candidate $kind [dict map {key cost} [dict get $candidate $kind] {expr {0.25 * $cost}}]
    }
    lappend result $candidate
  }
  return $result
}

# CONFIRMATION
set batches {}
rename anahuac::select::confirm anahuac::select::confirm_tool
proc anahuac::select::confirm {targets start_electrical batch {limit 40}} {
  variable applied
  dict for {name candidate} $applied {
    foreach kind {through side} {
      dict set candidate $kind [dict map {key cost} [dict get $::measured $name $kind] {expr {4.0 * $cost}}]
    }
    dict set applied $name $candidate
  }
  set given_up [confirm_tool $targets $start_electrical $batch 1]
  set names {}
  set kept {}
  foreach candidate $batch {
    set name [dict get $candidate instance]
    lappend names $name
    if {![dict exists $given_up $name]} {
      lappend kept $name
    }
  }
  lappend ::batches [list $names $kept]
  check::note "batch of [llength $names]: [llength $kept] kept after $anahuac::select::passes passes"
  return $given_up
}

set start_masters {}
foreach instance [[ord::get_db_block] getInsts] {
  dict set start_masters [$instance getName] [[$instance getMaster] getName]
}
file mkdir $work/propose
set outcome [check::outcome {anahuac::select::propose $cfg $work/floors.tsv "" {swap} $work/propose}]
check::expect {[lindex $outcome 0] eq "ok"} "propose stops: [lindex $outcome 1]"

# FIRST BATCH
check::expect {[dict size $measured] == 24} "[dict size $measured] swaps were measured, not 24"
check::expect {[llength $batches] > 0} "propose confirmed no batch"
lassign [lindex $batches 0] first kept
check::expect {[llength $first] > $split_above} \
  "the first batch holds [llength $first] swaps, not more than $split_above, so the case shows nothing"
check::expect {[llength $kept] == 0} "the first batch keeps [llength $kept] swaps after one pass, so the case shows nothing"

# CANDIDATES
set rows [check::tsv $work/propose/candidates.tsv {instance move outcome detail}]
set seen {}
set proposed {}
foreach row $rows {
  set name [dict get $row instance]
  set key $name/[dict get $row move]
  check::expect {![dict exists $seen $key]} "candidates.tsv has $key twice"
  dict set seen $key [dict get $row outcome]
  switch -- [dict get $row outcome] {
    proposed { lappend proposed $name }
    left_alone {
      check::expect {[dict get $row detail] ne "-"} "$key is left alone with no reason"
    }
    open {}
    default { check::fail "$key ends as '[dict get $row outcome]'" }
  }
}
foreach name $first {
  check::expect {[dict exists $seen $name/swap]} "candidates.tsv has no row for $name/swap of the first batch"
}

# PROPOSAL
set proposal [check::change_lines $work/propose/proposal.txt]
check::expect {[llength $proposal] == [llength $proposed]} \
  "proposal.txt holds [llength $proposal] edits, candidates.tsv proposes [llength $proposed]"
set from_first {}
foreach line $proposal {
  if {[lindex $line 1] in $first} {
    lappend from_first [lindex $line 1]
  }
}
check::note "proposed [llength $proposal] swaps, [llength $from_first] of them from the first batch: [join $from_first]"
check::expect {[llength $from_first] > 0} \
  "none of the [llength $first] swaps of the batch that did not settle is proposed"

# SPLIT
set log [check::read_file $work/propose/selection.log]
check::expect {[regexp {(?n)^(loose|tight) batch ([0-9]+): not settled in ([0-9]+) passes.*split into batches of ([0-9]+)$} \
  $log line phase size passes half]} "selection.log has no line of a batch split after its passes"
check::note "selection.log: $line"
check::expect {$size == [llength $first] && $passes == 1 && $half == $size / 2} \
  "the split line does not give the first batch of [llength $first] swaps, one pass and halves"

# TARGETS
set block [ord::get_db_block]
dict for {name master} $start_masters {
  set now [[[$block findInst $name] getMaster] getName]
  check::expect {$now eq $master} "after propose $name is $now, it was $master"
}
foreach line $proposal {
  lassign $line verb name from to
  check::expect {$verb eq "swap"} "the proposal holds '$line'"
  set instance [$block findInst $name]
  check::expect {[[$instance getMaster] getName] eq $from} "$name is not $from: $line"
  $instance swapMaster [[ord::get_db] findMaster $to]
}
set slacks [our_slacks]
dict for {key endpoints} $targets {
  dict for {endpoint target} $endpoints {
    set slack [dict get $slacks $key $endpoint]
    check::expect {$slack >= $target - 0.001} \
      "with the proposal $endpoint $key slack is [format %.3f $slack] ps, under its target [format %.3f $target] ps"
  }
}
set slack [dict get $slacks {func_slow setup} r_a1/D]
check::note "with the proposal r_a1/D has [format %.2f $slack] ps of func_slow setup slack, its target is\
  [format %.2f [dict get $targets {func_slow setup} r_a1/D]] ps"
TCL
openroad_script propose "$WORK/propose.tcl"
echo "passed"
