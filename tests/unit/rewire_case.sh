# CONSTRAINTS
# r_v1/D sets the slow setup WNS at 20 ps and a WNS band of 0 holds it to its
# own start slack. The victim screen is off, so that e_drv, whose net e_long
# runs one gcell from the victims v1 and v2, is resized.
rewire_constraints() {
    local case=build/cases/victim
    cat >"$WORK/constraints.tcl" <<TCL
set cfg [check::config $case/anahuac.cfg]
check::load_timing \$cfg func $case/start.odb [dict get \$cfg spef]
set period [check::period_for \$cfg func clk_v r_v1/D slow 20]
set sdc [regsub {create_clock -name clk_v -period [0-9.]+} [check::read_file tests/cases/victim.sdc] "create_clock -name clk_v -period \$period"]
check::write_file $WORK/victim.sdc \$sdc
check::note "clk_v period \$period"
TCL
    openroad_script constraints "$WORK/constraints.tcl"
    config_edit $case/anahuac.cfg "$WORK/rewire.cfg" \
        "dict set cfg modes [list func $WORK/victim.sdc]; dict set cfg setup_wns_band_ps 0; dict set cfg victim_screen 0; dict set cfg max_reroute_rounds 2"
}

# SHIM
# openroad is shadowed by a script that runs each stage with detailed_route
# hooked. After the first detailed routing of a process the hook gives one net
# a piece of M3 on the track beside v2's longest M3, as if the reroute had
# passed there: w1 in round 2 once wb3 is removed, or else e_long whenever
# e_drv is resized. v2 is then disturbed, r_v1/D falls under its held-to
# value, and a back-out pass gives up the edits with new wire near v2. Each
# piece is logged to WORK/pieces.txt with its stage folder.
rewire_shim() {
    local real
    real=$(command -v openroad)
    mkdir -p "$WORK/shim"
    cat >"$WORK/shim/hook.tcl" <<TCL
rename detailed_route test_detailed_route
proc detailed_route {args} {
  set result [uplevel 1 [list test_detailed_route {*}\$args]]
  set block [ord::get_db_block]
  set driver [\$block findInst e_drv]
  if {![info exists ::test_routed]} {
    if {[string match */round2 \$::env(ANAHUAC_STAGE_DIR)] && [\$block findInst wb3] eq "NULL"} {
      test_piece w1
    } elseif {\$driver ne "NULL" && [[\$driver getMaster] getName] ne "INVx4_ASAP7_75t_R"} {
      test_piece e_long
    }
  }
  set ::test_routed 1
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

# A segment of net NAME one M3 pitch right of v2's longest M3, given up if
# another net's M3 comes within a pitch of it.
proc test_piece {name} {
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
    if {[\$net getName] in [list v2 \$name]} {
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
  set net [\$block findNet \$name]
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
  puts "test hook: \$name given M3 at x \$x from y \$y0 to \$y1, beside v2"
  set channel [open $ROOT/$WORK/pieces.txt a]
  puts \$channel [list \$::env(ANAHUAC_STAGE_DIR) \$name \$x \$y0 \$y1]
  close \$channel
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
}

# RECOVERY
# Round 1 resizes e_drv, round 2 resizes it again and removes wb3, and a pass
# of each round backs them out. The result is in WORK/run.
rewire_recovery() {
    rewire_constraints
    rewire_shim
    PATH=$ROOT/$WORK/shim:$PATH anahuac recover recover -config "$WORK/rewire.cfg" -out "$WORK/run"
    [ "$RC" = 0 ] || fail "recover exits $RC ($WORK/recover.out)"
    [ -s "$WORK/pieces.txt" ] || fail "the hook placed no piece beside v2 in any round ($WORK/run/changes.txt)"
}
