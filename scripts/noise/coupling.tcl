proc fail {message} {
  puts stderr "coupling: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set (make coupling gives CONFIG, FLOORS, RUNS and OUT)"
}

# Library errors carry their own message, which is all the caller needs.
proc library {script} {
  if {[catch {uplevel 1 $script} result]} {
    fail $result
  }
  return $result
}

proc text_of {file what} {
  if {![file isfile $file] || ![file readable $file]} {
    fail "no $what $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Slacks of a floors or slack table: dict scene -> check -> endpoint -> ps,
# or untimed where the table allows it.
proc endpoint_slacks {file slack_column untimed} {
  set lines [split [string trimright [text_of $file "slack table"] \n] \n]
  set columns [list scene check endpoint $slack_column floor_ps]
  if {[lindex $lines 0] ne [join $columns \t]} {
    fail "$file does not begin with the header '$columns'"
  }
  set table {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields scene check endpoint slack floor
    set numeric [expr {[string is double -strict $slack] || ($untimed && $slack eq "untimed")}]
    if {[llength $fields] != 5 || $check ni {setup hold} || !$numeric || ![string is double -strict $floor]} {
      fail "$file: cannot read line '$line'"
    }
    if {[dict exists $table $scene $check $endpoint]} {
      fail "$file: $check endpoint $endpoint of $scene appears twice"
    }
    dict set table $scene $check $endpoint $slack
  }
  if {![dict size $table]} {
    fail "$file holds no endpoint"
  }
  return $table
}

# Net names as the database keeps them, one Tcl list element a line.
proc net_list {file} {
  set nets {}
  foreach line [split [text_of $file "net list"] \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[catch {llength $line} length] || $length != 1} {
      fail "$file: cannot read line '$line' (one net name a line)"
    }
    lappend nets [lindex $line 0]
  }
  if {![llength $nets]} {
    fail "net list $file is empty"
  }
  return $nets
}

# INPUTS
set lib [file normalize [file join [file dirname [info script]] .. .. lib anahuac]]
foreach name {config session timing victims} {
  source $lib/$name.tcl
}
set config [library {anahuac::config::read [setting COUPLING_CONFIG]}]
set checks {setup hold}
set noise [dict create setup [dict get $config setup_noise_ps] hold [dict get $config hold_noise_ps]]
set limit [setting COUPLING_UNMATCHED_PCT 1]
if {![string is double -strict $limit] || $limit < 0} {
  fail "COUPLING_UNMATCHED_PCT must be a percentage, not '$limit'"
}
set out [setting COUPLING_OUT]
file mkdir $out
file delete -force $out/coupling.tsv $out/coupling_setting.tsv

set floors_file [setting COUPLING_FLOORS]
set start [endpoint_slacks $floors_file start_slack_ps 0]
dict for {scene tables} $start {
  foreach check $checks {
    if {![dict exists $tables $check]} {
      fail "$floors_file has no $check endpoint of $scene"
    }
  }
}

set runs {}
if {[catch {llength [setting COUPLING_RUNS]} count] || $count == 0} {
  fail "COUPLING_RUNS must list the runs, each as {name slack.tsv netlist ?netlist ...?}"
}
foreach entry [setting COUPLING_RUNS] {
  if {[catch {llength $entry} length] || $length < 3} {
    fail "run '$entry' needs a name, its slack table and at least one net list"
  }
  set lists [lassign $entry name slack_file]
  if {![regexp {^[A-Za-z0-9_.-]+$} $name]} {
    fail "run name '$name' must be one word"
  }
  if {[dict exists $runs $name]} {
    fail "run $name is given twice"
  }
  set nets {}
  foreach file $lists {
    lappend nets {*}[net_list $file]
  }
  dict set runs $name [dict create file $slack_file slacks [endpoint_slacks $slack_file slack_ps 1] \
    nets [lsort -unique $nets]]
}

# MATCHING
# A name mismatch would read as no move at all, so more than the allowed share
# of one scene and check's endpoints on one side only stops the script, as in
# spread.tcl.
set failures {}
dict for {name run} $runs {
  set slacks [dict get $run slacks]
  dict for {scene tables} $slacks {
    foreach check [dict keys $tables] {
      if {![dict exists $start $scene $check]} {
        fail "[dict get $run file] times $check in scene $scene, which $floors_file lacks"
      }
    }
  }
  dict for {scene tables} $start {
    foreach check $checks {
      if {![dict exists $slacks $scene $check]} {
        fail "[dict get $run file] has no $check endpoint of $scene"
      }
      set before [dict get $tables $check]
      set after [dict get $slacks $scene $check]
      set missing {}
      dict for {endpoint slack} $before {
        if {![dict exists $after $endpoint] || [dict get $after $endpoint] eq "untimed"} {
          lappend missing $endpoint
        }
      }
      dict for {endpoint slack} $after {
        if {![dict exists $before $endpoint]} {
          lappend missing $endpoint
        }
      }
      set total [llength [lsort -unique [concat [dict keys $before] [dict keys $after]]]]
      if {[llength $missing]} {
        puts "coupling: $name $scene: [llength $missing] of $total $check endpoints on one side only\
          or untimed, such as [lindex $missing 0]"
      }
      if {[llength $missing] > $total * $limit / 100.0} {
        lappend failures "$name $scene $check: [llength $missing] of $total, such as [lindex $missing 0]"
      }
    }
  }
}
if {[llength $failures]} {
  fail "more than $limit% of the endpoints of a scene and check of a run do not match the start:\n  [join $failures "\n  "]"
}

# START SESSION
set began [clock seconds]
set threads [setting COUPLING_THREADS [dict get $config threads]]
if {![string is integer -strict $threads] || $threads < 1} {
  fail "COUPLING_THREADS must be a whole number of at least 1, not '$threads'"
}
dict set config threads $threads
library {anahuac::session::load $config [dict get $config database] [dict get $config spef] -check_wiring_id 0}
set loaded [expr {[clock seconds] - $began}]
set scenes [lmap entry [anahuac::session::scenes] { lindex $entry 0 }]
if {[lsort $scenes] ne [lsort [dict keys $start]]} {
  fail "$floors_file has tables of [lsort [dict keys $start]], and the tool's scenes are [lsort $scenes]"
}
set block [ord::get_db_block]
dict for {name run} $runs {
  set plain {}
  foreach net [dict get $run nets] {
    if {[$block findNet $net] eq "NULL"} {
      fail "net $net of run $name is not in the start [dict get $config database]"
    }
    dict set plain [anahuac::session::plain $net] 1
  }
  dict set runs $name nets $plain
}

# MOVES
# move = start less after, so a loss is positive
set moves {}
set searched {}
dict for {name run} $runs {
  foreach scene $scenes {
    foreach check $checks {
      set before [dict get $start $scene $check]
      set after [dict get $run slacks $scene $check]
      foreach endpoint [lsort [dict keys $before]] {
        if {![dict exists $after $endpoint] || [dict get $after $endpoint] eq "untimed"} {
          continue
        }
        set slack [dict get $before $endpoint]
        set move [format %.3f [expr {$slack - [dict get $after $endpoint]}]]
        if {abs($move) >= 0.001 - 1e-9} {
          lappend moves [list $name $scene $check $endpoint $slack [dict get $after $endpoint] $move]
          dict set searched [list $scene $check $endpoint] {}
        }
      }
    }
  }
}

# PATH SEARCH
# One search for each moved endpoint of a scene and check serves every run.
set clock_nets [anahuac::session::clock_nets]
set capped {}
dict for {key entry} $searched {
  lassign $key scene check endpoint
  lassign [library {anahuac::victims::path_nets $scene $check $endpoint [dict get $noise $check] $clock_nets}] \
    nets paths limit_hit
  set found {}
  foreach net $nets {
    dict set found $net 1
  }
  dict set searched $key [list $found $limit_hit]
  if {$limit_hit} {
    dict lappend capped [list $scene $check] $endpoint
  }
}
set search_seconds [expr {[clock seconds] - $began - $loaded}]

# REACH
# A search that met the path cap may have missed a rerouted net, so its
# endpoint counts as reached.
set rows {}
set worst {}
set counts {}
foreach move $moves {
  lassign $move name scene check endpoint before after value
  lassign [dict get $searched [list $scene $check $endpoint]] found limit_hit
  set reached 0
  foreach net [dict keys $found] {
    if {[dict exists $runs $name nets $net]} {
      set reached 1
      break
    }
  }
  if {!$reached && $limit_hit} {
    set reached 1
    dict incr counts [list $name $scene $check capped_unknown]
  }
  lappend rows [list $name $scene $check $endpoint $before $after $value $reached]
  set kind [expr {$reached ? "reached" : "unreached"}]
  dict incr counts [list $name $scene $check moved]
  dict incr counts [list $name $scene $check $kind]
  foreach key [list [list $kind $check $scene] [list $kind $check -]] {
    if {![dict exists $worst $key] || abs($value) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $value $scene $endpoint $name]
    }
  }
}
anahuac::timing::write_tsv $out/coupling.tsv \
  {run scene check endpoint start_slack_ps slack_ps move_ps reached} $rows

# SETTINGS
set summary {}
set settings {}
foreach check $checks {
  foreach name [dict keys $runs] {
    foreach scene $scenes {
      foreach kind {moved reached unreached capped_unknown} {
        set key [list $name $scene $check $kind]
        set value [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
        lappend summary [list $kind $check $scene $value count - $name]
      }
    }
  }
  foreach scene $scenes {
    set key [list $scene $check]
    set value [expr {[dict exists $capped $key] ? [llength [dict get $capped $key]] : 0}]
    set example [expr {$value ? [lindex [dict get $capped $key] 0] : "-"}]
    lappend summary [list capped_endpoints $check $scene $value count $example -]
  }
  foreach kind {unreached reached} {
    foreach scene [concat $scenes -] {
      set key [list $kind $check $scene]
      if {![dict exists $worst $key]} {
        dict set worst $key {0.000 - - -}
      }
      lassign [dict get $worst $key] value where endpoint name
      set figure [expr {$scene eq "-" ? "${kind}_worst" : "${kind}_scene_worst"}]
      lappend summary [list $figure $check $where $value ps $endpoint $name]
    }
  }
  lassign [dict get $worst [list unreached $check -]] widest scene endpoint name
  set value [expr {int(ceil(abs($widest) - 1e-9))}]
  dict set settings $check [list $value $scene $endpoint $name]
  lappend summary [list ${check}_coupling_ps $check $scene $value ps $endpoint $name]
}
anahuac::timing::write_tsv $out/coupling_setting.tsv {figure check scene value unit endpoint run} $summary

# SUMMARY
set margins [lmap check $checks { format "%s %s ps" $check [dict get $noise $check] }]
puts "coupling: [dict size $runs] runs, scenes $scenes, paths within [join $margins {, }] of each endpoint's worst"
puts "coupling: session $loaded s, [dict size $searched] endpoints searched in $search_seconds s"
foreach check $checks {
  dict for {name run} $runs {
    foreach scene $scenes {
      set line "coupling: $check $name [format %-10s $scene] [dict size [dict get $run nets]] nets"
      foreach kind {moved reached unreached capped_unknown} {
        set key [list $name $scene $check $kind]
        append line ", $kind [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]"
      }
      puts $line
    }
  }
  foreach scene $scenes {
    set key [list $scene $check]
    set value [expr {[dict exists $capped $key] ? [llength [dict get $capped $key]] : 0}]
    puts "coupling: $check $scene: $value endpoints met the cap of 1000 paths and count as reached"
  }
  foreach kind {unreached reached} {
    foreach scene [concat $scenes -] {
      lassign [dict get $worst [list $kind $check $scene]] value where endpoint name
      puts [format "coupling: worst %s %-9s move in %-10s %8.3f ps  %s in %s (%s)" $check $kind \
        [expr {$scene eq "-" ? "any scene" : $scene}] $value $endpoint $where $name]
    }
  }
}
foreach check $checks {
  lassign [dict get $settings $check] value scene endpoint name
  puts "coupling: ${check}_coupling_ps $value ($endpoint in $scene, $name)"
  if {$value > [dict get $noise $check]} {
    puts "coupling: this is more than ${check}_noise_ps [dict get $noise $check], which the setting may not exceed"
  }
}
puts "coupling: see $out/coupling.tsv and $out/coupling_setting.tsv"
