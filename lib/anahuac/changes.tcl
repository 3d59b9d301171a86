namespace eval anahuac {}
namespace eval anahuac::changes {
  variable arity {
    start 2 round 2 eco_begin 1 swap 4 resize 4 remove 5 restore 9
    legalize 2 route 2 route_retry 2 fill 1
  }
  variable orients {R0 R90 R180 R270 MY MX MXR90 MYR90}

  # Session state of the ECO in this process.
  variable config {}
  variable eco_active 0
  variable routed 0
  variable retry_nets {}
  variable retry_pins {}
  variable test_stop_used 0
  variable guides_before {}
  variable moved {}
  variable restore_lines
  array set restore_lines {}
}

# PARSE AND WRITE

proc anahuac::changes::parse {file} {
  if {![file readable $file]} {
    anahuac::fail "change list $file cannot be read"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel

  set lines {}
  set numbers {}
  set number 0
  foreach text_line [split $text \n] {
    incr number
    if {[string trim $text_line] eq ""} {
      continue
    }
    if {[catch {llength $text_line}]} {
      anahuac::fail "change list $file line $number is not a Tcl list: $text_line"
    }
    set line [lrange $text_line 0 end]
    if {[set problem [check_syntax $line]] ne ""} {
      anahuac::fail "change list $file line $number: $problem: $text_line"
    }
    lappend lines $line
    lappend numbers $number
  }
  if {[llength $lines] == 0 || [lindex $lines 0 0] ne "start"} {
    anahuac::fail "change list $file does not begin with a start line"
  }
  if {[set problem [check_order $lines $numbers]] ne ""} {
    anahuac::fail "change list $file: $problem"
  }
  return $lines
}

proc anahuac::changes::check_syntax {line} {
  variable arity
  variable orients

  set verb [lindex $line 0]
  if {![dict exists $arity $verb]} {
    return "unknown operation '$verb'"
  }
  if {[llength $line] != [dict get $arity $verb]} {
    return "$verb takes [expr {[dict get $arity $verb] - 1}] fields"
  }
  switch $verb {
    start {
      if {![regexp {^[0-9a-f]{64}$} [lindex $line 1]]} {
        return "start needs a SHA256 checksum"
      }
    }
    round {
      if {![string is integer -strict [lindex $line 1]]} {
        return "round needs a number"
      }
    }
    restore {
      lassign $line verb inst master in_net out_net x y orient loads
      if {![string is integer -strict $x] || ![string is integer -strict $y]} {
        return "restore needs a location in DBU"
      }
      if {$orient ni $orients} {
        return "restore needs an orientation"
      }
      foreach load $loads {
        if {[llength $load] != 2} {
          return "restore loads are instance and pin pairs"
        }
      }
    }
  }
  return ""
}

# Each round holds its swaps, then at most one rerouted part in the order
# eco_begin, edits, legalize, route, route_retry, fill.
proc anahuac::changes::check_order {lines numbers} {
  set phase start
  set index 0
  foreach line $lines number $numbers {
    incr index
    set verb [lindex $line 0]
    set allowed [dict get {
      start {round}
      round {round swap eco_begin}
      swaps {round swap eco_begin}
      eco_begin {resize remove restore legalize}
      edits {resize remove restore legalize}
      legalize {route}
      route {route_retry fill}
      route_retry {fill}
      fill {round}
    } $phase]
    if {$index == 1} {
      set phase start
      continue
    }
    if {$verb ni $allowed} {
      return "line $number: $verb cannot follow [expr {$phase eq "swaps" || $phase eq "edits" ? "an edit" : $phase}]"
    }
    set phase [dict get {
      round round swap swaps eco_begin eco_begin resize edits remove edits restore edits
      legalize legalize route route route_retry route_retry fill fill
    } $verb]
  }
  if {$phase in {eco_begin edits legalize route route_retry}} {
    return "the last round ends before its fill line"
  }
  return ""
}

proc anahuac::changes::write {file lines} {
  set channel [open $file w]
  foreach line $lines {
    puts $channel [list {*}$line]
  }
  close $channel
}

proc anahuac::changes::read_lines {file} {
  set lines {}
  if {![file exists $file]} {
    return $lines
  }
  set channel [open $file]
  foreach text_line [split [read $channel] \n] {
    if {[string trim $text_line] ne ""} {
      lappend lines [lrange $text_line 0 end]
    }
  }
  close $channel
  return $lines
}

proc anahuac::changes::checksum {file} {
  return [lindex [exec sha256sum $file] 0]
}

# APPLY

proc anahuac::changes::setup {cfg} {
  variable config
  set config $cfg
}

proc anahuac::changes::block {} {
  return [ord::get_db_block]
}

proc anahuac::changes::find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    anahuac::fail "instance $name does not exist" stage
  }
  return $inst
}

proc anahuac::changes::find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    anahuac::fail "net $name does not exist" stage
  }
  return $net
}

proc anahuac::changes::find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    anahuac::fail "master $name does not exist" stage
  }
  return $master
}

proc anahuac::changes::net_name {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc anahuac::changes::signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set io [[$iterm getMTerm] getIoType]
    if {$direction eq "all" || $io eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc anahuac::changes::signal_nets {inst} {
  set nets {}
  foreach iterm [signal_iterms $inst all] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Connect a new instance's supply pins as the other cells have them.
proc anahuac::changes::connect_supply {inst} {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set found {}
    foreach net [[block] getNets] {
      if {[$net isSpecial] && [$net getSigType] eq $type} {
        lappend found $net
      }
    }
    if {[llength $found] != 1} {
      anahuac::fail "instance [$inst getName]: [llength $found] $type nets, so its supply pin cannot be connected" stage
    }
    $iterm connect [lindex $found 0]
  }
}

proc anahuac::changes::apply {line} {
  variable retry_nets

  set verb [lindex $line 0]
  if {$retry_nets ne {} && $verb ne "route_retry"} {
    anahuac::fail "detailed routing stopped on pins without access, and the next line is not route_retry" stage
  }
  switch $verb {
    start - round {}
    eco_begin {
      eco_begin
    }
    swap - resize {
      lassign $line verb name from to
      set inst [find_inst $name]
      set master [[$inst getMaster] getName]
      if {$master ne $from} {
        anahuac::fail "$verb $name expects master $from, found $master" stage
      }
      swap_master $verb $inst $to
    }
    remove {
      remove {*}[lrange $line 1 end]
    }
    restore {
      restore {*}[lrange $line 1 end]
    }
    legalize {
      legalize [lindex $line 1]
    }
    route {
      route [lindex $line 1]
    }
    route_retry {
      route_retry [lindex $line 1]
    }
    fill {
      fill
    }
    default {
      anahuac::fail "unknown operation $verb" stage
    }
  }
}

proc anahuac::changes::undo {line} {
  lassign $line verb name from to
  if {$verb ni {swap resize}} {
    anahuac::fail "undo works on swap and resize, not $verb" stage
  }
  apply [list $verb $name $to $from]
}

proc anahuac::changes::swap_master {verb inst to} {
  set master [find_master $to]
  set old [$inst getMaster]
  if {$verb eq "swap" && ([$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight])} {
    anahuac::fail "swap [$inst getName] to $to changes the cell size, which needs a resize" stage
  }
  if {![$inst swapMaster $master]} {
    anahuac::fail "instance [$inst getName] cannot take master $to" stage
  }
}

proc anahuac::changes::remove {name master in_name out_name} {
  variable restore_lines

  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    anahuac::fail "remove $name expects master $master, found [[$inst getMaster] getName]" stage
  }
  set inputs [signal_iterms $inst INPUT]
  set outputs [signal_iterms $inst OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    anahuac::fail "remove $name: master $master is not a buffer or inverter" stage
  }
  set input [lindex $inputs 0]
  set output [lindex $outputs 0]
  if {[net_name $input] ne $in_name} {
    anahuac::fail "remove $name expects input net $in_name, found '[net_name $input]'" stage
  }
  if {[net_name $output] ne $out_name} {
    anahuac::fail "remove $name expects output net $out_name, found '[net_name $output]'" stage
  }
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {[$out_net getBTermCount] > 0} {
    anahuac::fail "remove $name: output net $out_name reaches a port" stage
  }

  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set load_names {}
  foreach iterm $loads {
    lappend load_names [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  lassign [$inst getLocation] x y
  set restore_lines($name) [list restore $name $master $in_name $out_name $x $y \
    [$inst getOrient] $load_names]

  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc anahuac::changes::restore {name master in_name out_name x y orient loads} {
  if {[[block] findInst $name] ne "NULL"} {
    anahuac::fail "restore $name: the instance exists" stage
  }
  if {[[block] findNet $out_name] ne "NULL"} {
    anahuac::fail "restore $name: net $out_name exists" stage
  }
  set in_net [find_net $in_name]
  set load_iterms {}
  foreach load $loads {
    lassign $load load_inst pin
    set iterm [[find_inst $load_inst] findITerm $pin]
    if {$iterm eq "NULL"} {
      anahuac::fail "restore $name: pin $load_inst/$pin does not exist" stage
    }
    if {[net_name $iterm] ne $in_name} {
      anahuac::fail "restore $name: pin $load_inst/$pin is on '[net_name $iterm]', not $in_name" stage
    }
    lappend load_iterms $iterm
  }

  set inst [odb::dbInst_create [block] [find_master $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  connect_supply $inst
  set out_net [odb::dbNet_create [block] $out_name]
  set inputs [signal_iterms $inst INPUT]
  set outputs [signal_iterms $inst OUTPUT]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    anahuac::fail "restore $name: master $master is not a buffer or inverter" stage
  }
  [lindex $inputs 0] connect $in_net
  [lindex $outputs 0] connect $out_net
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $out_net
  }
}

# ECO STEPS

proc anahuac::changes::guide_signatures {} {
  set signatures {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict set signatures [$net getName] $boxes
  }
  return $signatures
}

proc anahuac::changes::eco_begin {} {
  variable config
  variable eco_active
  variable routed
  variable guides_before
  variable moved

  if {$eco_active} {
    anahuac::fail "eco_begin while an ECO is open" stage
  }
  set min [dict get $config min_routing_layer]
  set max [dict get $config max_routing_layer]
  set clock_min [dict get $config min_clock_routing_layer]
  set_routing_layers -signal $min-$max -clock $clock_min-$max
  set_global_routing_layer_adjustment $min-$max [dict get $config global_route_adjustment]

  remove_fillers
  set guides_before [guide_signatures]
  global_route -start_incremental
  set eco_active 1
  set routed 0
  set moved {}
}

# Every other cell is locked, so the legalizer moves only the named ones.
proc anahuac::changes::legalize {names} {
  variable eco_active
  variable moved

  if {!$eco_active} {
    anahuac::fail "legalize outside an ECO" stage
  }
  set places {}
  foreach name $names {
    set inst [find_inst $name]
    dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[dict exists $places [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend locked $inst [$inst getPlacementStatus]
      $inst setPlacementStatus FIRM
    }
  }
  set failed [catch {detailed_placement} message options]
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  if {$failed} {
    return -options $options $message
  }
  set moved {}
  dict for {name place} $places {
    set inst [find_inst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved $name
    }
  }
  check_placement
}

# Nets whose pins a legalize moved, beside the edited ones.
proc anahuac::changes::moved_instances {} {
  variable moved
  return $moved
}

proc anahuac::changes::pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A guide is a box of whole routing cells, so a pin counts as covered when
# its box touches a guide.
proc anahuac::changes::guides_cover_pins {net} {
  set guides {}
  set pitch ""
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set side [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    if {$pitch eq "" || $side < $pitch} {
      set pitch $side
    }
  }
  if {[llength $guides] == 0} {
    return 0
  }

  # The global router places a pin in the gcell of its access point, which can
  # be the neighbour of the gcell that holds the pin's shape, so a guide one
  # gcell away still serves the pin.
  foreach pin [pin_boxes $net] {
    lassign $pin x1 y1 x2 y2
    set covered 0
    foreach guide $guides {
      lassign $guide gx1 gy1 gx2 gy2
      set gx1 [expr {$gx1 - $pitch}]
      set gy1 [expr {$gy1 - $pitch}]
      set gx2 [expr {$gx2 + $pitch}]
      set gy2 [expr {$gy2 + $pitch}]
      if {$x1 <= $gx2 && $x2 >= $gx1 && $y1 <= $gy2 && $y2 >= $gy1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# A route line is the global route of its nets followed by detailed routing.
# The ECO runs the two halves itself, so that it can screen the new guides
# between them.
proc anahuac::changes::route {names} {
  route_global $names
  route_detailed $names
}

proc anahuac::changes::route_detailed {names} {
  variable routed
  detailed $names
  set routed 1
}

# The incremental router reroutes a net only when a callback marked it, so
# every listed net has a pin taken off and put back while the ECO is open.
proc anahuac::changes::route_global {names} {
  variable eco_active
  variable guides_before

  if {!$eco_active} {
    anahuac::fail "route outside an ECO" stage
  }
  set nets {}
  foreach name $names {
    set net [find_net $name]
    if {[$net isSpecial]} {
      anahuac::fail "route names supply net $name" stage
    }
    lappend nets $net
  }
  foreach net $nets {
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    } else {
      set bterm [lindex [$net getBTerms] 0]
      $bterm disconnect
      $bterm connect $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set begin [clock milliseconds]
  global_route -end_incremental
  set eco_active 0
  set seconds [expr {([clock milliseconds] - $begin) / 1000.0}]

  # NEW GUIDES
  set after [guide_signatures]
  set stray {}
  dict for {name boxes} $after {
    if {$name in $names} {
      continue
    }
    if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne $boxes} {
      lappend stray $name
    }
  }
  if {[llength $stray] > 0} {
    anahuac::fail "global routing gave new guides to [llength $stray] nets outside the route list: [lrange $stray 0 9]" stage
  }
  set changed 0
  foreach net $nets {
    set name [$net getName]
    if {![dict exists $guides_before $name] || [dict get $guides_before $name] ne [dict get $after $name]} {
      incr changed
    }
    if {[$net getTermCount] > 1 && ![guides_cover_pins $net]} {
      anahuac::fail "net $name has no guide over some of its pins after global routing" stage
    }
  }
  puts [format "global routing: %d of %d listed nets have new guides, no other net changed (%.1f s)" \
    $changed [llength $nets] $seconds]
}

proc anahuac::changes::route_retry {names} {
  variable retry_nets
  variable retry_pins
  variable routed

  if {$retry_nets eq {}} {
    anahuac::fail "route_retry without a detailed routing stop" stage
  }
  if {[lsort $names] ne [lsort $retry_nets]} {
    anahuac::fail "route_retry names $names, but routing stopped on $retry_nets" stage
  }
  set retry_nets {}
  set retry_pins {}
  foreach name $names {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed $names
  if {$retry_nets ne {}} {
    anahuac::fail "detailed routing stopped again on pins without access, nets $retry_nets" stage
  }
  set routed 1
}

# DRT-1231 (a pin without an access point) is the one expected stop. The
# nets of the named pins are kept for the route_retry line that follows, and
# the pins of each net for the screen and the charges of the ECO.
#
# ANAHUAC_TEST_DRT1231 stands in for the stop in tests: the first detailed
# routing of the process routes as usual and then stops on the listed pins.
# It acts in replay too, so a replay of such a list needs the same variable.
proc anahuac::changes::detailed {names} {
  variable retry_nets
  variable retry_pins
  variable test_stop_used

  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 1} message options]
  set log [utl::teeStringEnd]
  set pins {}
  if {!$failed} {
    foreach name $names {
      set net [find_net $name]
      if {[$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
        anahuac::fail "net $name has no wire after detailed routing" stage
      }
    }
    if {$test_stop_used || ![info exists ::env(ANAHUAC_TEST_DRT1231)]
        || [string trim $::env(ANAHUAC_TEST_DRT1231)] eq ""} {
      return
    }
    set test_stop_used 1
    set pins $::env(ANAHUAC_TEST_DRT1231)
    puts "test stop: detailed routing stops as if DRT-1231 named [llength $pins] pins"
  } else {
    if {![string match *DRT-1231* $message] && ![string match {*\[ERROR DRT-1231\]*} $log]} {
      return -options $options $message
    }
    foreach {match pin} [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $log] {
      lappend pins $pin
    }
  }
  set test_stop_used 1
  set nets {}
  set retry_pins {}
  foreach pin $pins {
    set net [pin_net $pin]
    if {$net ni $nets} {
      lappend nets $net
    }
    dict lappend retry_pins $net $pin
  }
  if {[llength $nets] == 0} {
    anahuac::fail "detailed routing stopped with DRT-1231 but named no pin" stage
  }
  set retry_nets [lsort $nets]
}

proc anahuac::changes::pin_net {pin} {
  set split [string last / $pin]
  if {$split < 0} {
    set bterm [[block] findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      anahuac::fail "DRT-1231 names pin $pin, which is on no net" stage
    }
    return [[$bterm getNet] getName]
  }
  set inst [[block] findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    anahuac::fail "DRT-1231 names pin $pin of no instance" stage
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    anahuac::fail "DRT-1231 names pin $pin, which is on no net" stage
  }
  return [[$iterm getNet] getName]
}

proc anahuac::changes::retry_nets {} {
  variable retry_nets
  return $retry_nets
}

# dict net -> pins that DRT-1231 named on it
proc anahuac::changes::retry_pins {} {
  variable retry_pins
  return $retry_pins
}

proc anahuac::changes::fill {} {
  variable config
  variable routed

  if {!$routed} {
    anahuac::fail "fill before routing" stage
  }
  filler_placement [dict get $config fill_cells]
  check_placement
  set routed 0
}
