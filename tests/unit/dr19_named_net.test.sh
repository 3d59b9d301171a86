#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case victim
case=build/cases/victim

# CONSTRAINTS
# r_v1/D sets the slow setup WNS at 20 ps, so v1 and v2 are victims, and
# e_long, whose M5 passes one gcell from their M3, enters their windows.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set period [check::period_for \$cfg func clk_v r_v1/D slow 20]
set sdc [regsub {create_clock -name clk_v -period [0-9.]+} [check::read_file tests/cases/victim.sdc] "create_clock -name clk_v -period \$period"]
check::write_file $WORK/victim.sdc \$sdc
TCL
openroad_script constraints "$WORK/constraints.tcl"
config_edit $case/anahuac.cfg "$WORK/named.cfg" \
    "dict set cfg modes [list func $WORK/victim.sdc]; dict set cfg setup_wns_band_ps 0.5; dict set cfg max_reroute_rounds 1"

# GEOMETRY
# The blocked pin is r_e1/D, at the top end of e_long. f_drv lies wholly in
# the gcell of that pin, and its own nets (eq1, f_out) miss every window, so
# only the named net can leave it alone.
cat >"$WORK/geometry.tcl" <<TCL
read_db $case/start.odb
set block [ord::get_db_block]
set grid [\$block getGCellGrid]
set xs [\$grid getGridX]
set ys [\$grid getGridY]
proc gcell {lines value} {
  set index 0
  for {set i 0} {\$i < [llength \$lines]} {incr i} {
    if {[lindex \$lines \$i] <= \$value} {
      set index \$i
    }
  }
  return \$index
}
proc cells {name} {
  set cells {}
  foreach group [check::wire_shapes [[ord::get_db_block] findNet \$name]] {
    foreach box \$group {
      lassign \$box layer x0 y0 x1 y1
      set level [[[ord::get_db_tech] findLayer \$layer] getRoutingLevel]
      if {\$level <= 0} {
        continue
      }
      for {set gx [gcell \$::xs \$x0]} {\$gx <= [gcell \$::xs \$x1]} {incr gx} {
        for {set gy [gcell \$::ys \$y0]} {\$gy <= [gcell \$::ys \$y1]} {incr gy} {
          lappend cells [list \$level \$gx \$gy]
        }
      }
    }
  }
  return [lsort -unique \$cells]
}
proc hits {cells victims} {
  foreach cell \$cells {
    lassign \$cell level gx gy
    foreach victim \$victims {
      lassign \$victim victim_level vx vy
      if {max(abs(\$gx - \$vx), abs(\$gy - \$vy)) <= 1 && abs(\$level - \$victim_level) <= 2} {
        return 1
      }
    }
  }
  return 0
}
proc box_gcells {box} {
  lassign \$box x0 y0 x1 y1
  return [list [gcell \$::xs \$x0] [gcell \$::ys \$y0] [gcell \$::xs [expr {\$x1 - 1}]] [gcell \$::ys [expr {\$y1 - 1}]]]
}
set victims {}
foreach name {vq0 v1 v2} {
  lappend victims {*}[cells \$name]
}
check::expect {[hits [cells e_long] \$victims]} "e_long does not enter a victim's window"
foreach name {eq1 f_out} {
  check::expect {![hits [cells \$name] \$victims]} "\$name enters a victim's window"
}
lassign [box_gcells [check::pin_box [[\$block findInst r_e1] findITerm D]]] px0 py0 px1 py1
check::expect {\$px0 == \$px1 && \$py0 == \$py1} "r_e1/D spans more than one gcell"
set box [[\$block findInst f_drv] getBBox]
lassign [box_gcells [list [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]]] fx0 fy0 fx1 fy1
check::expect {\$fx0 == \$px0 && \$fx1 == \$px0 && \$fy0 == \$py0 && \$fy1 == \$py0} \
  "f_drv spans gcells (\$fx0,\$fy0) to (\$fx1,\$fy1), not only the gcell of r_e1/D (\$px0,\$py0)"
check::write_file $WORK/start_wire.txt [join [check::wire_shapes [\$block findNet e_long]] \n]
check::note "r_e1/D and f_drv lie in gcell (\$px0,\$py0), e_long enters a window, eq1 and f_out do not"
TCL
openroad_script geometry "$WORK/geometry.tcl"

# RECOVERY
# The test hook makes the first detailed routing of each ECO process stop as
# if DRT-1231 had named r_e1/D. openroad is shadowed by a script that sets it
# only for stages that start before any detailed routing has run, so that the
# router names the pin once, as it would on a real block, and the ECO that
# runs again without f_drv is not stopped a second time.
real=$(command -v openroad)
mkdir -p "$WORK/shim"
cat >"$WORK/shim/hook.tcl" <<TCL
puts "test hook: ANAHUAC_TEST_DRT1231 [expr {[info exists ::env(ANAHUAC_TEST_DRT1231)] ? \$::env(ANAHUAC_TEST_DRT1231) : "unset"}]"
rename detailed_route test_detailed_route
proc detailed_route {args} {
  close [open $ROOT/$WORK/routed w]
  return [uplevel 1 [list test_detailed_route {*}\$args]]
}
TCL
cat >"$WORK/shim/openroad" <<SH
#!/usr/bin/env bash
args=("\$@")
last=\${args[\${#args[@]}-1]}
if [[ "\$last" == *.tcl ]]; then
    wrapper=\$(mktemp "$ROOT/$WORK/shim/stage.XXXXXX")
    printf 'source %s\nsource %s\n' "$ROOT/$WORK/shim/hook.tcl" "\$last" >"\$wrapper"
    args[\${#args[@]}-1]=\$wrapper
fi
if [ -e "$ROOT/$WORK/routed" ]; then
    unset ANAHUAC_TEST_DRT1231
else
    export ANAHUAC_TEST_DRT1231=r_e1/D
fi
exec "$real" "\${args[@]}"
SH
chmod +x "$WORK/shim/openroad"
PATH=$ROOT/$WORK/shim:$PATH anahuac named recover -config "$WORK/named.cfg" -out "$WORK/run"
[ -e "$WORK/routed" ] || fail "no detailed routing ran, so no pin was ever named ($WORK/run/run.log)"
[ "$RC" = 0 ] || fail "recover with a named pin exits $RC ($WORK/named.out)"
run=$WORK/run

cat >"$WORK/named.tcl" <<TCL
set outcome ""
foreach row [check::tsv $run/report.tsv {instance move outcome detail}] {
  if {[dict get \$row instance] eq "f_drv" && [dict get \$row move] eq "resize"} {
    set outcome [list [dict get \$row outcome] [dict get \$row detail]]
  }
}
check::expect {\$outcome eq {left_alone blocked_pin}} "the f_drv resize ends '\$outcome', not left alone with blocked_pin"

set edits 0
foreach line [check::change_lines $run/changes.txt] {
  set verb [lindex \$line 0]
  if {\$verb in {route route_retry}} {
    check::expect {"e_long" ni [lindex \$line 1]} "the named net e_long is rerouted: \$line"
  }
  if {\$verb in {resize remove}} {
    check::expect {[lindex \$line 1] ne "f_drv"} "the change list still edits f_drv: \$line"
    incr edits
  }
}
check::expect {\$edits > 0} "round 1 committed no resize or removal, so the ECO did not run again without f_drv"
check::note "f_drv left alone with blocked_pin, e_long in no route line, \$edits other edits committed"
TCL
tclsh_script named "$WORK/named.tcl"

# The named net keeps its start wire.
cat >"$WORK/wire.tcl" <<TCL
read_db $run/result/result.odb
set wire [join [check::wire_shapes [[ord::get_db_block] findNet e_long]] \n]
check::expect {\$wire eq [check::read_file $WORK/start_wire.txt]} "e_long's wire in the result differs from the start's"
TCL
openroad_script wire "$WORK/wire.tcl"
echo "passed"
