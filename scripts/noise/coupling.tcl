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

# Setup slacks of a floors or slack table: dict scene -> dict endpoint -> ps,
# or untimed where the table allows it.
proc setup_slacks {file slack_column untimed} {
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
    if {$check ne "setup"} {
      continue
    }
    if {[dict exists $table $scene $endpoint]} {
      fail "$file: setup endpoint $endpoint of $scene appears twice"
    }
    dict set table $scene $endpoint $slack
  }
  if {![dict size $table]} {
    fail "$file holds no setup endpoint"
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
set noise [dict get $config setup_noise_ps]
set limit [setting COUPLING_UNMATCHED_PCT 1]
if {![string is double -strict $limit] || $limit < 0} {
  fail "COUPLING_UNMATCHED_PCT must be a percentage, not '$limit'"
}
set out [setting COUPLING_OUT]
file mkdir $out
file delete -force $out/coupling.tsv $out/coupling_setting.tsv

set floors_file [setting COUPLING_FLOORS]
set start [setup_slacks $floors_file start_slack_ps 0]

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
  dict set runs $name [dict create file $slack_file slacks [setup_slacks $slack_file slack_ps 1] \
    nets [lsort -unique $nets]]
}

# MATCHING
# A name mismatch would read as no move at all, so more than the allowed share
# of endpoints on one side only stops the script, as in spread.tcl.
set failures {}
dict for {name run} $runs {
  set slacks [dict get $run slacks]
  foreach scene [dict keys $slacks] {
    if {![dict exists $start $scene]} {
      fail "[dict get $run file] times scene $scene, which $floors_file lacks"
    }
  }
  dict for {scene endpoints} $start {
    if {![dict exists $slacks $scene]} {
      fail "[dict get $run file] has no setup endpoint of $scene"
    }
    set after [dict get $slacks $scene]
    set missing {}
    dict for {endpoint slack} $endpoints {
      if {![dict exists $after $endpoint] || [dict get $after $endpoint] eq "untimed"} {
        lappend missing $endpoint
      }
    }
    dict for {endpoint slack} $after {
      if {![dict exists $endpoints $endpoint]} {
        lappend missing $endpoint
      }
    }
    set total [llength [lsort -unique [concat [dict keys $endpoints] [dict keys $after]]]]
    if {[llength $missing]} {
      puts "coupling: $name $scene: [llength $missing] of $total setup endpoints on one side only\
        or untimed, such as [lindex $missing 0]"
    }
    if {[llength $missing] > $total * $limit / 100.0} {
      lappend failures "$name $scene: [llength $missing] of $total, such as [lindex $missing 0]"
    }
  }
}
if {[llength $failures]} {
  fail "more than $limit% of the setup endpoints of a run do not match the start:\n  [join $failures "\n  "]"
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
  fail "$floors_file has setup tables of [lsort [dict keys $start]], and the tool's scenes are [lsort $scenes]"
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
    set after [dict get $run slacks $scene]
    foreach endpoint [lsort [dict keys [dict get $start $scene]]] {
      if {![dict exists $after $endpoint] || [dict get $after $endpoint] eq "untimed"} {
        continue
      }
      set before [dict get $start $scene $endpoint]
      set move [format %.3f [expr {$before - [dict get $after $endpoint]}]]
      if {abs($move) >= 0.001 - 1e-9} {
        lappend moves [list $name $scene $endpoint $before [dict get $after $endpoint] $move]
        dict set searched [list $scene $endpoint] {}
      }
    }
  }
}

# PATH SEARCH
# One search for each moved endpoint of a scene serves every run.
set clock_nets [anahuac::session::clock_nets]
set capped {}
dict for {key entry} $searched {
  lassign $key scene endpoint
  lassign [library {anahuac::victims::path_nets $scene setup $endpoint $noise $clock_nets}] nets paths limit_hit
  set found {}
  foreach net $nets {
    dict set found $net 1
  }
  dict set searched $key [list $found $limit_hit]
  if {$limit_hit} {
    dict lappend capped $scene $endpoint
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
  lassign $move name scene endpoint before after value
  lassign [dict get $searched [list $scene $endpoint]] found limit_hit
  set reached 0
  foreach net [dict keys $found] {
    if {[dict exists $runs $name nets $net]} {
      set reached 1
      break
    }
  }
  if {!$reached && $limit_hit} {
    set reached 1
    dict incr counts [list $name $scene capped_unknown]
  }
  lappend rows [list $name $scene setup $endpoint $before $after $value $reached]
  set kind [expr {$reached ? "reached" : "unreached"}]
  dict incr counts [list $name $scene moved]
  dict incr counts [list $name $scene $kind]
  foreach key [list [list $kind $scene] [list $kind -]] {
    if {![dict exists $worst $key] || abs($value) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $value $scene $endpoint $name]
    }
  }
}
anahuac::timing::write_tsv $out/coupling.tsv \
  {run scene check endpoint start_slack_ps slack_ps move_ps reached} $rows

# SETTING
set summary {}
foreach name [dict keys $runs] {
  foreach scene $scenes {
    foreach kind {moved reached unreached capped_unknown} {
      set value [expr {[dict exists $counts [list $name $scene $kind]] ? [dict get $counts [list $name $scene $kind]] : 0}]
      lappend summary [list $kind setup $scene $value count - $name]
    }
  }
}
foreach scene $scenes {
  set value [expr {[dict exists $capped $scene] ? [llength [dict get $capped $scene]] : 0}]
  set example [expr {$value ? [lindex [dict get $capped $scene] 0] : "-"}]
  lappend summary [list capped_endpoints setup $scene $value count $example -]
}
foreach kind {unreached reached} {
  foreach scene [concat $scenes -] {
    if {![dict exists $worst [list $kind $scene]]} {
      dict set worst [list $kind $scene] {0.000 - - -}
    }
    lassign [dict get $worst [list $kind $scene]] value where endpoint name
    set figure [expr {$scene eq "-" ? "${kind}_worst" : "${kind}_scene_worst"}]
    lappend summary [list $figure setup $where $value ps $endpoint $name]
  }
}
lassign [dict get $worst {unreached -}] widest widest_scene widest_endpoint widest_run
set coupling [expr {int(ceil(abs($widest) - 1e-9))}]
lappend summary [list setup_coupling_ps setup $widest_scene $coupling ps $widest_endpoint $widest_run]
anahuac::timing::write_tsv $out/coupling_setting.tsv {figure check scene value unit endpoint run} $summary

# SUMMARY
puts "coupling: [dict size $runs] runs, scenes $scenes, paths within $noise ps of each endpoint's worst"
puts "coupling: session $loaded s, [dict size $searched] endpoints searched in $search_seconds s"
dict for {name run} $runs {
  foreach scene $scenes {
    set line "coupling: $name [format %-10s $scene] [dict size [dict get $run nets]] nets"
    foreach kind {moved reached unreached capped_unknown} {
      set key [list $name $scene $kind]
      append line ", $kind [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]"
    }
    puts $line
  }
}
foreach scene $scenes {
  set value [expr {[dict exists $capped $scene] ? [llength [dict get $capped $scene]] : 0}]
  puts "coupling: $scene: $value endpoints met the cap of 1000 paths and count as reached"
}
foreach kind {unreached reached} {
  foreach scene [concat $scenes -] {
    lassign [dict get $worst [list $kind $scene]] value where endpoint name
    puts [format "coupling: worst %-9s move in %-10s %8.3f ps  %s in %s (%s)" $kind \
      [expr {$scene eq "-" ? "any scene" : $scene}] $value $endpoint $where $name]
  }
}
puts "coupling: setup_coupling_ps $coupling ($widest_endpoint in $widest_scene, $widest_run)"
if {$coupling > $noise} {
  puts "coupling: this is more than setup_noise_ps $noise, which the setting may not exceed"
}
puts "coupling: see $out/coupling.tsv and $out/coupling_setting.tsv"
