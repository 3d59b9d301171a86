#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
shared_recovery pipe

# sdc_buf is a needless BUFx4 between two registers with room for its removal
# in setup and hold, and both modes' SDCs name its output pin in set_max_delay -through.
grep -q 'sdc_buf/Y' tests/cases/pipe_func.sdc tests/cases/pipe_debug.sdc || fail "the SDCs no longer name sdc_buf"

cat >"$WORK/room.tcl" <<TCL
set cfg [check::config build/cases/pipe/anahuac.cfg]
check::load_timing \$cfg func build/cases/pipe/start.odb [dict get \$cfg spef]
set hold [dict get [check::slacks hold fast] r_t1/D]
set setup [dict get [check::slacks setup slow] r_t1/D]
check::note "r_t1/D slack: slow setup [format %.1f \$setup] ps, fast hold [format %.1f \$hold] ps"
check::expect {\$hold > 25 && \$setup > 50} "sdc_buf has too little room to be a removal candidate, so the case tests nothing"
TCL
openroad_script room "$WORK/room.tcl"

cat >"$WORK/sdc.tcl" <<TCL
set found 0
foreach row [check::tsv $RECOVERY/report.tsv {instance move outcome detail}] {
  if {[dict get \$row instance] eq "sdc_buf" && [dict get \$row move] in {remove remove_hold}} {
    incr found
    check::expect {[dict get \$row outcome] eq "left_alone" && [dict get \$row detail] eq "sdc_reference"} \
      "sdc_buf [dict get \$row move] is [dict get \$row outcome] ([dict get \$row detail]), not left alone for sdc_reference"
  }
}
check::expect {\$found == 1} "report.tsv has \$found removal rows for sdc_buf"
foreach line [check::change_lines $RECOVERY/changes.txt] {
  check::expect {!([lindex \$line 0] eq "remove" && [lindex \$line 1] eq "sdc_buf")} "the change list removes sdc_buf: \$line"
}
check::expect {[regexp {(?n)^\s*\S+ sdc_buf \(} [check::read_file $RECOVERY/result/result.v]]} "sdc_buf is not in the result netlist"
TCL
tclsh_script sdc "$WORK/sdc.tcl"
echo "passed"
