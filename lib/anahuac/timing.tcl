namespace eval anahuac {}
namespace eval anahuac::timing {
  variable checks {setup max hold min}
  variable unreached {}
  variable half_duty {}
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
  if {[$master getType] ni {CORE BLOCK}} {
    return 1
  }
  foreach pattern [concat [dict get $config fill_cells] [dict get $config tap_cells]] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Leakage of one instance at the typical scene, in nW.
# OpenSTA weighs the Liberty leakage states by activity propagated from the ports, so logic
# that no port reaches (a register loop, a macro's outputs) reads as if every pin were low,
# and an inverter there reads zero. Such a cell is read with every pin at a duty of one half.
proc anahuac::timing::instance_leakage {instance} {
  set scene [sta::find_scene [anahuac::session::typical_scene]]
  if {[is_unreached $instance $scene]} {
    return [half_duty_leakage $instance $scene]
  }
  return [expr {[lindex [sta::instance_power $instance $scene] 2] * 1e9}]
}

# An instance with a signal pin that activity propagation never reached, an unconnected
# one included. Edits keep every cell's function, so the answer holds for the session.
proc anahuac::timing::is_unreached {instance scene} {
  variable unreached
  set name [get_full_name $instance]
  if {![dict exists $unreached $name]} {
    # pin activity follows the command scene
    set current [sta::cmd_scene]
    sta::set_cmd_scene $scene
    set found 0
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_property $pin direction] in {input output bidirect} &&
          [lindex [get_property $pin activity] 2] eq "unknown"} {
        set found 1
        break
      }
    }
    $iterator finish
    sta::set_cmd_scene $current
    dict set unreached $name $found
  }
  return [dict get $unreached $name]
}

# Leakage of the instance's master with every pin at a duty of one half. Each change of the
# global activity costs a full power update, so one pass reads every master in the netlist,
# each from an instance with every pin connected and no output on the clock network.
proc anahuac::timing::half_duty_leakage {instance scene} {
  variable half_duty
  set master [get_name [$instance liberty_cell]]
  if {![dict exists $half_duty $master]} {
    set_power_activity -global -density 0.1 -duty 0.5
    foreach leaf [sta::network_leaf_instances] {
      set cell [$leaf liberty_cell]
      if {$cell eq "NULL" || [dict exists $half_duty [get_name $cell]] || ![is_plain $leaf]} {
        continue
      }
      dict set half_duty [get_name $cell] [expr {[lindex [sta::instance_power $leaf $scene] 2] * 1e9}]
    }
    if {![dict exists $half_duty $master]} {
      dict set half_duty $master [expr {[lindex [sta::instance_power $instance $scene] 2] * 1e9}]
    }
    unset_power_activity -global
  }
  return [dict get $half_duty $master]
}

proc anahuac::timing::is_plain {instance} {
  set clock_nets [anahuac::session::clock_nets]
  set plain 1
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set net [$pin net]
    if {$net eq "NULL" ||
        ([get_property $pin direction] eq "output" && [dict exists $clock_nets [get_full_name $net]])} {
      set plain 0
      break
    }
  }
  $iterator finish
  return $plain
}

# Standard-cell and macro totals at the typical scene.
proc anahuac::timing::census {config} {
  set leakage [dict create slvt 0.0 lvt 0.0 rvt 0.0 other 0.0 macro 0.0]
  set cells [dict create slvt 0 lvt 0 rvt 0 other 0 macro 0]
  set area [dict create cell 0.0 macro 0.0]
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
    if {[$master getType] eq "BLOCK"} {
      set class macro
      dict set area macro [expr {[dict get $area macro] + [get_property $cell area]}]
    } else {
      set class [flavour_name [flavour $config [$master getName]]]
      if {![dict exists $cells $class]} {
        set class other
      }
      dict set area cell [expr {[dict get $area cell] + [get_property $cell area]}]
    }
    set power [lindex [sta::instance_power $instance $scene] 2]
    dict set leakage $class [expr {[dict get $leakage $class] + $power * 1e9}]
    dict incr cells $class
  }
  return [dict create leakage $leakage cells $cells area $area]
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
