#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
shared_recovery pipe

[ -s "$RECOVERY/summary.txt" ] || fail "the recovery wrote no summary.txt"
head -n 1 "$RECOVERY/report.tsv" | grep -qx "$(printf 'instance\tmove\tfrom\tto\tgain_nw\tcost_ps\toutcome\tround\tdetail')" ||
    fail "report.tsv header is '$(head -n 1 "$RECOVERY/report.tsv")'"

cat >"$WORK/outcomes.tcl" <<TCL
set rows [check::tsv $RECOVERY/report.tsv {instance move from to gain_nw cost_ps outcome round detail}]
set cfg [check::config build/cases/pipe/anahuac.cfg]
set reasons {clock_network macro macro_pin port_buffer dont_touch sdc_reference physical dont_use
  no_target no_slack memory_guard electrical backed_out_twice not_reached superseded
  victim_net victim_window victim_guides blocked_pin}
set scenes {func_slow func_fast debug_slow debug_fast}

# ONE OUTCOME EACH
set seen {}
set counts {}
foreach row \$rows {
  set instance [dict get \$row instance]
  set move [dict get \$row move]
  set outcome [dict get \$row outcome]
  set detail [dict get \$row detail]
  set what "\$instance \$move"
  check::expect {![dict exists \$seen \$what]} "\$what has more than one row"
  dict set seen \$what \$row
  dict incr counts \$outcome
  check::expect {\$move in {swap resize remove remove_hold}} "\$what: unknown move"
  check::expect {\$outcome in {committed backed_out reverted left_alone}} "\$what: outcome '\$outcome' is not one of the four"
  # A candidate left alone before it was costed may have no gain or cost.
  foreach column {gain_nw cost_ps} {
    set value [dict get \$row \$column]
    check::expect {[check::is_number \$value] || (\$value eq "-" && \$outcome eq "left_alone")} "\$what: \$column '\$value' is not a number"
  }
  if {\$move in {remove remove_hold}} {
    check::expect {[dict get \$row to] eq "-"} "\$what: a removal's target is '[dict get \$row to]', not -"
  }
  switch \$outcome {
    left_alone {
      check::expect {\$detail in \$reasons} "\$what is left alone for '\$detail', which is not a listed reason"
      # no_target says that no slower flavour or smaller drive exists
      if {\$detail eq "no_target"} {
        check::expect {\$move in {swap resize}} "\$what is left alone for no_target, which speaks only of swaps and resizes"
        check::expect {[dict get \$row to] eq "-"} "\$what is left alone for no_target, but its target is [dict get \$row to]"
      }
    }
    backed_out {
      set named 0
      foreach scene \$scenes {
        if {[string first \$scene \$detail] >= 0} {
          set named 1
        }
      }
      check::expect {\$named} "\$what is backed out with detail '\$detail', which names no scene"
      check::expect {[string is integer -strict [dict get \$row round]]} "\$what: round '[dict get \$row round]'"
    }
    committed - reverted {
      check::expect {[string is integer -strict [dict get \$row round]] && [dict get \$row round] >= 1} "\$what: round '[dict get \$row round]'"
    }
  }
}
check::note "outcomes: \$counts"
check::expect {[dict exists \$counts committed]} "nothing was committed"

# EVERY CANDIDATE
# Every cell with a timing role and a slower flavour is a swap candidate.
set pattern [dict get \$cfg vt_pattern]
set order [dict get \$cfg vt_order]
set netlist [check::read_file build/cases/pipe/start.v]
set instances 0
foreach {match master name} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(} \$netlist] {
  if {![regexp -- \$pattern \$master -> base flavour] || [string match TIE* \$master]} {
    continue
  }
  incr instances
  if {[lsearch \$order \$flavour] < [llength \$order] - 1} {
    check::expect {[dict exists \$seen "\$name swap"]} "\$name (\$master) has no swap row"
  }
}
check::expect {\$instances > 50} "only \$instances cells were read from the netlist"

# REPORT AND CHANGE LIST AGREE
# The net edit of each instance over the whole list, back-outs undone, is
# exactly what report.tsv commits.
set edited {}
foreach line [check::change_lines $RECOVERY/changes.txt] {
  lassign \$line verb name from to
  switch \$verb {
    swap - resize {
      if {[dict exists \$edited \$name]} {
        set from [lindex [dict get \$edited \$name] 1]
      }
      dict set edited \$name [list \$verb \$from \$to]
    }
    remove { dict set edited \$name [list remove \$from -] }
    restore { dict unset edited \$name }
  }
}
dict for {name edit} \$edited {
  lassign \$edit verb from to
  if {\$from eq \$to} {
    dict unset edited \$name
  }
}
foreach row \$rows {
  if {[dict get \$row outcome] ne "committed"} {
    continue
  }
  set name [dict get \$row instance]
  set move [dict get \$row move]
  check::expect {[dict exists \$edited \$name]} "\$name \$move is committed but the change list leaves \$name as it was"
  lassign [dict get \$edited \$name] verb from to
  check::expect {\$verb eq [expr {\$move eq "remove_hold" ? "remove" : \$move}]} "\$name \$move is committed but the change list makes a \$verb"
  check::expect {\$from eq [dict get \$row from] && \$to eq [dict get \$row to]} \
    "\$name \$move is committed from [dict get \$row from] to [dict get \$row to], the change list goes from \$from to \$to"
  dict unset edited \$name
}
dict for {name edit} \$edited {
  check::fail "the change list makes [lindex \$edit 0] \$name, but report.tsv commits no such edit"
}
TCL
tclsh_script outcomes "$WORK/outcomes.tcl"
echo "passed"
