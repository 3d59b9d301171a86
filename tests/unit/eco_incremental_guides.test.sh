#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_lib changes.tcl eco.tcl extract.tcl
need_case branch
case=build/cases/branch

# ROUND
# rep_ok drives u_r0/A alone; once it is gone, u_r0/A joins net sq0, whose
# start guides end at rep_ok/A.
cat >"$WORK/round.tcl" <<TCL
check::load_tool
set cfg [check::tool_config $case/anahuac.cfg]
file mkdir $WORK/round
set lines {{round 1} {remove rep_ok BUFx4_ASAP7_75t_SL sq0 r0}}
anahuac::eco::round \$cfg $case/start.odb [dict get \$cfg spef] \$lines $WORK/round
TCL
openroad_script round "$WORK/round.tcl"
[ -f "$WORK/round/state.odb" ] || fail "the round wrote no state.odb"
grep -q '^count 0$' "$WORK/round/markers.txt" || fail "the round left router markers: $(head -n 3 "$WORK/round/markers.txt" | tr '\n' ' ')"
grep -q '^remove rep_ok ' "$WORK/round/applied.txt" || fail "applied.txt has no removal of rep_ok"

# START
cat >"$WORK/start.tcl" <<TCL
read_db $case/start.odb
set block [ord::get_db_block]
set net [\$block findNet sq0]
check::write_file $WORK/start_guides.txt [join [check::guide_boxes \$net] \n]
check::write_file $WORK/start_pin.txt [check::pin_box [[\$block findInst u_r0] findITerm A]]
check::expect {[llength [check::guide_boxes \$net]] > 0} "the start has no guides for sq0"
TCL
openroad_script start "$WORK/start.tcl"

# STATE
cat >"$WORK/state.tcl" <<TCL
read_db $WORK/round/state.odb
set block [ord::get_db_block]
check::expect {[\$block findInst rep_ok] eq "NULL"} "rep_ok is still in the database"
check::expect {[\$block findNet r0] eq "NULL"} "net r0 is still in the database"
set net [\$block findNet sq0]
set pin [[\$block findInst u_r0] findITerm A]
check::expect {[\$pin getNet] ne "NULL" && [[\$pin getNet] getName] eq "sq0"} "u_r0/A is not on net sq0"
check::expect {[check::pin_box \$pin] eq [check::read_file $WORK/start_pin.txt]} "u_r0 moved, though only rep_ok was edited"

set guides [check::guide_boxes \$net]
check::expect {[llength \$guides] > 0} "merged net sq0 has no guides"
check::expect {[join \$guides \n] ne [check::read_file $WORK/start_guides.txt]} "merged net sq0 kept its start guides"
set unguided [check::unguided_pins \$net]
check::expect {\$unguided eq {}} "no guide of merged net sq0 covers \$unguided"

set open [check::open_pins \$net]
check::expect {\$open eq {}} "merged net sq0 is open at \$open"
foreach other [\$block getNets] {
  if {[\$other isSpecial]} {
    continue
  }
  set open [check::open_pins \$other]
  check::expect {\$open eq {}} "net [\$other getName] is open at \$open"
}
check::note "sq0 has [llength \$guides] guides and no open pin"
TCL
openroad_script state "$WORK/state.tcl"
echo "passed"
