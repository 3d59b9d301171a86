namespace eval anahuac {}
namespace eval anahuac::select {
  variable passes 0
  variable whole 0
  variable applied {}
  variable emulated {}
  variable limit_cache {}
}

# Scene and check pairs of the session, with the position of each in an arc's delay list.
proc anahuac::select::scene_keys {} {
  set result {}
  foreach entry [anahuac::session::scenes] {
    set scene [lindex $entry 0]
    set index [anahuac::session::scene_index $scene]
    dict set result [list $scene setup] [expr {2 * $index + 1}]
    dict set result [list $scene hold] [expr {2 * $index}]
  }
  return $result
}

# DELAY SAMPLES

# Arc delays of the edges around an instance, by group: own (its arcs), driver (arcs of
# the drivers of its input nets), wire_in, siblings (arcs of the other loads of its input
# nets), wire_out and loads (arcs of the loads of its output nets), up to 16 loads a
# net. Each group maps "from to arc" to the delay list of every scene.
proc anahuac::select::sample {instance_name} {
  set instance [sta::find_instance $instance_name]
  set groups [dict create own {} driver {} wire_in {} siblings {} wire_out {} loads {}]
  if {$instance eq "NULL"} {
    return $groups
  }
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set net [$pin net]
    if {[$pin is_driver]} {
      foreach vertex [$pin vertices] {
        set groups [sample_edges $groups own $vertex in_edge_iterator 0]
        set groups [sample_edges $groups wire_out $vertex out_edge_iterator 1]
      }
      if {$net ne "NULL"} {
        foreach load [lrange [sta::net_load_pins $net] 0 15] {
          foreach vertex [$load vertices] {
            set groups [sample_edges $groups loads $vertex out_edge_iterator 0]
          }
        }
      }
    } elseif {[$pin is_load] && $net ne "NULL"} {
      foreach vertex [$pin vertices] {
        set groups [sample_edges $groups wire_in $vertex in_edge_iterator 1]
      }
      foreach driver [sta::net_driver_pins $net] {
        foreach vertex [$driver vertices] {
          set groups [sample_edges $groups driver $vertex in_edge_iterator 0]
        }
      }
      foreach load [lrange [sta::net_load_pins $net] 0 16] {
        if {$load eq $pin} {
          continue
        }
        foreach vertex [$load vertices] {
          set groups [sample_edges $groups siblings $vertex out_edge_iterator 0]
        }
      }
    }
  }
  $iterator finish
  return $groups
}

proc anahuac::select::sample_edges {groups group vertex direction wires} {
  set iterator [$vertex $direction]
  while {[$iterator has_next]} {
    set edge [$iterator next]
    set role [$edge role]
    if {($role eq "wire") != $wires || [timing_role_is_check $role]} {
      continue
    }
    set name "[get_full_name [[$edge from] pin]] [get_full_name [[$edge to] pin]]"
    foreach arc [$edge timing_arcs] {
      dict set groups $group "$name [$arc from_edge][$arc to_edge]" [$edge arc_delays $arc]
    }
  }
  $iterator finish
  return $groups
}

proc anahuac::select::timing_role_is_check {role} {
  return [expr {$role in {setup hold recovery removal "clock gating setup" "clock gating hold" \
    "width" "period" skew "non-sequential setup" "non-sequential hold" "data check setup" "data check hold"}}]
}

# The worst change of each group at each scene and check, in ps: for setup the largest
# increase of a max delay, for hold the largest decrease of a min delay, never below 0.
proc anahuac::select::group_changes {before after keys} {
  set result {}
  dict for {group arcs} $after {
    dict for {key index} $keys {
      set worst 0.0
      set setup [string match "* setup" $key]
      dict for {arc delays} $arcs {
        if {![dict exists $before $group $arc]} {
          continue
        }
        set change [expr {([lindex $delays $index] - [lindex [dict get $before $group $arc] $index]) * 1e12}]
        if {!$setup} {
          set change [expr {-$change}]
        }
        if {$change > $worst} {
          set worst $change
        }
      }
      dict set result $group $key $worst
    }
  }
  return $result
}

# Predicted slack loss of the paths through the instance (through) and of the paths that
# only cross its input nets (side), by scene and check.
proc anahuac::select::path_costs {changes keys {driver_share 1.0}} {
  set through {}
  set side {}
  dict for {key index} $keys {
    set driver [expr {[dict get $changes driver $key] * $driver_share}]
    dict set through $key [expr {$driver + [dict get $changes wire_in $key] + [dict get $changes own $key] +
      max([dict get $changes wire_out $key], 0.0) + [dict get $changes loads $key]}]
    dict set side $key [expr {$driver + [dict get $changes siblings $key]}]
  }
  return [list $through $side]
}

# TRIALS

# Candidates are tried in classes that share no small net, so that each edit's neighbours
# are its own. A net with many loads is shared, and its driver's change is split.
proc anahuac::select::trial_classes {candidates} {
  set block [ord::get_db_block]
  set classes {}
  set class_nets {}
  set fanout {}
  foreach candidate $candidates {
    set nets {}
    foreach net [anahuac::candidates::reach_nets $candidate] {
      if {![dict exists $fanout $net]} {
        set db_net [$block findNet $net]
        dict set fanout $net [expr {$db_net eq "NULL" ? 0 : [llength [$db_net getITerms]]}]
      }
      if {[dict get $fanout $net] <= 16 || $net in [lmap {pin name} [dict get $candidate outputs] {set name}]} {
        lappend nets $net
      }
    }
    set placed 0
    for {set index 0} {$index < [llength $classes]} {incr index} {
      set used [lindex $class_nets $index]
      set clash 0
      foreach net $nets {
        if {[dict exists $used $net]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        lset classes $index [concat [lindex $classes $index] [list $candidate]]
        foreach net $nets {
          dict set used $net 1
        }
        lset class_nets $index $used
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend classes [list $candidate]
      set used {}
      foreach net $nets {
        dict set used $net 1
      }
      lappend class_nets $used
    }
  }
  return $classes
}

# Measures swaps and downsizes by making them in the session, a class at a time, and
# undoing them. Adds gain_nw, through and side to each candidate. Past a few hundred
# candidates, one of each move and master pair is measured and the rest are scaled from it.
proc anahuac::select::measure_resizes {candidates keys} {
  if {[llength $candidates] <= 400} {
    return [measure_all $candidates $keys]
  }
  return [measure_scaled $candidates $keys]
}

proc anahuac::select::measure_all {candidates keys} {
  set result {}
  foreach class [trial_classes $candidates] {
    set shares {}
    foreach candidate $class {
      foreach {pin net} [dict get $candidate inputs] {
        dict incr shares $net
      }
    }
    set before {}
    set leakage {}
    foreach candidate $class {
      set name [dict get $candidate instance]
      dict set before $name [sample $name]
      dict set leakage $name [anahuac::timing::instance_leakage [sta::find_instance $name]]
    }
    foreach candidate $class {
      anahuac::changes::apply [anahuac::candidates::edit_line $candidate]
    }
    sta::find_delays
    set after {}
    foreach candidate $class {
      set name [dict get $candidate instance]
      dict set after $name [sample $name]
      dict set leakage $name [expr {[dict get $leakage $name] -
        [anahuac::timing::instance_leakage [sta::find_instance $name]]}]
    }
    foreach candidate [lreverse $class] {
      anahuac::changes::undo [anahuac::candidates::edit_line $candidate]
    }
    sta::find_delays
    foreach candidate $class {
      set name [dict get $candidate instance]
      set share 1.0
      foreach {pin net} [dict get $candidate inputs] {
        if {[dict exists $shares $net]} {
          set share [expr {min($share, 1.0 / [dict get $shares $net])}]
        }
      }
      set changes [group_changes [dict get $before $name] [dict get $after $name] $keys]
      lassign [path_costs $changes $keys $share] through side
      dict set candidate gain_nw [dict get $leakage $name]
      dict set candidate through $through
      dict set candidate side $side
      lappend result $candidate
    }
  }
  return $result
}

# One representative of each move and master pair is measured in the session. The others
# take its leakage ratio, its path cost scaled by their own arc delay for a swap, or by the
# drive resistance change times their own load for a downsize, and a driver cost scaled by
# their driver's drive resistance.
proc anahuac::select::measure_scaled {candidates keys} {
  set groups {}
  foreach candidate $candidates {
    dict lappend groups [list [dict get $candidate move] [dict get $candidate from] [dict get $candidate to]] $candidate
  }
  set representatives {}
  set used {}
  dict for {group members} $groups {
    foreach member $members {
      set name [dict get $member instance]
      if {![dict exists $used $name] && [llength [output_pins $member]] && [llength [driver_pins $member]]} {
        dict set used $name 1
        dict set representatives $group $member
        break
      }
    }
  }
  set measured {}
  foreach candidate [measure_all [dict values $representatives] $keys] {
    dict set measured [dict get $candidate instance] $candidate
  }

  # leakage ratio of each representative
  set ratios {}
  dict for {group member} $representatives {
    set name [dict get $member instance]
    set before [anahuac::timing::instance_leakage [sta::find_instance $name]]
    set gain [dict get $measured $name gain_nw]
    dict set ratios $group [expr {$before > 0 ? ($before - $gain) / $before : 1.0}]
  }

  set result {}
  dict for {group members} $groups {
    if {![dict exists $representatives $group]} {
      foreach member $members {
        dict set member outcome left_alone
        dict set member detail no_target
        dict set member through {}
        dict set member side {}
        lappend result $member
      }
      continue
    }
    set model [dict get $measured [dict get $representatives $group instance]]
    set model_own [own_delays [dict get $model instance]]
    set model_load [output_capacitance $model]
    set model_driver [driver_resistance $model]
    lassign $group move from to
    set resistance [resistance_change $from $to]
    foreach member $members {
      set name [dict get $member instance]
      if {$name eq [dict get $model instance]} {
        lappend result $model
        continue
      }
      set leakage [anahuac::timing::instance_leakage [sta::find_instance $name]]
      dict set member gain_nw [expr {$leakage * (1.0 - [dict get $ratios $group])}]
      set own [own_delays $name]
      set load [output_capacitance $member]
      set driver [driver_resistance $member]
      set through {}
      set side {}
      dict for {key index} $keys {
        set model_through [dict get $model through $key]
        if {$move eq "swap"} {
          set scale [expr {[dict get $model_own $index] > 0 ? [dict get $own $index] / [dict get $model_own $index] : 1.0}]
          dict set through $key [expr {$model_through * $scale}]
        } elseif {[lindex $key 1] eq "hold"} {
          dict set through $key $model_through
        } else {
          set step [expr {[dict get $resistance [scene_corner [lindex $key 0]]] * 1e15}]
          set intrinsic [expr {$model_through - $step * $model_load}]
          dict set through $key [expr {max(0.0, $intrinsic + $step * $load)}]
        }
        set scale [expr {$model_driver > 0 ? $driver / $model_driver : 1.0}]
        dict set side $key [expr {[dict get $model side $key] * $scale}]
      }
      dict set member through $through
      dict set member side $side
      lappend result $member
    }
  }
  return $result
}

proc anahuac::select::scene_corner {scene} {
  foreach entry [anahuac::session::scenes] {
    if {[lindex $entry 0] eq $scene} {
      return [lindex $entry 2]
    }
  }
  return slow
}

# Largest delay of the instance's own arcs at each position of the delay list, in ps.
proc anahuac::select::own_delays {instance_name} {
  set instance [sta::find_instance $instance_name]
  set count [expr {2 * [llength [anahuac::session::all_scenes]]}]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    dict set result $index 0.0
  }
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_driver]} {
      continue
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire" || [timing_role_is_check [$edge role]]} {
          continue
        }
        foreach arc [$edge timing_arcs] {
          set delays [$edge arc_delays $arc]
          for {set index 0} {$index < $count} {incr index} {
            dict set result $index [expr {max([dict get $result $index], [lindex $delays $index] * 1e12)}]
          }
        }
      }
      $edges finish
    }
  }
  $iterator finish
  return $result
}

# Largest capacitance on the candidate's output nets, in farads.
proc anahuac::select::output_capacitance {candidate} {
  set worst 0.0
  foreach {pin net} [dict get $candidate outputs] {
    if {$net ne ""} {
      set worst [expr {max($worst, [net_capacitance $net])}]
    }
  }
  return $worst
}

# Largest Liberty drive resistance among the drivers of the candidate's input nets, in kohm.
proc anahuac::select::driver_resistance {candidate} {
  set worst 0.0
  foreach driver [driver_pins $candidate] {
    set port [$driver liberty_port]
    if {$port ne "NULL"} {
      set worst [expr {max($worst, [get_property $port drive_resistance])}]
    }
  }
  return $worst
}

# Change of the largest output drive resistance from one master to another at each corner, in kohm.
proc anahuac::select::resistance_change {from to} {
  set result {}
  foreach corner {slow typical fast} {
    set before [anahuac::candidates::drive_resistance [anahuac::session::corner_cell $corner $from]]
    set after [anahuac::candidates::drive_resistance [anahuac::session::corner_cell $corner $to]]
    dict set result $corner [expr {$after - $before}]
  }
  return $result
}

# A removal is costed from the routed wire of both nets: the driver of the input net takes
# on the output net's load, found from how its delay moves when the buffer's input pin
# grows, and the buffer's own delay leaves every hold path through it.
proc anahuac::select::measure_removals {config candidates keys} {
  set result {}
  set groups {}
  foreach candidate $candidates {
    set partner [dict get $candidate partner]
    set key [dict get $candidate instance]
    if {$partner ne "" && [dict exists $groups $partner]} {
      continue
    }
    dict set groups $key [list $candidate]
    if {$partner ne ""} {
      foreach other $candidates {
        if {[dict get $other instance] eq $partner} {
          dict set groups $key [list $candidate $other]
        }
      }
    }
  }

  # probes: the first cell of each removal is grown to measure its driver
  set probes {}
  dict for {key members} $groups {
    set first [first_of_removal $members]
    set master [dict get $first from]
    set larger [larger_master $config $master]
    if {$larger eq ""} {
      continue
    }
    lappend probes [dict replace $first move resize to $larger]
  }
  # The largest class of probes is enough; a removal left out of it takes its driver's
  # Liberty drive resistance instead. Past 300 removals every one takes it.
  set sensitivity {}
  if {[llength $probes] > 300} {
    set probes {}
  }
  foreach class [lrange [trial_classes $probes] 0 0] {
    set before {}
    foreach probe $class {
      dict set before [dict get $probe instance] [sample [dict get $probe instance]]
    }
    foreach probe $class {
      anahuac::changes::apply [anahuac::candidates::edit_line $probe]
    }
    sta::find_delays
    foreach probe $class {
      set name [dict get $probe instance]
      set after [sample $name]
      set grown [expr {[input_capacitance [dict get $probe to]] - [input_capacitance [dict get $probe from]]}]
      set rates {}
      dict for {key index} $keys {
        set driver 0.0
        set siblings 0.0
        foreach group {driver siblings} {
          set worst 0.0
          dict for {arc delays} [dict get $after $group] {
            if {![dict exists $before $name $group $arc]} {
              continue
            }
            set change [expr {([lindex $delays [expr {$index | 1}]] -
              [lindex [dict get $before $name $group $arc] [expr {$index | 1}]]) * 1e12}]
            set worst [expr {max($worst, $change)}]
          }
          set $group $worst
        }
        if {$grown > 0} {
          dict set rates $key [expr {($driver + $siblings) / $grown}]
        }
      }
      dict set sensitivity $name $rates
    }
    foreach probe [lreverse $class] {
      anahuac::changes::undo [anahuac::candidates::edit_line $probe]
    }
    sta::find_delays
  }

  dict for {key members} $groups {
    set first [first_of_removal $members]
    set last [last_of_removal $members]
    set first_name [dict get $first instance]
    set input_net [lindex [dict get $first inputs] 1]
    set output_net [lindex [dict get $last outputs] 1]
    set gain 0.0
    foreach member $members {
      set gain [expr {$gain + [anahuac::timing::instance_leakage [sta::find_instance [dict get $member instance]]]}]
    }
    set added [expr {[net_capacitance $output_net] - [input_capacitance [dict get $first from]]}]
    set through {}
    set side {}
    set own {}
    foreach member $members {
      dict set own [dict get $member instance] [own_delays [dict get $member instance]]
    }
    dict for {scene_key index} $keys {
      set rate 0.0
      if {[dict exists $sensitivity $first_name $scene_key]} {
        set rate [dict get $sensitivity $first_name $scene_key]
      } else {
        set rate [fallback_rate $input_net]
      }
      set heavier [expr {max($rate * max($added, 0.0), 0.0)}]
      if {[string match "* setup" $scene_key]} {
        dict set side $scene_key $heavier
        dict set through $scene_key $heavier
      } else {
        set lost 0.0
        dict for {name delays} $own {
          set lost [expr {$lost + [dict get $delays $index]}]
        }
        dict set side $scene_key 0.0
        dict set through $scene_key $lost
      }
    }
    set macro_pins {}
    foreach member $members {
      lappend macro_pins {*}[dict get $member macro_pins]
    }
    lassign [removal_electrical $input_net $output_net $added $macro_pins] electrical electrical_reason
    foreach member $members {
      dict set member gain_nw [expr {$member eq $first ? $gain : 0.0}]
      dict set member through $through
      dict set member side $side
      dict set member group_gain $gain
      dict set member added_ff [expr {$added * 1e15}]
      dict set member driver_delta $side
      if {$electrical ne ""} {
        dict set member outcome left_alone
        dict set member detail $electrical_reason
        dict set member electrical_note $electrical
      }
      lappend result $member
    }
  }
  return $result
}

proc anahuac::select::first_of_removal {members} {
  foreach member $members {
    set partner [dict get $member partner]
    if {$partner eq ""} {
      return $member
    }
    # the first of a pair is the one whose output feeds the other
    set output [lindex [dict get $member outputs] 1]
    foreach other $members {
      if {$other ne $member && [lindex [dict get $other inputs] 1] eq $output} {
        return $member
      }
    }
  }
  return [lindex $members 0]
}

proc anahuac::select::last_of_removal {members} {
  set first [first_of_removal $members]
  foreach member $members {
    if {$member ne $first} {
      return $member
    }
  }
  return $first
}

proc anahuac::select::larger_master {config master} {
  set cell [anahuac::session::corner_cell slow $master]
  set code [anahuac::timing::flavour $config $master]
  if {$cell eq "NULL" || $code eq ""} {
    return ""
  }
  if {[dict size $anahuac::candidates::classes] == 0} {
    anahuac::candidates::build_classes $config
  }
  set key [list $code [anahuac::candidates::function_key $cell]]
  if {![dict exists $anahuac::candidates::classes $key]} {
    return ""
  }
  # A probe about 1.5 fF larger moves the driver like a real merged net does; a much
  # smaller step drowns in the delay calculator's rounding.
  set capacitance [input_capacitance $master]
  set best ""
  set best_distance 0.0
  foreach entry [dict get $anahuac::candidates::classes $key] {
    set name [lindex $entry 0]
    if {![anahuac::candidates::is_usable $name]} {
      continue
    }
    set step [expr {([input_capacitance $name] - $capacitance) * 1e15}]
    if {$step < 0.5} {
      continue
    }
    set distance [expr {abs($step - 1.5)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Largest input pin capacitance of a master at the slow corner, in farads.
proc anahuac::select::input_capacitance {master} {
  set cell [anahuac::session::corner_cell slow $master]
  set worst 0.0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[get_property $port direction] eq "input"} {
      set worst [expr {max($worst, [get_property $port capacitance])}]
    }
  }
  $iterator finish
  return [expr {$worst * 1e-15}]
}

proc anahuac::select::net_capacitance {net_name} {
  set net [sta::find_net $net_name]
  if {$net eq "NULL"} {
    return 0.0
  }
  set worst 0.0
  foreach entry [anahuac::session::scenes] {
    set scene [sta::find_scene [lindex $entry 0]]
    set worst [expr {max($worst, [$net capacitance $scene max])}]
  }
  return $worst
}

# ps per farad of the input net's driver, from its Liberty drive resistance.
proc anahuac::select::fallback_rate {net_name} {
  set net [sta::find_net $net_name]
  set worst 0.0
  if {$net ne "NULL"} {
    foreach driver [sta::net_driver_pins $net] {
      set port [$driver liberty_port]
      if {$port ne "NULL"} {
        set worst [expr {max($worst, [get_property $port drive_resistance])}]
      }
    }
  }
  # drive resistance is in kohm, so kohm times farads gives ms; 1e3 * 1e12 to ps, doubled for slew
  return [expr {$worst * 2e15}]
}

# The first limit that a removal is predicted to break at any corner, as {note reason}:
# reason macro_pin when the pin is a macro's, electrical for any other pin, and an
# empty note when every limit holds. A macro pin that drives the merged net is
# checked for slew as well as for capacitance.
proc anahuac::select::removal_electrical {input_net output_net added {macro_pins {}}} {
  set input [sta::find_net $input_net]
  set output [sta::find_net $output_net]
  if {$input eq "NULL" || $output eq "NULL"} {
    return [list "unknown net" electrical]
  }
  foreach scene [anahuac::session::all_scenes] {
    set limits [electrical_limits $scene]
    foreach driver [sta::net_driver_pins $input] {
      set name [get_full_name $driver]
      set reason [expr {[anahuac::session::plain $name] in $macro_pins ? "macro_pin" : "electrical"}]
      if {[dict exists $limits capacitance $name]} {
        lassign [dict get $limits capacitance $name] value limit
        set predicted [expr {$value + $added * 1e15}]
        if {$predicted > $limit} {
          return [list "capacitance $name [format %.2f $predicted] over [format %.2f $limit] in $scene" $reason]
        }
      }
      if {[dict exists $limits fanout $name]} {
        lassign [dict get $limits fanout $name] value limit
        set predicted [expr {$value + [llength [sta::net_load_pins $output]] - 1}]
        if {$predicted > $limit} {
          return [list "fanout $name $predicted over $limit in $scene" $reason]
        }
      }
      set rate [fallback_rate $input_net]
      set slower [expr {$rate * max($added, 0.0)}]
      set pins [concat [sta::net_load_pins $input] [sta::net_load_pins $output]]
      if {$reason eq "macro_pin"} {
        lappend pins $driver
      }
      foreach pin $pins {
        set pin_name [get_full_name $pin]
        if {[dict exists $limits slew $pin_name]} {
          lassign [dict get $limits slew $pin_name] value limit
          if {$value + $slower > $limit} {
            set pin_reason [expr {[anahuac::session::plain $pin_name] in $macro_pins ? "macro_pin" : "electrical"}]
            return [list "slew $pin_name [format %.2f [expr {$value + $slower}]] over [format %.2f $limit] in $scene" $pin_reason]
          }
        }
      }
    }
  }
  return {"" ""}
}

# Every slew, capacitance and fanout check of a scene with its value and limit, kept for the
# session: dict kind -> dict pin -> {value limit}.
proc anahuac::select::electrical_limits {scene} {
  variable limit_cache
  if {[dict exists $limit_cache $scene]} {
    return [dict get $limit_cache $scene]
  }
  if {[catch {
    anahuac::session::capture {
      report_check_types -max_slew -max_capacitance -max_fanout -no_line_splits \
        -max_count 100000000 -scenes $scene
    }
  } report]} {
    anahuac::fail "electrical limits of scene $scene: $report" stage
  }
  set result [dict create slew {} capacitance {} fanout {}]
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {$section ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+\s+)?\((VIOLATED|MET)\)$} \
          $line -> pin limit value]} {
      dict set result $section $pin [list $value $limit]
    }
  }
  dict set limit_cache $scene $result
  return $result
}

# MARGINS

# Slack each endpoint must keep in this propose: its floor plus the reserve (and the memory
# guard of its scene, check and sides at single-view cells), or its present slack where
# that is lower already.
proc anahuac::select::targets {config floors start memory_endpoints} {
  set reserve [dict get $config reroute_reserve_ps]
  set result {}
  dict for {key endpoints} $floors {
    set guards {}
    foreach sides {launch capture {launch capture}} {
      dict set guards $sides [anahuac::candidates::memory_guard $config $key $sides]
    }
    set present {}
    if {[dict exists $start $key]} {
      set present [dict get $start $key]
    }
    dict for {endpoint entry} $endpoints {
      set floor [lindex $entry 1]
      set target [expr {$floor + $reserve}]
      set sides [anahuac::candidates::memory_sides $memory_endpoints $endpoint]
      if {[llength $sides]} {
        set target [expr {$target + [dict get $guards $sides]}]
      }
      if {[dict exists $present $endpoint]} {
        set target [expr {min($target, [dict get $present $endpoint])}]
      }
      dict set result $key $endpoint $target
    }
  }
  return $result
}

proc anahuac::select::memory_guard_text {config} {
  set value [dict get $config memory_guard_ps]
  if {[string is double -strict $value]} {
    return "$value ps on every corner, check and side"
  }
  set parts {}
  foreach corner {slow fast} {
    foreach check {setup hold} {
      lappend parts "$corner $check [dict get $value ${corner}_${check}_launch]\
        launch [dict get $value ${corner}_${check}_capture] capture"
    }
  }
  return "[join $parts {, }] (ps)"
}

# The floor that an endpoint with room above it has: max(start WNS, 0) plus the setup
# guard, or the hold guard.
proc anahuac::select::room_floors {config floors} {
  set result {}
  dict for {key endpoints} $floors {
    if {[lindex $key 1] eq "setup"} {
      set worst ""
      dict for {endpoint entry} $endpoints {
        set start [lindex $entry 0]
        if {$worst eq "" || $start < $worst} {
          set worst $start
        }
      }
      dict set result $key [expr {max($worst, 0.0) + [dict get $config setup_guard_ps]}]
    } else {
      dict set result $key [dict get $config hold_guard_ps]
    }
  }
  return $result
}

proc anahuac::select::output_pins {candidate} {
  set result {}
  foreach {pin net} [dict get $candidate outputs] {
    set found [sta::find_pin [dict get $candidate instance]/$pin]
    if {$found ne "NULL"} {
      lappend result $found
    }
  }
  return $result
}

proc anahuac::select::driver_pins {candidate} {
  set result {}
  foreach {pin net} [dict get $candidate inputs] {
    set found [sta::find_net $net]
    if {$found ne "NULL"} {
      foreach driver [sta::net_driver_pins $found] {
        lappend result $driver
      }
    }
  }
  return $result
}

proc anahuac::select::cached_pin_slacks {cache_name pin} {
  upvar 1 $cache_name cache
  set name [get_full_name $pin]
  if {![dict exists $cache $name]} {
    dict set cache $name [anahuac::timing::pin_slacks $pin]
  }
  return [dict get $cache $name]
}

# Checks a candidate's predicted costs against the room at its pins, less what the edits
# already chosen for this batch take there. Returns "" when it fits, else the reason.
proc anahuac::select::fits {config candidate room charged_name cache_name} {
  upvar 1 $charged_name charged $cache_name cache
  set reserve [dict get $config reroute_reserve_ps]
  set guards {}
  dict for {key cost} [dict get $candidate through] {
    dict set guards $key [anahuac::candidates::memory_guard $config $key [dict get $candidate memory]]
  }
  set verdict ""
  foreach {kind pins} [list through [output_pins $candidate] driver [driver_pins $candidate]] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set slacks [cached_pin_slacks cache $pin]
      dict for {key cost} [dict get $candidate through] {
        set guard [dict get $guards $key]
        # paths through a driver's output cross the instance or only its input net
        if {$kind eq "driver"} {
          set cost [expr {max($cost, [dict get $candidate side $key])}]
        }
        if {$cost < 0.01 || ![dict exists $slacks $key] || ![dict exists $room $key]} {
          continue
        }
        set used [expr {[dict exists $charged $name $key] ? [dict get $charged $name $key] : 0.0}]
        set available [expr {[dict get $slacks $key] - [dict get $room $key] - $reserve - $used}]
        if {$cost > $available} {
          return no_slack
        }
        if {$cost > $available - $guard} {
          set verdict memory_guard
        }
      }
    }
  }
  return $verdict
}

# Largest share of the room at the candidate's pins that its predicted cost takes.
proc anahuac::select::tightness {config candidate room cache_name} {
  upvar 1 $cache_name cache
  set reserve [dict get $config reroute_reserve_ps]
  set worst 0.0
  foreach {kind pins} [list through [output_pins $candidate] driver [driver_pins $candidate]] {
    foreach pin $pins {
      set slacks [cached_pin_slacks cache $pin]
      dict for {key cost} [dict get $candidate through] {
        if {$kind eq "driver"} {
          set cost [expr {max($cost, [dict get $candidate side $key])}]
        }
        if {$cost < 0.01 || ![dict exists $slacks $key] || ![dict exists $room $key]} {
          continue
        }
        set available [expr {[dict get $slacks $key] - [dict get $room $key] - $reserve}]
        set worst [expr {$available <= 0 ? 1e9 : max($worst, $cost / $available)}]
      }
    }
  }
  return $worst
}

# A cell's own cost lies on every path through its outputs; the cost that its input pin
# puts on a driver lies on every path through that driver.
proc anahuac::select::charge {candidate charged_name} {
  upvar 1 $charged_name charged
  foreach {kind pins} [list through [output_pins $candidate] side [driver_pins $candidate]] {
    foreach pin $pins {
      set name [get_full_name $pin]
      dict for {key cost} [dict get $candidate $kind] {
        set used [expr {[dict exists $charged $name $key] ? [dict get $charged $name $key] : 0.0}]
        dict set charged $name $key [expr {$used + $cost}]
      }
    }
  }
}

proc anahuac::select::worst_cost {candidate} {
  set worst 0.0
  foreach kind {through side} {
    dict for {key cost} [dict get $candidate $kind] {
      set worst [expr {max($worst, $cost)}]
    }
  }
  return $worst
}

# HOLD CELLS
# A removal is a hold cell when, in some mode, the worst fast hold slack through
# its output is under 50 ps and under a tenth of the worst slow setup slack
# through it. A mode with no setup path through the cell leaves setup unbounded.
proc anahuac::select::is_hold_cell {candidate cache_name} {
  upvar 1 $cache_name cache
  set modes {}
  foreach entry [anahuac::session::scenes] {
    dict set modes [lindex $entry 1] 1
  }
  foreach pin [output_pins $candidate] {
    set slacks [cached_pin_slacks cache $pin]
    foreach mode [dict keys $modes] {
      if {![dict exists $slacks [list ${mode}_fast hold]]} {
        continue
      }
      set hold [dict get $slacks [list ${mode}_fast hold]]
      set setup ""
      if {[dict exists $slacks [list ${mode}_slow setup]]} {
        set setup [dict get $slacks [list ${mode}_slow setup]]
      }
      if {$hold < 50.0 && ($setup eq "" || 10.0 * $hold < $setup)} {
        return 1
      }
    }
  }
  return 0
}

# Names every removal that is a hold cell remove_hold, and both inverters of a pair
# when either is one. Cells on the clock network are never hold cells.
proc anahuac::select::name_hold_cells {candidates} {
  sta::find_requireds
  set cache {}
  set held {}
  foreach candidate $candidates {
    if {[dict get $candidate move] eq "remove" && [dict get $candidate detail] ne "clock_network" &&
        [is_hold_cell $candidate cache]} {
      dict set held [dict get $candidate instance] 1
    }
  }
  return [lmap candidate $candidates {
    if {[dict get $candidate move] eq "remove" && ([dict exists $held [dict get $candidate instance]] ||
        ([dict get $candidate partner] ne "" && [dict exists $held [dict get $candidate partner]]))} {
      dict set candidate move remove_hold
    }
    set candidate
  }]
}

# IN-SESSION EDITS

proc anahuac::select::apply_edit {candidate} {
  variable applied
  set move [dict get $candidate move]
  if {$move in {swap resize}} {
    anahuac::changes::apply [anahuac::candidates::edit_line $candidate]
  } else {
    emulate_removal $candidate
  }
  dict set applied [anahuac::session::plain [dict get $candidate instance]] $candidate
}

proc anahuac::select::undo_edits {candidates} {
  variable applied
  variable emulated
  set removed 0
  foreach candidate $candidates {
    set name [anahuac::session::plain [dict get $candidate instance]]
    if {![dict exists $applied $name]} {
      continue
    }
    if {[dict get $candidate move] in {swap resize}} {
      anahuac::changes::undo [anahuac::candidates::edit_line $candidate]
    } else {
      dict unset emulated $name
      set removed 1
    }
    dict unset applied $name
  }
  if {$removed} {
    reapply_emulation
  }
}

# A removal is stood in for by annotated delays: the driver of its input net is slower by
# the predicted load change in every max delay, and its own min delays are zero, so hold
# sees the buffer gone while setup gets no credit for it.
proc anahuac::select::emulate_removal {candidate} {
  variable emulated
  dict set emulated [anahuac::session::plain [dict get $candidate instance]] $candidate
  annotate_removal $candidate
}

proc anahuac::select::reapply_emulation {} {
  variable emulated
  sta::remove_delay_slew_annotations
  sta::find_delays
  dict for {name candidate} $emulated {
    annotate_removal $candidate
  }
}

proc anahuac::select::annotate_removal {candidate} {
  set name [dict get $candidate instance]
  set instance [sta::find_instance $name]
  set keys [scene_keys]

  # own arcs to zero at min
  foreach {in_pin in_net} [dict get $candidate inputs] {
    foreach {out_pin out_net} [dict get $candidate outputs] {
      foreach entry [anahuac::session::scenes] {
        set scene [lindex $entry 0]
        set_assigned_delay -cell -from [sta::find_pin $name/$in_pin] -to [sta::find_pin $name/$out_pin] \
          -scene $scene -min 0.0
      }
    }
  }

  # driver slower at max, only from the first cell of a removal
  if {[dict get $candidate gain_nw] == 0.0 && [dict get $candidate partner] ne ""} {
    return
  }
  set input_net [sta::find_net [lindex [dict get $candidate inputs] 1]]
  foreach driver [sta::net_driver_pins $input_net] {
    if {[$driver is_top_level_port]} {
      continue
    }
    foreach vertex [$driver vertices] {
      set iterator [$vertex in_edge_iterator]
      set arcs {}
      while {[$iterator has_next]} {
        set edge [$iterator next]
        if {[$edge role] eq "wire" || [timing_role_is_check [$edge role]]} {
          continue
        }
        foreach arc [$edge timing_arcs] {
          lappend arcs [list [[$edge from] pin] [$arc to_edge] [$edge arc_delays $arc]]
        }
      }
      $iterator finish
      foreach entry [anahuac::session::scenes] {
        set scene [lindex $entry 0]
        set index [dict get $keys [list $scene setup]]
        set added [dict get $candidate driver_delta [list $scene setup]]
        set worst {}
        foreach arc $arcs {
          lassign $arc from edge delays
          set key [list $from [expr {$edge eq "^" ? "rise" : "fall"}]]
          set delay [expr {[lindex $delays $index] * 1e12 + $added}]
          if {![dict exists $worst $key] || $delay > [dict get $worst $key]} {
            dict set worst $key $delay
          }
        }
        dict for {key delay} $worst {
          lassign $key from transition
          set_assigned_delay -cell -from $from -to $driver -$transition -scene $scene -max $delay
        }
      }
    }
  }
}

# CONFIRMATION

# Endpoints under their targets, each with the nets of its worst path: list of
# {key endpoint slack nets}. Path ends live only until the next path search, so their nets
# are taken at once.
proc anahuac::select::violations {targets} {
  set result {}
  dict for {key endpoints} $targets {
    lassign $key scene check
    set highest ""
    dict for {endpoint target} $endpoints {
      if {$highest eq "" || $target > $highest} {
        set highest $target
      }
    }
    if {$highest eq ""} {
      continue
    }
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint \
      -slack_max [sta::time_sta_ui [expr {($highest + 0.01) * 1e-12}]]]
    foreach end $ends {
      set endpoint [get_full_name [$end pin]]
      if {![dict exists $endpoints $endpoint]} {
        continue
      }
      set slack [anahuac::timing::ps [$end slack]]
      if {$slack < [dict get $endpoints $endpoint] - 0.001} {
        lappend result [list $key $endpoint $slack [path_nets $end] [dict get $endpoints $endpoint]]
      }
    }
  }
  return $result
}

# Nets that a path end's data path and both clock paths cross.
proc anahuac::select::path_nets {end} {
  set nets {}
  set paths [list [$end path]]
  set clock_path [$end target_clk_path]
  if {$clock_path ne "NULL" && $clock_path ne ""} {
    lappend paths $clock_path
  }
  foreach path $paths {
    foreach pin [$path pins] {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return $nets
}

# Applied edits whose reach crosses any of the nets.
proc anahuac::select::edits_on {nets} {
  variable applied
  set result {}
  dict for {name candidate} $applied {
    foreach net [anahuac::candidates::reach_nets $candidate] {
      if {[dict exists $nets $net]} {
        lappend result $candidate
        break
      }
    }
  }
  return $result
}

proc anahuac::select::edit_cost {candidate key} {
  return [expr {max([dict get $candidate through $key], [dict get $candidate side $key])}]
}

proc anahuac::select::by_cost {candidates key} {
  set entries [lmap candidate $candidates {list [edit_cost $candidate $key] $candidate}]
  return [lmap entry [lsort -real -decreasing -index 0 $entries] {lindex $entry 1}]
}

proc anahuac::select::new_electrical {start} {
  set result {}
  foreach scene [anahuac::session::all_scenes] {
    set now [anahuac::timing::electrical $scene]
    dict for {kind pins} $now {
      dict for {pin entry} $pins {
        if {![dict exists $start $scene $kind $pin]} {
          lappend result [list $scene $kind $pin]
        }
      }
    }
  }
  return $result
}

# The net of a pin and the nets two stages up from it, since a weaker cell there slows the
# edges that arrive at the pin.
proc anahuac::select::pin_nets {pin_name {depth 2}} {
  set nets {}
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return $nets
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return $nets
  }
  set frontier [list $net]
  dict set nets [get_full_name $net] 1
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      foreach driver [sta::net_driver_pins $current] {
        if {[$driver is_top_level_port]} {
          continue
        }
        set iterator [[$driver instance] pin_iterator]
        while {[$iterator has_next]} {
          set other [$iterator next]
          set other_net [$other net]
          if {$other_net ne "NULL" && [$other is_load] && ![dict exists $nets [get_full_name $other_net]]} {
            dict set nets [get_full_name $other_net] 1
            lappend next $other_net
          }
        }
        $iterator finish
      }
    }
    set frontier $next
  }
  return $nets
}

# Gives up edits until no endpoint is under its target and no electrical violation is new.
# Returns dict instance -> reason for the edits given up.
proc anahuac::select::confirm {targets start_electrical batch {limit 40}} {
  variable applied
  set given_up {}
  set fallback 0
  set repeats {}
  set batch_names {}
  foreach edit $batch {
    dict set batch_names [anahuac::session::plain [dict get $edit instance]] 1
  }
  variable whole 0
  for {set pass 0} {$pass < $limit} {incr pass} {
    # electrical limits are read only once every endpoint is clean
    set failures [violations $targets]
    set electrical {}
    if {![llength $failures]} {
      set electrical [new_electrical $start_electrical]
      if {![llength $electrical]} {
        variable passes $pass
        return $given_up
      }
    }
    # Only the batch's own edits are given up, since the state before the batch met every
    # target. An earlier edit given up here would not lead back to that state: its faster
    # master has larger input pins, which slows the edges that its driver sends elsewhere.
    set chosen {}
    foreach failure $failures {
      lassign $failure key endpoint slack nets target
      # An endpoint that fails again has edits on more paths than its worst one, so every
      # edit of the batch on its present worst path goes at once.
      dict incr repeats [list $key $endpoint]
      set reach [of_batch [edits_on $nets] $batch_names]
      if {[dict get $repeats [list $key $endpoint]] >= 2 && [llength $reach]} {
        foreach edit $reach {
          dict set chosen [dict get $edit instance] [list $edit no_slack]
        }
        continue
      }
      if {![llength $reach]} {
        set reach [of_batch [edits_in_fanin $endpoint] $batch_names]
      }
      # most costly first, until the predicted costs given up cover the deficit
      set covered 0.0
      foreach edit [by_cost $reach $key] {
        if {[dict exists $chosen [dict get $edit instance]]} {
          set covered [expr {$covered + [edit_cost $edit $key]}]
          continue
        }
        dict set chosen [dict get $edit instance] [list $edit no_slack]
        set covered [expr {$covered + [edit_cost $edit $key]}]
        if {$covered >= $target - $slack} {
          break
        }
      }
    }
    foreach entry $electrical {
      lassign $entry scene kind pin
      foreach edit [of_batch [edits_on [pin_nets $pin]] $batch_names] {
        dict set chosen [dict get $edit instance] [list $edit electrical]
      }
    }
    if {$pass == $limit - 2} {
      # no end in sight: the batch's edits in the fanin of every failing endpoint go
      foreach failure $failures {
        foreach edit [edits_in_fanin [lindex $failure 1] $batch_names] {
          dict set chosen [dict get $edit instance] [list $edit no_slack]
        }
      }
    }
    if {[dict size $chosen] == 0} {
      # nothing in reach: the whole batch goes, once
      if {$fallback} {
        anahuac::fail "endpoints fall under their targets with no edit in reach, such as\
          [lindex [lindex $failures 0] 1] in [lindex [lindex $failures 0] 0]" stage
      }
      set fallback 1
      foreach edit $batch {
        if {[dict exists $applied [anahuac::session::plain [dict get $edit instance]]]} {
          dict set chosen [dict get $edit instance] [list $edit no_slack]
        }
      }
    }
    set edits {}
    dict for {name entry} $chosen {
      lassign $entry edit reason
      foreach member [with_partner $edit] {
        lappend edits $member
        dict set given_up [dict get $member instance] $reason
      }
    }
    undo_edits $edits
  }

  # GIVE UP THE BATCH
  # A large batch can still fail after every pass; the state before it met every target.
  if {![llength [violations $targets]] && ![llength [new_electrical $start_electrical]]} {
    variable passes $limit
    return $given_up
  }
  set edits {}
  foreach edit $batch {
    if {[dict exists $applied [anahuac::session::plain [dict get $edit instance]]]} {
      foreach member [with_partner $edit] {
        if {![dict exists $given_up [dict get $member instance]]} {
          lappend edits $member
          dict set given_up [dict get $member instance] no_slack
        }
      }
    }
  }
  undo_edits $edits
  set failures [violations $targets]
  if {[llength $failures]} {
    # Incremental timing after many swaps strays from a full update by up to about a
    # femtosecond, the tolerance on a target held at the start slack, so update it all.
    sta::delays_invalid
    set failures [violations $targets]
  }
  if {[llength $failures]} {
    anahuac::fail "endpoints still fall under their targets once the whole batch is given up, such as\
      [lindex [lindex $failures 0] 1] in [lindex [lindex $failures 0] 0]" stage
  }
  variable passes $limit
  set whole 1
  return $given_up
}

proc anahuac::select::of_batch {edits batch_names} {
  set result {}
  foreach edit $edits {
    if {[dict exists $batch_names [anahuac::session::plain [dict get $edit instance]]]} {
      lappend result $edit
    }
  }
  return $result
}

proc anahuac::select::with_partner {candidate} {
  variable applied
  set result [list $candidate]
  set partner [anahuac::session::plain [dict get $candidate partner]]
  if {$partner ne "" && [dict exists $applied $partner]} {
    lappend result [dict get $applied $partner]
  }
  return $result
}

# Applied edits in the fanin of an endpoint, of the given instances only when they are named.
proc anahuac::select::edits_in_fanin {endpoint {names {}}} {
  variable applied
  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL"} {
    set pin [lindex [get_ports -quiet $endpoint] 0]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    return {}
  }
  set result {}
  foreach instance [sta::find_fanin_insts [list $pin] 1 0 0 0 0 0] {
    set name [get_full_name $instance]
    if {[dict exists $applied $name] && (![dict size $names] || [dict exists $names $name])} {
      lappend result [dict get $applied $name]
    }
  }
  return $result
}

# SLACK SHARING

# The worst path of every endpoint near its target keeps, in rank order, the predicted costs
# of the edits on it within its room over that target; an edit that would overdraw any such
# path is left out. Returns {kept crowded}.
proc anahuac::select::share_paths {ranked targets} {
  set by_net {}
  set worst_cost {}
  foreach candidate $ranked {
    set name [dict get $candidate instance]/[dict get $candidate move]
    foreach {pin net} [dict get $candidate inputs] {
      if {$net ne ""} {
        dict lappend by_net [anahuac::session::plain $net] [list $name side]
      }
    }
    foreach {pin net} [dict get $candidate outputs] {
      if {$net ne ""} {
        dict lappend by_net [anahuac::session::plain $net] [list $name through]
      }
    }
    dict for {key cost} [dict get $candidate through] {
      set cost [edit_cost $candidate $key]
      if {![dict exists $worst_cost $key] || $cost > [dict get $worst_cost $key]} {
        dict set worst_cost $key $cost
      }
    }
  }

  set rooms {}
  set paths_of {}
  dict for {key endpoints} $targets {
    if {![dict exists $worst_cost $key] || [dict get $worst_cost $key] < 0.01} {
      continue
    }
    lassign $key scene check
    set highest ""
    dict for {endpoint target} $endpoints {
      if {$highest eq "" || $target > $highest} {
        set highest $target
      }
    }
    set reach [expr {min(100.0, 10.0 * [dict get $worst_cost $key])}]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint \
      -slack_max [sta::time_sta_ui [expr {($highest + $reach) * 1e-12}]]]
    foreach end $ends {
      set endpoint [get_full_name [$end pin]]
      if {![dict exists $endpoints $endpoint]} {
        continue
      }
      set room [expr {max(0.0, [anahuac::timing::ps [$end slack]] - [dict get $endpoints $endpoint])}]
      # an edit whose output net the path crosses is on it; one whose input net only, beside it
      set members {}
      foreach net [dict keys [path_nets $end]] {
        if {[dict exists $by_net $net]} {
          foreach {member kind} [concat {*}[dict get $by_net $net]] {
            if {![dict exists $members $member] || $kind eq "through"} {
              dict set members $member $kind
            }
          }
        }
      }
      if {![dict size $members]} {
        continue
      }
      set index [llength $rooms]
      lappend rooms [list $key $room]
      dict for {member kind} $members {
        dict lappend paths_of $member [list $index $kind]
      }
    }
  }

  set used {}
  set planned {}
  set kept {}
  set crowded {}
  foreach candidate $ranked {
    set instance [dict get $candidate instance]
    set name $instance/[dict get $candidate move]
    # another move of the same cell already holds its share
    if {[dict exists $planned $instance] || ![dict exists $paths_of $name]} {
      lappend kept $candidate
      continue
    }
    set fits 1
    set charges {}
    foreach entry [dict get $paths_of $name] {
      lassign $entry index kind
      lassign [lindex $rooms $index] key room
      set cost [dict get $candidate $kind $key]
      set taken [expr {[dict exists $used $index] ? [dict get $used $index] : 0.0}]
      if {$taken + $cost > $room + 1e-6} {
        set fits 0
        break
      }
      lappend charges $index $cost
    }
    if {!$fits} {
      lappend crowded $candidate
      continue
    }
    foreach {index cost} $charges {
      set taken [expr {[dict exists $used $index] ? [dict get $used $index] : 0.0}]
      dict set used $index [expr {$taken + $cost}]
    }
    dict set planned $instance 1
    lappend kept $candidate
  }
  return [list $kept $crowded]
}

# PROPOSE

proc anahuac::select::propose {config floors_file pool_file moves outdir {screen {}}} {
  variable applied
  variable emulated
  variable limit_cache
  set began [clock milliseconds]
  set applied {}
  set emulated {}
  set limit_cache {}
  file mkdir $outdir
  set log [open $outdir/selection.log w]

  set floors [anahuac::timing::read_floors $floors_file]
  set keys [scene_keys]
  set room [room_floors $config $floors]
  set start [anahuac::timing::all_endpoint_slacks]
  set start_electrical [anahuac::timing::all_electrical]
  set memory_endpoints [anahuac::candidates::memory_endpoints]
  set targets [targets $config $floors $start $memory_endpoints]
  set launch [dict keys [dict get $memory_endpoints launch]]
  set capture [dict keys [dict get $memory_endpoints capture]]
  puts $log "floors [dict size $floors] tables, [llength [lsort -unique [concat $launch $capture]]]\
    endpoints at single-view cells, [llength $launch] on the launch side and [llength $capture] on the capture side"
  puts $log "memory guard [memory_guard_text $config]"

  # CANDIDATES
  set candidates [anahuac::candidates::collect $config $moves]
  set candidates [apply_pool $candidates $pool_file]

  # HOLD CELLS
  # Named on the start's timing, in the first propose; a later round keeps the
  # move that its pool gives.
  if {$pool_file eq "" && "remove" in $moves} {
    set candidates [name_hold_cells $candidates]
  }
  set open {}
  set closed {}
  foreach candidate $candidates {
    if {[dict get $candidate outcome] eq "open"} {
      lappend open $candidate
    } else {
      lappend closed $candidate
    }
  }
  puts $log "candidates [llength $candidates], open [llength $open], [expr {([clock milliseconds] - $began) / 1000.0}] s"

  # ROOM
  # A cell with no setup room at its output cannot be slowed, and a buffer with no hold room
  # cannot be removed, so neither is measured.
  sta::find_requireds
  set cache {}
  set resizes {}
  set removals {}
  foreach candidate $open {
    set is_removal [expr {[dict get $candidate move] in {remove remove_hold}}]
    set probe $candidate
    set costs {}
    foreach key [dict keys $keys] {
      dict set costs $key [expr {([lindex $key 1] eq "setup") != $is_removal ? 0.1 : 0.0}]
    }
    dict set probe through $costs
    dict set probe side [dict map {key cost} $costs {expr {0.0}}]
    set charged {}
    set reason [fits $config $probe $room charged cache]
    if {$reason ne ""} {
      dict set candidate outcome left_alone
      dict set candidate detail $reason
      lappend closed $candidate
    } elseif {$is_removal} {
      lappend removals $candidate
    } else {
      lappend resizes $candidate
    }
  }
  puts $log "room for [llength $resizes] swaps and downsizes, [llength $removals] removals,\
    [expr {([clock milliseconds] - $began) / 1000.0}] s"

  # COSTS
  set measured [measure_resizes $resizes $keys]
  puts $log "measured swaps and downsizes, [expr {([clock milliseconds] - $began) / 1000.0}] s"
  lappend measured {*}[measure_removals $config $removals $keys]
  puts $log "measured [llength $measured] in [expr {([clock milliseconds] - $began) / 1000.0}] s"

  # VICTIMS
  # Screened after the costs, so that a removal that breaks an electrical
  # limit keeps that reason.
  if {[dict size $screen] > 0 && [dict get $config victim_screen]} {
    set measured [victim_screen $screen $measured $log]
  }

  # RANKING
  sta::find_requireds
  set cache {}
  set ranked {}
  foreach candidate $measured {
    dict set candidate cost_ps [format %.3f [worst_cost $candidate]]
    dict set candidate predicted [predicted_text $candidate]
    if {[dict exists $candidate electrical_note]} {
      dict set candidate predicted [dict get $candidate electrical_note]
    }
    if {[dict get $candidate outcome] ne "open"} {
      lappend closed $candidate
      continue
    }
    set gain [dict get $candidate gain_nw]
    if {[dict get $candidate partner] ne "" && [dict exists $candidate group_gain]} {
      set gain [dict get $candidate group_gain]
    }
    if {$gain <= 0.0} {
      dict set candidate outcome left_alone
      dict set candidate detail no_target
      lappend closed $candidate
      continue
    }
    set charged {}
    set reason [fits $config $candidate $room charged cache]
    if {$reason ne ""} {
      dict set candidate outcome left_alone
      dict set candidate detail $reason
      lappend closed $candidate
      continue
    }
    dict set candidate rank [expr {$gain / max([dict get $candidate cost_ps], 0.01)}]
    dict set candidate tightness [tightness $config $candidate $room cache]
    lappend ranked $candidate
  }
  set ranked [lsort -real -decreasing -command [list apply {{a b} {
    expr {[dict get $a rank] < [dict get $b rank] ? -1 : ([dict get $a rank] > [dict get $b rank] ? 1 : 0)}
  }}] $ranked]
  set ranked [ordered_pairs $ranked]
  puts $log "ranked [llength $ranked] after room checks, [expr {([clock milliseconds] - $began) / 1000.0}] s"

  # SLACK SHARING
  lassign [share_paths $ranked $targets] ranked crowded
  foreach candidate $crowded {
    dict set candidate outcome left_alone
    dict set candidate detail no_slack
    lappend closed $candidate
  }
  puts $log "[llength $ranked] fit their paths' shares, [llength $crowded] do not,\
    [expr {([clock milliseconds] - $began) / 1000.0}] s"

  # BATCHES
  # Removals go first and alone, since their stand-in delays are fixed when annotated.
  set proposed {}
  set given {}
  set deferrals {}
  # Removals go in one batch of at most 100 a propose, since each one given up re-annotates
  # the rest and the reroute confirms them anyway; the others wait for the next round.
  # Swaps and downsizes with ample room go in large batches, the tight ones in batches of 300.
  foreach phase {removal loose tight} {
    set queue {}
    foreach candidate $ranked {
      set is_removal [expr {[dict get $candidate move] in {remove remove_hold}}]
      if {$phase eq "removal" ? $is_removal :
          (!$is_removal && ($phase eq "loose") == ([dict get $candidate tightness] < 0.3))} {
        lappend queue $candidate
      }
    }
    if {$phase eq "removal" && [llength $queue] > 100} {
      foreach candidate [lrange $queue 100 end] {
        dict set candidate outcome open
        dict set candidate detail ""
        lappend closed $candidate
      }
      set queue [lrange $queue 0 99]
    }
    switch -- $phase {
      removal { set batch_size 100 }
      loose { set batch_size [expr {max(300, [llength $queue] / 4)}] }
      tight { set batch_size 300 }
    }
    while {[llength $queue]} {
      sta::find_requireds
      set cache {}
      set charged {}
      set batch {}
      set deferred {}
      set blocked {}
      dict for {name candidate} $proposed {
        if {[dict get $candidate move] in {remove remove_hold}} {
          foreach neighbour [removal_neighbours $candidate] {
            dict set blocked $neighbour 1
          }
        }
      }
      set in_batch {}
      foreach candidate $queue {
        set name [dict get $candidate instance]
        if {[dict exists $proposed $name]} {
          dict set candidate outcome left_alone
          dict set candidate detail superseded
          lappend closed $candidate
          continue
        }
        if {[dict exists $blocked [anahuac::session::plain $name]] &&
            [dict get $candidate partner] ni [dict keys $in_batch]} {
          dict set candidate outcome open
          dict set candidate detail ""
          lappend closed $candidate
          continue
        }
        if {[llength $batch] >= $batch_size || [dict exists $in_batch $name]} {
          lappend deferred $candidate
          continue
        }
        set partner [dict get $candidate partner]
        set partner_batched [expr {$partner ne "" && [in_list $batch $partner]}]
        if {!$partner_batched && [fits $config $candidate $room charged cache] ne ""} {
          set fresh {}
          set reason [fits $config $candidate $room fresh cache]
          set key [dict get $candidate instance]/[dict get $candidate move]
          dict incr deferrals $key
          if {$reason eq "" && [dict get $deferrals $key] > 2} {
            # crowded out by the edits beside it three times over
            set reason no_slack
          }
          if {$reason ne ""} {
            dict set candidate outcome left_alone
            dict set candidate detail $reason
            lappend closed $candidate
          } else {
            lappend deferred $candidate
          }
          continue
        }
        charge $candidate charged
        lappend batch $candidate
        dict set in_batch $name 1
        if {[dict get $candidate move] in {remove remove_hold}} {
          foreach neighbour [removal_neighbours $candidate] {
            if {$neighbour ne [anahuac::session::plain [dict get $candidate partner]]} {
              dict set blocked $neighbour 1
            }
          }
        }
      }
      if {![llength $batch]} {
        set queue $deferred
        if {[llength $queue]} {
          # nothing fits beside the edits of this propose
          foreach candidate $queue {
            dict set candidate outcome left_alone
            dict set candidate detail no_slack
            lappend closed $candidate
          }
          set queue {}
        }
        continue
      }
      set formed [clock milliseconds]
      foreach candidate $batch {
        apply_edit $candidate
      }
      set given_up [confirm $targets $start_electrical $batch]
      set confirmed [clock milliseconds]

      # SPLIT
      # A batch given up whole after every pass goes back to the queue in halves, since
      # smaller batches settle in fewer passes; edits of earlier batches stay given up.
      if {$anahuac::select::whole && [llength $batch] > 75} {
        dict for {name reason} $given_up {
          if {[dict exists $proposed $name] && ![in_list $batch $name]} {
            set candidate [dict get $proposed $name]
            dict unset proposed $name
            dict set candidate outcome left_alone
            dict set candidate detail $reason
            lappend closed $candidate
          }
        }
        set batch_size [expr {[llength $batch] / 2}]
        puts $log "$phase batch [llength $batch]: not settled in $anahuac::select::passes passes\
          ([expr {($confirmed - $formed) / 1000.0}] s), split into batches of $batch_size"
        flush $log
        set queue [concat $batch $deferred]
        continue
      }
      set kept 0
      foreach candidate $batch {
        set name [dict get $candidate instance]
        if {[dict exists $given_up $name]} {
          dict set candidate outcome left_alone
          dict set candidate detail [dict get $given_up $name]
          dict set given $name 1
          lappend closed $candidate
        } else {
          dict set candidate outcome proposed
          dict set proposed $name $candidate
          incr kept
        }
      }
      # an edit of an earlier batch given up now
      dict for {name reason} $given_up {
        if {[dict exists $proposed $name] && ![in_list $batch $name]} {
          set candidate [dict get $proposed $name]
          dict unset proposed $name
          dict set candidate outcome left_alone
          dict set candidate detail $reason
          lappend closed $candidate
        }
      }
      puts $log "$phase batch [llength $batch]: kept $kept, given up [expr {[llength $batch] - $kept}]\
        in $anahuac::select::passes passes ([expr {($confirmed - $formed) / 1000.0}] s),\
        [expr {([clock milliseconds] - $began) / 1000.0}] s"
      flush $log
      set queue $deferred
    }
  }

  # An inverter pair goes whole or not at all.
  dict for {name candidate} $proposed {
    set partner [dict get $candidate partner]
    if {$partner ne "" && ![dict exists $proposed $partner]} {
      dict unset proposed $name
      dict set candidate outcome open
      dict set candidate detail ""
      lappend closed $candidate
    }
  }

  # The session goes back to the state it was loaded in.
  restore_session

  # OUTPUT
  set lines {}
  set order {remove_hold remove resize swap}
  foreach move $order {
    dict for {name candidate} $proposed {
      if {[dict get $candidate move] eq $move} {
        lappend lines [anahuac::candidates::edit_line $candidate]
      }
    }
  }
  set lines [pair_order $lines $proposed]
  set channel [open $outdir/proposal.txt w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  set table [concat [dict values $proposed] $closed]
  anahuac::candidates::write_table $outdir/candidates.tsv $table
  puts $log "proposed [llength $lines] edits in [expr {([clock milliseconds] - $began) / 1000.0}] s"
  close $log
  return $lines
}

# VICTIM SCREEN
# Before ranking, as for electrical limits: a candidate with a pin on a victim
# net is left alone for victim_net, and a resize or removal whose rerouted
# nets have wire inside a victim's window for victim_window. A resize reroutes
# every signal net of its cell, and a removal the two nets that it merges.
proc anahuac::select::victim_screen {screen candidates log} {
  set began [clock milliseconds]
  set victims [anahuac::victims::read_victims [dict get $screen victims]]
  set occupancy [anahuac::victims::read_windows [dict get $screen windows]]
  set block [ord::get_db_block]
  set inside {}
  set result {}
  set counts [dict create victim_net 0 victim_window 0]
  foreach candidate $candidates {
    if {[dict get $candidate outcome] ne "open"} {
      lappend result $candidate
      continue
    }
    set nets {}
    foreach {pin net} [concat [dict get $candidate inputs] [dict get $candidate outputs]] {
      if {$net ne ""} {
        lappend nets $net
      }
    }
    set reason ""
    foreach net $nets {
      if {[dict exists $victims [anahuac::session::plain $net]]} {
        set reason victim_net
        break
      }
    }
    if {$reason eq "" && [dict get $candidate move] in {resize remove remove_hold}} {
      foreach name $nets {
        if {![dict exists $inside $name]} {
          set net [$block findNet $name]
          dict set inside $name [expr {$net ne "NULL" && ![$net isSpecial]
            && [anahuac::victims::hits $occupancy [anahuac::victims::wire_cells $net]]}]
        }
        if {[dict get $inside $name]} {
          set reason victim_window
          break
        }
      }
    }
    if {$reason ne ""} {
      dict set candidate outcome left_alone
      dict set candidate detail $reason
      dict incr counts $reason
    }
    lappend result $candidate
  }
  puts $log "victim screen: [dict size $victims] victim nets, [dict get $counts victim_net] candidates left\
    alone for victim_net, [dict get $counts victim_window] for victim_window,\
    [expr {([clock milliseconds] - $began) / 1000.0}] s"
  flush $log
  return $result
}

proc anahuac::select::in_list {candidates name} {
  foreach candidate $candidates {
    if {[dict get $candidate instance] eq $name} {
      return 1
    }
  }
  return 0
}

# Cells that a removal's stand-in or its merged net would make wrong to edit in the same
# round: the driver of its input net, the other loads of that net (a second removal there
# would pile both output nets onto one driver), and the cells on its output net.
proc anahuac::select::removal_neighbours {candidate} {
  set result {}
  set own [anahuac::session::plain [dict get $candidate instance]]
  foreach {pin net} [concat [dict get $candidate inputs] [dict get $candidate outputs]] {
    set found [sta::find_net $net]
    if {$found eq "NULL"} {
      continue
    }
    set iterator [$found pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {![$other is_top_level_port]} {
        set name [get_full_name [$other instance]]
        if {$name ne $own} {
          lappend result $name
        }
      }
    }
    $iterator finish
  }
  return [lsort -unique $result]
}

# Keeps the two inverters of a pair next to each other in the ranking, at the better place.
proc anahuac::select::ordered_pairs {ranked} {
  set result {}
  set placed {}
  set by_name {}
  foreach candidate $ranked {
    dict set by_name [dict get $candidate instance]/[dict get $candidate move] $candidate
  }
  foreach candidate $ranked {
    set name [dict get $candidate instance]
    set move [dict get $candidate move]
    if {[dict exists $placed $name/$move]} {
      continue
    }
    lappend result $candidate
    dict set placed $name/$move 1
    set partner [dict get $candidate partner]
    if {$partner ne "" && $move in {remove remove_hold}} {
      foreach partner_move {remove remove_hold} {
        if {[dict exists $by_name $partner/$partner_move] && ![dict exists $placed $partner/$partner_move]} {
          lappend result [dict get $by_name $partner/$partner_move]
          dict set placed $partner/$partner_move 1
        }
      }
    }
  }
  return $result
}

# The second inverter of a pair is removed before the first.
proc anahuac::select::pair_order {lines proposed} {
  set result {}
  set done {}
  foreach line $lines {
    set name [lindex $line 1]
    if {[dict exists $done $name]} {
      continue
    }
    set candidate [dict get $proposed $name]
    set partner [dict get $candidate partner]
    if {[lindex $line 0] eq "remove" && $partner ne "" && [dict exists $proposed $partner]} {
      set other [dict get $proposed $partner]
      set members [list $candidate $other]
      set first [first_of_removal $members]
      set second [last_of_removal $members]
      lappend result [anahuac::candidates::edit_line $second] [anahuac::candidates::edit_line $first]
      dict set done [dict get $first instance] 1
      dict set done [dict get $second instance] 1
      continue
    }
    lappend result $line
    dict set done $name 1
  }
  return $result
}

proc anahuac::select::predicted_text {candidate} {
  set parts {}
  dict for {key cost} [dict get $candidate through] {
    set cost [expr {max($cost, [dict get $candidate side $key])}]
    if {$cost >= 0.01} {
      lappend parts "[join $key :]=[format %.2f $cost]"
    }
  }
  if {![llength $parts]} {
    return -
  }
  return [join $parts ,]
}

# Candidates of an earlier round: only those that the pool leaves open are tried again.
proc anahuac::select::apply_pool {candidates pool_file} {
  if {$pool_file eq ""} {
    return $candidates
  }
  set retry {}
  foreach row [anahuac::candidates::read_table $pool_file] {
    set outcome [dict get $row outcome]
    set detail [dict get $row detail]
    if {$outcome in {open reverted backed_out} ||
        ($outcome eq "left_alone" && $detail in {no_slack memory_guard electrical not_reached superseded})} {
      set move [dict get $row move]
      set collected [expr {$move eq "remove_hold" ? "remove" : $move}]
      dict set retry [dict get $row instance]/$collected $move
    }
  }
  set result {}
  foreach candidate $candidates {
    set key [dict get $candidate instance]/[dict get $candidate move]
    if {[dict exists $retry $key]} {
      dict set candidate move [dict get $retry $key]
      lappend result $candidate
    }
  }
  return $result
}

# The closing round: the confirmed swaps are made in the session for the driver to write.
proc anahuac::select::apply_swaps_in_session {config floors_file pool_file outdir} {
  set lines [propose $config $floors_file $pool_file {swap} $outdir]
  foreach line $lines {
    anahuac::changes::apply $line
  }
  return $lines
}

proc anahuac::select::restore_session {} {
  variable applied
  variable emulated
  foreach name [lreverse [dict keys $applied]] {
    set candidate [dict get $applied $name]
    if {[dict get $candidate move] in {swap resize}} {
      anahuac::changes::undo [anahuac::candidates::edit_line $candidate]
    }
  }
  set applied {}
  if {[dict size $emulated]} {
    set emulated {}
    sta::remove_delay_slew_annotations
  }
  sta::find_delays
}

# BACK-OUT

# The edits to give up for a round's failures, by cause. An endpoint gives up the edits on
# its worst path and on every net of it whose cell, load or driver changed, most costly
# first, until their predicted costs cover its deficit; an electrical violation gives up
# the edits on its net; a router marker the edits whose nets cross its box. An empty list
# while failures remain means the round is reverted.
proc anahuac::select::choose_backouts {failures_file edits_file} {
  set rows [anahuac::timing::read_tsv $failures_file {kind scene object value_ps limit_ps edits}]
  set costs [edit_costs $edits_file]
  set partners [edit_partners $edits_file]
  set result {}
  foreach row $rows {
    lassign $row kind scene object value limit edits
    if {![llength $edits]} {
      return {}
    }
    if {$kind eq "endpoint" && [string is double -strict $value] && [string is double -strict $limit]} {
      set deficit [expr {$limit - $value}]
      set ordered [lsort -real -decreasing -index 1 [lmap edit $edits {
        list $edit [expr {[dict exists $costs $edit $scene] ? [dict get $costs $edit $scene] : 0.0}]
      }]]
      set beside {}
      if {[info exists anahuac::verify::uncosted] && [dict exists $anahuac::verify::uncosted [list $kind $scene $object]]} {
        set beside [dict get $anahuac::verify::uncosted [list $kind $scene $object]]
      }
      set covered 0.0
      foreach entry $ordered {
        lassign $entry edit cost
        if {$edit in $beside} {
          continue
        }
        dict set result $edit 1
        set covered [expr {$covered + $cost}]
        if {$covered >= $deficit} {
          break
        }
      }
      # An edit beside the data path (a slew taken at a shared stage, a clock pin's
      # load, a port budget's register) has no predicted cost on it, so all such
      # edits go at once when the costed ones fall short.
      if {$covered < $deficit} {
        foreach edit $beside {
          dict set result $edit 1
        }
      }
    } else {
      foreach edit $edits {
        dict set result $edit 1
      }
    }
  }
  foreach edit [dict keys $result] {
    if {[dict exists $partners $edit]} {
      dict set result [dict get $partners $edit] 1
    }
  }
  return [dict keys $result]
}

# Predicted cost of each edit by scene, from the candidate table of its round when there is one.
proc anahuac::select::edit_costs {edits_file} {
  set result {}
  set table [find_candidate_table $edits_file]
  if {$table eq ""} {
    return $result
  }
  foreach row [anahuac::candidates::read_table $table] {
    set predicted [dict get $row predicted]
    if {$predicted eq "-"} {
      continue
    }
    foreach part [split $predicted ,] {
      lassign [split $part =] key cost
      if {![string is double -strict $cost]} {
        continue
      }
      set scene [lindex [split $key :] 0]
      set name [dict get $row instance]
      if {![dict exists $result $name $scene] || $cost > [dict get $result $name $scene]} {
        dict set result $name $scene $cost
      }
    }
  }
  return $result
}

proc anahuac::select::find_candidate_table {edits_file} {
  set folder [file dirname [file normalize $edits_file]]
  for {set level 0} {$level < 3} {incr level} {
    if {[file isfile $folder/candidates.tsv]} {
      return $folder/candidates.tsv
    }
    set folder [file dirname $folder]
  }
  return ""
}

# Inverter pairs of the edit list: removals where one's output net is the other's input net.
proc anahuac::select::edit_partners {edits_file} {
  set removals {}
  set result {}
  if {![file isfile $edits_file]} {
    return $result
  }
  set channel [open $edits_file]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "remove"} {
      lassign $line verb name master in_net out_net
      lappend removals [list $name $in_net $out_net]
    }
  }
  close $channel
  foreach first $removals {
    foreach second $removals {
      if {[lindex $first 2] eq [lindex $second 1] && [lindex $first 0] ne [lindex $second 0]} {
        dict set result [lindex $first 0] [lindex $second 0]
        dict set result [lindex $second 0] [lindex $first 0]
      }
    }
  }
  return $result
}
