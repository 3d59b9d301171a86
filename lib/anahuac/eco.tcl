namespace eval anahuac {}
namespace eval anahuac::eco {
  variable start_markers ""
}

# One round in one process: the incremental global router marks a net only
# through callbacks that -start_incremental registers, so it must be started
# before the first edit.
proc anahuac::eco::round {cfg state_odb spefs edit_lines outdir} {
  read_db $state_odb
  anahuac::changes::setup $cfg
  set block [ord::get_db_block]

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
    foreach line $edits {
      lassign $line verb name
      switch $verb {
        resize {
          lappend nets {*}[anahuac::changes::signal_nets [anahuac::changes::find_inst $name]]
          lappend legalize $name
        }
        remove {
          lappend nets [lindex $line 3]
        }
        restore {
          lappend nets [lindex $line 3] [lindex $line 4]
          lappend legalize $name
        }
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
    set line [list route $existing]
    timed route {anahuac::changes::apply $line}
    lappend applied $line
    if {[anahuac::changes::retry_nets] ne {}} {
      set line [list route_retry [anahuac::changes::retry_nets]]
      puts "route_retry after DRT-1231 on [llength [lindex $line 1]] nets"
      timed route_retry {anahuac::changes::apply $line}
      lappend applied $line
    }

    timed fill {anahuac::changes::apply fill}
    lappend applied fill
    anahuac::extract::set_wiring_id [anahuac::extract::new_wiring_id]
  }

  # CHECKPOINT
  write_db $outdir/state.odb
  anahuac::changes::write $outdir/applied.txt $applied
  write_restores $outdir/restore.txt $edits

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
