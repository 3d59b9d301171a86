namespace eval anahuac {}
namespace eval anahuac::changes {
  variable arity {
    start 2 round 2 eco_begin 1 swap 4 resize 4 remove 5 restore 9
    legalize 2 rewire 4 route 2 route_retry 2 reroute 2 fill 1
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

  # Wire taken back from a committed checkpoint: dict round -> database,
  # the nets waiting for the route line, the nets given that wire, and the
  # rewired nets that the last detailed routing left markers on.
  variable checkpoints {}
  variable checkpoint_blocks {}
  variable rewire_round ""
  variable rewire_pending {}
  variable rewired {}
  variable conflicts {}
  variable report_dir ""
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
    rewire {
      if {![string is integer -strict [lindex $line 1]] || [lindex $line 1] < 0} {
        return "rewire needs the number of a committed round"
      }
      if {![regexp {^[0-9a-f]{64}$} [lindex $line 2]]} {
        return "rewire needs a SHA256 checksum of the wire"
      }
      if {[llength [lindex $line 3]] == 0} {
        return "rewire names no net"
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
# eco_begin, edits, legalize, rewire, route, route_retry, reroute, fill. A
# round with a rewire line has exactly one reroute line, and no other has one.
proc anahuac::changes::check_order {lines numbers} {
  set phase start
  set index 0
  set rewire 0
  foreach line $lines number $numbers {
    incr index
    set verb [lindex $line 0]
    set allowed [dict get {
      start {round}
      round {round swap eco_begin}
      swaps {round swap eco_begin}
      eco_begin {resize remove restore legalize}
      edits {resize remove restore legalize}
      legalize {rewire route}
      rewire {route}
      route {route_retry reroute fill}
      route_retry {reroute fill}
      reroute {fill}
      fill {round}
    } $phase]
    if {$index == 1} {
      set phase start
      continue
    }
    if {$verb ni $allowed} {
      return "line $number: $verb cannot follow [expr {$phase eq "swaps" || $phase eq "edits" ? "an edit" : $phase}]"
    }
    switch $verb {
      rewire {set rewire 1}
      reroute {
        if {!$rewire} {
          return "line $number: reroute in a round without a rewire line"
        }
        set rewire 0
      }
      fill {
        if {$rewire} {
          return "line $number: a round with a rewire line ends without its reroute line"
        }
      }
    }
    set phase [dict get {
      round round swap swaps eco_begin eco_begin resize edits remove edits restore edits
      legalize legalize rewire rewire route route route_retry route_retry reroute reroute fill fill
    } $verb]
  }
  if {$phase in {eco_begin edits legalize rewire route route_retry reroute}} {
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
    rewire {
      rewire {*}[lrange $line 1 end]
    }
    route {
      route [lindex $line 1]
    }
    route_retry {
      route_retry [lindex $line 1]
    }
    reroute {
      reroute [lindex $line 1]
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
  variable rewire_pending
  variable rewired
  variable conflicts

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
  set rewire_pending {}
  set rewired {}
  set conflicts {}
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
  place_rewires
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
  variable rewired

  # The router's own markers tell which rewired nets now conflict.
  set report ""
  set command {detailed_route -verbose 1}
  if {[llength $rewired] > 0} {
    set report [report_file route_markers.rpt]
    file delete $report
    lappend command -output_drc $report
  }
  utl::teeStringBegin
  set failed [catch {{*}$command} message options]
  set log [utl::teeStringEnd]
  set pins {}
  if {!$failed} {
    foreach name $names {
      set net [find_net $name]
      if {[$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
        anahuac::fail "net $name has no wire after detailed routing" stage
      }
    }
    if {$report ne ""} {
      find_conflicts $report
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

# WIRE OF A COMMITTED CHECKPOINT
# A back-out pass puts the wire of the last committed checkpoint back on the
# nets whose connections it restores exactly. The checkpoint is read as a
# second database, and each wire is decoded there and encoded here, with
# layers, vias and pins mapped by name.

proc anahuac::changes::set_checkpoints {files} {
  variable checkpoints
  set checkpoints $files
}

proc anahuac::changes::report_file {name} {
  variable report_dir
  if {$report_dir eq ""} {
    close [file tempfile path $name]
    return $path
  }
  return [file join $report_dir $name]
}

proc anahuac::changes::checkpoint_block {round} {
  variable checkpoints
  variable checkpoint_blocks
  if {[dict exists $checkpoint_blocks $round]} {
    return [dict get $checkpoint_blocks $round]
  }
  if {![dict exists $checkpoints $round]} {
    set known [expr {[dict size $checkpoints] ? "only that of round [join [dict keys $checkpoints] {, }]" : "none"}]
    anahuac::fail "rewire takes wire from round $round, but the committed checkpoint before this round is $known" stage
  }
  set file [dict get $checkpoints $round]
  if {![file isfile $file]} {
    anahuac::fail "the database $file of committed round $round does not exist" stage
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message] || [$database getChip] eq "NULL"} {
    anahuac::fail "the database $file of committed round $round cannot be read: $message" stage
  }
  set block [[$database getChip] getBlock]
  dict set checkpoint_blocks $round $block
  return $block
}

# Pins of a net with, for each cell pin, the cell's place and the pin's
# shapes in its master, so that a swap to a cell of the same footprint
# keeps the signature and a resize or a move changes it.
proc anahuac::changes::connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$inst getName] [$mterm getName] [$inst getLocation] [$inst getOrient] [lsort $shapes]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

# The wire as text, one operation a line, with every object named, so that
# two databases' wires compare by value. Junctions keep their positions, so
# a copy matches only if it has the same shape of paths.
proc anahuac::changes::wire_text {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lines {}
  while {1} {
    set op [$decoder next]
    set id [$decoder getJunctionId]
    switch $op {
      0 {lappend lines [list path [[$decoder getLayer] getName] [$decoder getWireType]]}
      1 {lappend lines [list junction [$decoder getJunctionValue] [$decoder getWireType]]}
      2 {lappend lines [list short [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]]}
      3 {lappend lines [list vwire [[$decoder getLayer] getName] [$decoder getWireType] [$decoder getJunctionValue]]}
      4 {lappend lines [list point $id {*}[$decoder getPoint]]}
      5 {lappend lines [list point_ext $id {*}[$decoder getPoint_ext]]}
      6 {lappend lines [list via $id [[$decoder getVia] getName]]}
      7 {lappend lines [list tech_via $id [[$decoder getTechVia] getName]]}
      8 {lappend lines [list rect {*}[rect_of $wire $id]]}
      9 {
        set iterm [$decoder getITerm]
        lappend lines [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      }
      10 {lappend lines [list bterm [[$decoder getBTerm] getName]]}
      11 {lappend lines [list rule]}
      12 break
      default {anahuac::fail "unknown wire operation $op" stage}
    }
    if {$op in {0 1 2 3 4 5 7} && [$decoder getColor] ne "NULL"} {
      lappend lines [list color [$decoder getColor]]
    }
  }
  return [join $lines \n]
}

# The decoder's rectangle comes back through reference arguments, which the
# Tcl binding cannot pass, so its four offsets are read from the wire data.
proc anahuac::changes::rect_of {wire id} {
  return [list [$wire getData $id] [$wire getData [expr {$id + 1}]] [$wire getData [expr {$id + 2}]] \
    [$wire getData [expr {$id + 3}]]]
}

# Whether a checkpoint wire can be copied: a non-default rule or a mask
# colour has no mapping here, and such a net is routed afresh.
proc anahuac::changes::copyable {wire} {
  foreach line [split [wire_text $wire] \n] {
    if {[lindex $line 0] in {rule color}} {
      return 0
    }
  }
  return 1
}

# Nets of NAMES whose connections equal those in the checkpoint of ROUND
# and whose wire there can be copied.
proc anahuac::changes::rewire_candidates {round names} {
  set source [checkpoint_block $round]
  set result {}
  foreach name $names {
    set net [[block] findNet $name]
    set old [$source findNet $name]
    if {$net eq "NULL" || $old eq "NULL" || [$net isSpecial] || [$old getWire] eq "NULL"} {
      continue
    }
    if {[connections $net] eq [connections $old] && [copyable [$old getWire]]} {
      lappend result $name
    }
  }
  return [lsort $result]
}

proc anahuac::changes::wire_digest {block names} {
  set text ""
  foreach name $names {
    set net [$block findNet $name]
    append text $name\n
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      append text [wire_text [$net getWire]]\n
    }
  }
  return [lindex [exec sha256sum << $text] 0]
}

proc anahuac::changes::rewire {round digest names} {
  variable eco_active
  variable rewire_round
  variable rewire_pending

  if {!$eco_active} {
    anahuac::fail "rewire outside an ECO" stage
  }
  set source [checkpoint_block $round]
  foreach name $names {
    set net [find_net $name]
    set old [$source findNet $name]
    if {$old eq "NULL" || [$old getWire] eq "NULL"} {
      anahuac::fail "rewire $name: the net has no wire in the checkpoint of round $round" stage
    }
    if {[connections $net] ne [connections $old]} {
      anahuac::fail "rewire $name: its pins or the places of its cells differ from the checkpoint of round $round" stage
    }
  }
  set found [wire_digest $source $names]
  if {$found ne $digest} {
    anahuac::fail "rewire: the checkpoint of round $round gives these nets wire $found, the list expects $digest" stage
  }
  set rewire_round $round
  set rewire_pending $names
}

# Runs between global and detailed routing: the route line has destroyed
# the listed wires and given every listed net new guides, which a rewired net
# keeps for a later reroute.
proc anahuac::changes::place_rewires {} {
  variable rewire_round
  variable rewire_pending
  variable rewired

  if {[llength $rewire_pending] == 0} {
    return
  }
  set source [checkpoint_block $rewire_round]
  foreach name $rewire_pending {
    set net [find_net $name]
    set old [$source findNet $name]
    copy_wire [$old getWire] $net
    if {[wire_text [$net getWire]] ne [wire_text [$old getWire]]} {
      anahuac::fail "rewire $name: the copied wire differs from the checkpoint's" stage
    }
  }
  set rewired $rewire_pending
  set rewire_pending {}
  puts "rewire: [llength $rewired] nets take the wire of round $rewire_round"
}

proc anahuac::changes::copy_wire {source net} {
  set block [block]
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin $wire
  set name [$net getName]
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 {
        $encoder newPath [find_layer $tech [$decoder getLayer]] [$decoder getWireType]
      }
      1 {
        set junction [$decoder getJunctionValue]
        set type [$decoder getWireType]
        switch [$decoder peek] {
          5 {
            $decoder next
            $encoder newPathExt $junction [lindex [$decoder getPoint_ext] 2] $type
          }
          4 {
            $decoder next
            $encoder newPath $junction $type
          }
          default {
            anahuac::fail "rewire $name: a junction without a point" stage
          }
        }
      }
      2 {
        $encoder newPathShort [$decoder getJunctionValue] [find_layer $tech [$decoder getLayer]] [$decoder getWireType]
      }
      3 {
        $encoder newPathVirtualWire [$decoder getJunctionValue] [find_layer $tech [$decoder getLayer]] \
          [$decoder getWireType]
      }
      4 {
        $encoder addPoint {*}[$decoder getPoint]
      }
      5 {
        $encoder addPoint {*}[$decoder getPoint_ext]
      }
      6 {
        set via [$decoder getVia]
        set copy [$block findVia [$via getName]]
        if {$copy eq "NULL"} {
          set copy [odb::dbVia_copy $block $via]
        }
        $encoder addVia $copy
      }
      7 {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        if {$via eq "NULL"} {
          anahuac::fail "rewire $name: via [[$decoder getTechVia] getName] is not in the technology" stage
        }
        $encoder addTechVia $via
      }
      8 {
        $encoder addRect {*}[rect_of $source [$decoder getJunctionId]]
      }
      9 {
        set iterm [$decoder getITerm]
        set pin [[find_inst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
        $encoder addITerm $pin
      }
      10 {
        $encoder addBTerm [[$block findBTerm [[$decoder getBTerm] getName]]]
      }
      default {
        anahuac::fail "rewire $name: wire operation $op cannot be copied" stage
      }
    }
  }
  $encoder end
}

proc anahuac::changes::find_layer {tech layer} {
  set found [$tech findLayer [$layer getName]]
  if {$found eq "NULL"} {
    anahuac::fail "layer [$layer getName] is not in the technology" stage
  }
  return $found
}

proc anahuac::changes::find_conflicts {report} {
  variable rewired
  variable conflicts
  set named {}
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> net]} {
            dict set named $net 1
          }
        }
      }
    }
    close $channel
  }
  set conflicts {}
  foreach name $rewired {
    if {[dict exists $named $name] || [dict exists $named [string map {\\ {}} $name]]} {
      lappend conflicts $name
    }
  }
  set conflicts [lsort $conflicts]
}

# Rewired nets that the last detailed routing left markers on.
proc anahuac::changes::conflict_nets {} {
  variable conflicts
  return $conflicts
}

# Gives the conflicting rewired nets fresh wire along the guides of their
# route line.
proc anahuac::changes::reroute {names} {
  variable rewired
  variable conflicts
  variable routed

  if {!$routed || [llength $rewired] == 0} {
    anahuac::fail "reroute without a rewire and a route before it" stage
  }
  if {[lsort $names] ne $conflicts} {
    anahuac::fail "reroute names {$names}, but detailed routing left markers on the rewired nets {$conflicts}" stage
  }
  foreach name $names {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {[llength $names] > 0} {
    set kept $rewired
    set rewired {}
    detailed $names
    set rewired $kept
    if {[retry_nets] ne {}} {
      anahuac::fail "detailed routing stopped on pins without access while rerouting rewired nets, nets [retry_nets]" stage
    }
  }
}

# Each rewired net with its outcome: restored when it was not rerouted and
# its wire still equals the checkpoint's, rerouted otherwise.
proc anahuac::changes::rewire_outcomes {} {
  variable rewired
  variable rewire_round
  variable conflicts
  if {[llength $rewired] == 0} {
    return {}
  }
  set source [checkpoint_block $rewire_round]
  set rows {}
  foreach name $rewired {
    set net [find_net $name]
    set old [$source findNet $name]
    set same [expr {$name ni $conflicts && [$net getWire] ne "NULL"
      && [wire_text [$net getWire]] eq [wire_text [$old getWire]]}]
    lappend rows [list $name [expr {$same ? "restored" : "rerouted"}]]
  }
  return $rows
}
