#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
source "$(dirname "$0")/rewire_case.sh"
need_tool
need_case victim
case=build/cases/victim

# RECOVERY
# The pass of round 2 takes its wire from round 1, where w1 already carries
# the loads of the removed wb2, so its wire there is not the start's.
rewire_recovery
run=$WORK/run
grep -q '^rewire ' "$run/changes.txt" || fail "the change list has no rewire line ($run/changes.txt)"

# OUR OWN READING
# Every database of the run as DEF, and for each signal net its pins with the
# place, orientation and pin shapes of their cells.
databases="$case/start.odb $(find "$run" -path "$run/result" -prune -o -name state.odb -print | sort)"
index=0
: >"$WORK/databases.txt"
for database in $databases; do
    index=$((index + 1))
    cat >"$WORK/read$index.tcl" <<TCL
read_db $database
write_def $WORK/db$index.def
set block [ord::get_db_block]
set text ""
foreach net [\$block getNets] {
  if {[\$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [\$net getITerms] {
    set inst [\$iterm getInst]
    lappend pins [list [\$inst getName] [[\$iterm getMTerm] getName] [\$inst getLocation] [\$inst getOrient] [lsort [check::pin_shapes \$iterm]]]
  }
  foreach bterm [\$net getBTerms] {
    lappend pins [list port [\$bterm getName]]
  }
  append text [list net [\$net getName] [expr {[\$net getWire] ne "NULL"}] [lsort \$pins]]\n
}
foreach inst [\$block getInsts] {
  set nets {}
  foreach iterm [\$inst getITerms] {
    set net [\$iterm getNet]
    if {\$net ne "NULL" && [\$net getSigType] ni {POWER GROUND}} {
      lappend nets [\$net getName]
    }
  }
  append text [list inst [\$inst getName] [[\$inst getMaster] getName] [\$inst getLocation] [\$inst getOrient] [lsort -unique \$nets]]\n
}
check::write_file $WORK/db$index.txt \$text
TCL
    openroad_script "read$index" "$WORK/read$index.tcl"
    echo "$database $WORK/db$index" >>"$WORK/databases.txt"
done

# PASSES
cat >"$WORK/passes.tcl" <<TCL
set files {}
foreach line [split [string trim [check::read_file $WORK/databases.txt]] \n] {
  dict set files [file normalize [lindex \$line 0]] [lindex \$line 1]
}
proc reading {database} {
  set key [file normalize \$database]
  check::expect {[dict exists \$::files \$key]} "we did not read \$database"
  set base [dict get \$::files \$key]
  set nets {}
  set insts {}
  foreach line [split [string trim [check::read_file \$base.txt]] \n] {
    if {[lindex \$line 0] eq "net"} {
      dict set nets [lindex \$line 1] [lrange \$line 2 end]
    } else {
      dict set insts [lindex \$line 1] [lrange \$line 2 end]
    }
  }
  set entries {}
  set name ""
  foreach line [lrange [split [check::def_section \$base.def NETS] \n] 1 end-1] {
    if {[regexp {^\s*- (\S+)} \$line -> name]} {
      dict set entries \$name ""
    }
    check::expect {\$name ne ""} "\$base.def: a NETS line outside an entry: \$line"
    dict append entries \$name "[string trim \$line]\n"
  }
  # The wire of a signal net's entry is all from its first ROUTED, FIXED or
  # COVER on, because DEF gives the pins in the order in which they joined.
  dict for {name entry} \$entries {
    if {[regexp {\+ USE (POWER|GROUND)} \$entry]} {
      dict unset entries \$name
      continue
    }
    set wire ""
    regexp {\+ (?:ROUTED|FIXED|COVER|NOSHIELD) .*} \$entry wire
    dict set entries \$name \$wire
  }
  return [dict create nets \$nets insts \$insts wires \$entries]
}

# Lines of the change list by round segment: each round line opens one, and
# the segments of a round after its first are its back-out passes.
set segments {}
foreach line [lrange [check::change_lines $run/changes.txt] 1 end] {
  if {[lindex \$line 0] eq "round"} {
    lappend segments [list \$line]
  } else {
    lset segments end [concat [lindex \$segments end] [list \$line]]
  }
}
set last_round 0
set passes 0
set seen {}
set table {}
foreach segment \$segments {
  set round [lindex \$segment 0 1]
  dict incr seen \$round
  set pass [expr {[dict get \$seen \$round] - 1}]
  if {\$pass == 0} {
    set before \$last_round
    set last_round \$round
    continue
  }
  incr passes
  set folder $run/round\$round/backout\$pass
  set label "round \$round pass \$pass"
  check::expect {[file exists \$folder/state.odb]} "\$label has no state.odb in \$folder"
  set latest [expr {\$pass == 1 ? "$run/round\$round/state.odb" : "$run/round\$round/backout[expr {\$pass - 1}]/state.odb"}]
  set checkpoint $case/start.odb
  if {\$before > 0} {
    set checkpoint $run/round\$before/state.odb
    for {set m 1} {[file exists $run/round\$before/backout\$m/state.odb]} {incr m} {
      set checkpoint $run/round\$before/backout\$m/state.odb
    }
  }
  set ours [reading \$folder/state.odb]
  set prior [reading \$latest]
  set old [reading \$checkpoint]

  # The lines of the pass and their order.
  set verbs [lmap line \$segment {lindex \$line 0}]
  foreach verb {rewire route reroute} {
    check::expect {[llength [lsearch -all \$verbs \$verb]] == 1} "\$label has [llength [lsearch -all \$verbs \$verb]] \$verb lines, not one: \$verbs"
  }
  check::expect {[lsearch \$verbs legalize] < [lsearch \$verbs rewire] && [lsearch \$verbs rewire] < [lsearch \$verbs route]
    && [lsearch \$verbs route] < [lsearch \$verbs reroute] && [lsearch \$verbs reroute] < [lsearch \$verbs fill]} \
    "\$label lines are not in the order legalize, rewire, route, reroute, fill: \$verbs"
  set rewire [lindex \$segment [lsearch \$verbs rewire]]
  set route [lindex [lindex \$segment [lsearch \$verbs route]] 1]
  set reroute [lindex [lindex \$segment [lsearch \$verbs reroute]] 1]
  set retry {}
  foreach line \$segment {
    if {[lindex \$line 0] eq "route_retry"} {
      lappend retry {*}[lindex \$line 1]
    }
  }
  lassign \$rewire verb from digest rewired
  check::expect {\$from == \$before} "\$label rewires from round \$from, the last round before it in the list is \$before"
  check::expect {[regexp {^[0-9a-f]{64}\$} \$digest]} "\$label rewire checksum '\$digest' is not a SHA256"

  # The nets of the pass: the signal nets of each resized or restored cell
  # and of each cell that legalization moved, and each removal's input net.
  set nets {}
  set cells {}
  foreach line \$segment {
    switch [lindex \$line 0] {
      resize - restore { lappend cells [lindex \$line 1] }
      remove { lappend nets [lindex \$line 3] }
    }
  }
  dict for {name entry} [dict get \$ours insts] {
    if {[dict exists \$prior insts \$name] && [lrange [dict get \$prior insts \$name] 1 2] ne [lrange \$entry 1 2]} {
      lappend cells \$name
    }
  }
  foreach name \$cells {
    check::expect {[dict exists \$ours insts \$name]} "\$label: \$name is not in the state of the pass"
    lappend nets {*}[lindex [dict get \$ours insts \$name] 3]
  }
  set nets [lsort -unique \$nets]
  check::expect {[lsort \$route] eq \$nets} "\$label routes {[lsort \$route]}, the nets of its edits and moves are {\$nets}"

  # Those that connect as in the checkpoint, where it has wire and no
  # non-default rule or mask colour.
  set expected {}
  foreach name \$nets {
    if {![dict exists \$old nets \$name] || ![lindex [dict get \$old nets \$name] 0]} {
      continue
    }
    if {[lindex [dict get \$ours nets \$name] 1] ne [lindex [dict get \$old nets \$name] 1]} {
      continue
    }
    if {[regexp {NONDEFAULTRULE|MASK} [dict get \$old wires \$name]]} {
      continue
    }
    lappend expected \$name
  }
  set expected [lsort \$expected]
  check::note "\$label: route {[lsort \$route]}, rewire \$from {\$rewired}, connect as in [file tail [file dirname \$checkpoint]] {\$expected}, reroute {\$reroute}"
  check::expect {[llength \$expected] > 0} "\$label restores no net as it was in the checkpoint, so the case shows nothing"
  check::expect {[lsort \$rewired] eq \$expected} "\$label rewires {[lsort \$rewired]}, the nets that connect as in the checkpoint are {\$expected}"

  # The reroute names exactly the rewired nets that the router's final marker report names.
  check::expect {[file exists \$folder/route_markers.rpt]} "\$label has no route_markers.rpt"
  set named {}
  foreach line [split [check::read_file \$folder/route_markers.rpt] \n] {
    if {[regexp {^\s*srcs:(.*)\$} \$line -> sources]} {
      foreach source \$sources {
        if {[regexp {^net:(.+)\$} \$source -> net] && \$net in \$rewired} {
          lappend named \$net
        }
      }
    }
  }
  check::expect {[lsort \$reroute] eq [lsort -unique \$named]} "\$label reroutes {\$reroute}, the marker report names the rewired nets {[lsort -unique \$named]}"

  # rewire.tsv, and the wire of every net by our own reading
  set outcomes {}
  foreach row [check::tsv \$folder/rewire.tsv {net outcome}] {
    check::expect {![dict exists \$outcomes [dict get \$row net]]} "\$label rewire.tsv lists [dict get \$row net] twice"
    dict set outcomes [dict get \$row net] [dict get \$row outcome]
  }
  check::expect {[lsort [dict keys \$outcomes]] eq [lsort \$rewired]} "\$label rewire.tsv lists {[lsort [dict keys \$outcomes]]}, the rewire line {[lsort \$rewired]}"
  set restored 0
  foreach name \$rewired {
    set same [expr {[dict get \$ours wires \$name] eq [dict get \$old wires \$name]}]
    set want [expr {\$name ni \$reroute && \$same ? "restored" : "rerouted"}]
    check::expect {[dict get \$outcomes \$name] eq \$want} "\$label rewire.tsv marks \$name [dict get \$outcomes \$name], by our reading it is \$want"
    if {\$want eq "restored"} {
      incr restored
    }
  }
  check::expect {\$restored == [llength \$rewired]} "\$label restores \$restored of [llength \$rewired] rewired nets, though no marker named them"
  set moved [lmap name \$rewired {expr {![dict exists \$prior wires \$name] || [dict get \$prior wires \$name] ne [dict get \$old wires \$name] ? \$name : [continue]}}]
  check::expect {[llength \$moved] > 0} "\$label rewires no net whose wire the round had changed, so it shows nothing"
  if {\$before > 0} {
    set start [reading $case/start.odb]
    set own [lmap name \$rewired {expr {![dict exists \$start wires \$name] || [dict get \$start wires \$name] ne [dict get \$old wires \$name] ? \$name : [continue]}}]
    check::expect {[llength \$own] > 0} "\$label rewires only nets whose wire in round \$before is the start's, so it cannot tell the checkpoints apart"
  }
  dict for {name entry} [dict get \$ours wires] {
    if {\$name in \$route || \$name in \$retry} {
      continue
    }
    check::expect {[dict exists \$prior wires \$name]} "\$label: \$name is not in the state before the pass"
    check::expect {\$entry eq [dict get \$prior wires \$name]} "\$label changed the wire of \$name, which it did not route"
  }

  # The summary's row for the pass
  set row {}
  set columns {}
  foreach line [split [check::read_file $run/summary.txt] \n] {
    set fields [regexp -all -inline {\S+} \$line]
    if {[lsearch \$fields route_nets] >= 0 && [lsearch \$fields restored] >= 0 && [lsearch \$fields rerouted] >= 0} {
      set columns \$fields
    } elseif {\$columns ne {} && [llength \$fields] == [llength \$columns]} {
      set entry {}
      foreach column \$columns value \$fields {
        dict set entry \$column \$value
      }
      if {[dict get \$entry round] eq \$round && [dict get \$entry pass] eq \$pass} {
        set row \$entry
      }
    } else {
      set columns {}
    }
  }
  check::expect {\$row ne {}} "summary.txt has no back-out row for \$label"
  set counts [list [llength \$route] \$restored [expr {[llength \$rewired] - \$restored}]]
  check::expect {[list [dict get \$row route_nets] [dict get \$row restored] [dict get \$row rerouted]] eq \$counts} \
    "summary.txt gives \$label route_nets, restored, rerouted as [dict get \$row route_nets] [dict get \$row restored] [dict get \$row rerouted], rewire.tsv and the route line give \$counts"
  lappend table [list \$round \$pass \$from \$rewired]
}
check::expect {\$passes > 0} "the change list holds no back-out pass"
set froms [lsort -unique [lmap entry \$table {lindex \$entry 2}]]
check::expect {\$froms eq {0 1}} "the passes rewire from rounds {\$froms}, the case needs one from the start and one from round 1"
check::note "[llength \$table] passes checked: \$table"
TCL
tclsh_script passes "$WORK/passes.tcl"
echo "passed"
