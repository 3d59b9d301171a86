#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
shared_recovery pipe

# OUR FIGURES
# Leakage of every standard cell at the typical corner by Vt flavour, and the
# area of every cell with timing, macros left out.
figures() {
    local label=$1 odb=$2 spef=$3
    cat >"$WORK/$label.tcl" <<TCL
set cfg [check::config build/cases/pipe/anahuac.cfg]
define_corners typical
foreach file [dict get \$cfg liberty typical] {
  read_liberty -corner typical \$file
}
read_db $odb
read_sdc [dict get [dict get \$cfg modes] func]
read_spef -corner typical $spef
set scene [sta::find_scene typical]
set leakage [dict create SL 0.0 L 0.0 R 0.0]
set area 0.0
set block [ord::get_db_block]
foreach inst [get_cells *] {
  set master [get_property \$inst ref_name]
  if {[string match fakeram* \$master] || [get_lib_cells -quiet */\$master] eq ""} {
    continue
  }
  check::expect {[regexp -- [dict get \$cfg vt_pattern] \$master -> base flavour]} "\$master has no flavour"
  dict set leakage \$flavour [expr {[dict get \$leakage \$flavour] + [lindex [sta::instance_power \$inst \$scene] 2] * 1e9}]
  set db_master [[\$block findInst [get_full_name \$inst]] getMaster]
  set area [expr {\$area + [\$db_master getWidth] * [\$db_master getHeight] / 1e6}]
}
set text "figure\tvalue\n"
foreach flavour {SL L R} {
  append text "leakage_\$flavour\t[dict get \$leakage \$flavour]\n"
}
append text "area\t\$area\n"
check::write_file $WORK/$label.tsv \$text
TCL
    openroad_script "$label" "$WORK/$label.tcl"
}
figures start build/cases/pipe/start.odb build/cases/pipe/typical.spef &
figures result "$RECOVERY/result/result.odb" "$RECOVERY/result/typical.spef" &
wait
[ -f "$WORK/start.tsv" ] && [ -f "$WORK/result.tsv" ] || fail "our figures of the start or the result failed ($WORK/start.log, $WORK/result.log)"

# COMPARE
cat >"$WORK/compare.tcl" <<TCL
proc ours {file} {
  set figures {}
  foreach row [check::tsv \$file {figure value}] {
    dict set figures [dict get \$row figure] [dict get \$row value]
  }
  dict set figures total [expr {[dict get \$figures leakage_SL] + [dict get \$figures leakage_L] + [dict get \$figures leakage_R]}]
  return \$figures
}
proc theirs {file} {
  set figures {}
  foreach row [check::tsv \$file {figure mode corner value}] {
    dict set figures [string tolower [dict get \$row figure]] [dict get \$row value]
  }
  return \$figures
}
proc near {a b} {
  return [expr {abs(\$a - \$b) <= max(0.005 * abs(\$b), 0.01)}]
}
set names {total leakage_nw leakage_SL leakage_slvt_nw leakage_L leakage_lvt_nw leakage_R leakage_rvt_nw}
foreach {label ours theirs} [list start $WORK/start.tsv $RECOVERY/snapshot/start_figures.tsv result $WORK/result.tsv $RECOVERY/result/figures.tsv] {
  set ours [ours \$ours]
  set theirs [theirs \$theirs]
  foreach {mine figure} \$names {
    check::expect {[dict exists \$theirs \$figure]} "the tool's \$label figures have no \$figure"
    check::expect {[near [dict get \$ours \$mine] [dict get \$theirs \$figure]]} \
      "\$label \$figure: the tool gives [dict get \$theirs \$figure] nW, we find [format %.3f [dict get \$ours \$mine]] nW"
  }
  set \$label \$ours
}
check::note "leakage [format %.2f [dict get \$start total]] nW at the start, [format %.2f [dict get \$result total]] nW after"
check::note "area [format %.3f [dict get \$start area]] um2 at the start, [format %.3f [dict get \$result area]] um2 after"
check::expect {[dict get \$result total] <= [dict get \$start total]} "the recovery raised standard-cell leakage"
check::expect {[dict get \$result area] <= [dict get \$start area] + 1e-6} "the recovery grew the cell area"
TCL
tclsh_script compare "$WORK/compare.tcl"
echo "passed"
