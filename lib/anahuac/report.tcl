namespace eval anahuac {}
namespace eval anahuac::report {
  variable columns {instance move from to gain_nw cost_ps outcome round detail}
  variable outcomes {committed backed_out reverted left_alone}
}

proc anahuac::report::write_tsv {file entries} {
  variable columns
  variable outcomes
  set channel [open $file w]
  puts $channel [join $columns \t]
  foreach entry [lsort -command anahuac::report::by_instance $entries] {
    if {[dict get $entry outcome] ni $outcomes} {
      close $channel
      anahuac::fail "candidate [dict get $entry instance] [dict get $entry move] ends with outcome '[dict get $entry outcome]'" stage
    }
    set row {}
    foreach column $columns {
      lappend row [dict get $entry $column]
    }
    puts $channel [join $row \t]
  }
  close $channel
}

proc anahuac::report::by_instance {a b} {
  set order [string compare [dict get $a instance] [dict get $b instance]]
  if {$order != 0} {
    return $order
  }
  return [string compare [dict get $a move] [dict get $b move]]
}

# Figures as a dict "figure mode corner" -> {value unit}, in file order.
proc anahuac::report::read_figures {file} {
  set figures {}
  if {$file eq "" || ![file exists $file]} {
    return $figures
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach line [lrange $lines 1 end] {
    lassign [split $line \t] figure mode corner value unit
    dict set figures [list $figure $mode $corner] [list $value $unit]
  }
  return $figures
}

proc anahuac::report::number {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

proc anahuac::report::table {rows} {
  set widths {}
  foreach row $rows {
    set index 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $index} {
        lappend widths $width
      } elseif {$width > [lindex $widths $index]} {
        lset widths $index $width
      }
      incr index
    }
  }
  set text ""
  foreach row $rows {
    set line ""
    foreach cell $row width $widths {
      append line [format "%-*s  " $width $cell]
    }
    append text [string trimright $line] \n
  }
  return $text
}

proc anahuac::report::write_summary {file info} {
  set start [read_figures [dict get $info start_figures]]
  set result [read_figures [dict get $info result_figures]]
  set failure [dict get $info failure]

  set text ""
  if {$failure eq ""} {
    append text "The run finished. The result is the state in [dict get $info checkpoint].\n"
  } else {
    append text "The run stopped: [dict get $failure message]\n"
    append text "Failed stage: [dict get $failure stage] in [dict get $failure folder]\n"
    if {[dict get $failure checkpoint] eq ""} {
      append text "No checkpoint existed, so no result was written.\n"
    } else {
      append text "The result is the last committed state, [dict get $failure checkpoint].\n"
    }
  }
  if {[dict get $info noise]} {
    append text "This is a no-edit reroute of the listed nets.\n"
  }

  # LEAKAGE
  append text "\nStandard-cell leakage at typical (nW)\n"
  set rows [list {flavour start result change}]
  foreach flavour {SLVT LVT RVT other total} figure {leakage_SLVT_nw leakage_LVT_nw leakage_RVT_nw leakage_other_nw leakage_nw} {
    set row [figure_row $flavour [find_key $start $figure] $start $result]
    lassign $row label before after
    if {$flavour eq "total" && [string is double -strict $before] && [string is double -strict $after] && $before > 0} {
      lappend row "([format %.1f [expr {100.0 * ($after - $before) / $before}]]%)"
    }
    lappend rows $row
  }
  lappend rows [figure_row "OpenSTA's reading" [find_key $start leakage_opensta_nw] $start $result]
  append text [table $rows]
  append text "The figures above sum each master's state-independent leakage in the typical Liberty; OpenSTA's report_power reading is listed for comparison.\n"

  # FIGURES
  append text "\nFigures of every scene\n"
  set rows [list {figure mode corner start result unit}]
  dict for {key value} $start {
    lassign $key figure mode corner
    if {[string match leakage_* $figure]} {
      continue
    }
    set after -
    if {[dict exists $result $key]} {
      set after [number [lindex [dict get $result $key] 0]]
    }
    lappend rows [list $figure $mode $corner [number [lindex $value 0]] $after [lindex $value 1]]
  }
  if {[dict size $start] == 0} {
    lappend rows {- - - - - -}
  }
  append text [table $rows]

  # NEAR-CRITICAL ENDPOINTS
  if {[dict exists $info snapshot]} {
    append text [near_critical [dict get $info snapshot]]
  }

  # ROUNDS
  append text "\nRounds\n"
  set rows [list {round outcome detail}]
  foreach round [dict get $info rounds] {
    lappend rows $round
  }
  append text [table $rows]

  # BACK-OUT WIRE
  if {[dict exists $info rewires] && [llength [dict get $info rewires]] > 0} {
    append text "\nBack-out passes: nets that took the wire of the last committed checkpoint\n"
    set rows [list {round pass route_nets restored rerouted}]
    set totals {0 0 0}
    foreach entry [dict get $info rewires] {
      lappend rows $entry
      set totals [lmap total $totals value [lrange $entry 2 4] {expr {$total + $value}}]
    }
    lappend rows [list total - {*}$totals]
    append text [table $rows]
  }

  # OUTCOMES
  set counts {}
  set reasons {}
  foreach entry [dict get $info candidates] {
    dict incr counts [dict get $entry outcome]
    if {[dict get $entry outcome] eq "left_alone"} {
      dict incr reasons [dict get $entry detail]
    }
  }
  append text "\nCandidates by outcome\n"
  set rows [list {outcome count}]
  foreach outcome {committed backed_out reverted left_alone} {
    lappend rows [list $outcome [expr {[dict exists $counts $outcome] ? [dict get $counts $outcome] : 0}]]
  }
  append text [table $rows]
  append text "\nLeft alone by reason\n"
  set rows [list {reason count}]
  foreach reason [lsort [dict keys $reasons]] {
    lappend rows [list $reason [dict get $reasons $reason]]
  }
  append text [table $rows]

  # STAGE TIMES
  append text "\nStage times\n"
  set rows [list {stage folder seconds gate_wait_s status}]
  set total 0.0
  set waits 0.0
  foreach time [dict get $info times] {
    lassign $time stage folder seconds status wait
    if {$wait eq ""} {
      set wait 0
    }
    lappend rows [list $stage $folder [format %.1f $seconds] [format %.1f $wait] $status]
    set total [expr {$total + $seconds}]
    set waits [expr {$waits + $wait}]
  }
  lappend rows [list total - [format %.1f $total] [format %.1f $waits] -]
  append text [table $rows]

  # RUNTIME
  if {[dict exists $info runtime]} {
    set runtime [dict get $info runtime]
    append text "\nRuntime (min)\n"
    append text [table [list {wall gate_wait gate_free limit} \
      [list [format %.1f [dict get $runtime wall]] [format %.1f [dict get $runtime wait]] \
        [format %.1f [dict get $runtime counted]] [dict get $runtime limit]]]]
  }

  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc anahuac::report::find_key {figures name} {
  foreach key [dict keys $figures] {
    if {[string equal -nocase [lindex $key 0] $name]} {
      return $key
    }
  }
  return [list $name - -]
}

proc anahuac::report::figure_row {label key start result} {
  set before -
  set after -
  set change -
  if {[dict exists $start $key]} {
    set before [number [lindex [dict get $start $key] 0]]
  }
  if {[dict exists $result $key]} {
    set after [number [lindex [dict get $result $key] 0]]
  }
  if {[string is double -strict $before] && [string is double -strict $after]} {
    set change [format %.3f [expr {$after - $before}]]
  }
  return [list $label $before $after $change]
}

# Counts of the snapshot's near-critical endpoints and victims, or nothing
# when the snapshot did not get that far.
proc anahuac::report::near_critical {folder} {
  foreach name {nearcrit victims windows} {
    if {![file exists $folder/$name.tsv]} {
      return ""
    }
  }
  # Every banded scene gets a row, those without near-critical endpoints too.
  set endpoints {}
  if {[file exists $folder/floors.tsv]} {
    set channel [open $folder/floors.tsv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] scene check
      if {($check eq "setup" && [string match *_slow $scene]) || ($check eq "hold" && [string match *_fast $scene])} {
        dict set endpoints [list $scene $check] 0
      }
    }
    close $channel
  }
  set victims {}
  foreach {name table} {nearcrit endpoints victims victims} {
    set channel [open $folder/$name.tsv]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line \t] scene check endpoint net
      if {$name eq "victims"} {
        dict set victims [list $scene $check] $net 1
        dict set nets $net 1
      } else {
        dict incr endpoints [list $scene $check]
      }
    }
    close $channel
  }
  set gcells 0
  set channel [open $folder/windows.tsv]
  gets $channel
  while {[gets $channel line] >= 0} {
    incr gcells
  }
  close $channel

  set text "\nNear-critical endpoints\n"
  set rows [list {scene check endpoints victim_nets}]
  dict for {key count} $endpoints {
    set scene_nets [expr {[dict exists $victims $key] ? [dict size [dict get $victims $key]] : 0}]
    lappend rows [list {*}$key $count $scene_nets]
  }
  if {[dict size $endpoints] == 0} {
    lappend rows {- - 0 0}
  }
  append text [table $rows]
  set count [expr {[info exists nets] ? [dict size $nets] : 0}]
  append text "$count victim nets, whose start wire occupies $gcells gcells before widening.\n"
  return $text
}
