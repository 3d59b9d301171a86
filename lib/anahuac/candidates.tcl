namespace eval anahuac {}
namespace eval anahuac::candidates {
  variable classes {}
  variable footprints {}
  variable targets {}
}

# MASTERS

proc anahuac::candidates::is_dont_use {config master} {
  foreach pattern [dict get $config dont_use] {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  foreach corner {slow typical fast} {
    set cell [anahuac::session::corner_cell $corner $master]
    if {$cell ne "NULL" && [get_property $cell dont_use]} {
      return 1
    }
  }
  return 0
}

# A master can be a target only if the database has it and every corner's Liberty times it.
proc anahuac::candidates::is_usable {master} {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    return 0
  }
  foreach corner {slow typical fast} {
    if {[anahuac::session::corner_cell $corner $master] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# Size, site and every signal pin shape of a LEF master.
proc anahuac::candidates::footprint {name} {
  variable footprints
  if {[dict exists $footprints $name]} {
    return [dict get $footprints $name]
  }
  set master [[ord::get_db] findMaster $name]
  set site [$master getSite]
  set shapes [list [$master getWidth] [$master getHeight] \
    [expr {$site eq "NULL" ? "" : [$site getName]}]]
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend boxes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $boxes]]
  }
  lappend shapes [lsort $pins]
  dict set footprints $name $shapes
  return $shapes
}

# The master of the same base at another flavour, or "" when vt_pattern does not split it.
proc anahuac::candidates::flavour_master {config master code} {
  if {![regexp -indices -- [dict get $config vt_pattern] $master -> base flavour]} {
    return ""
  }
  lassign $flavour first last
  return [string range $master 0 [expr {$first - 1}]]$code[string range $master [expr {$last + 1}] end]
}

# Targets of a master for a move, worked out once a session.
proc anahuac::candidates::target {config move master} {
  variable targets
  if {![dict exists $targets $move $master]} {
    dict set targets $move $master [${move}_target $config $master]
  }
  return [dict get $targets $move $master]
}

# Vt twin: {target reason}, reason "" when a target exists.
proc anahuac::candidates::swap_target {config master} {
  set code [anahuac::timing::flavour $config $master]
  set order [dict get $config vt_order]
  set position [lsearch -exact $order $code]
  if {$code eq "" || $position < 0} {
    return {"" no_target}
  }
  set reason no_target
  foreach slower [lrange $order [expr {$position + 1}] end] {
    set twin [flavour_master $config $master $slower]
    if {$twin eq "" || ![is_usable $twin]} {
      continue
    }
    if {[footprint $twin] ne [footprint $master]} {
      continue
    }
    if {[is_dont_use $config $twin]} {
      set reason dont_use
      continue
    }
    return [list $twin ""]
  }
  return [list "" $reason]
}

# Liberty function of a cell: its ports with their directions and output functions, and
# the roles of its timing arcs, which tell a flop from a latch with the same pins.
proc anahuac::candidates::function_key {cell} {
  set key {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    lappend key [list [get_name $port] [get_property $port direction] [$port function]]
  }
  $iterator finish
  # A register's or latch's function names no clock, so the edges of each arc
  # tell a rising from a falling clock and a high from a low enable.
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set edges {}
    foreach arc [$arc_set timing_arcs] {
      lappend edges [$arc from_edge_name][$arc to_edge_name]
    }
    lappend arcs [list [get_name [$arc_set from]] [get_name [$arc_set to]] [$arc_set role] [lsort -unique $edges]]
  }
  return [list [lsort $key] [lsort -unique $arcs]]
}

proc anahuac::candidates::drive_resistance {cell} {
  set worst 0.0
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[get_property $port direction] eq "output"} {
      set worst [expr {max($worst, [get_property $port drive_resistance])}]
    }
  }
  $iterator finish
  return $worst
}

# Masters grouped by flavour and Liberty function, from the slow corner's libraries.
proc anahuac::candidates::build_classes {config} {
  variable classes
  set classes {}
  foreach library [dict get $anahuac::session::corner_libraries slow] {
    foreach cell [get_lib_cells -quiet [get_name $library]/*] {
      set name [get_name $cell]
      set code [anahuac::timing::flavour $config $name]
      if {$code eq "" || ![llength [$cell timing_arc_sets]]} {
        continue
      }
      set key [list $code [function_key $cell]]
      dict lappend classes $key [list $name [drive_resistance $cell] [get_property $cell area]]
    }
  }
}

# Next smaller drive of the same function and flavour: {target reason}.
proc anahuac::candidates::resize_target {config master} {
  variable classes
  if {[dict size $classes] == 0} {
    build_classes $config
  }
  set cell [anahuac::session::corner_cell slow $master]
  set code [anahuac::timing::flavour $config $master]
  if {$cell eq "NULL" || $code eq ""} {
    return {"" no_target}
  }
  set key [list $code [function_key $cell]]
  if {![dict exists $classes $key]} {
    return {"" no_target}
  }
  set resistance [drive_resistance $cell]
  set area [get_property $cell area]
  set weaker {}
  foreach entry [dict get $classes $key] {
    lassign $entry name other_resistance other_area
    if {$name ne $master && $other_resistance > $resistance * 1.02 && $other_area <= $area + 1e-9} {
      lappend weaker $entry
    }
  }
  set reason no_target
  foreach entry [lsort -real -index 1 $weaker] {
    set name [lindex $entry 0]
    if {![is_usable $name]} {
      continue
    }
    if {[is_dont_use $config $name]} {
      set reason dont_use
      continue
    }
    return [list $name ""]
  }
  return [list "" $reason]
}

# CONNECTIONS

# Signal nets of an instance: dict inputs {pin net ...} outputs {pin net ...}.
proc anahuac::candidates::connections {db_instance} {
  set inputs {}
  set outputs {}
  foreach iterm [$db_instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName] $name
    } else {
      lappend inputs [$mterm getName] $name
    }
  }
  return [dict create inputs $inputs outputs $outputs]
}

proc anahuac::candidates::net_has_port {net} {
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Macro pins on a net, as the timer names them.
proc anahuac::candidates::macro_pins {net} {
  set result {}
  if {$net eq "NULL"} {
    return $result
  }
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    if {[[$instance getMaster] getType] eq "BLOCK"} {
      lappend result [anahuac::session::plain [$instance getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $result
}

proc anahuac::candidates::matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# PROTECTIONS

# Output and input pins of the single-view cells: {drivers loads}.
proc anahuac::candidates::single_view_pins {} {
  set drivers {}
  set loads {}
  foreach db_instance [[ord::get_db_block] getInsts] {
    if {![anahuac::session::is_single_view [[$db_instance getMaster] getName]]} {
      continue
    }
    set instance [sta::find_instance [$db_instance getName]]
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_driver]} {
        lappend drivers $pin
      } elseif {[$pin is_load]} {
        lappend loads $pin
      }
    }
    $iterator finish
  }
  return [list $drivers $loads]
}

# Instances up to the registers around the single-view cells: dict launch (in the
# fanout of their outputs) and capture (in the fanin of their inputs), each name -> 1.
proc anahuac::candidates::memory_instances {} {
  lassign [single_view_pins] drivers loads
  set result [dict create launch {} capture {}]
  if {[llength $drivers]} {
    foreach instance [sta::find_fanout_insts $drivers 1 0 0 0 0 0] {
      dict set result launch [get_full_name $instance] 1
    }
  }
  if {[llength $loads]} {
    foreach instance [sta::find_fanin_insts $loads 1 0 0 0 0 0] {
      dict set result capture [get_full_name $instance] 1
    }
  }
  return $result
}

# Endpoints at the single-view cells: dict launch (reached by a path from one of
# their outputs) and capture (their own input pins), each name -> 1.
proc anahuac::candidates::memory_endpoints {} {
  lassign [single_view_pins] drivers loads
  set result [dict create launch {} capture {}]
  foreach pin $loads {
    dict set result capture [get_full_name $pin] 1
  }
  if {[llength $drivers]} {
    foreach pin [sta::find_fanout_pins $drivers 1 1 0 0 0 0] {
      dict set result launch [get_full_name $pin] 1
    }
  }
  return $result
}

# The sides of the single-view cells that a name lies on, from memory_instances
# or memory_endpoints.
proc anahuac::candidates::memory_sides {memory name} {
  set sides {}
  foreach side {launch capture} {
    if {[dict exists $memory $side $name]} {
      lappend sides $side
    }
  }
  return $sides
}

proc anahuac::candidates::scene_corner {scene} {
  foreach entry [anahuac::session::scenes] {
    if {[lindex $entry 0] eq $scene} {
      return [lindex $entry 2]
    }
  }
  anahuac::fail "unknown scene $scene" stage
}

# Memory guard in ps of a {scene check} key on the given sides.
proc anahuac::candidates::memory_guard {config key sides} {
  lassign $key scene check
  return [anahuac::config::memory_guard $config [scene_corner $scene] $check $sides]
}

# The reason that protects an instance from every move, or "".
proc anahuac::candidates::protection {config db_instance cell links clock_nets} {
  set master [$db_instance getMaster]
  set name [$db_instance getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {$cell eq "NULL" || [anahuac::timing::is_physical_master $config $master] ||
      [$master getType] ne "CORE" || ![llength [$cell timing_arc_sets]] ||
      [llength [dict get $links outputs]] == 0} {
    return physical
  }
  foreach {pin net} [dict get $links outputs] {
    if {[dict exists $clock_nets [anahuac::session::plain $net]]} {
      return clock_network
    }
  }
  foreach {pin net} [dict get $links inputs] {
    if {[dict exists $clock_nets [anahuac::session::plain $net]]} {
      set port [$cell find_liberty_port $pin]
      if {$port eq "NULL" || ![get_property $port is_register_clock]} {
        return clock_network
      }
    }
  }
  if {[$db_instance isDoNotTouch] || [matches_any [dict get $config dont_touch] $name] ||
      [matches_any [dict get $config dont_touch] [anahuac::session::plain $name]]} {
    return dont_touch
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set block [ord::get_db_block]
    foreach {pin net} [concat [dict get $links inputs] [dict get $links outputs]] {
      if {$net ne "" && [net_has_port [$block findNet $net]]} {
        return port_buffer
      }
    }
  }
  return ""
}

# A dont_touch net on the instance keeps its wire, so only a swap may touch the instance.
proc anahuac::candidates::touches_dont_touch_net {config links} {
  set block [ord::get_db_block]
  foreach {pin net} [concat [dict get $links inputs] [dict get $links outputs]] {
    if {$net eq ""} {
      continue
    }
    set db_net [$block findNet $net]
    if {($db_net ne "NULL" && [$db_net isDoNotTouch]) || [matches_any [dict get $config dont_touch] $net] ||
        [matches_any [dict get $config dont_touch] [anahuac::session::plain $net]]} {
      return 1
    }
  }
  return 0
}

# COLLECTION

# One candidate for every instance and move that applies to it. Each is a dict with
# instance move from to outcome detail inputs outputs partner memory macro_pins, where
# memory lists the sides of the single-view cells that the instance lies on.
proc anahuac::candidates::collect {config moves} {
  set block [ord::get_db_block]
  set clock_nets [anahuac::session::clock_nets]
  set sdc_instances [anahuac::session::sdc_instances]
  set memory [memory_instances]
  set result {}
  set removable {}

  foreach db_instance [$block getInsts] {
    set name [$db_instance getName]
    set master_name [[$db_instance getMaster] getName]
    set instance [sta::find_instance $name]
    set cell [expr {$instance eq "NULL" ? "NULL" : [$instance liberty_cell]}]
    set links [connections $db_instance]
    set reason [protection $config $db_instance $cell $links $clock_nets]
    set plain [anahuac::session::plain $name]
    set base [dict create instance $name from $master_name to - outcome open detail "" \
      inputs [dict get $links inputs] outputs [dict get $links outputs] partner "" \
      memory [memory_sides $memory $plain] macro_pins {}]
    if {$reason in {physical macro}} {
      continue
    }
    set dont_touch_net [touches_dont_touch_net $config $links]

    if {"swap" in $moves} {
      set candidate [dict replace $base move swap]
      if {$reason ne ""} {
        dict set candidate outcome left_alone
        dict set candidate detail $reason
      } else {
        lassign [target $config swap $master_name] target why
        if {$target eq ""} {
          dict set candidate outcome left_alone
          dict set candidate detail $why
        } else {
          dict set candidate to $target
        }
      }
      lappend result $candidate
    }

    if {"resize" in $moves} {
      set candidate [dict replace $base move resize]
      if {$reason eq "" && $dont_touch_net} {
        set reason dont_touch
      }
      lassign [target $config resize $master_name] target why
      if {$reason ne ""} {
        dict set candidate outcome left_alone
        dict set candidate detail $reason
      } elseif {$target eq ""} {
        dict set candidate outcome left_alone
        dict set candidate detail $why
      } else {
        dict set candidate to $target
      }
      lappend result $candidate
    }

    if {"remove" in $moves && $cell ne "NULL" &&
        ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set removal_reason $reason
      if {$removal_reason eq "" && $dont_touch_net} {
        set removal_reason dont_touch
      }
      # A removal at a macro pin is decided on the pin's limits after measurement.
      set pins {}
      if {$removal_reason eq ""} {
        foreach {pin net} [concat [dict get $links inputs] [dict get $links outputs]] {
          if {$net eq ""} {
            set removal_reason physical
          } else {
            lappend pins {*}[macro_pins [$block findNet $net]]
          }
        }
      }
      if {$removal_reason eq "" && [dict exists $sdc_instances $plain]} {
        set removal_reason sdc_reference
      }
      dict set removable $name [list [dict replace $base move remove macro_pins $pins] $removal_reason \
        [get_property $cell is_inverter]]
    }
  }

  dict for {name entry} $removable {
    lassign $entry candidate reason inverter
    if {$inverter} {
      continue
    }
    if {$reason ne ""} {
      dict set candidate outcome left_alone
      dict set candidate detail $reason
    }
    lappend result $candidate
  }
  foreach candidate [inverter_pairs $removable] {
    lappend result $candidate
  }
  return $result
}

# An inverter whose output drives exactly one other inverter, and nothing else, forms a
# pair with it. Both go together; the second is removed first, so its loads reach the
# first's output net and then the first's input net.
proc anahuac::candidates::inverter_pairs {removable} {
  set block [ord::get_db_block]
  set result {}
  set used {}
  dict for {name entry} $removable {
    lassign $entry first first_reason inverter
    if {!$inverter || [dict exists $used $name]} {
      continue
    }
    set middle [lindex [dict get $first outputs] 1]
    set net [$block findNet $middle]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set second_name [lindex $loads 0]
    if {![dict exists $removable $second_name] || [dict exists $used $second_name]} {
      continue
    }
    lassign [dict get $removable $second_name] second second_reason second_inverter
    if {!$second_inverter} {
      continue
    }
    dict set used $name 1
    dict set used $second_name 1
    set reason [expr {$first_reason ne "" ? $first_reason : $second_reason}]
    dict set first partner $second_name
    dict set second partner $name
    foreach candidate [list $second $first] {
      if {$reason ne ""} {
        dict set candidate outcome left_alone
        dict set candidate detail $reason
      }
      lappend result $candidate
    }
  }
  return $result
}

# The change-list line of a candidate.
proc anahuac::candidates::edit_line {candidate} {
  set instance [dict get $candidate instance]
  switch -- [dict get $candidate move] {
    swap { return [list swap $instance [dict get $candidate from] [dict get $candidate to]] }
    resize { return [list resize $instance [dict get $candidate from] [dict get $candidate to]] }
    remove - remove_hold {
      set in_net [lindex [dict get $candidate inputs] 1]
      set out_net [lindex [dict get $candidate outputs] 1]
      return [list remove $instance [dict get $candidate from] $in_net $out_net]
    }
  }
}

# Nets whose cell, load or driver the candidate changes, as the timer names them.
proc anahuac::candidates::reach_nets {candidate} {
  set nets {}
  foreach {pin net} [concat [dict get $candidate inputs] [dict get $candidate outputs]] {
    if {$net ne ""} {
      lappend nets [anahuac::session::plain $net]
    }
  }
  return $nets
}

# CANDIDATE TABLE

proc anahuac::candidates::write_table {file candidates} {
  set rows {}
  foreach candidate $candidates {
    set cost [expr {[dict exists $candidate cost_ps] ? [dict get $candidate cost_ps] : "-"}]
    set gain [expr {[dict exists $candidate gain_nw] ? [dict get $candidate gain_nw] : "-"}]
    set round [expr {[dict exists $candidate round] ? [dict get $candidate round] : "-"}]
    set predicted [expr {[dict exists $candidate predicted] ? [dict get $candidate predicted] : "-"}]
    set detail [dict get $candidate detail]
    if {$detail eq ""} {
      set detail -
    }
    lappend rows [list [dict get $candidate instance] [dict get $candidate move] \
      [dict get $candidate from] [dict get $candidate to] $gain $cost \
      [dict get $candidate outcome] $round $detail [dict get $candidate partner] $predicted]
  }
  anahuac::timing::write_tsv $file \
    {instance move from to gain_nw cost_ps outcome round detail partner predicted} $rows
}

# Reads a candidate table by its header, so that a pool with fewer columns reads too.
proc anahuac::candidates::read_table {file} {
  if {![file isfile $file]} {
    anahuac::fail "candidate table $file does not exist" stage
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set columns [split [lindex $lines 0] \t]
  foreach needed {instance move from to outcome} {
    if {$needed ni $columns} {
      anahuac::fail "candidate table $file has no $needed column" stage
    }
  }
  set result {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      anahuac::fail "candidate table $file: cannot read line '$line'" stage
    }
    set row [dict create gain_nw - cost_ps - round - detail - partner "" predicted -]
    foreach column $columns field $fields {
      dict set row $column $field
    }
    lappend result $row
  }
  return $result
}
