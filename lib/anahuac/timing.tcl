namespace eval anahuac {}
namespace eval anahuac::timing {
  variable checks {setup max hold min}
  variable liberty_leakage {}
  variable liberty_read 0
}

proc anahuac::timing::ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# TABLES

proc anahuac::timing::write_tsv {file columns rows} {
  set channel [open $file.part w]
  puts $channel [join $columns \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  file rename -force $file.part $file
}

proc anahuac::timing::read_tsv {file columns} {
  if {![file isfile $file]} {
    anahuac::fail "table $file does not exist" stage
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join $columns \t]} {
    anahuac::fail "table $file does not have the columns $columns" stage
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      anahuac::fail "table $file: cannot read line '$line'" stage
    }
    lappend rows $fields
  }
  return $rows
}

# ENDPOINTS

# The worst slack of every timed endpoint of one scene and check, in ps.
proc anahuac::timing::endpoint_slacks {scene check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set result {}
  foreach end $ends {
    set name [get_full_name [$end pin]]
    set slack [ps [$end slack]]
    if {![dict exists $result $name] || $slack < [dict get $result $name]} {
      dict set result $name $slack
    }
  }
  return $result
}

# Slack tables of every slow and fast scene: dict {scene check} -> dict endpoint -> ps.
proc anahuac::timing::all_endpoint_slacks {} {
  set result {}
  foreach entry [anahuac::session::scenes] {
    set scene [lindex $entry 0]
    foreach check {setup hold} {
      dict set result [list $scene $check] [endpoint_slacks $scene $check]
    }
  }
  return $result
}

proc anahuac::timing::worst {slacks} {
  set worst ""
  dict for {endpoint slack} $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# FLOORS

proc anahuac::timing::write_floors {config file} {
  set setup_guard [dict get $config setup_guard_ps]
  set hold_guard [dict get $config hold_guard_ps]
  set rows {}
  dict for {key slacks} [all_endpoint_slacks] {
    lassign $key scene check
    if {[dict size $slacks] == 0} {
      anahuac::fail "scene $scene times no $check endpoint" stage
    }
    set wns [worst $slacks]
    foreach endpoint [lsort [dict keys $slacks]] {
      set slack [dict get $slacks $endpoint]
      if {$check eq "setup"} {
        set floor [expr {min($slack, max($wns, 0.0) + $setup_guard)}]
      } else {
        set floor [expr {min($slack, $hold_guard)}]
      }
      lappend rows [list $scene $check $endpoint [format %.3f $slack] [format %.3f $floor]]
    }
  }
  write_tsv $file {scene check endpoint start_slack_ps floor_ps} $rows
  return [llength $rows]
}

# dict {scene check} -> dict endpoint -> {start_slack floor}
proc anahuac::timing::read_floors {file} {
  set floors {}
  foreach row [read_tsv $file {scene check endpoint start_slack_ps floor_ps}] {
    lassign $row scene check endpoint start floor
    dict set floors [list $scene $check] $endpoint [list $start $floor]
  }
  if {[dict size $floors] == 0} {
    anahuac::fail "floors $file hold no endpoint" stage
  }
  return $floors
}

proc anahuac::timing::write_slack {config floors_file file {slacks ""}} {
  set floors [read_floors $floors_file]
  if {$slacks eq ""} {
    set slacks [all_endpoint_slacks]
  }
  set rows {}
  dict for {key endpoints} $floors {
    lassign $key scene check
    set current {}
    if {[dict exists $slacks $key]} {
      set current [dict get $slacks $key]
    }
    foreach endpoint [lsort [dict keys $endpoints]] {
      set floor [lindex [dict get $endpoints $endpoint] 1]
      if {[dict exists $current $endpoint]} {
        set slack [format %.3f [dict get $current $endpoint]]
      } else {
        set slack untimed
      }
      lappend rows [list $scene $check $endpoint $slack $floor]
    }
  }
  write_tsv $file {scene check endpoint slack_ps floor_ps} $rows
  return $slacks
}

# PIN SLACK

# Worst slack of the paths through a pin in each scene, in ps: dict {scene check} -> ps.
# Required times must be current (sta::find_requireds).
proc anahuac::timing::pin_slacks {pin} {
  set result {}
  foreach vertex [$pin vertices] {
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      foreach transition {rise fall} {
        set iterator [$vertex path_iterator $transition $delay]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set slack [$path slack]
          if {$slack > 1e20 || $slack < -1e20} {
            continue
          }
          set key [list [lindex [$path tag] 1] $check]
          if {![dict exists $result $key] || $slack < [dict get $result $key]} {
            dict set result $key $slack
          }
        }
        $iterator finish
      }
    }
  }
  dict for {key slack} $result {
    dict set result $key [ps $slack]
  }
  return $result
}

# ELECTRICAL LIMITS

# Violations of one scene: dict kind -> dict pin -> {value limit}, kind slew, capacitance or fanout.
proc anahuac::timing::electrical {scene} {
  if {[catch {
    anahuac::session::capture {
      report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits \
        -max_count 100000000 -scenes $scene
    }
  } report]} {
    anahuac::fail "electrical check of scene $scene: $report" stage
  }
  set result [dict create slew {} capacitance {} fanout {}]
  set section ""
  foreach line [split $report \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {$section ne "" && [regexp {^Pin\s+Limit\s+\w+\s+Slack$} $line]} {
      continue
    }
    if {$section ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+\s+)?\((VIOLATED|MET)\)$} \
          $line -> pin limit value slack verdict]} {
      if {$verdict eq "VIOLATED"} {
        dict set result $section $pin [list $value $limit]
      }
      continue
    }
    anahuac::fail "cannot read electrical check line '$line' of scene $scene" stage
  }
  return $result
}

# Every scene of the session, the typical one too: dict scene -> electrical.
proc anahuac::timing::all_electrical {} {
  set result {}
  foreach scene [anahuac::session::all_scenes] {
    dict set result $scene [electrical $scene]
  }
  return $result
}

proc anahuac::timing::write_electrical {file {violations ""}} {
  if {$violations eq ""} {
    set violations [all_electrical]
  }
  set rows {}
  dict for {scene kinds} $violations {
    dict for {kind pins} $kinds {
      dict for {pin entry} $pins {
        lappend rows [list $scene $kind $pin {*}$entry]
      }
    }
  }
  write_tsv $file {scene kind pin value limit} $rows
  return $violations
}

proc anahuac::timing::read_electrical {file} {
  set result {}
  foreach scene [anahuac::session::all_scenes] {
    dict set result $scene [dict create slew {} capacitance {} fanout {}]
  }
  foreach row [read_tsv $file {scene kind pin value limit}] {
    lassign $row scene kind pin value limit
    dict set result $scene $kind $pin [list $value $limit]
  }
  return $result
}

# LEAKAGE AND AREA

# The flavour code of a master from vt_pattern, or "" when the name does not split.
proc anahuac::timing::flavour {config master} {
  if {[regexp -- [dict get $config vt_pattern] $master -> base code]} {
    return $code
  }
  return ""
}

proc anahuac::timing::flavour_name {code} {
  if {$code eq ""} {
    return other
  }
  return [string tolower $code]vt
}

proc anahuac::timing::is_physical_master {config master} {
  set name [$master getName]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
    return 1
  }
  foreach pattern [concat [dict get $config fill_cells] [dict get $config tap_cells]] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# State-independent leakage of every cell of the typical Liberty, in nW: the sum of the
# leakage_power groups that have no when condition, one for each supply pin. A master that
# two files define keeps the first file's value.
proc anahuac::timing::liberty_leakage {} {
  variable liberty_leakage
  variable liberty_read
  if {!$liberty_read} {
    foreach file [dict get $anahuac::session::config liberty typical] {
      dict for {master value} [read_leakage $file] {
        if {![dict exists $liberty_leakage $master]} {
          dict set liberty_leakage $master $value
        }
      }
    }
    set liberty_read 1
  }
  return $liberty_leakage
}

proc anahuac::timing::read_leakage {file} {
  if {[catch {
    set channel [open $file rb]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
  } message]} {
    anahuac::fail "Liberty file $file cannot be read for leakage: $message" stage
  }
  regsub -all {/\*.*?\*/} $text { } text

  # unit
  set scales {m 1e6 u 1e3 n 1.0 p 1e-3 f 1e-6 {} 1e9}
  if {![regexp {\mleakage_power_unit\s*:\s*"?\s*(1|10|100)\s*([munpf]?)W\s*"?\s*;} $text -> size prefix]} {
    anahuac::fail "Liberty file $file gives no leakage_power_unit that the tool reads" stage
  }
  set scale [expr {$size * [dict get $scales $prefix]}]

  # groups by cell
  set cells [regexp -all -indices -inline {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text]
  set groups [regexp -all -indices -inline {\mleakage_power\s*\(\s*\)\s*\{([^{}]*)\}} $text]
  set result {}
  set next 0
  set cell ""
  foreach {group body} $groups {
    while {$next < [llength $cells] && [lindex $cells $next 0] < [lindex $group 0]} {
      set cell [string range $text {*}[lindex $cells [expr {$next + 1}]]]
      incr next 2
    }
    if {$cell eq ""} {
      anahuac::fail "Liberty file $file has a leakage_power group outside any cell" stage
    }
    set body [string range $text {*}$body]
    if {[regexp {\mwhen\s*:} $body]} {
      continue
    }
    if {![regexp {\mvalue\s*:\s*"?([-+0-9.eE]+)"?\s*;} $body -> value] || ![string is double -strict $value]} {
      anahuac::fail "Liberty file $file: a leakage_power group of $cell has no value that the tool reads" stage
    }
    dict set result $cell [expr {([dict exists $result $cell] ? [dict get $result $cell] : 0.0) + $value * $scale}]
  }
  return $result
}

proc anahuac::timing::master_leakage {master} {
  set leakage [liberty_leakage]
  if {![dict exists $leakage $master]} {
    anahuac::fail "master $master has no leakage_power group without a when condition in the typical Liberty" stage
  }
  return [dict get $leakage $master]
}

# Leakage of one standard cell at the typical corner, in nW, from its present master.
proc anahuac::timing::instance_leakage {instance} {
  return [master_leakage [get_name [$instance liberty_cell]]]
}

# Standard-cell and macro totals at the typical scene. Macros keep OpenSTA's figure, and
# OpenSTA's reading of the standard cells is kept beside the Liberty total for the summary.
proc anahuac::timing::census {config} {
  set leakage [dict create slvt 0.0 lvt 0.0 rvt 0.0 other 0.0 macro 0.0]
  set cells [dict create slvt 0 lvt 0 rvt 0 other 0 macro 0]
  set area [dict create cell 0.0 macro 0.0]
  set opensta 0.0
  set scene [sta::find_scene [anahuac::session::typical_scene]]
  foreach db_instance [[ord::get_db_block] getInsts] {
    set master [$db_instance getMaster]
    if {[is_physical_master $config $master]} {
      continue
    }
    set instance [sta::find_instance [$db_instance getName]]
    if {$instance eq "NULL"} {
      continue
    }
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    set power [expr {[lindex [sta::instance_power $instance $scene] 2] * 1e9}]
    if {[$master getType] eq "BLOCK"} {
      set class macro
      dict set area macro [expr {[dict get $area macro] + [get_property $cell area]}]
      set value $power
    } else {
      set class [flavour_name [flavour $config [$master getName]]]
      if {![dict exists $cells $class]} {
        set class other
      }
      dict set area cell [expr {[dict get $area cell] + [get_property $cell area]}]
      set value [master_leakage [get_name $cell]]
      set opensta [expr {$opensta + $power}]
    }
    dict set leakage $class [expr {[dict get $leakage $class] + $value}]
    dict incr cells $class
  }
  return [dict create leakage $leakage cells $cells area $area opensta $opensta]
}

proc anahuac::timing::leakage_by_vt {config} {
  set leakage [dict get [census $config] leakage]
  dict unset leakage macro
  return $leakage
}

# FIGURES

# One table of the figures of the current state, in the judge's rows. The electrical
# violations themselves go beside it, in FILE less its extension plus .electrical.tsv.
proc anahuac::timing::write_figures {file {slacks ""}} {
  set config $anahuac::session::config
  if {$slacks eq ""} {
    set slacks [all_endpoint_slacks]
  }
  set main [anahuac::session::main_mode]
  set typical [anahuac::session::typical_scene]
  foreach check {setup hold} {
    dict set slacks [list $typical $check] [endpoint_slacks $typical $check]
  }
  set violations [write_electrical [file rootname $file].electrical.tsv]

  set rows {}
  set scenes [concat [anahuac::session::scenes] [list [list $typical $main typical]]]
  foreach entry $scenes {
    lassign $entry scene mode corner
    foreach check {setup hold} {
      set endpoint_slacks [dict get $slacks [list $scene $check]]
      if {[dict size $endpoint_slacks] == 0} {
        anahuac::fail "scene $scene times no $check endpoint" stage
      }
      set total 0.0
      set count 0
      dict for {endpoint slack} $endpoint_slacks {
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr count
        }
      }
      lappend rows [list ${check}_wns $mode $corner [format %.4f [worst $endpoint_slacks]] ps]
      lappend rows [list ${check}_tns $mode $corner [format %.4f $total] ps]
      lappend rows [list ${check}_violations $mode $corner $count count]
    }
    foreach kind {slew capacitance fanout} {
      lappend rows [list ${kind}_violations $mode $corner [dict size [dict get $violations $scene $kind]] count]
    }
  }

  set census [census $config]
  set leakage [dict get $census leakage]
  set cells [dict get $census cells]
  set total 0.0
  set count 0
  foreach class {slvt lvt rvt other} {
    set total [expr {$total + [dict get $leakage $class]}]
    incr count [dict get $cells $class]
  }
  lappend rows [list leakage_nw $main typical [format %.4f $total] nW]
  foreach class {slvt lvt rvt other} {
    lappend rows [list leakage_${class}_nw $main typical [format %.4f [dict get $leakage $class]] nW]
  }
  lappend rows [list leakage_opensta_nw $main typical [format %.4f [dict get $census opensta]] nW]
  lappend rows [list macro_leakage_nw $main typical [format %.4f [dict get $leakage macro]] nW]
  lappend rows [list cell_area_um2 - - [format %.4f [dict get $census area cell]] um2]
  lappend rows [list cell_count - - $count count]
  foreach class {slvt lvt rvt other} {
    lappend rows [list cells_$class - - [dict get $cells $class] count]
  }
  lappend rows [list macro_area_um2 - - [format %.4f [dict get $census area macro]] um2]
  lappend rows [list macro_count - - [dict get $cells macro] count]
  write_tsv $file {figure mode corner value unit} $rows
  return $rows
}

proc anahuac::timing::read_figures {file} {
  set figures {}
  foreach row [read_tsv $file {figure mode corner value unit}] {
    lassign $row figure mode corner value unit
    dict set figures [list $figure $mode $corner] $value
  }
  return $figures
}
