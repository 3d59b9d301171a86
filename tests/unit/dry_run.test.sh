#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case branch
case=build/cases/branch

# DRY RUN
start_sum=$(sha256sum $case/start.odb | cut -d' ' -f1)
anahuac dry recover -config $case/anahuac.cfg -dry_run -out "$WORK/run"
[ "$RC" = 0 ] || fail "the dry run exits $RC ($WORK/dry.out)"
run=$WORK/run
[ "$(sha256sum $case/start.odb | cut -d' ' -f1)" = "$start_sum" ] || fail "the dry run changed the start database"

# NOTHING APPLIED
# The snapshot keeps the tool's own copy of the start; any other database is a result.
written=$(cd "$run" && find . \( -name '*.odb' -o -name '*.def' -o -name '*.v' \) ! -path './snapshot/*' | head -n 3)
[ -z "$written" ] || fail "the dry run wrote a database: $(echo $written)"
[ -e "$run/result" ] && fail "the dry run wrote $run/result"
for file in apply.log state.odb slow.spef failures.tsv; do
    [ -e "$run/round1/$file" ] && fail "the dry run applied its proposal: round1/$file exists"
done
if [ -f "$run/changes.txt" ]; then
    grep -qE '^(swap|resize|remove|restore|route|route_retry|legalize) ' "$run/changes.txt" &&
        fail "the dry run's change list holds an operation: $(grep -E '^(swap|resize|remove|restore|route|route_retry|legalize) ' "$run/changes.txt" | head -n 1)"
fi
[ "$(outcome_count "$run/report.tsv" committed)" = 0 ] || fail "the dry run's report commits an edit"

# NETS OF THE PROPOSAL
[ -s "$run/round1/proposal.txt" ] || fail "the dry run wrote no round1/proposal.txt"
grep -qE '^(resize|remove) ' "$run/round1/proposal.txt" ||
    fail "the proposal of case branch holds no resize or removal, so the net list is not tried"
[ -f "$run/nets.txt" ] || fail "the dry run wrote no nets.txt"
[ -s "$run/nets.txt" ] || fail "nets.txt is empty though the proposal resizes or removes"

# The nets that each edit touches, read from the start database itself: every
# net on a resized cell's pins but power and ground, and a removal's input net,
# which keeps the loads of the deleted output net.
cat >"$WORK/nets.tcl" <<TCL
read_db $case/start.odb
set block [ord::get_db_block]
set expected {}
foreach line [check::change_lines $run/round1/proposal.txt] {
  if {[string index [string trim \$line] 0] eq "#"} {
    continue
  }
  set verb [lindex \$line 0]
  switch -- \$verb {
    swap {}
    resize {
      lassign \$line verb name from to
      set instance [\$block findInst \$name]
      check::expect {\$instance ne "NULL"} "the proposal resizes \$name, which the start does not hold"
      check::expect {[[\$instance getMaster] getName] eq \$from} "the proposal resizes \$name from \$from, the start has [[\$instance getMaster] getName]"
      foreach iterm [\$instance getITerms] {
        set net [\$iterm getNet]
        if {\$net ne "NULL" && [\$net getSigType] ni {POWER GROUND}} {
          dict set expected [\$net getName] "resize \$name"
        }
      }
    }
    remove {
      lassign \$line verb name master in_net out_net
      set instance [\$block findInst \$name]
      check::expect {\$instance ne "NULL"} "the proposal removes \$name, which the start does not hold"
      check::expect {[[\$instance getMaster] getName] eq \$master} "the proposal removes \$name as \$master, the start has [[\$instance getMaster] getName]"
      set input {}
      set output {}
      foreach iterm [\$instance getITerms] {
        set net [\$iterm getNet]
        if {\$net eq "NULL"} {
          continue
        }
        if {[\$iterm isInputSignal]} {
          lappend input [\$net getName]
        } elseif {[\$iterm isOutputSignal]} {
          lappend output [\$net getName]
        }
      }
      check::expect {\$input eq [list \$in_net] && \$output eq [list \$out_net]} \
        "the proposal removes \$name between \$in_net and \$out_net, the start has it between \$input and \$output"
      dict set expected \$in_net "remove \$name"
    }
    default {
      check::fail "round1/proposal.txt has a line that is no proposal: \$line"
    }
  }
}

set listed {}
set number 0
foreach line [split [check::read_file $run/nets.txt] \n] {
  incr number
  if {[string trim \$line] eq ""} {
    continue
  }
  check::expect {![catch {llength \$line} count] && \$count == 1} "nets.txt line \$number is not one Tcl list element: \$line"
  dict set listed [lindex \$line 0] \$number
}
set missing {}
dict for {net edit} \$expected {
  if {![dict exists \$listed \$net]} {
    lappend missing "\$net (\$edit)"
  }
}
set extra {}
foreach net [dict keys \$listed] {
  if {![dict exists \$expected \$net]} {
    lappend extra \$net
  }
}
check::expect {\$missing eq {}} "nets.txt lacks [join \$missing {, }]"
check::expect {\$extra eq {}} "nets.txt lists [join \$extra {, }], which no resize or removal of the proposal touches"
check::write_file $WORK/expected.txt [join [lsort [dict keys \$expected]] \n]\n
check::note "nets.txt holds [lsort [dict keys \$listed]]"
TCL
openroad_script nets "$WORK/nets.tcl"

# DRY RUN WITH NO EDITS
anahuac both recover -config $case/anahuac.cfg -dry_run -no_edits -nets "$run/nets.txt" -out "$WORK/both"
[ "$RC" = 1 ] || fail "-dry_run with -no_edits exits $RC, not 1 ($WORK/both.out)"
grep -q -- '-dry_run' "$WORK/both.out" && grep -q -- '-no_edits' "$WORK/both.out" ||
    fail "the refusal does not name -dry_run and -no_edits: $(head -c 200 "$WORK/both.out")"
if [ -d "$WORK/both" ]; then
    others=$(cd "$WORK/both" && find . -mindepth 1 ! -name error.txt ! -name run.log | head -n 5)
    [ -z "$others" ] || fail "the refused run left files in $WORK/both: $(echo $others)"
fi
[ "$(sha256sum $case/start.odb | cut -d' ' -f1)" = "$start_sum" ] || fail "the refused run changed the start database"

# NOISE RUN ON THE LIST
anahuac noise recover -config $case/anahuac.cfg -no_edits -nets "$run/nets.txt" -out "$WORK/noise"
[ "$RC" = 0 ] || fail "the noise run on nets.txt exits $RC ($WORK/noise.out)"
cat >"$WORK/routes.tcl" <<TCL
set routed {}
foreach line [check::change_lines $WORK/noise/changes.txt] {
  if {[lindex \$line 0] eq "route"} {
    lappend routed {*}[lindex \$line 1]
  }
}
set expected [split [string trim [check::read_file $WORK/expected.txt]] \n]
check::expect {[lsort -unique \$routed] eq [lsort \$expected]} \
  "the noise run on nets.txt routes [lsort -unique \$routed], the proposal's nets are \$expected"
TCL
tclsh_script routes "$WORK/routes.tcl"
echo "passed"
