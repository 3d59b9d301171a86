namespace eval anahuac {}
namespace eval anahuac::eco {
  variable start_markers ""

  # Victim screen of this ECO: dict mode (stop, accept or off), victims and
  # windows files. The context holds the round's earlier lines and restores,
  # so that a back-out pass can charge named nets to the round's edits.
  variable screen {}
  variable context {}
  variable stopped {}
  variable accepted 0

  # The committed round whose wire a back-out pass puts back, empty in a
  # round, and each rewired net's outcome.
  variable rewire_from ""
  variable rewire_rows {}
}

# One round in one process: the incremental global router marks a net only
# through callbacks that -start_incremental registers, so it must be started
# before the first edit.
proc anahuac::eco::round {cfg state_odb spefs edit_lines outdir} {
  variable screen
  variable stopped
  variable accepted
  variable rewire_from
  variable rewire_rows
  read_db $state_odb
  anahuac::changes::setup $cfg
  set block [ord::get_db_block]
  set stopped {}
  set accepted 0
  set charges {}
  set rewire_rows {}
  set anahuac::changes::report_dir $outdir

  set header {}
  set swaps {}
  set edits {}
  set extra_nets {}
  foreach line $edit_lines {
    switch [lindex $line 0] {
      round {lappend header $line}
      swap {lappend swaps $line}
      resize - remove - restore {lappend edits $line}
      route {lappend extra_nets {*}[lindex $line 1]}
      default {
        anahuac::fail "an ECO round takes edits, not '[lindex $line 0]'" stage
      }
    }
  }

  # SWAPS
  # A swap keeps the footprint and pin shapes, so it is applied before the
  # router starts watching and its nets keep their wires.
  set applied $header
  foreach line $swaps {
    anahuac::changes::apply $line
    lappend applied $line
  }

  set rerouted [expr {[llength $edits] > 0 || [llength $extra_nets] > 0}]
  if {$rerouted} {
    timed eco_begin {anahuac::changes::apply eco_begin}
    lappend applied eco_begin

    # EDITS
    set nets $extra_nets
    set legalize {}
    set owners {}
    foreach line $edits {
      lassign $line verb name
      switch $verb {
        resize {
          set own [anahuac::changes::signal_nets [anahuac::changes::find_inst $name]]
          lappend legalize $name
        }
        remove {
          set own [list [lindex $line 3]]
        }
        restore {
          set own [lrange $line 3 4]
          lappend legalize $name
        }
      }
      lappend nets {*}$own
      foreach net $own {
        dict lappend owners $net $name
      }
      anahuac::changes::apply $line
      lappend applied $line
    }

    # LEGALIZE
    set line [list legalize [lsort -unique $legalize]]
    timed legalize {anahuac::changes::apply $line}
    lappend applied $line
    foreach name [anahuac::changes::moved_instances] {
      lappend nets {*}[anahuac::changes::signal_nets [anahuac::changes::find_inst $name]]
    }

    # ROUTE
    set existing {}
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend existing $name
      }
    }

    # REWIRE
    set rewire_nets {}
    if {$rewire_from ne ""} {
      set rewire_nets [anahuac::changes::rewire_candidates $rewire_from $existing]
    }
    if {[llength $rewire_nets] > 0} {
      set digest [anahuac::changes::wire_digest [anahuac::changes::checkpoint_block $rewire_from] $rewire_nets]
      set line [list rewire $rewire_from $digest $rewire_nets]
      anahuac::changes::apply $line
      lappend applied $line
      puts "rewire: [llength $rewire_nets] of [llength $existing] nets connect as in round $rewire_from"
    }

    # The route line runs in two halves here, so that the new guides are
    # screened before detailed routing.
    set line [list route $existing]
    timed global_route {anahuac::changes::route_global $existing}
    set rows [guide_screen $existing $owners]
    if {[llength $rows] > 0 && [screen_mode] eq "stop"} {
      write_screen $outdir/screen.tsv $rows
      set stopped $rows
      return $applied
    }
    if {[llength $rows] > 0} {
      write_screen $outdir/screen.tsv $rows
      set accepted [llength $rows]
      puts "guide screen: [llength $rows] hits accepted"
    }
    timed detailed_route {anahuac::changes::route_detailed $existing}
    lappend applied $line

    if {[anahuac::changes::retry_nets] ne {}} {
      lassign [named_screen $edits] rows charges
      if {[llength $rows] > 0 && [screen_mode] eq "stop"} {
        write_screen $outdir/screen.tsv $rows
        set stopped $rows
        return $applied
      }
      if {[llength $rows] > 0} {
        write_screen $outdir/screen.tsv $rows
        incr accepted [llength $rows]
        puts "named net screen: [llength $rows] hits accepted"
      }
      set line [list route_retry [anahuac::changes::retry_nets]]
      puts "route_retry after DRT-1231 on [llength [lindex $line 1]] nets"
      timed route_retry {anahuac::changes::apply $line}
      lappend applied $line
    }

    if {[llength $rewire_nets] > 0} {
      set line [list reroute [anahuac::changes::conflict_nets]]
      puts "reroute: [llength [lindex $line 1]] rewired nets conflict with wire drawn since"
      timed reroute {anahuac::changes::apply $line}
      lappend applied $line
      set rewire_rows [anahuac::changes::rewire_outcomes]
    }

    timed fill {anahuac::changes::apply fill}
    lappend applied fill
    anahuac::extract::set_wiring_id [anahuac::extract::new_wiring_id]
  }

  # CHECKPOINT
  write_db $outdir/state.odb
  anahuac::changes::write $outdir/applied.txt $applied
  write_restores $outdir/restore.txt $edits
  anahuac::timing::write_tsv $outdir/charged.tsv {net edit} $charges
  if {[llength $rewire_rows] > 0} {
    anahuac::timing::write_tsv $outdir/rewire.tsv {net outcome} $rewire_rows
  }

  if {$rerouted} {
    timed markers {anahuac::extract::markers $outdir/markers.txt $anahuac::eco::start_markers}
    timed extraction {anahuac::extract::run $cfg $outdir}
  } else {
    # A swap-only state keeps its wiring id and is timed on the SPEF of its
    # last reroute.
    set id [anahuac::extract::wiring_id]
    dict for {corner file} $spefs {
      if {[anahuac::extract::spef_wiring_id $file] ne $id} {
        anahuac::fail "SPEF $file does not carry wiring id $id of $state_odb" stage
      }
      file copy -force $file $outdir/$corner.spef
    }
    set markers [file dirname [dict get $spefs slow]]/markers.txt
    if {![file exists $markers]} {
      anahuac::fail "no router markers beside $markers" stage
    }
    file copy -force $markers $outdir/markers.txt
  }
  return $applied
}

proc anahuac::eco::timed {step script} {
  set begin [clock milliseconds]
  uplevel 1 $script
  puts [format "eco step %s took %.1f s" $step [expr {([clock milliseconds] - $begin) / 1000.0}]]
}

proc anahuac::eco::write_restores {file edits} {
  set lines {}
  foreach line $edits {
    if {[lindex $line 0] eq "remove"} {
      lappend lines [set anahuac::changes::restore_lines([lindex $line 1])]
    }
  }
  anahuac::changes::write $file $lines
}

# Lines that undo the given instances' edits, last edit first. A restore
# needs its input net, so a removal that deleted that net goes back too.
proc anahuac::eco::backout_lines {applied restores names} {
  set restore_of {}
  foreach line $restores {
    dict set restore_of [lindex $line 1] $line
  }
  set edits {}
  foreach line $applied {
    if {[lindex $line 0] in {swap resize remove restore}} {
      lappend edits $line
    }
  }

  set chosen [lsort -unique $names]
  set grown 1
  while {$grown} {
    set grown 0
    foreach line $edits {
      lassign $line verb name
      if {$verb ne "remove" || $name ni $chosen} {
        continue
      }
      set in_net [lindex $line 3]
      foreach other $edits {
        lassign $other other_verb other_name
        if {$other_verb eq "remove" && [lindex $other 4] eq $in_net && $other_name ni $chosen} {
          lappend chosen $other_name
          set grown 1
        }
      }
    }
  }

  set lines {}
  foreach line [lreverse $edits] {
    lassign $line verb name from to
    if {$name ni $chosen} {
      continue
    }
    switch $verb {
      swap - resize {
        lappend lines [list $verb $name $to $from]
      }
      remove {
        if {![dict exists $restore_of $name]} {
          anahuac::fail "no restore record for removed instance $name" stage
        }
        lappend lines [dict get $restore_of $name]
      }
      restore {
        lassign $line verb name master in_net out_net
        lappend lines [list remove $name $master $in_net $out_net]
      }
    }
  }
  return [list $chosen $lines]
}

# VICTIM SCREEN

proc anahuac::eco::screen_mode {} {
  variable screen
  if {[dict exists $screen mode]} {
    return [dict get $screen mode]
  }
  return off
}

proc anahuac::eco::occupancy {} {
  variable screen
  variable occupancy
  if {![info exists occupancy]} {
    set occupancy [anahuac::victims::read_windows [dict get $screen windows]]
  }
  return $occupancy
}

proc anahuac::eco::victim_nets {} {
  variable screen
  variable victims
  if {![info exists victims]} {
    set victims [anahuac::victims::read_victims [dict get $screen victims]]
  }
  return $victims
}

proc anahuac::eco::write_screen {file rows} {
  anahuac::timing::write_tsv $file {edit net reason} [lsort -unique $rows]
}

# Rows "edit net victim_guides" for every rerouted net whose new guides enter a
# victim's window. A net that no edit owns (a noise run's) is not screened.
proc anahuac::eco::guide_screen {names owners} {
  if {[screen_mode] eq "off"} {
    return {}
  }
  set occupancy [occupancy]
  set rows {}
  foreach name $names {
    if {![dict exists $owners $name]} {
      continue
    }
    set net [anahuac::changes::find_net $name]
    if {[anahuac::victims::hits $occupancy [anahuac::victims::guide_cells $net]]} {
      foreach edit [lsort -unique [dict get $owners $name]] {
        lappend rows [list $edit [anahuac::session::plain $name] victim_guides]
      }
    }
  }
  return $rows
}

# Gcells of the cells of the ECO's resizes, removals and restores, and of the
# round's earlier ones: dict edit -> list of "gx,gy". A removed cell counts at
# the place that its restore record keeps. Swaps keep their pins and are left out.
proc anahuac::eco::edit_gcells {edits} {
  variable context
  set block [ord::get_db_block]
  set records {}
  if {[dict exists $context restores]} {
    foreach line [dict get $context restores] {
      dict set records [lindex $line 1] $line
    }
  }
  foreach name [array names anahuac::changes::restore_lines] {
    dict set records $name [set anahuac::changes::restore_lines($name)]
  }
  set lines $edits
  if {[dict exists $context lines]} {
    set lines [concat [dict get $context lines] $edits]
  }
  set result {}
  foreach line $lines {
    lassign $line verb name
    if {$verb ni {resize remove restore} || [dict exists $result $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      dict set result $name [anahuac::victims::box_gcells [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[dict exists $records $name]} {
      lassign [dict get $records $name] verb name master in_net out_net x y
      set cell [anahuac::changes::find_master $master]
      dict set result $name [anahuac::victims::box_gcells $x $y \
        [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
    }
  }
  return $result
}

# Screens the nets that a DRT-1231 stop named. Returns {rows charges}: rows
# "edit net blocked_pin" for the edits in the gcell of a blocked pin on a net
# that is a victim or enters a window, and charges "net edit" for every named
# net, to the edits in the gcells of its blocked pins.
proc anahuac::eco::named_screen {edits} {
  set cells [edit_gcells $edits]
  set screened [expr {[screen_mode] ne "off"}]
  set rows {}
  set charges {}
  dict for {name pins} [anahuac::changes::retry_pins] {
    set plain [anahuac::session::plain $name]
    set near {}
    foreach pin $pins {
      set gcell [anahuac::victims::pin_gcell $pin]
      dict for {edit edit_cells} $cells {
        if {$gcell in $edit_cells} {
          dict set near $edit 1
        }
      }
    }
    set near [lsort [dict keys $near]]
    if {[llength $near] == 0} {
      puts "DRT-1231 named net $name, with no edit in the gcells of its pins $pins"
    }
    set inside 0
    if {$screened} {
      set net [anahuac::changes::find_net $name]
      set inside [expr {[dict exists [victim_nets] $plain]
        || [anahuac::victims::hits [occupancy] [anahuac::victims::wire_cells $net]]
        || [anahuac::victims::hits [occupancy] [anahuac::victims::guide_cells $net]]}]
    }
    if {$inside && [llength $near] > 0} {
      foreach edit $near {
        lappend rows [list $edit $plain blocked_pin]
      }
    }
    foreach edit $near {
      lappend charges [list $plain $edit]
    }
  }
  return [list $rows $charges]
}
