namespace eval anahuac {}
namespace eval anahuac::extract {
  variable corners {slow typical fast}
  variable confirm_limit 40
  variable confirm_margin_um 3.0
}

proc anahuac::extract::wiring_id {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block anahuac_wiring_id]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc anahuac::extract::set_wiring_id {id} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block anahuac_wiring_id]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block anahuac_wiring_id $id
  } else {
    $property setValue $id
  }
}

proc anahuac::extract::new_wiring_id {} {
  return [format %x-%x [clock microseconds] [pid]]
}

# OpenRCX over the whole block with the sign-off rules. ASAP7 has one rule
# set, so the same extraction is written for every corner. The database must
# be written first, because extraction drops the router's patches.
proc anahuac::extract::run {cfg outdir} {
  variable corners

  set id [wiring_id]
  if {$id eq ""} {
    anahuac::fail "the database has no wiring id to extract against" stage
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $cfg rcx_rules]

  set raw $outdir/extracted.spef
  write_spef $raw
  foreach corner $corners {
    set in [open $raw]
    set out [open $outdir/$corner.spef w]
    puts $out "// anahuac_wiring_id $id"
    fcopy $in $out
    close $in
    close $out
  }
  file delete $raw
}

proc anahuac::extract::spef_wiring_id {file} {
  set channel [open $file]
  set first [gets $channel]
  close $channel
  if {[regexp {^// anahuac_wiring_id (\S+)$} $first -> id]} {
    return $id
  }
  return ""
}

# ROUTER MARKERS
# The checker works in tiles and reports false markers where a tile edge
# parts a via from its wire. A marker that the start does not have is kept
# only if a check of a box around it, whose tiles lie elsewhere, finds it
# again. Markers that match the start's are kept as they are, so the two
# counts compare like with like.

proc anahuac::extract::markers {file {start_file ""}} {
  variable confirm_limit
  set report [file rootname $file].drc
  file delete $report
  drt::check_drc -output_file $report
  set markers [lsort -unique [parse_drc $report]]

  if {$start_file ne ""} {
    set start {}
    foreach marker [read_markers $start_file] {
      dict set start $marker 1
    }
    set kept {}
    set new {}
    foreach marker $markers {
      if {[dict exists $start $marker]} {
        lappend kept $marker
      } else {
        lappend new $marker
      }
    }
    if {[llength $new] > $confirm_limit} {
      puts "router markers: [llength $new] new markers, too many to confirm one by one, all kept"
      lappend kept {*}$new
    } else {
      set dropped 0
      foreach marker $new {
        if {[confirm $marker [file rootname $file]_confirm.drc]} {
          lappend kept $marker
        } else {
          incr dropped
        }
      }
      puts "router markers: [llength $new] new markers, $dropped of them false at a tile edge"
    }
    set markers $kept
  }

  set channel [open $file w]
  puts $channel "# router markers, coordinates in um"
  puts $channel "count [llength $markers]"
  foreach marker $markers {
    puts $channel [list {*}$marker]
  }
  close $channel
  return [llength $markers]
}

proc anahuac::extract::confirm {marker report} {
  variable confirm_margin_um
  lassign $marker kind layer x1 y1 x2 y2 nets
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [list [expr {round(($x1 - $confirm_margin_um) * $dbu)}] [expr {round(($y1 - $confirm_margin_um) * $dbu)}] \
    [expr {round(($x2 + $confirm_margin_um) * $dbu)}] [expr {round(($y2 + $confirm_margin_um) * $dbu)}]]
  file delete $report
  drt::check_drc -box $box -output_file $report
  foreach found [parse_drc $report] {
    lassign $found other_kind other_layer ox1 oy1 ox2 oy2 other_nets
    if {$other_kind eq $kind && $other_layer eq $layer && [lsort $other_nets] eq [lsort $nets]
        && $ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} {
      return 1
    }
  }
  return 0
}

proc anahuac::extract::parse_drc {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set channel [open $report]
  set nets {}
  set kind ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      set nets {}
    } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> net]} {
          lappend nets $net
        }
      }
    } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $kind $layer $x1 $y1 $x2 $y2 [lsort $nets]]
    } elseif {$line ne "" && ![string match comment:* $line]} {
      close $channel
      anahuac::fail "unexpected line in router marker report $report: $line" stage
    }
  }
  close $channel
  return $markers
}

proc anahuac::extract::read_markers {file} {
  set markers {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [regexp {^count \d+$} $line]} {
      continue
    }
    lappend markers [lrange $line 0 end]
  }
  close $channel
  return $markers
}

proc anahuac::extract::marker_count {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^count (\d+)$} $text -> count]} {
    anahuac::fail "marker file $file has no count line" stage
  }
  return $count
}

# OPENS
# A net is open when the resistors of its SPEF section do not join all of
# its pins. Returns the names of such nets with two pins or more.

proc anahuac::extract::open_nets {file} {
  set channel [open $file]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel

  set names {}
  set first_net [string first "\n*D_NET" $text]
  set map_start [string first "*NAME_MAP" $text]
  if {$map_start >= 0 && $first_net > $map_start} {
    foreach {match index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)} \
        [string range $text $map_start $first_net]] {
      dict set names *$index $name
    }
  }

  set opens {}
  set position $first_net
  while {$position >= 0} {
    set next [string first "\n*D_NET" $text [expr {$position + 1}]]
    set end [expr {$next < 0 ? [string length $text] : $next}]
    set section [string range $text [expr {$position + 1}] $end]
    set position $next
    regexp {^\*D_NET\s+(\S+)} $section -> net
    set conn_start [string first "*CONN" $section]
    set cap_start [string first "*CAP" $section]
    if {$conn_start < 0} {
      continue
    }
    set pins {}
    foreach {match pin} [regexp -all -inline -line {^\*[IP]\s+(\S+)} \
        [string range $section $conn_start $cap_start]] {
      lappend pins $pin
    }
    if {[llength $pins] < 2} {
      continue
    }
    array unset parent
    set res_start [string first "*RES" $section]
    if {$res_start >= 0} {
      foreach {match a b} [regexp -all -inline -line {^\s*\d+\s+(\S+)\s+(\S+)\s+\S+} \
          [string range $section $res_start end]] {
        set root_a [root parent $a]
        set root_b [root parent $b]
        if {$root_a ne $root_b} {
          set parent($root_a) $root_b
        }
      }
    }
    set root [root parent [lindex $pins 0]]
    foreach pin [lrange $pins 1 end] {
      if {[root parent $pin] ne $root} {
        lappend opens [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
        break
      }
    }
  }
  return $opens
}

proc anahuac::extract::root {parent_name node} {
  upvar 1 $parent_name parent
  while {[info exists parent($node)]} {
    set node $parent($node)
  }
  return $node
}
