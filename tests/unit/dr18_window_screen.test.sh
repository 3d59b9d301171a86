#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case victim
case=build/cases/victim

# CONSTRAINTS
# r_v1/D sets the slow setup WNS at 20 ps, and every other endpoint has more
# than 15 ps beyond it, so its worst path (vq0, v1, v2) holds the only
# victims. A WNS band of 0 holds r_v1/D to its own start slack.
cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set period [check::period_for \$cfg func clk_v r_v1/D slow 20]
set sdc [regsub {create_clock -name clk_v -period [0-9.]+} [check::read_file tests/cases/victim.sdc] "create_clock -name clk_v -period \$period"]
check::write_file $WORK/victim.sdc \$sdc
check::note "clk_v period \$period"
TCL
openroad_script constraints "$WORK/constraints.tcl"
config_edit $case/anahuac.cfg "$WORK/screen.cfg" \
    "dict set cfg modes [list func $WORK/victim.sdc]; dict set cfg setup_wns_band_ps 0; dict set cfg max_reroute_rounds 1"
config_edit "$WORK/screen.cfg" "$WORK/forced.cfg" "dict set cfg victim_screen 0"

# GEOMETRY
# e_drv drives e_long, which runs on M5 one gcell to the right of the M3 of
# v1 and v2 and comes no nearer. Every hit of its start wire on the victims'
# windows is thus at one gcell and two levels, and a narrower window would
# miss it. e_drv's other net eq0 and the nets of f_drv miss the windows.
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
  set found {}
  foreach cell \$cells {
    lassign \$cell level gx gy
    foreach victim \$victims {
      lassign \$victim victim_level vx vy
      set distance [expr {max(abs(\$gx - \$vx), abs(\$gy - \$vy))}]
      set levels [expr {abs(\$level - \$victim_level)}]
      if {\$distance <= 1 && \$levels <= 2} {
        lappend found [list \$distance \$levels]
      }
    }
  }
  return [lsort -unique \$found]
}
set victims {}
foreach name {vq0 v1 v2} {
  lappend victims {*}[cells \$name]
}
set found [hits [cells e_long] \$victims]
check::expect {\$found eq {{1 2}}} "e_long meets the victims' windows at (gcells, levels) [list \$found], not only at one gcell and two levels"
foreach name {eq0 eq1 f_out} {
  check::expect {[hits [cells \$name] \$victims] eq {}} "\$name meets a victim's window, so the case is not as built"
}
check::note "e_long passes one gcell and two levels from the victims, eq0, eq1 and f_out miss them"
TCL
openroad_script geometry "$WORK/geometry.tcl"

# SCREEN
anahuac screen recover -config "$WORK/screen.cfg" -out "$WORK/screen"
[ "$RC" = 0 ] || fail "recover exits $RC ($WORK/screen.out)"
run=$WORK/screen
for file in victims.tsv windows.tsv; do
    [ -f "$run/snapshot/$file" ] || fail "the snapshot wrote no $file"
done
cat >"$WORK/screen.tcl" <<TCL
set nets {}
foreach row [check::tsv $run/snapshot/victims.tsv {scene check endpoint net}] {
  if {[dict get \$row scene] eq "func_slow" && [dict get \$row check] eq "setup" && [dict get \$row endpoint] eq "r_v1/D"} {
    lappend nets [dict get \$row net]
  }
  check::expect {[dict get \$row net] ni {e_long eq0 eq1 f_out}} "victims.tsv lists [dict get \$row net], which is on no near-critical path"
}
foreach name {vq0 v1 v2} {
  check::expect {\$name in \$nets} "victims.tsv does not list \$name for r_v1/D in func_slow setup (it lists \$nets)"
}
set windows {}
foreach row [check::tsv $run/snapshot/windows.tsv {net level gx gy}] {
  dict set windows [dict get \$row net] 1
}
foreach name {vq0 v1 v2} {
  check::expect {[dict exists \$windows \$name]} "windows.tsv has no gcell of \$name"
}

set reasons {}
foreach row [check::tsv $run/report.tsv {instance move outcome detail}] {
  dict set reasons [list [dict get \$row instance] [dict get \$row move]] [list [dict get \$row outcome] [dict get \$row detail]]
}
check::expect {[dict exists \$reasons {e_drv resize}]} "report.tsv has no resize row for e_drv"
lassign [dict get \$reasons {e_drv resize}] outcome detail
check::expect {\$outcome eq "left_alone" && \$detail eq "victim_window"} "the e_drv resize ends '\$outcome \$detail', not left alone with victim_window"
check::expect {[dict exists \$reasons {f_drv resize}]} "report.tsv has no resize row for f_drv"
lassign [dict get \$reasons {f_drv resize}] outcome detail
check::expect {\$detail ni {victim_net victim_window victim_guides}} "the f_drv resize, far from every victim, ends '\$outcome \$detail'"
foreach line [check::change_lines $run/changes.txt] {
  check::expect {[lrange \$line 0 1] ne {resize e_drv}} "the change list resizes e_drv: \$line"
}
check::note "e_drv resize left alone with victim_window, f_drv resize \$outcome"
TCL
tclsh_script screen "$WORK/screen.tcl"

# FORCED IN
# With the screen off the resize is made. openroad is shadowed by a script that
# runs each stage with detailed_route hooked. Once e_drv has its new master,
# the hook gives e_long a piece of M3 on the track beside v2's M3, as if the
# reroute had passed there. v2 is then disturbed and r_v1/D falls under its
# held-to value, and the back-out reach must hold e_drv, the only edit with new
# wire in v2's window.
real=$(command -v openroad)
mkdir -p "$WORK/shim"
cat >"$WORK/shim/hook.tcl" <<TCL
rename detailed_route test_detailed_route
proc detailed_route {args} {
  set result [uplevel 1 [list test_detailed_route {*}\$args]]
  set driver [[ord::get_db_block] findInst e_drv]
  if {![file exists $ROOT/$WORK/injected] && \$driver ne "NULL" && [[\$driver getMaster] getName] ne "INVx4_ASAP7_75t_R"} {
    close [open $ROOT/$WORK/injected w]
    test_piece
  }
  return \$result
}

proc test_boxes {net name} {
  set boxes {}
  set wire [\$net getWire]
  if {\$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  \$paths begin \$wire
  while {[\$paths getNextPath \$path]} {
    while {[\$paths getNextShape \$item]} {
      set shape [odb::dbWirePathShape_shape_get \$item]
      if {![\$shape isVia] && [[\$shape getTechLayer] getName] eq \$name} {
        lappend boxes [list [\$shape xMin] [\$shape yMin] [\$shape xMax] [\$shape yMax]]
      }
    }
  }
  return \$boxes
}

# The longest M3 segment of v2, and a segment of e_long one M3 pitch to its
# right, given up if another net's M3 comes within a pitch of it.
proc test_piece {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M3]
  set pitch [\$layer getPitch]
  set longest {}
  foreach box [test_boxes [\$block findNet v2] M3] {
    lassign \$box x0 y0 x1 y1
    if {\$longest eq {} || \$y1 - \$y0 > [lindex \$longest 3] - [lindex \$longest 1]} {
      set longest \$box
    }
  }
  if {\$longest eq {}} {
    puts "test hook: v2 has no M3"
    return
  }
  lassign \$longest x0 y0 x1 y1
  set x [expr {(\$x0 + \$x1) / 2 + \$pitch}]
  set half [expr {(\$x1 - \$x0) / 2}]
  foreach net [\$block getNets] {
    if {[\$net getName] in {v2 e_long}} {
      continue
    }
    foreach box [test_boxes \$net M3] {
      lassign \$box bx0 by0 bx1 by1
      if {\$bx0 < \$x + \$half + \$pitch && \$bx1 > \$x - \$half - \$pitch && \$by0 < \$y1 + \$pitch && \$by1 > \$y0 - \$pitch} {
        puts "test hook: [\$net getName] has M3 beside the piece"
        return
      }
    }
  }
  set net [\$block findNet e_long]
  set scratch [odb::dbNet_create \$block test_piece]
  set wire [odb::dbWire_create \$scratch]
  set encoder [odb::dbWireEncoder]
  \$encoder begin \$wire
  \$encoder newPath \$layer ROUTED
  \$encoder addPoint \$x [expr {\$y0 + \$half}]
  \$encoder addPoint \$x [expr {\$y1 - \$half}]
  \$encoder end
  [\$net getWire] append \$wire
  odb::dbNet_destroy \$scratch
  puts "test hook: e_long given M3 at x \$x from y \$y0 to \$y1, beside v2"
  close [open $ROOT/$WORK/placed w]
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
exec "$real" "\${args[@]}"
SH
chmod +x "$WORK/shim/openroad"
PATH=$ROOT/$WORK/shim:$PATH anahuac forced recover -config "$WORK/forced.cfg" -out "$WORK/forced"
[ "$RC" = 0 ] || fail "recover with the screen off exits $RC ($WORK/forced.out)"
run=$WORK/forced
[ -e "$WORK/injected" ] || fail "with the screen off e_drv was never resized in a routed round ($run/changes.txt)"
[ -e "$WORK/placed" ] || fail "the hook found no room for e_long's piece beside v2 ($run/round1/apply.log)"
grep -q '^resize e_drv INVx4_ASAP7_75t_R ' "$run/changes.txt" ||
    grep -q '^resize e_drv INVx4_ASAP7_75t_R ' "$run/round1/proposal.txt" ||
    fail "round 1 did not resize e_drv with the screen off"

# The victim was disturbed and its endpoint fell, by our own reading.
slack_table start "$WORK/forced.cfg" func $case/start.odb $case "$WORK/start.tsv"
slack_table state "$WORK/forced.cfg" func "$run/round1/state.odb" "$run/round1" "$WORK/state.tsv"
cat >"$WORK/forced.tcl" <<TCL
proc total_ff {spef net} {
  set text [check::read_file \$spef]
  set unit 1e-12
  if {[regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} \$text -> scale name]} {
    set unit [expr {\$scale * [dict get {PF 1e-12 FF 1e-15} [string toupper \$name]]}]
  }
  if {![regexp -line "^\\\\*(\[0-9\]+) \$net\\\$" \$text -> index]} {
    check::fail "\$spef has no net \$net"
  }
  if {![regexp -line "^\\\\*D_NET \\\\*\$index (\\\\S+)" \$text -> total]} {
    check::fail "\$spef has no parasitics for \$net"
  }
  return [expr {\$total * \$unit * 1e15}]
}
set before [total_ff $run/snapshot/slow.spef v2]
set after [total_ff $run/round1/slow.spef v2]
check::note "v2 total capacitance [format %.4f \$before] fF at the start, [format %.4f \$after] fF in round 1"
check::expect {abs(\$after - \$before) > 0.001} "v2 is not disturbed in round 1, so the case shows nothing"
set start [dict get [check::slack_table $WORK/start.tsv] {slow setup} r_v1/D]
set state [dict get [check::slack_table $WORK/state.tsv] {slow setup} r_v1/D]
check::note "r_v1/D slow setup slack [format %.3f \$start] ps at the start, [format %.3f \$state] ps in round 1"
check::expect {\$state < \$start - 0.01} "r_v1/D did not fall in round 1, so the case shows nothing"

# REACH AND BACK-OUT
set reach {}
set found 0
foreach row [check::tsv $run/round1/failures.tsv {kind scene object edits}] {
  if {[dict get \$row kind] eq "endpoint" && [dict get \$row scene] eq "func_slow" && [dict get \$row object] eq "r_v1/D"} {
    lappend reach {*}[split [string map {, " "} [dict get \$row edits]]]
    set found 1
  }
}
check::expect {\$found} "round1/failures.tsv has no failure of r_v1/D in func_slow, though it fell under its held-to value"
check::expect {"e_drv" in \$reach} "the r_v1/D failure does not count e_drv in reach (edits: \$reach)"
foreach name {f_drv wb0 wb1 wb2 wb3} {
  check::expect {\$name ni \$reach} "the r_v1/D failure counts \$name, which has no wire near v2"
}

set forward -1
set reverse -1
set number 0
foreach line [check::change_lines $run/changes.txt] {
  if {[lrange \$line 0 1] eq {resize e_drv}} {
    if {[lindex \$line 2] eq "INVx4_ASAP7_75t_R"} {
      set forward \$number
    } elseif {[lindex \$line 3] eq "INVx4_ASAP7_75t_R"} {
      set reverse \$number
    }
  }
  incr number
}
check::expect {\$forward >= 0 && \$reverse > \$forward} "the change list does not give up the e_drv resize with a reverse line after it"
set outcome ""
foreach row [check::tsv $run/report.tsv {instance move outcome}] {
  if {[dict get \$row instance] eq "e_drv" && [dict get \$row move] eq "resize"} {
    set outcome [dict get \$row outcome]
  }
}
check::expect {\$outcome eq "backed_out"} "the e_drv resize ends '\$outcome', not backed_out"
check::note "r_v1/D failure reaches \$reach, and the e_drv resize is backed out"
TCL
tclsh_script forced "$WORK/forced.tcl"
echo "passed"
