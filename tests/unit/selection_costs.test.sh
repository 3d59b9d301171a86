#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case branch
case=build/cases/branch

# PROPOSAL
# branch holds swap chains (rep_ok, u_r0, u_r1 and the XOR tree), whose
# neighbours are candidates too, so a cost measured with a neighbour's edit in
# place would show here.
anahuac dry recover -config $case/anahuac.cfg -dry_run -out "$WORK/run"
[ "$RC" = 0 ] || fail "the dry run exits $RC ($WORK/dry.out)"

# COSTS
# Each measured swap or resize is made alone in our own timing. Its loss is the
# largest drop, at the slow and fast corners, of the worst setup or hold slack
# through its output pins or through the drivers of its input nets. A swap's
# cost must match that loss within 1 ps and 15%. A resize's cost is bounded on
# the safe side, since it is charged the whole change of its driver's load, so
# it must only cover the loss.
cat >"$WORK/costs.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set block [ord::get_db_block]

proc through_slacks {pins} {
  set result {}
  foreach pin \$pins {
    foreach corner {slow fast} {
      foreach delay {max min} {
        set paths [find_timing_paths -through [get_pins \$pin] -path_delay \$delay -corner \$corner -group_path_count 1]
        if {[llength \$paths]} {
          dict set result [list \$pin \$corner \$delay] [get_property [lindex \$paths 0] slack]
        }
      }
    }
  }
  return \$result
}

set swaps 0
set wrong {}
foreach row [check::tsv $WORK/run/report.tsv {instance move from to cost_ps}] {
  set instance [dict get \$row instance]
  set move [dict get \$row move]
  set cost [dict get \$row cost_ps]
  if {\$move ni {swap resize} || ![check::is_number \$cost]} {
    continue
  }
  set pins {}
  foreach pin [get_pins \$instance/*] {
    if {[get_property \$pin direction] eq "output"} {
      lappend pins [get_full_name \$pin]
    } else {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects \$pin] -filter "direction == output"] {
        lappend pins [get_full_name \$driver]
      }
    }
  }
  set before [through_slacks \$pins]
  set db_instance [\$block findInst \$instance]
  \$db_instance swapMaster [[ord::get_db] findMaster [dict get \$row to]]
  set after [through_slacks \$pins]
  \$db_instance swapMaster [[ord::get_db] findMaster [dict get \$row from]]

  set loss 0.0
  set where "nowhere"
  dict for {key slack} \$after {
    set drop [expr {[dict get \$before \$key] - \$slack}]
    if {\$drop > \$loss} {
      set loss \$drop
      set where \$key
    }
  }
  check::note "\$instance \$move to [dict get \$row to]: cost \$cost ps, alone it takes [format %.3f \$loss] ps ([join \$where { }])"
  set margin [expr {1.0 + 0.15 * \$loss}]
  if {\$cost < \$loss - \$margin} {
    lappend wrong [list [expr {\$loss - \$cost}] "\$instance \$move costs \$cost ps, less than the [format %.2f \$loss] ps that it takes alone"]
  }
  if {\$move eq "swap"} {
    incr swaps
    if {\$cost > \$loss + \$margin} {
      lappend wrong [list [expr {\$cost - \$loss}] "\$instance swap costs \$cost ps, though alone it takes [format %.2f \$loss] ps"]
    }
  }
}
foreach entry [lsort -real -decreasing -index 0 \$wrong] {
  check::note [lindex \$entry 1]
}
check::expect {![llength \$wrong]} "[llength \$wrong] costs do not match the loss of the edit alone, the worst: [lindex [lsort -real -decreasing -index 0 \$wrong] 0 1]"
check::expect {\$swaps >= 4} "only \$swaps swaps were costed, too few to show anything"
TCL
openroad_script costs "$WORK/costs.tcl"
echo "passed"
