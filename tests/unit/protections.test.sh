#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
shared_recovery pipe

cat >"$WORK/protections.tcl" <<TCL
set rows [check::tsv $RECOVERY/report.tsv {instance move outcome detail}]
set changes [check::change_lines $RECOVERY/changes.txt]

# INSTANCES NEVER EDITED
# Each has at least one row, and every row of it is left alone for a reason
# from its set. A reason set of two allows for a cell that two rules protect.
set whole {
  ck_left clock_network ck_right clock_network ck_gate {clock_network dont_use}
  ib_a0 port_buffer ib_a1 port_buffer ib_a2 port_buffer ib_a3 port_buffer ib_b port_buffer
  ob_y0 port_buffer ob_y1 port_buffer ob_y2 port_buffer ob_y3 port_buffer ob_z port_buffer ob_m port_buffer
  dt_buf dont_touch cfg_dt_buf dont_touch
}
# Instances that may have no row, because no move applies to them.
set optional {ram0 macro tie_hi physical tie_lo physical}
# Single moves: a swap whose only target is dont_use. A removal at a macro pin
# is no longer protected; it is decided on the pin's limits and the memory guard.
set moves {
  {u_ax2 swap} dont_use
}

# A removal's row is remove or remove_hold, by what limits it.
proc rows_of {instance {move ""}} {
  set moves [expr {\$move eq "remove" ? {remove remove_hold} : \$move}]
  set found {}
  foreach row \$::rows {
    if {[dict get \$row instance] eq \$instance && (\$move eq "" || [dict get \$row move] in \$moves)} {
      lappend found \$row
    }
  }
  return \$found
}

dict for {instance reasons} [dict merge \$whole \$optional] {
  set found [rows_of \$instance]
  if {[dict exists \$whole \$instance]} {
    check::expect {[llength \$found] > 0} "report.tsv has no row for \$instance"
  }
  foreach row \$found {
    check::expect {[dict get \$row outcome] eq "left_alone" && [dict get \$row detail] in \$reasons} \
      "\$instance [dict get \$row move] is [dict get \$row outcome] ([dict get \$row detail]), not left alone for \$reasons"
  }
  foreach line \$changes {
    check::expect {!([lindex \$line 0] in {swap resize remove restore} && [lindex \$line 1] eq \$instance)} \
      "the change list edits \$instance: \$line"
  }
}
dict for {key reason} \$moves {
  lassign \$key instance move
  set found [rows_of \$instance \$move]
  check::expect {[llength \$found] == 1} "report.tsv has [llength \$found] \$move rows for \$instance"
  set row [lindex \$found 0]
  check::expect {[dict get \$row outcome] eq "left_alone" && [dict get \$row detail] eq \$reason} \
    "\$instance \$move is [dict get \$row outcome] ([dict get \$row detail]), not left alone for \$reason"
  foreach line \$changes {
    check::expect {!([lindex \$line 0] eq \$move && [lindex \$line 1] eq \$instance)} "the change list holds \$line"
  }
}

# PLACEMENT
# Protected cells and every physical cell but fill keep their master and place.
proc components {file} {
  set places {}
  foreach line [split [check::def_section \$file COMPONENTS] \n] {
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} \$line -> name master status x y orient]} {
      dict set places \$name [list \$master \$x \$y \$orient]
    }
  }
  return \$places
}
set before [components build/cases/pipe/start.def]
set after [components $RECOVERY/result/result.def]
set kept [concat [dict keys \$whole] [dict keys \$optional]]
dict for {name place} \$before {
  if {[string match TAPCELL* [lindex \$place 0]] || [string match TIE* [lindex \$place 0]]} {
    lappend kept \$name
  }
}
check::expect {[llength \$kept] > [dict size \$whole] + 4} "the start has too few taps and tie cells: \$kept"
foreach name \$kept {
  check::expect {[dict exists \$after \$name]} "\$name is gone from the result"
  check::expect {[dict get \$after \$name] eq [dict get \$before \$name]} \
    "\$name changed from [dict get \$before \$name] to [dict get \$after \$name]"
}
check::note "[llength \$kept] protected and physical instances kept"
TCL
tclsh_script protections "$WORK/protections.tcl"
echo "passed"
