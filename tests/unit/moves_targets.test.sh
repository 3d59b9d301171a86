#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
shared_recovery pipe

# Every swap goes one flavour slower on the same cell, every resize to a
# smaller drive of the same function and flavour, and no target is dont_use.
# Removals take a buffer or an inverter off a net that stays driven.
cat >"$WORK/targets.tcl" <<TCL
set cfg [check::config build/cases/pipe/anahuac.cfg]
set pattern [dict get \$cfg vt_pattern]
set order [dict get \$cfg vt_order]
set dont_use [dict get \$cfg dont_use]

proc drive {base} {
  if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)(f?)\$} \$base -> function size]} {
    check::fail "cannot read the drive of \$base"
  }
  set size [string map {p .} \$size]
  if {[string index \$size 0] eq "."} {
    set size 0\$size
  }
  return [list \$function \$size]
}

set count 0
set last {}
foreach line [check::change_lines $RECOVERY/changes.txt] {
  lassign \$line verb name from to
  if {\$verb ni {swap resize}} {
    if {\$verb eq "remove"} {
      check::expect {[regexp {^(BUF|INV|HB)} \$from]} "\$name (\$from) is removed, but it is no buffer or inverter"
    }
    continue
  }
  incr count
  check::expect {[regexp -- \$pattern \$from -> from_base from_flavour] && [regexp -- \$pattern \$to -> to_base to_flavour]} \
    "\$line: a master does not match vt_pattern"
  foreach glob \$dont_use {
    check::expect {![string match \$glob \$to]} "\$line: target \$to is dont_use (\$glob)"
  }
  # A back-out undoes an earlier edit of the same instance.
  set undo [expr {[dict exists \$last \$name] && [dict get \$last \$name] eq [list \$verb \$to \$from]}]
  dict set last \$name [list \$verb \$from \$to]
  if {\$verb eq "swap"} {
    check::expect {\$from_base eq \$to_base} "\$line: a swap changes the cell"
    set step [expr {\$undo ? -1 : 1}]
    check::expect {[lsearch \$order \$to_flavour] == [lsearch \$order \$from_flavour] + \$step} \
      "\$line: not a swap to the next slower flavour, nor the undoing of one"
  } else {
    lassign [drive \$from_base] from_function from_size
    lassign [drive \$to_base] to_function to_size
    check::expect {\$from_flavour eq \$to_flavour} "\$line: a resize changes the flavour"
    check::expect {\$from_function eq \$to_function} "\$line: a resize changes the function"
    check::expect {\$undo || \$to_size < \$from_size} "\$line: not a downsize, nor the undoing of one"
  }
}
check::note "\$count swaps and resizes checked"
TCL
tclsh_script targets "$WORK/targets.tcl"

# Swaps keep the footprint: size and pin shapes of both masters are equal.
grep -E '^swap ' "$RECOVERY/changes.txt" | awk '{print $3, $4}' | sort -u >"$WORK/swaps.txt"
if [ -s "$WORK/swaps.txt" ]; then
    cat >"$WORK/footprint.tcl" <<TCL
set platform \$::env(FLOW_HOME)/platforms/asap7
read_lef \$platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef \$platform/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef
}
proc shapes {master} {
  set shapes [list [\$master getWidth] [\$master getHeight] [[\$master getSite] getName]]
  foreach mterm [\$master getMTerms] {
    foreach mpin [\$mterm getMPins] {
      foreach box [\$mpin getGeometry] {
        lappend shapes [list [\$mterm getName] [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]]
      }
    }
  }
  return [lsort \$shapes]
}
foreach pair [split [string trim [check::read_file $WORK/swaps.txt]] \n] {
  lassign \$pair from to
  set a [[ord::get_db] findMaster \$from]
  set b [[ord::get_db] findMaster \$to]
  check::expect {\$a ne "NULL" && \$b ne "NULL"} "no LEF for \$from or \$to"
  check::expect {[shapes \$a] eq [shapes \$b]} "swap \$from to \$to changes the footprint"
}
check::note "[llength [split [string trim [check::read_file $WORK/swaps.txt]] \n]] swap pairs keep their footprint"
TCL
    openroad_script footprint "$WORK/footprint.tcl"
fi
echo "passed"
