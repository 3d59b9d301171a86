#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
shared_recovery pipe

# LIBERTY LEAKAGE
# The judged leakage of a master is the sum of its leakage_power groups without
# a when condition in the typical Liberty, read here as text without OpenSTA.
cat >"$WORK/typical.tcl" <<'TCL'
source tests/unit/common.tcl
puts [join [dict get [check::config build/cases/pipe/anahuac.cfg] liberty typical] \n]
TCL
tclsh "$WORK/typical.tcl" >"$WORK/typical.txt" 2>&1 || fail "cannot list the case's typical Liberty ($WORK/typical.txt)"
cat >"$WORK/leakage.awk" <<'AWK'
function fail(message) {
    print "FAIL: " FILENAME ": " message > "/dev/stderr"
    failed = 1
    exit 1
}

FNR == 1 { scale = ""; cell = ""; group = 0 }

/leakage_power_unit[ \t]*:/ {
    unit = $0
    sub(/^[^:]*:[ \t]*"?[ \t]*/, "", unit)
    sub(/"?[ \t]*;.*$/, "", unit)
    size = unit
    sub(/[a-zA-Z]+$/, "", size)
    prefix = substr(unit, length(size) + 1)
    if (prefix == "mW") scale = size * 1e6
    else if (prefix == "uW") scale = size * 1e3
    else if (prefix == "nW") scale = size * 1.0
    else if (prefix == "pW") scale = size * 1e-3
    else if (prefix == "fW") scale = size * 1e-6
    else if (prefix == "W") scale = size * 1e9
    else fail("cannot read leakage_power_unit '" unit "'")
}

/^[ \t]*cell[ \t]*\(/ {
    cell = $0
    sub(/^[ \t]*cell[ \t]*\([ \t]*"?/, "", cell)
    sub(/"?[ \t]*\).*$/, "", cell)
}

/^[ \t]*leakage_power[ \t]*\([ \t]*\)/ {
    if (cell == "") fail("a leakage_power group outside a cell")
    if (scale == "") fail("leakage_power of " cell " before any leakage_power_unit")
    group = 1; conditional = 0; value = ""
    next
}

group && /^[ \t]*when[ \t]*:/ { conditional = 1 }

group && /^[ \t]*value[ \t]*:/ {
    value = $0
    sub(/^[^:]*:[ \t]*"?/, "", value)
    sub(/"?[ \t]*;.*$/, "", value)
}

group && /}/ {
    group = 0
    if (!conditional) {
        if (value == "") fail("a leakage_power group of " cell " has no value")
        leakage[cell] += value * scale
    }
}

END {
    if (failed) exit 1
    for (cell in leakage) printf "%s\t%.9g\n", cell, leakage[cell]
}
AWK
: >"$WORK/liberty_leakage.tsv"
while read -r file; do
    [ -f "$file" ] || fail "typical Liberty $file is missing"
    gzip -dcf "$file" | awk -f "$WORK/leakage.awk" >>"$WORK/liberty_leakage.tsv" 2>"$WORK/awk.err" ||
        fail "cannot read the leakage of $file: $(head -n 1 "$WORK/awk.err")"
done <"$WORK/typical.txt"
note "$(wc -l <"$WORK/liberty_leakage.tsv") masters with a leakage figure"
grep -q "^BUFx2_ASAP7_75t_SL	13\.6" "$WORK/liberty_leakage.tsv" || fail "BUFx2_ASAP7_75t_SL does not read 13.6 nW from the Liberty text"

# OUR FIGURES
# Leakage of every standard cell at the typical corner by Vt flavour, from the
# Liberty and as OpenSTA reads it, and the area of every cell with timing,
# macros left out.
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
set liberty {}
foreach line [split [string trim [check::read_file $WORK/liberty_leakage.tsv]] \n] {
  lassign [split \$line \t] master value
  if {![dict exists \$liberty \$master]} {
    dict set liberty \$master \$value
  }
}
set leakage [dict create SL 0.0 L 0.0 R 0.0]
set opensta 0.0
set area 0.0
set block [ord::get_db_block]
foreach inst [get_cells *] {
  set master [get_property \$inst ref_name]
  if {[string match fakeram* \$master] || [get_lib_cells -quiet */\$master] eq ""} {
    continue
  }
  check::expect {[regexp -- [dict get \$cfg vt_pattern] \$master -> base flavour]} "\$master has no flavour"
  check::expect {[dict exists \$liberty \$master]} "\$master has no leakage figure in the typical Liberty"
  dict set leakage \$flavour [expr {[dict get \$leakage \$flavour] + [dict get \$liberty \$master]}]
  set opensta [expr {\$opensta + [lindex [sta::instance_power \$inst \$scene] 2] * 1e9}]
  set db_master [[\$block findInst [get_full_name \$inst]] getMaster]
  set area [expr {\$area + [\$db_master getWidth] * [\$db_master getHeight] / 1e6}]
}
set text "figure\tvalue\n"
foreach flavour {SL L R} {
  append text "leakage_\$flavour\t[dict get \$leakage \$flavour]\n"
}
append text "opensta\t\$opensta\n"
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
set names {total leakage_nw leakage_SL leakage_slvt_nw leakage_L leakage_lvt_nw leakage_R leakage_rvt_nw opensta leakage_opensta_nw}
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
