# Hold cells of a run, as its report.tsv names them (move remove_hold), with
# the reason of each one left alone and, for each one removed, the fast hold
# slack of the endpoints whose hold paths pass through it, at the start, as
# predicted and as delivered.
#
#   HOLD_CONFIG=blocks/core/anahuac.cfg HOLD_RUN=build/run/core/recover \
#   HOLD_RESULT=build/run/core/recover/round1/backout1 HOLD_OUT=runs/core/X/hold \
#   openroad -no_init -no_splash -exit scripts/noise/hold_table.tcl
#
# HOLD_RESULT is the folder of the last committed state, whose slack.tsv holds
# the delivered slack. It is needed only when the run committed a hold cell.
# Without it, on a dry run for example, the table is a census of the start's
# hold cells by what limits each one's removal. Start slack and timing come
# from the run's snapshot; the prediction is the start slack less the
# removal's predicted hold cost in that scene (candidates.tsv of the round
# that proposed it).

proc fail {message} {
  puts stderr "hold_table: $message"
  exit 2
}

foreach name {HOLD_CONFIG HOLD_RUN HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "give $name"
  }
}
set run $::env(HOLD_RUN)
set result_folder [expr {[info exists ::env(HOLD_RESULT)] ? $::env(HOLD_RESULT) : ""}]
set lib [file normalize [file join [file dirname [info script]] .. .. lib anahuac]]
foreach name {config changes extract eco check session timing candidates victims select verify} {
  source $lib/$name.tcl
}
set cfg [anahuac::config::read $::env(HOLD_CONFIG)]

# REPORT
if {![file isfile $run/report.tsv]} {
  fail "$run has no report.tsv"
}
set removals 0
set hold_cells {}
foreach row [anahuac::timing::read_tsv $run/report.tsv {instance move from to gain_nw cost_ps outcome round detail}] {
  lassign $row instance move from to gain cost outcome round detail
  if {$move in {remove remove_hold}} {
    incr removals
  }
  if {$move eq "remove_hold"} {
    dict set hold_cells $instance [list $from $outcome $round $detail]
  }
}
if {$removals == 0} {
  fail "$run/report.tsv has no removal candidate"
}
if {![dict size $hold_cells]} {
  fail "$run/report.tsv names no hold cell (remove_hold) among $removals removal candidates"
}
set committed [dict size [dict filter $hold_cells script {instance entry} {
  expr {[lindex $entry 1] eq "committed"}
}]]
if {$committed > 0 && $result_folder eq ""} {
  fail "$run committed $committed hold cells, so give HOLD_RESULT, the folder of the last committed state"
}

# PREDICTED COSTS
set predicted {}
foreach file [lsort [glob -nocomplain $run/round*/candidates.tsv]] {
  set round [string range [file tail [file dirname $file]] 5 end]
  set channel [open $file]
  set header [split [gets $channel] \t]
  set instance_column [lsearch $header instance]
  set move_column [lsearch $header move]
  set predicted_column [lsearch $header predicted]
  if {$instance_column < 0 || $move_column < 0 || $predicted_column < 0} {
    fail "$file lacks the instance, move or predicted column"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields $move_column] ne "remove_hold"} {
      continue
    }
    foreach item [split [lindex $fields $predicted_column] ,] {
      if {[regexp {^(\w+):hold=([-0-9.]+)$} $item -> scene value]} {
        dict set predicted [lindex $fields $instance_column] $round $scene $value
      }
    }
  }
  close $channel
}

# SLACK TABLES
proc slack_table {file column} {
  set result {}
  set channel [open $file]
  set header [split [gets $channel] \t]
  set index [lsearch $header $column]
  if {$index < 0} {
    fail "$file has no column $column"
  }
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] scene check endpoint
    if {$check eq "hold"} {
      dict set result $scene $endpoint [lindex [split $line \t] $index]
    }
  }
  close $channel
  return $result
}

# ENDPOINTS THROUGH EACH REMOVED CELL
# Path ends go stale at the timer's next search, so each is read at once.
set rows {}
set errors {}
if {$committed > 0} {
  set start [slack_table $run/snapshot/floors.tsv start_slack_ps]
  if {![file isfile $result_folder/slack.tsv]} {
    fail "no slack.tsv in $result_folder"
  }
  set delivered [slack_table $result_folder/slack.tsv slack_ps]
  set spefs {}
  foreach corner {slow typical fast} {
    dict set spefs $corner $run/snapshot/$corner.spef
  }
  anahuac::session::load $cfg $run/snapshot/state.odb $spefs -check_wiring_id 1
  set fast_scenes {}
  foreach entry [anahuac::session::scenes] {
    if {[lindex $entry 2] eq "fast"} {
      lappend fast_scenes [lindex $entry 0]
    }
  }
}
dict for {instance entry} $hold_cells {
  lassign $entry master outcome round detail
  if {$detail eq ""} {
    set detail -
  }
  if {$outcome ne "committed"} {
    lappend rows [list $instance $master $outcome $round $detail - - - - -]
    continue
  }
  set cell [sta::find_instance $instance]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "hold cell $instance is not in the start"
  }
  set output ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set output $pin
    }
  }
  if {$output eq ""} {
    fail "hold cell $instance has no output pin"
  }
  foreach scene $fast_scenes {
    set ends [find_timing_paths -through $output -scenes $scene -path_delay min \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set endpoint [get_full_name [$end pin]]
      set start_slack [expr {[dict exists $start $scene $endpoint] ? [dict get $start $scene $endpoint] : "-"}]
      set predicted_slack -
      set delivered_slack -
      if {![dict exists $predicted $instance $round $scene]} {
        fail "no predicted hold cost of $instance in round $round, scene $scene"
      }
      if {$start_slack ne "-"} {
        set predicted_slack [format %.3f [expr {$start_slack - [dict get $predicted $instance $round $scene]}]]
      }
      if {[dict exists $delivered $scene $endpoint]} {
        set delivered_slack [dict get $delivered $scene $endpoint]
      }
      if {$predicted_slack ne "-" && $delivered_slack ne "-"} {
        lappend errors [expr {$delivered_slack - $predicted_slack}]
      }
      lappend rows [list $instance $master $outcome $round $detail $scene $endpoint $start_slack $predicted_slack $delivered_slack]
    }
  }
}
file mkdir $::env(HOLD_OUT)
set channel [open $::env(HOLD_OUT)/hold_cells.tsv w]
puts $channel [join {instance master outcome round detail scene endpoint start_ps predicted_ps delivered_ps} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# SUMMARY
set counts {}
dict for {instance entry} $hold_cells {
  lassign $entry master outcome round detail
  set key [expr {$outcome eq "left_alone" ? "left_alone $detail" : $outcome}]
  dict incr counts $key
}
set channel [open $::env(HOLD_OUT)/summary.txt w]
puts $channel "removal candidates: $removals, hold cells among them: [dict size $hold_cells]"
foreach key [lsort [dict keys $counts]] {
  puts $channel "  $key: [dict get $counts $key]"
}
if {[file exists $run/nets.txt]} {
  puts $channel "This is a dry run, so left_alone not_reached counts the hold cells that the first proposal would remove."
}
if {[llength $errors]} {
  set sorted [lsort -real $errors]
  set sum 0.0
  foreach value $errors {
    set sum [expr {$sum + $value}]
  }
  puts $channel [format "delivered less predicted over %d endpoint rows: min %.3f ps, mean %.3f ps, max %.3f ps" \
    [llength $errors] [lindex $sorted 0] [expr {$sum / [llength $errors]}] [lindex $sorted end]]
} elseif {$committed > 0} {
  puts $channel "no committed hold cell with a predicted and a delivered slack"
}
close $channel
set channel [open $::env(HOLD_OUT)/summary.txt]
puts [read $channel]
close $channel
