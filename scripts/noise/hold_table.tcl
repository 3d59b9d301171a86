# Hold cells of a recovery and, for each one removed, the fast-corner hold
# slack of the endpoints whose hold paths pass through it, at the start, as
# predicted and as delivered. A hold cell is a removal candidate on a
# hold-limited path in the start: its worst fast hold slack through the cell
# is under 50 ps and under a tenth of its worst slow setup slack. The tool's
# own move name remove_hold marks only removals that the hold room binds.
#
#   HOLD_CONFIG=blocks/core/anahuac.cfg HOLD_RUN=build/run/core/recover \
#   HOLD_RESULT=build/run/core/recover/round1/backout1 HOLD_OUT=runs/core/X/hold \
#   openroad -no_init -no_splash -exit scripts/noise/hold_table.tcl
#
# HOLD_RESULT is the folder of the last committed state, whose slack.tsv holds
# the delivered slack. Start slack and timing come from the run's snapshot;
# the prediction is the start slack less the removal's predicted hold cost in
# that scene (candidates.tsv of the round that proposed it).

proc fail {message} {
  puts stderr "hold_table: $message"
  exit 2
}

foreach name {HOLD_CONFIG HOLD_RUN HOLD_RESULT HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "give $name"
  }
}
set run $::env(HOLD_RUN)
set lib [file normalize [file join [file dirname [info script]] .. .. lib anahuac]]
foreach name {config changes extract eco check session timing candidates victims select verify} {
  source $lib/$name.tcl
}
set cfg [anahuac::config::read $::env(HOLD_CONFIG)]

# REPORT
set hold_cells {}
foreach row [anahuac::timing::read_tsv $run/report.tsv {instance move from to gain_nw cost_ps outcome round detail}] {
  lassign $row instance move from to gain cost outcome round detail
  if {$move in {remove remove_hold} && $detail ne "clock_network"} {
    dict set removals $instance [list $from $outcome $round $detail $move]
  }
}
if {![info exists removals]} {
  fail "$run/report.tsv has no removal candidate"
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
    if {[lindex $fields $move_column] ni {remove remove_hold}} {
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
set start [slack_table $run/snapshot/floors.tsv start_slack_ps]
if {![file isfile $::env(HOLD_RESULT)/slack.tsv]} {
  fail "no slack.tsv in $::env(HOLD_RESULT)"
}
set delivered [slack_table $::env(HOLD_RESULT)/slack.tsv slack_ps]

# ENDPOINTS THROUGH EACH CELL
set spefs {}
foreach corner {slow typical fast} {
  dict set spefs $corner $run/snapshot/$corner.spef
}
anahuac::session::load $cfg $run/snapshot/state.odb $spefs -check_wiring_id 1
set fast_scenes {}
set slow_scenes {}
foreach entry [anahuac::session::scenes] {
  if {[lindex $entry 2] eq "fast"} {
    lappend fast_scenes [lindex $entry 0]
  } elseif {[lindex $entry 2] eq "slow"} {
    lappend slow_scenes [lindex $entry 0]
  }
}
# HOLD CELLS BY TIMING
# Path ends go stale at the timer's next search, so each is read at once.
set hold_cells {}
dict for {instance entry} $removals {
  set cell [sta::find_instance $instance]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "removal candidate $instance is not in the start"
  }
  set output ""
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      set output $pin
    }
  }
  if {$output eq ""} {
    continue
  }
  set ends [find_timing_paths -through $output -scenes $fast_scenes -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set hold [expr {[llength $ends] ? [anahuac::timing::ps [[lindex $ends 0] slack]] : ""}]
  set ends [find_timing_paths -through $output -scenes $slow_scenes -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set setup [expr {[llength $ends] ? [anahuac::timing::ps [[lindex $ends 0] slack]] : ""}]
  if {$hold ne "" && $setup ne "" && $hold < 50.0 && 10.0 * $hold < $setup} {
    dict set hold_cells $instance [linsert [dict get $removals $instance] end $output]
  }
}
if {![dict size $hold_cells]} {
  fail "no removal candidate lies on a hold-limited path"
}
file mkdir $::env(HOLD_OUT)
set channel [open $::env(HOLD_OUT)/hold_cells.tsv w]
puts $channel [join {instance master move outcome round scene endpoint start_ps predicted_ps delivered_ps} \t]
set errors {}
dict for {instance entry} $hold_cells {
  lassign $entry master outcome round detail move output
  if {$outcome ne "committed"} {
    puts $channel [join [list $instance $master $move $outcome $round - - - - -] \t]
    continue
  }
  foreach scene $fast_scenes {
    set ends [find_timing_paths -through $output -scenes $scene -path_delay min \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set endpoint [get_full_name [$end pin]]
      set start_slack [expr {[dict exists $start $scene $endpoint] ? [dict get $start $scene $endpoint] : "-"}]
      set predicted_slack -
      set delivered_slack -
      if {$outcome eq "committed"} {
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
      }
      puts $channel [join [list $instance $master $move $outcome $round $scene $endpoint $start_slack $predicted_slack $delivered_slack] \t]
    }
  }
}
close $channel

# SUMMARY
set counts {}
dict for {instance entry} $hold_cells {
  lassign $entry master outcome round detail move
  set key [expr {$outcome eq "left_alone" ? "left_alone $detail" : $outcome}]
  dict incr counts $key
}
set channel [open $::env(HOLD_OUT)/summary.txt w]
puts $channel "removal candidates: [dict size $removals], hold cells found by timing among them: [dict size $hold_cells]"
dict for {key count} $counts {
  puts $channel "  $key: $count"
}
if {[llength $errors]} {
  set sorted [lsort -real $errors]
  set sum 0.0
  foreach value $errors {
    set sum [expr {$sum + $value}]
  }
  puts $channel [format "delivered less predicted over %d endpoint rows: min %.3f ps, mean %.3f ps, max %.3f ps" \
    [llength $errors] [lindex $sorted 0] [expr {$sum / [llength $errors]}] [lindex $sorted end]]
} else {
  puts $channel "no committed removal with a predicted and a delivered slack"
}
close $channel
puts [read [open $::env(HOLD_OUT)/summary.txt]]
