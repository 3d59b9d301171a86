namespace eval anahuac {}
namespace eval anahuac::check {
  variable report {}
  variable totals_cache
  array set totals_cache {}
}

proc anahuac::check::note {name result detail} {
  variable report
  lappend report [list $name $result $detail]
}

proc anahuac::check::write_report {file} {
  variable report
  set channel [open $file w]
  puts $channel "check\tresult\tdetail"
  foreach row $report {
    puts $channel [join $row \t]
  }
  close $channel
}

# VERILOG
# A flat structural netlist as OpenROAD writes it: ports, wires, assigns and
# cell instances with named connections.

proc anahuac::check::plain {name} {
  return [string map {\\ {}} $name]
}

proc anahuac::check::verilog_tokens {text} {
  set text [regsub -all {//[^\n]*} $text {}]
  set text [regsub -all {/\*.*?\*/} $text {}]
  set pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|[0-9]+|[^\sA-Za-z0-9_\\]}
  set tokens {}
  foreach token [regexp -all -inline $pattern $text] {
    if {[string index $token 0] eq "\\"} {
      set token [string range $token 1 end]
    }
    lappend tokens $token
  }
  return $tokens
}

# Returns a dict: ports, widths (bus name -> {msb lsb}), aliases (pairs from
# assigns) and instances (name -> {master pins}), pins a dict pin -> net.
proc anahuac::check::read_verilog_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set tokens [verilog_tokens $text]
  set count [llength $tokens]

  set ports {}
  set widths {}
  set aliases {}
  set instances {}
  set module ""
  set index 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    switch -- $token {
      module {
        if {$module ne ""} {
          anahuac::fail "netlist $file holds more than one module; a flat netlist is needed"
        }
        set module [lindex $tokens [incr index]]
        while {$index < $count && [lindex $tokens $index] ne ";"} {
          incr index
        }
        incr index
      }
      input - output - inout - wire {
        incr index
        set range {}
        if {[lindex $tokens $index] eq "\["} {
          set msb [lindex $tokens [expr {$index + 1}]]
          set lsb [lindex $tokens [expr {$index + 3}]]
          set range [list $msb $lsb]
          incr index 5
        }
        while {$index < $count && [lindex $tokens $index] ne ";"} {
          set name [lindex $tokens $index]
          if {$name ne ","} {
            if {$range ne {}} {
              dict set widths [plain $name] $range
            }
            if {$token ne "wire"} {
              lappend ports [plain $name]
            }
          }
          incr index
        }
        incr index
      }
      assign {
        set index [expr {$index + 1}]
        set left {}
        while {[lindex $tokens $index] ne "="} {
          lappend left [lindex $tokens $index]
          incr index
        }
        incr index
        set right {}
        while {[lindex $tokens $index] ne ";"} {
          lappend right [lindex $tokens $index]
          incr index
        }
        incr index
        lappend aliases [list [expression_bits $left $widths] [expression_bits $right $widths]]
      }
      endmodule {
        incr index
      }
      default {
        set master $token
        set name [lindex $tokens [incr index]]
        if {[lindex $tokens [incr index]] ne "("} {
          anahuac::fail "netlist $file: cannot read the statement at '$master $name'"
        }
        incr index
        set pins {}
        while {[lindex $tokens $index] ne ")"} {
          if {[lindex $tokens $index] eq ","} {
            incr index
            continue
          }
          if {[lindex $tokens $index] ne "."} {
            anahuac::fail "netlist $file: instance $name connects pins by position; named connections are needed"
          }
          set pin [lindex $tokens [incr index]]
          incr index
          set depth 0
          set expression {}
          while {1} {
            set item [lindex $tokens [incr index]]
            if {$item eq "("} {
              incr depth
            } elseif {$item eq ")"} {
              if {$depth == 0} {
                break
              }
              incr depth -1
            }
            lappend expression $item
            if {$index >= $count} {
              anahuac::fail "netlist $file: instance $name is not closed"
            }
          }
          incr index
          set bits [expression_bits $expression $widths]
          if {[llength $bits] <= 1} {
            dict set pins $pin [lindex $bits 0]
          } else {
            set bit [llength $bits]
            foreach net $bits {
              incr bit -1
              dict set pins "$pin\[$bit\]" $net
            }
          }
        }
        incr index
        if {[lindex $tokens $index] ne ";"} {
          anahuac::fail "netlist $file: instance $name does not end with ';'"
        }
        incr index
        dict set instances [plain $name] [list $master $pins]
      }
    }
  }
  if {$module eq ""} {
    anahuac::fail "netlist $file holds no module"
  }
  return [dict create module $module ports $ports widths $widths aliases $aliases instances $instances]
}

# Net names of an expression, most significant bit first.
proc anahuac::check::expression_bits {expression widths} {
  set bits {}
  set items [lsearch -all -inline -not -exact $expression ,]
  set items [lsearch -all -inline -not -exact $items "\{"]
  set items [lsearch -all -inline -not -exact $items "\}"]
  set index 0
  set count [llength $items]
  while {$index < $count} {
    set name [lindex $items $index]
    if {[lindex $items [expr {$index + 1}]] eq "\["} {
      set first [lindex $items [expr {$index + 2}]]
      if {[lindex $items [expr {$index + 3}]] eq ":"} {
        set last [lindex $items [expr {$index + 4}]]
        set step [expr {$first >= $last ? -1 : 1}]
        for {set bit $first} {1} {incr bit $step} {
          lappend bits "[plain $name]\[$bit\]"
          if {$bit == $last} {
            break
          }
        }
        incr index 6
      } else {
        lappend bits "[plain $name]\[$first\]"
        incr index 4
      }
    } elseif {[dict exists $widths [plain $name]]} {
      lassign [dict get $widths [plain $name]] msb lsb
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {1} {incr bit $step} {
        lappend bits "[plain $name]\[$bit\]"
        if {$bit == $lsb} {
          break
        }
      }
      incr index
    } elseif {[regexp {^[0-9]+'} $name]} {
      lappend bits "constant:$name"
      incr index
    } else {
      lappend bits [plain $name]
      incr index
    }
  }
  return $bits
}

# NETLIST AGAINST DATABASE
# Cell for cell and pin for pin. Cells without signal pins (fill, taps,
# decaps) may be missing from the netlist.

proc anahuac::check::netlist_matches_database {file} {
  set netlist [read_verilog_netlist $file]
  set block [ord::get_db_block]

  # ALIASES
  # An assign joins two names on one net, and a port names its net.
  array set parent {}
  foreach pair [dict get $netlist aliases] {
    lassign $pair left right
    foreach a $left b $right {
      set root_a [alias_root parent $a]
      set root_b [alias_root parent $b]
      if {$root_a ne $root_b} {
        set parent($root_a) $root_b
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      set root_a [alias_root parent [plain [$bterm getName]]]
      set root_b [alias_root parent [plain [$net getName]]]
      if {$root_a ne $root_b} {
        set parent($root_a) $root_b
      }
    }
  }

  set problems {}
  set instances [dict get $netlist instances]
  set seen {}
  set pin_count 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set signal_iterms {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        lappend signal_iterms $iterm
      }
    }
    if {![dict exists $instances $name]} {
      if {[llength $signal_iterms] > 0} {
        lappend problems "instance $name ($master) is in the database but not in the netlist"
      }
      continue
    }
    dict set seen $name 1
    lassign [dict get $instances $name] netlist_master pins
    if {$netlist_master ne $master} {
      lappend problems "instance $name is $netlist_master in the netlist and $master in the database"
      continue
    }
    set db_pins {}
    foreach iterm $signal_iterms {
      set pin [[$iterm getMTerm] getName]
      set db_net [$iterm getNet]
      set db_name [expr {$db_net eq "NULL" ? "" : [plain [$db_net getName]]}]
      dict set db_pins $pin 1
      set netlist_name [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      incr pin_count
      if {$netlist_name eq "" && $db_name eq ""} {
        continue
      }
      if {$netlist_name eq "" || $db_name eq ""
          || [alias_root parent $netlist_name] ne [alias_root parent $db_name]} {
        lappend problems "pin $name/$pin is on '$netlist_name' in the netlist and on '$db_name' in the database"
      }
    }
    foreach pin [dict keys $pins] {
      if {![dict exists $db_pins $pin]} {
        lappend problems "pin $name/$pin of the netlist does not exist in the database"
      }
    }
  }
  foreach name [dict keys $instances] {
    if {![dict exists $seen $name]} {
      lappend problems "instance $name ([lindex [dict get $instances $name] 0]) is in the netlist but not in the database"
    }
  }

  set db_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend db_ports [plain [$bterm getName]]
    }
  }
  set netlist_ports {}
  foreach port [dict get $netlist ports] {
    if {[dict exists $netlist widths $port]} {
      lappend netlist_ports {*}[expression_bits [list $port] [dict get $netlist widths]]
    } else {
      lappend netlist_ports $port
    }
  }
  foreach port [lsort $netlist_ports] {
    if {$port ni $db_ports} {
      lappend problems "port $port is in the netlist but not in the database"
    }
  }
  foreach port [lsort $db_ports] {
    if {$port ni $netlist_ports} {
      lappend problems "port $port is in the database but not in the netlist"
    }
  }

  if {[llength $problems] > 0} {
    anahuac::fail "netlist $file does not match the database ([llength $problems] differences): [join [lrange $problems 0 4] {; }]"
  }
  return "[dict size $instances] instances, $pin_count pins"
}

proc anahuac::check::alias_root {parent_name name} {
  upvar 1 $parent_name parent
  while {[info exists parent($name)]} {
    set name $parent($name)
  }
  return $name
}

# LIBERTY
# Cell names are read with gzip and grep, because the kit's Liberty runs to
# several hundred megabytes.

proc anahuac::check::liberty_cells {file} {
  if {[catch {exec sh -c {gzip -dcf "$1" | grep -E '^[[:space:]]*cell[[:space:]]*\(' || true} sh $file} text]} {
    anahuac::fail "liberty $file cannot be read: $text"
  }
  set cells {}
  foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([^"\)\s]+)"?\s*\)} $text] {
    lappend cells $name
  }
  return $cells
}

proc anahuac::check::liberty_covers {cfg masters} {
  set pattern [dict get $cfg vt_pattern]
  set flavours [dict get $cfg vt_order]
  set detail {}
  dict for {corner files} [dict get $cfg liberty] {
    set cells {}
    foreach file $files {
      set found [liberty_cells $file]
      if {[llength $found] == 0} {
        anahuac::fail "liberty $file of corner $corner defines no cell"
      }
      foreach cell $found {
        dict set cells $cell 1
      }
    }
    set present {}
    foreach cell [dict keys $cells] {
      if {[regexp -- $pattern $cell -> base flavour]} {
        dict set present $flavour 1
      }
    }
    foreach flavour $flavours {
      if {![dict exists $present $flavour]} {
        anahuac::fail "liberty of corner $corner has no cell of Vt flavour $flavour (vt_order $flavours)"
      }
    }
    foreach master $masters {
      # Fill, decap and tap cells carry no timing, and the kit gives them no Liberty.
      if {$master in [dict get $cfg fill_cells] || $master in [dict get $cfg tap_cells]} {
        continue
      }
      if {![dict exists $cells $master]} {
        anahuac::fail "liberty of corner $corner has no cell $master, which the netlist uses"
      }
    }
    lappend detail "$corner [dict size $cells] cells"
  }
  return [join $detail ", "]
}

# SDC
# A name that matches nothing leaves a constraint out without an error, so
# every such warning from reading a mode's SDC is an input error.

proc anahuac::check::sdc_warnings {log} {
  set found {}
  foreach line [split $log \n] {
    if {[string match -nocase *spef* $line]} {
      continue
    }
    if {[regexp {^\[(WARNING|ERROR) (STA-\d+)\] (.*not found.*)$} $line -> level code message]} {
      lappend found "$code $message"
    }
  }
  return $found
}

# SPEF COMPARISON
# Total capacitance from each *D_NET line and the sum of its *RES section,
# in pF and ohm.

proc anahuac::check::spef_unit {value unit kind} {
  set scale [dict get {
    capacitance {F 1e12 PF 1 FF 1e-3 NF 1e3 UF 1e6}
    resistance {OHM 1 KOHM 1e3 MOHM 1e6}
  } $kind]
  set unit [string toupper $unit]
  if {![dict exists $scale $unit]} {
    anahuac::fail "SPEF unit $unit is not known" stage
  }
  return [expr {$value * [dict get $scale $unit]}]
}

proc anahuac::check::spef_totals {file} {
  set channel [open $file]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel

  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
    anahuac::fail "SPEF $file has no *C_UNIT line"
  }
  set c_scale [spef_unit $value $unit capacitance]
  if {![regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> value unit]} {
    anahuac::fail "SPEF $file has no *R_UNIT line"
  }
  set r_scale [spef_unit $value $unit resistance]

  set names {}
  set map_start [string first "*NAME_MAP" $text]
  set first_net [string first "\n*D_NET" $text]
  if {$first_net < 0} {
    anahuac::fail "SPEF $file has no *D_NET section"
  }
  if {$map_start >= 0 && $map_start < $first_net} {
    set map [string range $text $map_start $first_net]
    foreach {match index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)} $map] {
      dict set names *$index $name
    }
  }

  set totals {}
  set position $first_net
  while {$position >= 0} {
    set next [string first "\n*D_NET" $text [expr {$position + 1}]]
    set end [expr {$next < 0 ? [string length $text] : $next}]
    set section [string range $text [expr {$position + 1}] $end]
    if {![regexp {^\*D_NET\s+(\S+)\s+(\S+)} $section -> net cap]} {
      anahuac::fail "SPEF $file: cannot read the *D_NET line at offset $position"
    }
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    set resistance 0.0
    set res_start [string first "*RES" $section]
    if {$res_start >= 0} {
      set res_end [string first "*END" $section $res_start]
      set lines [string range $section [expr {$res_start + 4}] $res_end]
      foreach value [regexp -all -inline -line {^\s*\d+\s+\S+\s+\S+\s+(\S+)} $lines] {
        if {[string is double -strict $value]} {
          set resistance [expr {$resistance + $value}]
        }
      }
    }
    dict set totals [plain $net] [list [expr {$cap * $c_scale}] [expr {$resistance * $r_scale}]]
    set position $next
  }
  return $totals
}

# The corners often share one file, which is read once.
proc anahuac::check::cached_totals {file} {
  variable totals_cache
  set key [file normalize $file]
  if {![info exists totals_cache($key)]} {
    set totals_cache($key) [spef_totals $file]
  }
  return $totals_cache($key)
}

# Returns the count of own nets and the list of differing nets as
# {net what supplied own}.
proc anahuac::check::compare_spef {supplied own pct} {
  set theirs [cached_totals $supplied]
  set ours [cached_totals $own]
  set differences {}
  dict for {net values} $ours {
    if {![dict exists $theirs $net]} {
      lappend differences [list $net missing - -]
      continue
    }
    foreach what {capacitance resistance} ours_value $values theirs_value [dict get $theirs $net] {
      set scale [expr {max(abs($ours_value), abs($theirs_value))}]
      if {$scale > 0 && abs($ours_value - $theirs_value) > $pct / 100.0 * $scale} {
        lappend differences [list $net $what $theirs_value $ours_value]
      }
    }
  }
  dict for {net values} $theirs {
    if {![dict exists $ours $net]} {
      lappend differences [list $net extra - -]
    }
  }
  return [list [dict size $ours] $differences]
}
