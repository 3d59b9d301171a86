#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
case=build/cases/pipe

# A planted copy of the hold table script is given as HOLD_TABLE.
hold_table=${HOLD_TABLE:-scripts/noise/hold_table.tcl}
[ -f "$hold_table" ] || fail "no hold table script $hold_table"

# MODES
# func and debug as the case has them, and scan, which is func with no setup
# check through rb1, so that the repeater chain's setup slack is unbounded there.
cp tests/cases/pipe_func.sdc "$WORK/scan.sdc"
echo 'set_false_path -setup -through [get_pins rb1/Y]' >>"$WORK/scan.sdc"
config_edit $case/anahuac.cfg "$WORK/modes.cfg" \
    "dict set cfg modes [list func tests/cases/pipe_func.sdc debug tests/cases/pipe_debug.sdc scan $WORK/scan.sdc]"

anahuac_background dry recover -config "$WORK/modes.cfg" -dry_run -out "$WORK/dry"
anahuac_background run recover -config "$WORK/modes.cfg" -out "$WORK/run"
wait
[ "$(status_of dry)" = 0 ] || fail "the dry run exits $(status_of dry) ($WORK/dry.out)"
[ "$(status_of run)" = 0 ] || fail "the recovery exits $(status_of run) ($WORK/run.out)"

# THE RULE BY OUR OWN TIMING
# For each mode, the worst fast hold and slow setup slack through each removal
# candidate's output, on the tool's extraction of the start. Path ends go stale
# at the timer's next search, so each slack is read at once.
for mode in func debug scan; do
    cat >"$WORK/slacks_$mode.tcl" <<TCL
set cfg [check::config $WORK/modes.cfg]
set spefs [dict create slow $WORK/dry/snapshot/slow.spef typical $WORK/dry/snapshot/typical.spef fast $WORK/dry/snapshot/fast.spef]
check::load_timing \$cfg $mode $WORK/dry/snapshot/state.odb \$spefs
set text "instance\thold\tsetup\tpartner\n"
foreach row [check::tsv $WORK/dry/report.tsv {instance move}] {
  if {[dict get \$row move] ni {remove remove_hold}} {
    continue
  }
  set instance [dict get \$row instance]
  set hold -
  set setup -
  foreach pin [get_pins -of_objects [get_cells \$instance] -filter "direction == output"] {
    set paths [find_timing_paths -through \$pin -path_delay min -corner fast]
    if {[llength \$paths]} {
      set slack [get_property [lindex \$paths 0] slack]
      set hold [expr {\$hold eq "-" ? \$slack : min(\$hold, \$slack)}]
    }
    set paths [find_timing_paths -through \$pin -path_delay max -corner slow]
    if {[llength \$paths]} {
      set slack [get_property [lindex \$paths 0] slack]
      set setup [expr {\$setup eq "-" ? \$slack : min(\$setup, \$slack)}]
    }
  }

  # The other inverter of a pair: an inverter whose output net has one load, an inverter's input
  set partner -
  set db_instance [[ord::get_db_block] findInst \$instance]
  if {[string match INV* [[\$db_instance getMaster] getName]]} {
    foreach iterm [\$db_instance getITerms] {
      set net [\$iterm getNet]
      if {\$net eq "NULL" || [\$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set loads [lmap load [\$net getITerms] {expr {[\$load isInputSignal] ? \$load : [continue]}}]
      if {[llength \$loads] == 1 && [llength [\$net getBTerms]] == 0 &&
          [string match INV* [[[[lindex \$loads 0] getInst] getMaster] getName]]} {
        set partner [[[lindex \$loads 0] getInst] getName]
      }
    }
  }
  append text "\$instance\t\$hold\t\$setup\t\$partner\n"
}
check::write_file $WORK/slacks_$mode.tsv \$text
TCL
    openroad_script slacks_$mode "$WORK/slacks_$mode.tcl"
done

cat >"$WORK/rule.tcl" <<TCL
set report {}
foreach row [check::tsv $WORK/dry/report.tsv {instance move outcome detail}] {
  if {[dict get \$row move] in {remove remove_hold}} {
    dict set report [dict get \$row instance] \$row
  }
}
check::expect {[dict size \$report] > 0} "the dry run's report.tsv has no removal candidate"

# Which modes name each candidate a hold cell
set named {}
set partners {}
set shown {one_mode 0 unbounded 0 setup_limited 0 pair 0}
foreach mode {func debug scan} {
  foreach row [check::tsv $WORK/slacks_\$mode.tsv {instance hold setup partner}] {
    set instance [dict get \$row instance]
    set hold [dict get \$row hold]
    set setup [dict get \$row setup]
    if {[dict get \$row partner] ne "-"} {
      dict set partners \$instance [dict get \$row partner]
      dict set partners [dict get \$row partner] \$instance
    }
    if {\$hold eq "-"} {
      continue
    }
    check::expect {abs(\$hold - 50) > 0.01 && (\$setup eq "-" || abs(10 * \$hold - \$setup) > 0.1)} \
      "\$instance sits on the bound of the rule in \$mode (H \$hold, S \$setup), too close to call"
    if {\$hold < 50 && (\$setup eq "-" || 10 * \$hold < \$setup)} {
      dict lappend named \$instance \$mode
      if {\$setup eq "-"} {
        dict incr shown unbounded
      }
    } elseif {\$hold < 50} {
      dict incr shown setup_limited
    }
  }
}

set expected_hold {}
dict for {instance row} \$report {
  set hold_cell [dict exists \$named \$instance]
  if {[dict exists \$partners \$instance] && [dict exists \$named [dict get \$partners \$instance]]} {
    set hold_cell 1
    dict incr shown pair
  }
  if {[dict get \$row detail] eq "clock_network"} {
    set hold_cell 0
  }
  if {\$hold_cell && [dict exists \$named \$instance] && [llength [dict get \$named \$instance]] == 1} {
    dict incr shown one_mode
  }
  set want [expr {\$hold_cell ? "remove_hold" : "remove"}]
  check::expect {[dict get \$row move] eq \$want} \
    "\$instance is named [dict get \$row move] in the dry run's report, the rule gives \$want (modes that name it: [expr {[dict exists \$named \$instance] ? [dict get \$named \$instance] : {none}}])"
  if {\$hold_cell} {
    lappend expected_hold \$instance
  }
}
dict for {what count} \$shown {
  check::expect {\$count > 0} "the modes give no case of \$what, so the rule is not tested"
}
check::note "[llength \$expected_hold] of [dict size \$report] removal candidates are hold cells: \$expected_hold"
check::note "named by one mode alone: [dict keys [dict filter \$named script {instance modes} {expr {[llength \$modes] == 1}}]]"
TCL
tclsh_script rule "$WORK/rule.tcl"

# ONE NAME ACROSS ROUNDS
# The recovery names every removal as the dry run does, and every round's
# candidate table names it as the report does.
cat >"$WORK/rounds.tcl" <<TCL
set moves {}
foreach row [check::tsv $WORK/dry/report.tsv {instance move}] {
  if {[dict get \$row move] in {remove remove_hold}} {
    dict set moves [dict get \$row instance] [dict get \$row move]
  }
}
set recovered {}
foreach row [check::tsv $WORK/run/report.tsv {instance move}] {
  if {[dict get \$row move] in {remove remove_hold}} {
    dict set recovered [dict get \$row instance] [dict get \$row move]
  }
}
check::expect {[lsort [dict keys \$moves]] eq [lsort [dict keys \$recovered]]} \
  "the recovery's removal candidates differ from the dry run's"
dict for {instance move} \$moves {
  check::expect {[dict get \$recovered \$instance] eq \$move} \
    "\$instance is named [dict get \$recovered \$instance] in the recovery and \$move in the dry run"
}
set rounds [lsort [glob -nocomplain $WORK/run/round*/candidates.tsv]]
check::expect {[llength \$rounds] >= 2} "the recovery has [llength \$rounds] rounds with a candidate table, so no name is carried"
set carried {}
foreach file \$rounds {
  set round [file tail [file dirname \$file]]
  foreach row [check::tsv \$file {instance move}] {
    set instance [dict get \$row instance]
    set move [dict get \$row move]
    if {![dict exists \$moves \$instance] || \$move ni {remove remove_hold}} {
      continue
    }
    check::expect {\$move eq [dict get \$moves \$instance]} "\$round/candidates.tsv names \$instance \$move, the report [dict get \$moves \$instance]"
    if {\$round ne "round1" && \$move eq "remove_hold"} {
      dict set carried \$instance 1
    }
  }
}
check::expect {[dict size \$carried] > 0} "no hold cell is a candidate after round 1, so the name across rounds is not tested"
check::note "hold cells still named remove_hold after round 1: [dict keys \$carried]"
TCL
tclsh_script rounds "$WORK/rounds.tcl"

# HOLD TABLE OF THE DRY RUN
# A census, with no folder of a committed state
note "openroad $hold_table"
HOLD_CONFIG=$WORK/modes.cfg HOLD_RUN=$WORK/dry HOLD_OUT=$WORK/hold \
    openroad -no_init -no_splash -exit "$hold_table" >"$WORK/hold_table.log" 2>&1 ||
    fail "the hold table of the dry run exits $? ($(tail -n 1 "$WORK/hold_table.log"))"
cat >"$WORK/table.tcl" <<TCL
set header [lindex [split [check::read_file $WORK/hold/hold_cells.tsv] \n] 0]
check::expect {\$header eq [join {instance master outcome round detail scene endpoint start_ps predicted_ps delivered_ps} \t]} \
  "hold_cells.tsv has header '\$header'"
set removals 0
set hold {}
set counts {}
foreach row [check::tsv $WORK/dry/report.tsv {instance move from outcome round detail}] {
  if {[dict get \$row move] in {remove remove_hold}} {
    incr removals
  }
  if {[dict get \$row move] eq "remove_hold"} {
    dict set hold [dict get \$row instance] \$row
    set key [expr {[dict get \$row outcome] eq "left_alone" ? "left_alone [dict get \$row detail]" : [dict get \$row outcome]}]
    dict incr counts \$key
  }
}
set listed {}
foreach row [check::tsv $WORK/hold/hold_cells.tsv {instance master outcome round detail scene endpoint start_ps predicted_ps delivered_ps}] {
  set instance [dict get \$row instance]
  check::expect {[dict exists \$hold \$instance]} "hold_cells.tsv lists \$instance, which the report does not name remove_hold"
  check::expect {![dict exists \$listed \$instance]} "hold_cells.tsv lists \$instance twice, though the dry run committed nothing"
  set want [dict get \$hold \$instance]
  set detail [expr {[dict get \$want detail] eq "" ? "-" : [dict get \$want detail]}]
  foreach {column value} [list master [dict get \$want from] outcome [dict get \$want outcome] round [dict get \$want round] detail \$detail] {
    check::expect {[dict get \$row \$column] eq \$value} "hold_cells.tsv gives \$instance \$column '[dict get \$row \$column]', the report '\$value'"
  }
  foreach column {scene endpoint start_ps predicted_ps delivered_ps} {
    check::expect {[dict get \$row \$column] eq "-"} "hold_cells.tsv gives the uncommitted \$instance \$column '[dict get \$row \$column]'"
  }
  dict set listed \$instance 1
}
dict for {instance row} \$hold {
  check::expect {[dict exists \$listed \$instance]} "hold_cells.tsv does not list the hold cell \$instance ([dict get \$row outcome] [dict get \$row detail])"
}

set summary [check::read_file $WORK/hold/summary.txt]
check::expect {[string first "removal candidates: \$removals, hold cells among them: [dict size \$hold]" \$summary] >= 0} \
  "summary.txt does not count \$removals removal candidates and [dict size \$hold] hold cells: [lindex [split \$summary \n] 0]"
set found {}
foreach line [split \$summary \n] {
  if {[regexp {^  (.+): (\d+)\$} \$line -> key count]} {
    dict set found \$key \$count
  }
}
check::expect {[lsort -stride 2 \$found] eq [lsort -stride 2 \$counts]} "summary.txt counts the hold cells as {\$found}, the report as {\$counts}"
check::note "hold table: [dict size \$hold] hold cells of \$removals removal candidates, \$counts"
TCL
tclsh_script table "$WORK/table.tcl"
echo "passed"
