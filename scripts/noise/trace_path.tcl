# Worst path to one endpoint and the wires of its nets, for tracing a coupling loss.
#
#   openroad -no_init -no_splash -exit scripts/noise/trace_path.tcl
#
# with TRACE_DB and TRACE_OUT in the environment. TRACE_ENDPOINT names a pin as the timer
# prints it, and then TRACE_SPEF (one corner), TRACE_LIBERTY (that corner's files) and
# TRACE_SDC (one mode) are needed; TRACE_CHECK min gives the hold path. TRACE_NETS may name a
# file of further nets, one a line. Writes path.rpt, path_nets.tsv, wires.tsv (a via with its
# two routing layers), cells.tsv and gcells.tsv. A net that the database lacks is written as
# absent, because a removal takes its net away.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default ne ""} {
    return $default
  }
  puts stderr "trace_path: $name is not set"
  exit 2
}

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

# The report gives one path for each path group that reaches the endpoint; the one with the
# least slack is kept.
proc worst_path {text} {
  set best ""
  foreach block [lrange [split [string map {Startpoint: \x01Startpoint:} $text] \x01] 1 end] {
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
      puts stderr "trace_path: a path of the report has no slack"
      exit 2
    }
    if {$best eq "" || $slack < $best} {
      set best $slack
      set kept $block
    }
  }
  if {$best eq ""} {
    puts stderr "trace_path: the report holds no path"
    exit 2
  }
  return $kept
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set out [setting TRACE_OUT]
file mkdir $out
set endpoint [setting TRACE_ENDPOINT none]

# DATABASE
read_db [setting TRACE_DB]
set block [ord::get_db_block]

# TIMING
set path_nets {}
if {$endpoint ne "none"} {
  foreach file [setting TRACE_LIBERTY] {
    read_liberty $file
  }
  # The SDC takes port budgets from the clock arrival, so the wire is annotated first.
  read_spef [setting TRACE_SPEF]
  read_sdc [setting TRACE_SDC]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }

  set pin [sta::find_pin $endpoint]
  if {$pin eq "NULL"} {
    puts stderr "trace_path: no pin $endpoint"
    exit 2
  }
  set check [setting TRACE_CHECK max]
  set options [list -path_delay $check -to $pin -format full_clock_expanded -digits 3]
  set report [worst_path [captured {report_checks {*}$options -fields {cap slew input_pin}}]]
  set channel [open $out/path.rpt w]
  puts -nonewline $channel $report
  close $channel

  # Nets of the launch clock path come before the startpoint, those of the capture clock
  # path after the data arrival.
  set listed [worst_path [captured {report_checks {*}$options -fields {net}}]]
  regexp -line {^Startpoint: (\S+)} $listed -> startpoint
  set section launch_clock
  set rows {}
  foreach line [split $listed \n] {
    if {[regexp {data arrival time} $line]} {
      set section capture_clock
    } elseif {[regexp {(\S+) \(net\)\s*$} $line -> name]} {
      lappend rows [list $section $name]
      if {$name ni $path_nets} {
        lappend path_nets $name
      }
    } elseif {$section eq "launch_clock" && [regexp {[\^v] (\S+) \(} $line -> point]
              && ($point eq $startpoint || [string first $startpoint/ $point] == 0)} {
      set section data
    }
  }
  if {![llength $path_nets]} {
    puts stderr "trace_path: no net found on the path to $endpoint"
    exit 2
  }
  set channel [open $out/path_nets.tsv w]
  puts $channel "section\tnet"
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# NETS TO DRAW
set nets $path_nets
set extra [setting TRACE_NETS none]
if {$extra ne "none"} {
  set channel [open $extra]
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne "" && $name ni $nets} {
      lappend nets $name
    }
  }
  close $channel
}

# GCELL GRID
set grid [$block getGCellGrid]
set channel [open $out/gcells.tsv w]
puts $channel "axis\tlines"
puts $channel "x\t[join [$grid getGridX] ,]"
puts $channel "y\t[join [$grid getGridY] ,]"
puts $channel "dbu_per_micron\t[$block getDbUnitsPerMicron]"
close $channel

# WIRES
set channel [open $out/wires.tsv w]
puts $channel [join {net kind layer x_low y_low x_high y_high} \t]
set cells {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    puts $channel [join [list [plain $name] absent - 0 0 0 0] \t]
    continue
  }
  foreach iterm [$net getITerms] {
    set instance [$iterm getInst]
    dict set cells [plain [$instance getName]] [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $channel [join [list [plain $name] unrouted - 0 0 0 0] \t]
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set shape_path [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape_path]} {
      set shape [$shape_path cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set kind via
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer $bottom-$top
      } else {
        set kind wire
        set layer [[$shape getTechLayer] getName]
      }
      puts $channel [join [list [plain $name] $kind $layer \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
    }
  }
}
close $channel

# CELLS ON THOSE NETS
set channel [open $out/cells.tsv w]
puts $channel [join {cell master x y orient} \t]
dict for {name place} $cells {
  puts $channel [join [list $name {*}$place] \t]
}
close $channel
puts "trace_path: [llength $nets] nets drawn, [llength $path_nets] on the path"
