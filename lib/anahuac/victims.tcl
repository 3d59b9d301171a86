namespace eval anahuac {}
namespace eval anahuac::victims {
  variable grid {}
}

# GCELL GRID
# Gcell indices come from the database's own grid, which the global router
# uses. Its lines are evenly spaced except at the far edge.
proc anahuac::victims::grid {} {
  variable grid
  if {[dict size $grid]} {
    return $grid
  }
  set gcells [[ord::get_db_block] getGCellGrid]
  if {$gcells eq "NULL"} {
    anahuac::fail "the database has no gcell grid, so victim windows cannot be drawn" stage
  }
  set xs [$gcells getGridX]
  set ys [$gcells getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    anahuac::fail "the gcell grid has fewer than two lines in x or y" stage
  }
  set grid [dict create xs $xs ys $ys]
  return $grid
}

proc anahuac::victims::index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  if {$value <= [lindex $lines 0]} {
    return 0
  }
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Gcells of a box on one routing level, as "level gx gy" triples.
proc anahuac::victims::box_cells {level x1 y1 x2 y2} {
  set grid [grid]
  set xs [dict get $grid xs]
  set ys [dict get $grid ys]
  set cells {}
  set left [index $xs $x1]
  set right [index $xs $x2]
  set bottom [index $ys $y1]
  set top [index $ys $y2]
  for {set gx $left} {$gx <= $right} {incr gx} {
    for {set gy $bottom} {$gy <= $top} {incr gy} {
      lappend cells [list $level $gx $gy]
    }
  }
  return $cells
}

# A via counts on the routing levels above and below its cut.
proc anahuac::victims::shape_levels {shape layer} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL" || $via eq ""} {
      set via [$shape getVia]
      return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    }
    return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
  }
  return [list [$layer getRoutingLevel]]
}

# WIRE AND GUIDE CELLS
# Each returns the sorted, unique "level gx gy" triples that a net occupies:
# its routed wire, or the guides that the last global route gave it.
proc anahuac::victims::wire_cells {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set cells {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach level [shape_levels $shape [$path_shape cget -layer]] {
        if {$level > 0} {
          lappend cells {*}[box_cells $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

proc anahuac::victims::guide_cells {net} {
  set cells {}
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level <= 0} {
      continue
    }
    set box [$guide getBox]
    lappend cells {*}[box_cells $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -unique $cells]
}

# WINDOWS
# A window is every gcell that a victim's wire occupies, widened by one gcell,
# on the victim's own levels and those within two of them. OpenRCX grounds
# couplings below its threshold, so a screen on the SPEF's coupling records
# would miss a new wire one gcell away on a layer two above.
#
# An occupancy is a dict "gx,gy" -> bit mask of levels. A set of cells hits
# an occupancy when any cell lies within one gcell and two levels of it.
proc anahuac::victims::occupy {occupancy_name cells} {
  upvar 1 $occupancy_name occupancy
  foreach cell $cells {
    lassign $cell level gx gy
    set key $gx,$gy
    set mask [expr {[dict exists $occupancy $key] ? [dict get $occupancy $key] : 0}]
    dict set occupancy $key [expr {$mask | (1 << $level)}]
  }
}

proc anahuac::victims::hits {occupancy cells} {
  foreach cell $cells {
    lassign $cell level gx gy
    set reach [expr {(0x1f << $level) >> 2}]
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [expr {$gx + $dx}],[expr {$gy + $dy}]
        if {[dict exists $occupancy $key] && ([dict get $occupancy $key] & $reach)} {
          return 1
        }
      }
    }
  }
  return 0
}

# CELL FILES
# windows.tsv keeps each victim's own wire cells, one row a cell, so that
# later stages rebuild windows without the start's wires.
proc anahuac::victims::write_cells {file rows} {
  set channel [open $file.part w]
  puts $channel [join {net level gx gy} \t]
  foreach row $rows {
    lassign $row net cells
    foreach cell $cells {
      puts $channel [join [list $net {*}$cell] \t]
    }
  }
  close $channel
  file rename -force $file.part $file
}

# Returns dict net -> list of cells.
proc anahuac::victims::read_cells {file} {
  if {![file isfile $file]} {
    anahuac::fail "victim window table $file is missing" stage
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join {net level gx gy} \t]} {
    anahuac::fail "$file does not begin with the header 'net level gx gy'" stage
  }
  set result {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is integer -strict [lindex $fields 1]]
        || ![string is integer -strict [lindex $fields 2]] || ![string is integer -strict [lindex $fields 3]]} {
      anahuac::fail "$file: cannot read line '$line'" stage
    }
    dict lappend result [lindex $fields 0] [lrange $fields 1 3]
  }
  return $result
}

# NEAR-CRITICAL ENDPOINTS
# The banded scenes are setup at the slow corner and hold at the fast corner
# of every mode. Start slacks come from floors.tsv, so that the two tables
# agree to the last digit.

# An empty band leaves the noise allowance in its place, as in acceptance.
proc anahuac::victims::band {config key mode} {
  set value [dict get $config $key]
  if {$value eq ""} {
    return [dict get $config setup_noise_ps]
  }
  if {[string is double -strict $value]} {
    return $value
  }
  return [dict get $value $mode]
}

# The setup margin over the WNS that marks an endpoint near-critical and widens
# its victim path search: the coupling spread where it is measured.
proc anahuac::victims::setup_margin {config} {
  set coupling [dict get $config setup_coupling_ps]
  if {$coupling eq ""} {
    return [dict get $config setup_noise_ps]
  }
  return $coupling
}

# The hold limit: the guard, or the coupling spread plus the judge's lower
# reading where both are measured and that is lower.
proc anahuac::victims::hold_limit {config} {
  set guard [dict get $config hold_guard_ps]
  set coupling [dict get $config hold_coupling_ps]
  set difference [dict get $config hold_judge_difference_ps]
  if {$coupling eq "" || $difference eq ""} {
    return $guard
  }
  return [expr {min($guard, $coupling + $difference)}]
}

proc anahuac::victims::hold_margin {config} {
  set coupling [dict get $config hold_coupling_ps]
  if {$coupling eq ""} {
    return [dict get $config hold_noise_ps]
  }
  return $coupling
}

# dict {scene check} -> dict endpoint -> {start_slack held_to}
proc anahuac::victims::near_critical {config floors} {
  set result {}
  foreach entry [anahuac::session::scenes] {
    lassign $entry scene mode corner
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    set key [list $scene $check]
    if {![dict exists $floors $key]} {
      anahuac::fail "the floors have no $check table of scene $scene" stage
    }
    set endpoints [dict get $floors $key]
    set wns ""
    dict for {endpoint entry} $endpoints {
      set slack [lindex $entry 0]
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
    }
    set marked {}
    if {$check eq "setup"} {
      set limit [expr {max($wns, 0.0) + [setup_margin $config]}]
      set cap [expr {max($wns - [band $config setup_wns_band_ps $mode], 0.0)}]
    } else {
      # Below the hold guard, not the noise allowance, since the guard also
      # carries the judge's lower reading of fast hold. With no measured
      # difference an endpoint is held to its own start slack.
      set limit [hold_limit $config]
      set cap [dict get $config hold_judge_difference_ps]
    }
    dict for {endpoint entry} $endpoints {
      set slack [lindex $entry 0]
      if {$slack < $limit} {
        set held [expr {$cap eq "" ? $slack : min($slack, $cap)}]
        dict set marked $endpoint [list $slack $held]
      }
    }
    dict set result $key $marked
  }
  return $result
}

proc anahuac::victims::endpoint_object {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    return $pin
  }
  set port [lindex [get_ports -quiet $name] 0]
  if {$port eq ""} {
    anahuac::fail "near-critical endpoint $name is neither a pin nor a port" stage
  }
  return $port
}

# Signal nets of the data paths to one endpoint whose slack lies within the
# noise spread of the worst. Returns {nets paths capped}. The path count
# grows until the timer returns fewer paths than asked for.
proc anahuac::victims::path_nets {scene check endpoint noise_ps clock_nets} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set object [endpoint_object $endpoint]
  set unit [sta::time_ui_sta 1.0]
  set worst [find_timing_paths -to $object -scenes $scene -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $worst] == 0} {
    return [list {} 0 0]
  }
  set limit [expr {[[lindex $worst 0] slack] / $unit + $noise_ps * 1e-12 / $unit + 1e-6}]

  # Path ends are owned by the timer and go stale at its next search, so
  # each search is read out before the next one starts.
  set count 16
  while {1} {
    set ends [find_timing_paths -to $object -scenes $scene -path_delay $delay \
      -group_path_count $count -endpoint_path_count $count -unique_paths_to_endpoint -slack_max $limit]
    if {[llength $ends] < $count || $count >= 1000} {
      break
    }
    set count [expr {min($count * 8, 1000)}]
  }
  set nets {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      set name [get_full_name $net]
      if {![dict exists $clock_nets $name]} {
        dict set nets $name 1
      }
    }
  }
  set capped [expr {[llength $ends] >= 1000}]
  return [list [dict keys $nets] [llength $ends] $capped]
}

# Writes nearcrit.tsv, victims.tsv, victim_caps.tsv and windows.tsv beside
# floors.tsv and returns their counts.
proc anahuac::victims::write_snapshot {config dir} {
  set floors [anahuac::timing::read_floors $dir/floors.tsv]
  set marked [near_critical $config $floors]
  set clock_nets [anahuac::session::clock_nets]
  if {[dict get $config setup_coupling_ps] eq ""} {
    puts "near-critical setup margin: setup_noise_ps [setup_margin $config] ps"
  } else {
    puts "near-critical setup margin: setup_coupling_ps [setup_margin $config] ps\
      (setup_noise_ps [dict get $config setup_noise_ps] ps stays the acceptance allowance)"
  }
  puts "near-critical hold limit [hold_limit $config] ps, victim paths within [hold_margin $config] ps of the worst"

  set nearcrit_rows {}
  set victim_rows {}
  set victims {}
  set counts {}
  set capped {}
  dict for {key endpoints} $marked {
    lassign $key scene check
    set noise [expr {$check eq "setup" ? [setup_margin $config] : [hold_margin $config]}]
    dict set counts $scene.$check [dict size $endpoints]
    foreach endpoint [lsort [dict keys $endpoints]] {
      lassign [dict get $endpoints $endpoint] slack held_to
      lappend nearcrit_rows [list $scene $check $endpoint [format %.3f $slack] [format %.3f $held_to]]
      lassign [path_nets $scene $check $endpoint $noise $clock_nets] nets paths limit_hit
      if {$limit_hit} {
        lappend capped "$endpoint ($scene $check)"
      }
      foreach net [lsort $nets] {
        lappend victim_rows [list $scene $check $endpoint $net]
        dict set victims $net 1
      }
    }
  }
  if {[llength $capped] > 0} {
    puts "near-critical endpoints with 1000 paths in the noise spread, the rest not searched:\
      [llength $capped], first [lindex $capped 0]"
  }
  anahuac::timing::write_tsv $dir/nearcrit.tsv {scene check endpoint start_slack_ps held_to_ps} $nearcrit_rows
  anahuac::timing::write_tsv $dir/victims.tsv {scene check endpoint net} $victim_rows

  # CAPACITANCE AND WINDOWS
  # The wire capacitance of a net is the sum of its extracted ground and
  # coupling capacitance, without pin loads.
  set main [anahuac::session::main_mode]
  set cap_rows {}
  set window_rows {}
  set gcells 0
  foreach name [lsort [dict keys $victims]] {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
      anahuac::fail "victim net $name is not in the timer's netlist" stage
    }
    foreach corner {slow typical fast} {
      set scene [sta::find_scene ${main}_$corner]
      lappend cap_rows [list $name $corner [format %.6f [expr {[$net wire_capacitance $scene max] * 1e15}]]]
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || $db_net eq ""} {
      anahuac::fail "victim net $name is not in the database" stage
    }
    set cells [wire_cells $db_net]
    incr gcells [llength $cells]
    lappend window_rows [list $name $cells]
  }
  anahuac::timing::write_tsv $dir/victim_caps.tsv {net corner total_ff} $cap_rows
  write_cells $dir/windows.tsv $window_rows
  return [dict create nearcrit $counts victims [dict size $victims] window_gcells $gcells capped [llength $capped]]
}

# SCREEN
# Victim nets as the timer names them: dict net -> 1.
proc anahuac::victims::read_victims {file} {
  set result {}
  foreach row [anahuac::timing::read_tsv $file {scene check endpoint net}] {
    dict set result [lindex $row 3] 1
  }
  return $result
}

proc anahuac::victims::read_windows {file} {
  set occupancy {}
  dict for {net cells} [read_cells $file] {
    occupy occupancy $cells
  }
  return $occupancy
}

# Gcells "gx,gy" that a box covers, whatever the level.
proc anahuac::victims::box_gcells {x1 y1 x2 y2} {
  set result {}
  foreach cell [box_cells 0 $x1 $y1 $x2 $y2] {
    lappend result [lindex $cell 1],[lindex $cell 2]
  }
  return $result
}

# The gcell of a pin (instance/pin, or a port), taken at the centre of its box.
proc anahuac::victims::pin_gcell {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  set box NULL
  if {$split < 0} {
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} {
      set box [$bterm getBBox]
    }
  } else {
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm ne "NULL"} {
        set box [$iterm getBBox]
      }
    }
  }
  if {$box eq "NULL"} {
    anahuac::fail "pin $pin named by detailed routing is not in the database" stage
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [lindex [box_gcells $x $y $x $y] 0]
}
