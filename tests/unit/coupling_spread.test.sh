#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case pipe
case=build/cases/pipe

# SCRIPT
# The command line of scripts/noise/coupling.tcl, in one place. A planted copy
# is given as COUPLING_SCRIPT. RUNS is a Tcl list of runs, each a name, a slack
# table and a list of net lists.
script=${COUPLING_SCRIPT:-scripts/noise/coupling.tcl}
[ -f "$script" ] || fail "there is no $script"
coupling() {
    local label=$1 config=$2 start=$3 runs=$4 out=$5
    note "coupling.tcl $label"
    mkdir -p "$out"
    local flat
    flat=$(printf 'set runs {}\nforeach run {%s} { lappend runs [concat [lrange $run 0 1] [lindex $run 2]] }\nputs $runs\n' "$runs" | tclsh)
    COUPLING_CONFIG=$config COUPLING_FLOORS=$start/floors.tsv COUPLING_RUNS=$flat COUPLING_OUT=$out \
        openroad -no_init -no_splash -exit "$script" >"$WORK/$label.out" 2>&1
    RC=$?
    note "exit $RC ($WORK/$label.out)"
}

# START AND NET LISTS
# A noise run of pipe with the first list gives the start, its own extraction
# and floors.tsv. Run a reroutes a0, which lies on the worst fast setup path
# of r_s1/D in func and on a slow one 30 ps above its worst. For hold it lies
# on the worst slow path of r_a0/D and on a fast one 19 ps above the worst.
# Run b reroutes s3, on every setup path of r_s1/D, and in a second list r1
# and mq0. At the fast corner of func mq0 lies on the hold path of out_m
# 2.2 ps above its worst, within hold_noise_ps (3 ps), and at the slow corner
# only on paths 3.6 ps and more above it.
config=$case/anahuac.cfg
printf '%s\n' a0 >"$WORK/a_nets.txt"
printf '%s\n' s3 >"$WORK/b_nets1.txt"
printf '%s\n' r1 mq0 >"$WORK/b_nets2.txt"
anahuac noise recover -config $config -no_edits -nets "$WORK/a_nets.txt" -out "$WORK/noise"
[ "$RC" = 0 ] || fail "the noise run exits $RC ($WORK/noise.out)"
start=$WORK/noise/snapshot
[ -f "$start/floors.tsv" ] || fail "the noise run's snapshot has no floors.tsv"
[ -f "$WORK/noise/round1/slack.tsv" ] || fail "the noise run wrote no round1/slack.tsv"

# SLACK TABLES
# Each run's table is the start's slack with known moves (ps). The largest
# setup move of an endpoint that no listed net reaches is r_s1/D's 3.4 ps in
# func_slow of run a, so setup_coupling_ps is 4. The largest such hold move
# is r_a0/D's 2.6 ps in func_fast of run a, so hold_coupling_ps is 3. Reached
# hold moves of up to 5 ps must not count, and neither may the setup moves
# for hold.
cat >"$WORK/moves.txt" <<EOF
a func_slow setup r_s1/D -3.4
a func_fast setup r_s1/D -6.0
a func_fast setup r_a0/D -5.0
a func_slow setup r_r1/D -1.2
a func_slow hold r_a0/D -5.0
a func_fast hold r_a0/D -2.6
b func_slow setup r_s1/D -7.5
b debug_fast setup r_t1/D -2.2
b func_fast setup r_a0/D -2.9
b func_slow setup r_r1/D -8.0
b func_fast hold out_m -3.7
b func_slow hold out_m -2.2
b func_fast hold r_s1/D 1.3
b debug_fast hold r_s1/D -4.4
b func_slow hold r_r1/D -4.0
EOF
for run in a b; do
    awk -F '\t' -v OFS='\t' -v run=$run '
        NR == FNR { split($0, field, " "); if (field[1] == run) move[field[2] " " field[3] " " field[4]] = field[5]; next }
        FNR == 1 { print "scene", "check", "endpoint", "slack_ps", "floor_ps"; next }
        { key = $1 " " $2 " " $3; slack = $4; if (key in move) { slack = sprintf("%.3f", $4 + move[key]); used[key] = 1 } print $1, $2, $3, slack, $5 }
        END { for (key in move) if (!(key in used)) { print "no row for " key > "/dev/stderr"; exit 1 } }' \
        "$WORK/moves.txt" "$start/floors.tsv" >"$WORK/${run}_slack.tsv" || fail "cannot write the slack table of run $run"
done
cmp -s <(head -n 1 "$WORK/noise/round1/slack.tsv") <(head -n 1 "$WORK/a_slack.tsv") ||
    fail "the slack tables have another header than the noise run's slack.tsv"
cmp -s <(tail -n +2 "$WORK/noise/round1/slack.tsv" | cut -f1-3 | sort) <(tail -n +2 "$WORK/a_slack.tsv" | cut -f1-3 | sort) ||
    fail "the noise run's slack.tsv and floors.tsv hold other endpoints"

# REACH BY OUR OWN TIMING
# For each endpoint of each check in each slow and fast scene, on the tool's
# extraction of the start: the nets of its worst paths, of its paths within
# setup_noise_ps or hold_noise_ps of the worst, and of all its paths.
for mode in func debug; do
    cat >"$WORK/paths_$mode.tcl" <<TCL
set cfg [check::config $config]
set spefs [dict create slow $start/slow.spef typical $start/typical.spef fast $start/fast.spef]
check::load_timing \$cfg $mode $start/state.odb \$spefs
set text "scene\tcheck\tendpoint\tworst\tnear\tall\n"
foreach corner {slow fast} {
  foreach check {setup hold} {
    set delay [expr {\$check eq "setup" ? "max" : "min"}]
    set noise [dict get \$cfg \${check}_noise_ps]
    foreach endpoint [lsort [dict keys [check::slacks \$check \$corner]]] {
      set object [expr {[string first / \$endpoint] >= 0 ? [get_pins \$endpoint] : [get_ports \$endpoint]}]
      set paths [find_timing_paths -to \$object -path_delay \$delay -corner \$corner \
        -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      set lowest 1e30
      foreach path \$paths {
        set lowest [expr {min(\$lowest, [get_property \$path slack])}]
      }
      set worst {}
      set near {}
      set all {}
      foreach path \$paths {
        set nets {}
        foreach point [get_property \$path points] {
          set net [get_nets -quiet -of_objects [get_property \$point pin]]
          if {\$net ni {"" NULL}} {
            lappend nets [get_full_name \$net]
          }
        }
        lappend all {*}\$nets
        set slack [get_property \$path slack]
        if {\$slack <= \$lowest + 1e-6} {
          lappend worst {*}\$nets
        }
        if {\$slack <= \$lowest + \$noise} {
          lappend near {*}\$nets
        }
      }
      append text "${mode}_\$corner\t\$check\t\$endpoint\t[lsort -unique \$worst]\t[lsort -unique \$near]\t[lsort -unique \$all]\n"
    }
  }
}
check::write_file $WORK/paths_$mode.tsv \$text
TCL
    openroad_script paths_$mode "$WORK/paths_$mode.tcl"
done

# EXPECTED TABLE
cat >"$WORK/expected.tcl" <<TCL
set cfg [check::config $config]
set lists [dict create a [list $WORK/a_nets.txt] b [list $WORK/b_nets1.txt $WORK/b_nets2.txt]]
set paths {}
foreach mode {func debug} {
  foreach row [check::tsv $WORK/paths_\$mode.tsv {scene check endpoint worst near all}] {
    dict set paths [list [dict get \$row scene] [dict get \$row check] [dict get \$row endpoint]] \
      [list [dict get \$row worst] [dict get \$row near] [dict get \$row all]]
  }
}
set start {}
foreach row [check::tsv $start/floors.tsv {scene check endpoint start_slack_ps}] {
  if {[regexp {_(slow|fast)\$} [dict get \$row scene]]} {
    dict set start [list [dict get \$row scene] [dict get \$row check] [dict get \$row endpoint]] [dict get \$row start_slack_ps]
  }
}
set text "run\tscene\tcheck\tendpoint\tstart_slack_ps\tslack_ps\treached\n"
set shown {}
foreach check {setup hold} {
  foreach what {reached_moved far_path_only other_run} {
    dict set shown "\$check \$what" 0
  }
}
dict set shown "hold second_path" 0
set reach {}
dict for {run files} \$lists {
  set nets {}
  foreach file \$files {
    lappend nets {*}[split [string trim [check::read_file \$file]] \n]
  }
  set slacks {}
  foreach row [check::tsv $WORK/\${run}_slack.tsv {scene check endpoint slack_ps}] {
    dict set slacks [list [dict get \$row scene] [dict get \$row check] [dict get \$row endpoint]] [dict get \$row slack_ps]
  }
  dict for {key slack} \$start {
    lassign \$key scene check endpoint
    check::expect {[dict exists \$paths \$key]} "we time no \$check path to \$endpoint in \$scene"
    lassign [dict get \$paths \$key] worst near all
    set reached 0
    set anywhere 0
    set on_worst 0
    foreach net \$nets {
      if {\$net in \$near} {
        set reached 1
      }
      if {\$net in \$all} {
        set anywhere 1
      }
      if {\$net in \$worst} {
        set on_worst 1
      }
    }
    set moved [dict get \$slacks \$key]
    set loss [expr {abs(\$moved - \$slack)}]
    dict set reach \$run \$key \$reached
    if {\$reached && \$loss > [dict get \$cfg \${check}_noise_ps]} {
      dict incr shown "\$check reached_moved"
    }
    if {\$anywhere && !\$reached && \$loss > 2} {
      dict incr shown "\$check far_path_only"
    }
    if {\$check eq "hold" && \$reached && !\$on_worst && \$loss > 3} {
      dict incr shown "hold second_path"
    }
    append text "\$run\t\$scene\t\$check\t\$endpoint\t\$slack\t\$moved\t\$reached\n"
  }
}
dict for {key reached} [dict get \$reach a] {
  if {\$reached != [dict get \$reach b \$key]} {
    dict incr shown "[lindex \$key 1] other_run"
  }
}
dict for {what count} \$shown {
  check::expect {\$count > 0} "the moves and lists give no case of \$what, so the reach rule is not tested"
}
check::write_file $WORK/expected.tsv \$text
TCL
tclsh_script expected "$WORK/expected.tcl"

# COUPLING TABLE AND SETTINGS
runs="{a $WORK/a_slack.tsv {$WORK/a_nets.txt}} {b $WORK/b_slack.tsv {$WORK/b_nets1.txt $WORK/b_nets2.txt}}"
coupling good $config "$start" "$runs" "$WORK/good"
[ "$RC" = 0 ] || fail "coupling.tcl exits $RC ($WORK/good.out)"
cat >"$WORK/table.tcl" <<TCL
set file $WORK/good/coupling.tsv
check::expect {[file exists \$file]} "coupling.tcl wrote no coupling.tsv"
set header [lindex [split [check::read_file \$file] \n] 0]
check::expect {\$header eq [join {run scene check endpoint start_slack_ps slack_ps move_ps reached} \t]} "coupling.tsv has header '\$header'"
set expected {}
foreach row [check::tsv $WORK/expected.tsv {run scene check endpoint start_slack_ps slack_ps reached}] {
  dict set expected [list [dict get \$row run] [dict get \$row scene] [dict get \$row check] [dict get \$row endpoint]] \$row
}
set found {}
set worst {setup 0.0 hold 0.0}
foreach row [check::tsv \$file {run scene check endpoint start_slack_ps slack_ps move_ps reached}] {
  set check [dict get \$row check]
  set key [list [dict get \$row run] [dict get \$row scene] \$check [dict get \$row endpoint]]
  check::expect {[dict exists \$expected \$key]} "coupling.tsv has a row for \$key, which no run, scene and check times"
  check::expect {![dict exists \$found \$key]} "coupling.tsv has \$key twice"
  dict set found \$key 1
  set want [dict get \$expected \$key]
  foreach column {start_slack_ps slack_ps} {
    check::expect {abs([dict get \$row \$column] - [dict get \$want \$column]) <= 0.001} \
      "\$key: coupling.tsv gives \$column [dict get \$row \$column], the tables [dict get \$want \$column]"
  }
  set move [expr {[dict get \$want start_slack_ps] - [dict get \$want slack_ps]}]
  check::expect {abs([dict get \$row move_ps] - \$move) <= 0.002} "\$key: coupling.tsv gives move_ps [dict get \$row move_ps], the tables [format %.3f \$move]"
  set flag [string tolower [dict get \$row reached]]
  check::expect {\$flag in {0 1 no yes false true}} "\$key: reached is '[dict get \$row reached]', not a flag"
  set reached [expr {\$flag in {1 yes true}}]
  check::expect {\$reached == [dict get \$want reached]} \
    "\$key: coupling.tsv gives reached [dict get \$row reached], our own path search [dict get \$want reached]"
  if {!\$reached} {
    dict set worst \$check [expr {max([dict get \$worst \$check], abs(\$move))}]
  }
}
dict for {key row} \$expected {
  if {abs([dict get \$row start_slack_ps] - [dict get \$row slack_ps]) < 0.001} {
    continue
  }
  check::expect {[dict exists \$found \$key]} "coupling.tsv has no row for \$key, which moved"
}
set settings {}
dict for {check move} \$worst {
  set setting [expr {int(ceil(\$move - 1e-9))}]
  check::note "the worst \$check move that no rerouted net reaches is [format %.3f \$move] ps, so \${check}_coupling_ps is \$setting"
  append settings "\$check \$setting\n"
}
check::note "[dict size \$found] rows agree"
check::write_file $WORK/settings.txt \$settings
TCL
tclsh_script table "$WORK/table.tcl"

# Each setting is printed or written beside the table, and no other value is.
for check in setup hold; do
    want=$([ $check = setup ] && echo 4 || echo 3)
    setting=$(awk -v check=$check '$1 == check { print $2 }' "$WORK/settings.txt")
    [ "$setting" = "$want" ] || fail "the moves give a ${check}_coupling_ps of $setting, not the $want that the case is built for"
    given=$(cat "$WORK/good.out" $(find "$WORK/good" -type f ! -name coupling.tsv) 2>/dev/null |
        grep -oE "(^|[^a-z_])${check}_coupling_ps[ 	=:]+[0-9.]+" | grep -oE '[0-9.]+$' | sort -u)
    [ -n "$given" ] || fail "coupling.tcl gives no ${check}_coupling_ps ($WORK/good.out)"
    for value in $given; do
        awk -v value="$value" -v want="$setting" 'BEGIN { exit !(value == want) }' ||
            fail "coupling.tcl gives ${check}_coupling_ps $value, the table gives $setting"
    done
    note "${check}_coupling_ps $given"
done

# BAD INPUT
# A slack table that does not exist, and one whose endpoint names do not
# match the start's, each stop the script with no table.
coupling missing $config "$start" "{a $WORK/a_slack.tsv {$WORK/a_nets.txt}} {b $WORK/no_such_slack.tsv {$WORK/b_nets1.txt}}" "$WORK/missing"
[ "$RC" != 0 ] || fail "coupling.tcl exits 0 with a missing slack table"
[ -e "$WORK/missing/coupling.tsv" ] && fail "coupling.tcl wrote coupling.tsv with a missing slack table"
grep -q no_such_slack.tsv "$WORK/missing.out" || fail "coupling.tcl does not name the missing slack table: $(tail -n 1 "$WORK/missing.out")"

sed 's#\tr_t1/D\t#\tr_t1\\/D\t#' "$WORK/b_slack.tsv" >"$WORK/renamed_slack.tsv"
cmp -s "$WORK/b_slack.tsv" "$WORK/renamed_slack.tsv" && fail "the renamed table names r_t1/D as before"
coupling unmatched $config "$start" "{a $WORK/a_slack.tsv {$WORK/a_nets.txt}} {b $WORK/renamed_slack.tsv {$WORK/b_nets1.txt}}" "$WORK/unmatched"
[ "$RC" != 0 ] || fail "coupling.tcl exits 0 with a slack table whose endpoints do not match the start's"
[ -e "$WORK/unmatched/coupling.tsv" ] && fail "coupling.tcl wrote coupling.tsv with unmatched endpoints"
note "unmatched: $(tail -n 1 "$WORK/unmatched.out")"
echo "passed"
