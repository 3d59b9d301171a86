#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_case floor
case=build/cases/floor

# SETTINGS
# floor with the screen off takes two rerouted rounds in about 10 s. Round 2
# may start only while the clock shows under 0.4 min, so a clock that counted
# the 30 s that round 1 waits at the gate would skip it. Apply waits 20 s,
# longer than the stage time limit of 15 s.
limit=1.0
budget=0.6
config_with $case/anahuac.cfg "$WORK/free.cfg" victim_screen 0 runtime_limit_min $limit round_budget_min $budget \
    closing_budget_min 0.1 stage_timeout_min 0.25
config_with "$WORK/free.cfg" "$WORK/gated.cfg" stage_gate "$ROOT/$WORK/gate.sh" stage_gate_gb "{extract 3 apply 7 verify 2}"

# GATE
# Logs its launch, its estimate and the moment that it hands over, then runs
# the command in its own place.
cat >"$WORK/gate.sh" <<SH
#!/usr/bin/env bash
launched=\$(date +%s%3N)
gigabytes=\$1
shift
case \$gigabytes in
    7) pause=20 ;;
    *) pause=5 ;;
esac
sleep \$pause
echo "\$launched \$(date +%s%3N) \$gigabytes \$pause" >>"$ROOT/$WORK/gate.log"
exec "\$@"
SH
chmod +x "$WORK/gate.sh"

# RUNS
anahuac_background free recover -config "$WORK/free.cfg" -out "$WORK/free"
began=$(date +%s%3N)
anahuac gated recover -config "$WORK/gated.cfg" -out "$WORK/gated"
ended=$(date +%s%3N)
wait
[ "$(status_of free)" = 0 ] || fail "recover without a gate exits $(status_of free) ($WORK/free.out)"
[ "$RC" = 0 ] || fail "recover through the gate exits $RC ($WORK/gated.out)"
[ -s "$WORK/gate.log" ] || fail "no stage went through the gate"
grep -q '^round 2$' "$WORK/free/changes.txt" && grep -q '^route ' "$WORK/free/changes.txt" ||
    fail "without a gate the run has no rerouted rounds 1 and 2, so the clock decides nothing ($WORK/free/changes.txt)"

# SAME RESULT
diff <(sed 1d "$WORK/free/changes.txt") <(sed 1d "$WORK/gated/changes.txt") >"$WORK/changes.diff" ||
    fail "the change lists differ with the gate ($WORK/changes.diff)"
cmp -s "$WORK/free/report.tsv" "$WORK/gated/report.tsv" || fail "report.tsv differs with the gate"
rounds() {
    (cd "$1" && find . -path ./check -prune -o -path ./snapshot -prune -o -type d -print | sort)
}
[ "$(rounds "$WORK/free")" = "$(rounds "$WORK/gated")" ] ||
    fail "the round folders differ: $(echo $(rounds "$WORK/free")) without the gate, $(echo $(rounds "$WORK/gated")) with it"
for file in $(cd "$WORK/free" && find . -name proposal.txt -o -name applied.txt | sort); do
    cmp -s "$WORK/free/$file" "$WORK/gated/$file" || fail "$file differs with the gate"
done
note "same change list, report and rounds: $(echo $(rounds "$WORK/gated"))"

# WAITS
cat >"$WORK/waits.tcl" <<TCL
set estimates {extract 3 apply 7 verify 2}

# The summary's stage table and runtime table, found by their headers.
proc table {file first} {
  set rows {}
  set columns {}
  foreach line [split [check::read_file \$file] \n] {
    set fields [regexp -all -inline {\S+} \$line]
    if {[lindex \$fields 0] eq \$first} {
      set columns \$fields
    } elseif {\$columns ne {} && [llength \$fields] == [llength \$columns]} {
      set row {}
      foreach column \$columns value \$fields {
        dict set row \$column \$value
      }
      lappend rows \$row
    } else {
      set columns {}
    }
  }
  check::expect {\$rows ne {}} "\$file has no table headed \$first"
  return \$rows
}
set stages [lmap row [table $WORK/gated/summary.txt stage] {expr {[dict get \$row stage] eq "total" ? [continue] : \$row}}]
check::expect {[dict exists [lindex \$stages 0] gate_wait_s]} "summary.txt gives no wait of each stage: [lindex \$stages 0]"
set gate [lmap line [split [string trim [check::read_file $WORK/gate.log]] \n] {split \$line}]
set gated [lmap row \$stages {expr {[dict exists \$estimates [dict get \$row stage]] ? \$row : [continue]}}]
check::expect {[llength \$gated] == [llength \$gate]} "summary.txt lists [llength \$gated] gated stages, the gate ran [llength \$gate]"
set expected 0.0
foreach row \$gated entry \$gate {
  lassign \$entry launched handed gigabytes pause
  set name [dict get \$row stage]
  check::expect {\$gigabytes == [dict get \$estimates \$name]} "\$name went through the gate with \$gigabytes GB, not [dict get \$estimates \$name]"
  set wait [dict get \$row gate_wait_s]
  check::expect {\$wait >= \$pause - 0.1 && \$wait <= \$pause + 4} "\$name in [dict get \$row folder] waited \$wait s by summary.txt, the gate held it \$pause s"
  set expected [expr {\$expected + \$pause}]
}
foreach row \$stages {
  if {![dict exists \$estimates [dict get \$row stage]]} {
    check::expect {[dict get \$row gate_wait_s] == 0} "[dict get \$row stage] is not gated, but summary.txt gives it a wait of [dict get \$row gate_wait_s] s"
  }
}

# Wall time, total wait and gate-free time
set runtime [lindex [table $WORK/gated/summary.txt wall] 0]
foreach key {wall gate_wait gate_free limit} {
  check::expect {[dict exists \$runtime \$key]} "summary.txt's runtime table has no \$key: \$runtime"
}
set wall [dict get \$runtime wall]
set wait [dict get \$runtime gate_wait]
set free [dict get \$runtime gate_free]
set measured [expr {($ended - $began) / 60000.0}]
check::note "summary.txt: wall \$wall min, gate wait \$wait min, gate-free \$free min, limit [dict get \$runtime limit]; we measured [format %.2f \$measured] min and [format %.2f [expr {\$expected / 60.0}]] min of sleeps"
check::expect {abs(\$wall - \$measured) <= 0.1} "summary.txt gives a wall time of \$wall min, the command took [format %.2f \$measured] min"
check::expect {\$wait >= \$expected / 60.0 - 0.06 && \$wait <= \$expected / 60.0 + 0.2} "summary.txt gives a total wait of \$wait min, the gate slept [format %.2f [expr {\$expected / 60.0}]] min"
check::expect {\$free < \$wall} "the gate-free time \$free min is not below the wall time \$wall min"
# The three figures are printed to 0.1 min, each rounded by up to 0.05.
check::expect {abs(\$wall - \$wait - \$free) <= 0.15 + 1e-9} "the gate-free time \$free min is not the wall time \$wall min less the wait \$wait min"
check::expect {[dict get \$runtime limit] == $limit} "summary.txt holds the gate-free time to [dict get \$runtime limit] min, the limit is $limit"

# run.log gives each gated stage's wait and, last, the wall time and total wait.
set lines [split [string trim [check::read_file $WORK/gated/run.log]] \n]
set index 0
foreach line \$lines {
  set fields [lrange [split [regsub -all {\s+} [string trim \$line] " "]] 2 end]
  if {![dict exists \$estimates [lindex \$fields 0]]} {
    continue
  }
  set pause [lindex \$gate \$index 3]
  incr index
  set found 0
  foreach {-> value} [regexp -all -inline {([0-9]+\.[0-9]+) s} \$line] {
    if {\$value >= \$pause - 0.1 && \$value <= \$pause + 4} {
      set found 1
    }
  }
  check::expect {\$found} "run.log does not give the wait of about \$pause s on its line: \$line"
}
set numbers [regexp -all -inline {[0-9]+\.[0-9]+} [lindex \$lines end]]
check::expect {[llength \$numbers] >= 2} "run.log's last line does not give the wall time and the total wait: [lindex \$lines end]"
lassign \$numbers last_wall last_wait
check::expect {abs(\$last_wall - \$wall) <= 0.1 && abs(\$last_wait - \$wait) <= 0.1} "run.log's last line gives \$last_wall and \$last_wait min, summary.txt a wall time of \$wall and a wait of \$wait: [lindex \$lines end]"

# The clock decided: when round 1's verify was handed over, the wall time plus
# the round budget was already past the limit, though round 2 started.
set verify [lsearch -exact -index 2 \$gate 2]
set handed [lindex \$gate \$verify 1]
set at [expr {(\$handed - $began) / 60000.0}]
check::note "round 1's verify began at [format %.2f \$at] min of wall time"
check::expect {\$at + $budget > $limit} "round 2 would start by the wall clock as well (verify at [format %.2f \$at] min), so the test shows nothing"
TCL
tclsh_script waits "$WORK/waits.tcl"

# ESTIMATES
# check refuses an unknown stage, 0 GB and a fraction, and takes a valid table.
config_with "$WORK/gated.cfg" "$WORK/unknown_stage.cfg" stage_gate_gb "{route 4}"
config_with "$WORK/gated.cfg" "$WORK/zero.cfg" stage_gate_gb "{extract 3 apply 0 verify 2}"
config_with "$WORK/gated.cfg" "$WORK/fraction.cfg" stage_gate_gb "{extract 3 apply 2.5 verify 2}"
for label in gated unknown_stage zero fraction; do
    anahuac_background "check_$label" check -config "$WORK/$label.cfg" -out "$WORK/check_$label"
done
wait
[ "$(status_of check_gated)" = 0 ] || fail "check with a valid stage_gate_gb exits $(status_of check_gated) ($WORK/check_gated.out)"
for label in unknown_stage zero fraction; do
    status=$(status_of "check_$label")
    [ "$status" = 1 ] || fail "check with stage_gate_gb $label exits $status, not 1 ($WORK/check_$label.out)"
    only_error_written "$WORK/check_$label"
    grep -q stage_gate_gb "$WORK/check_$label/error.txt" || fail "the error for $label does not name stage_gate_gb: $(cat "$WORK/check_$label/error.txt")"
    note "$label: $(head -c 200 "$WORK/check_$label/error.txt")"
done
echo "passed"
