namespace eval anahuac {}
namespace eval anahuac::session {
  variable config {}
  variable main_mode {}
  variable scene_list {}
  variable scene_names {}
  variable failure input
  variable sdc_records {}
  variable sdc_unmatched {}
  variable recording {}
  variable clock_nets {}
  variable single_view {}
  variable corner_libraries {}
}

# Liberty warnings that the ASAP7 libraries raise by the hundred and that change no timing:
# a timing group on an output port, and an arc that one corner's cell lacks.
foreach message_id {1111 1212} {
  sta::suppress_msg_id $message_id
}

proc anahuac::session::load {config odb spefs args} {
  variable main_mode
  variable scene_list
  variable scene_names
  variable failure
  variable corner_libraries

  set check_wiring 1
  set failure ""
  foreach {key value} $args {
    switch -- $key {
      -check_wiring_id { set check_wiring $value }
      -failure { set failure $value }
      default { anahuac::fail "session load: unknown option $key" stage }
    }
  }
  if {$failure eq ""} {
    set failure [expr {$check_wiring ? "stage" : "input"}]
  }
  set anahuac::session::config $config

  # INPUTS
  if {![file isfile $odb]} {
    anahuac::fail "database $odb does not exist" $failure
  }
  foreach corner {slow typical fast} {
    if {![dict exists $spefs $corner] || ![file isfile [dict get $spefs $corner]]} {
      anahuac::fail "no SPEF for the $corner corner" $failure
    }
    if {![dict exists $config liberty $corner]} {
      anahuac::fail "no Liberty for the $corner corner" input
    }
  }
  set modes [dict get $config modes]
  set main_mode [lindex $modes 0]

  catch {set_thread_count [dict get $config threads]}

  # DATABASE
  if {[catch {read_db $odb} message]} {
    anahuac::fail "database $odb cannot be read: $message" $failure
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    anahuac::fail "database $odb holds no block" input
  }

  # LIBERTY
  set files {}
  dict for {corner paths} [dict get $config liberty] {
    foreach path $paths {
      if {$path ni $files} {
        lappend files $path
      }
    }
  }
  foreach path $files {
    if {![file isfile $path]} {
      anahuac::fail "Liberty file $path does not exist" input
    }
    if {[catch {read_liberty $path} message]} {
      anahuac::fail "Liberty file $path cannot be read: $message" input
    }
  }
  set corner_libraries [corner_libraries $config]

  # PARASITICS
  foreach corner {slow typical fast} {
    if {[catch {read_spef -name $corner [dict get $spefs $corner]} message]} {
      anahuac::fail "SPEF [dict get $spefs $corner] of the $corner corner cannot be read: $message" $failure
    }
  }

  # SCENES
  # The scenes exist before the SDC is read, so that a port budget taken from the clock
  # tree's arrival sees the routed wire at the slow and fast corners. The order of
  # definition fixes the position of each scene in an edge's delay list.
  set scene_list {}
  foreach {mode sdc} $modes {
    sta::set_mode_cmd $mode
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      define_scene $scene -mode $mode -liberty [dict get $config liberty $corner] -spef $corner
      lappend scene_list [list $scene $mode $corner]
    }
    if {$mode eq $main_mode} {
      define_scene ${main_mode}_typical -mode $main_mode \
        -liberty [dict get $config liberty typical] -spef typical
    }
  }

  # CONSTRAINTS
  foreach {mode sdc} $modes {
    read_mode_sdc $mode $sdc
  }
  set scene_names [sta::scenes]
  foreach name [concat [lmap entry $scene_list {lindex $entry 0}] ${main_mode}_typical] {
    if {$name ni $scene_names} {
      anahuac::fail "scene $name was not defined" stage
    }
  }
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  sta::set_cmd_scene [sta::find_scene ${main_mode}_slow]

  # ANNOTATION
  foreach corner {slow typical fast} {
    check_annotation $corner [dict get $spefs $corner] $check_wiring
  }

  find_clock_nets
  find_single_view $config
  return
}

# A name as the timer prints it: the database keeps escapes before brackets and dots.
proc anahuac::session::plain {name} {
  return [string map {\\ {}} $name]
}

proc anahuac::session::scenes {} {
  variable scene_list
  return $scene_list
}

proc anahuac::session::typical_scene {} {
  variable main_mode
  return ${main_mode}_typical
}

proc anahuac::session::main_mode {} {
  variable main_mode
  return $main_mode
}

# Position of a scene in the delay list of an edge arc (two entries, min then max, a scene).
proc anahuac::session::scene_index {scene} {
  variable scene_names
  set index [lsearch -exact $scene_names $scene]
  if {$index < 0} {
    anahuac::fail "unknown scene $scene" stage
  }
  return $index
}

proc anahuac::session::all_scenes {} {
  variable scene_names
  return $scene_names
}

# SDC

# Reads one mode's SDC the way read_sdc -mode does, recording every object that the file
# names through get_cells, get_pins, get_nets and get_ports. Clocks are propagated, and a
# clock latency on a pin is dropped, as sign-off does after the tree is built.
proc anahuac::session::read_mode_sdc {mode sdc} {
  variable recording
  variable failure

  if {![file isfile $sdc]} {
    anahuac::fail "SDC $sdc of mode $mode does not exist" input
  }
  set recording $mode
  set ::clock_tree_built 1
  # Sign-off's helper guards the input delays with a reference pin of one SDC; each mode
  # has its own constraints, so its record starts empty.
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  set wrapped {get_cells get_pins get_nets get_ports}
  foreach command $wrapped {
    rename ::$command ::anahuac::session::original_$command
    proc ::$command {args} [format {
      set objects [uplevel 1 [list ::anahuac::session::original_%1$s {*}$args]]
      anahuac::session::record %1$s $args $objects
      return $objects
    } $command]
  }
  rename ::sta::set_clock_latency_cmd ::anahuac::session::original_clock_latency
  proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} {
      ::anahuac::session::original_clock_latency $clock $pin {*}$args
    }
  }
  # Sign-off's port budget helper walks the clock paths of every scene, so it meets clocks of
  # the modes read before this one, which this mode's constraints do not know.
  rename ::sta::find_clock ::anahuac::session::original_find_clock
  proc ::sta::find_clock {name} {
    set clock [::anahuac::session::original_find_clock $name]
    if {$clock eq "NULL"} {
      set clock [::anahuac::session::other_mode_clock $name]
    }
    return $clock
  }

  # SDC commands go to the mode of the command scene, so one of the mode's scenes is made current.
  set previous [sta::cmd_mode_name]
  set previous_scene [sta::cmd_scene]
  set code [catch {
    sta::set_mode_cmd $mode
    set scene [sta::find_scene ${mode}_slow]
    if {$scene ne "NULL"} {
      sta::set_cmd_scene $scene
    }
    sta::include_file $sdc 0 0
    set_operating_conditions -analysis_type on_chip_variation
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
  } message]
  if {$previous ne "default"} {
    catch {sta::set_mode_cmd $previous}
  }
  catch {sta::set_cmd_scene $previous_scene}

  foreach command $wrapped {
    rename ::$command {}
    rename ::anahuac::session::original_$command ::$command
  }
  rename ::sta::set_clock_latency_cmd {}
  rename ::anahuac::session::original_clock_latency ::sta::set_clock_latency_cmd
  rename ::sta::find_clock {}
  rename ::anahuac::session::original_find_clock ::sta::find_clock
  set recording {}

  if {$code} {
    anahuac::fail "SDC $sdc of mode $mode: $message" input
  }
  variable sdc_unmatched
  if {[dict exists $sdc_unmatched $mode]} {
    anahuac::fail "SDC $sdc of mode $mode names nothing with: [join [dict get $sdc_unmatched $mode] {; }]" input
  }
}

proc anahuac::session::other_mode_clock {name} {
  variable scene_list
  set current [sta::cmd_scene]
  set clock NULL
  foreach entry $scene_list {
    set scene [sta::find_scene [lindex $entry 0]]
    if {$scene eq "NULL"} {
      continue
    }
    sta::set_cmd_scene $scene
    set clock [::anahuac::session::original_find_clock $name]
    if {$clock ne "NULL"} {
      break
    }
  }
  sta::set_cmd_scene $current
  return $clock
}

proc anahuac::session::record {command arguments objects} {
  variable recording
  variable sdc_records
  variable sdc_unmatched

  if {$recording eq ""} {
    return
  }
  set type [dict get {get_cells cell get_pins pin get_nets net get_ports port} $command]
  if {[llength $objects] == 0 && "-quiet" ni $arguments} {
    dict lappend sdc_unmatched $recording "$command $arguments"
  }
  foreach object $objects {
    dict set sdc_records [list $type [get_full_name $object]] 1
  }
}

proc anahuac::session::sdc_objects {} {
  variable sdc_records
  return [lsort [dict keys $sdc_records]]
}

proc anahuac::session::check_sdc_objects {file} {
  if {![file isfile $file]} {
    anahuac::fail "SDC object list $file does not exist" stage
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set lost {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {lassign $line type name}] || [llength $line] != 2} {
      anahuac::fail "SDC object list $file: cannot read line '$line'" stage
    }
    switch -- $type {
      cell { set found [sta::find_instance $name] }
      pin { set found [sta::find_pin $name] }
      net { set found [sta::find_net $name] }
      port { set found [get_ports -quiet $name] }
      default { anahuac::fail "SDC object list $file: unknown type $type" stage }
    }
    if {$found eq "NULL" || $found eq ""} {
      lappend lost "$type $name"
    }
  }
  if {[llength $lost]} {
    anahuac::fail "objects that the SDC matched at the start are gone: [join [lrange $lost 0 9] {, }]" stage
  }
  return [llength $lines]
}

# Instances that an SDC names, or whose pins or nets it names.
proc anahuac::session::sdc_instances {} {
  variable sdc_records
  set instances {}
  foreach key [dict keys $sdc_records] {
    lassign $key type name
    switch -- $type {
      cell {
        dict set instances $name 1
      }
      pin {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && ![$pin is_top_level_port]} {
          dict set instances [get_full_name [$pin instance]] 1
        }
      }
      net {
        set net [sta::find_net $name]
        if {$net ne "NULL"} {
          set iterator [$net pin_iterator]
          while {[$iterator has_next]} {
            set pin [$iterator next]
            if {![$pin is_top_level_port]} {
              dict set instances [get_full_name [$pin instance]] 1
            }
          }
          $iterator finish
        }
      }
    }
  }
  return $instances
}

# REPORT CAPTURE

# Runs a report and returns its text. OpenROAD keeps one capture at a time, so when a caller
# has one open it is closed, this report is taken, and the caller's capture is opened again
# with its text so far replayed into it (the log then shows that text twice).
proc anahuac::session::capture {script} {
  utl::suppress_message UTL 102
  set nested [catch {sta::redirect_string_begin}]
  utl::unsuppress_message UTL 102
  if {$nested} {
    set outer [utl::teeStringEnd]
    sta::redirect_string_begin
  }
  set code [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$nested} {
    utl::teeStringBegin
    if {$outer ne ""} {
      utl::report [string trimright $outer \n]
    }
  }
  if {$code} {
    return -options $options $message
  }
  return $text
}

# ANNOTATION

proc anahuac::session::check_annotation {corner spef check_wiring} {
  variable failure

  if {[catch {capture {report_parasitic_annotation -name $corner -report_unannotated}} report]} {
    anahuac::fail "annotation report of the $corner corner: $report" stage
  }

  set section ""
  set counts {}
  set missing {}
  set partial {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {$section eq "partial" && [regexp {^  \S} $line]} {
      # loads missing from a partial network
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
      if {$section eq "partial"} {
        lappend partial $name
      } elseif {[driver_has_load $name]} {
        lappend missing $name
      }
    } else {
      anahuac::fail "cannot read annotation report line '$line'" stage
    }
  }
  if {![dict exists $counts partial] || ![dict exists $counts unannotated]} {
    anahuac::fail "the annotation report of the $corner corner has no driver counts" stage
  }
  if {[llength $missing] || [llength $partial]} {
    set listed [lrange [concat $missing $partial] 0 9]
    anahuac::fail "SPEF $spef leaves [llength $missing] loaded drivers unannotated and\
      [llength $partial] partially annotated, such as [join $listed {, }]" $failure
  }

  check_spef_nets $spef $check_wiring
}

# A driver whose net has no load carries no wire, so no SPEF can annotate it.
proc anahuac::session::driver_has_load {name} {
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL"} {
    set pin [sta::find_pin $name]
  }
  if {$pin eq "NULL"} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set iterator [$net connected_pin_iterator]
  set loaded 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      set loaded 1
    }
  }
  $iterator finish
  return $loaded
}

# The SPEF must describe exactly the database's routed nets, each with the database's pins,
# and carry the wiring id of the database it was extracted from.
proc anahuac::session::check_spef_nets {spef check_wiring} {
  variable failure

  set channel [open $spef]
  set header {}
  for {set count 0} {$count < 200 && [gets $channel line] >= 0} {incr count} {
    lappend header $line
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  set divider /
  set delimiter :
  set wiring_id ""
  foreach line $header {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
    regexp {^\*DELIMITER\s+(\S)} $line -> delimiter
    regexp {^//\s*anahuac_wiring_id\s+(\S+)} $line -> wiring_id
  }

  set block [ord::get_db_block]
  if {$check_wiring} {
    set property [odb::dbStringProperty_find $block anahuac_wiring_id]
    if {$property eq "NULL"} {
      anahuac::fail "the database carries no anahuac_wiring_id" $failure
    }
    set expected [$property getValue]
    if {$wiring_id ne $expected} {
      anahuac::fail "SPEF $spef carries wiring id '$wiring_id', the database '$expected'" $failure
    }
  }

  if {[catch {exec grep -E {^\*(D_NET|I|P) |^\*[0-9]+ } $spef} text]} {
    anahuac::fail "SPEF $spef cannot be scanned: $text" $failure
  }
  set names {}
  set spef_nets {}
  set net ""
  foreach line [split $text \n] {
    set first [lindex $line 0]
    switch -- $first {
      *D_NET {
        set net [spef_name [lindex $line 1] $names]
        if {[dict exists $spef_nets $net]} {
          anahuac::fail "SPEF $spef describes net $net twice" $failure
        }
        dict set spef_nets $net {}
      }
      *I {
        set reference [lindex $line 1]
        set split [string last $delimiter $reference]
        set instance [spef_name [string range $reference 0 [expr {$split - 1}]] $names]
        set pin [string range $reference [expr {$split + 1}] end]
        dict lappend spef_nets $net $instance/$pin
      }
      *P {
        dict lappend spef_nets $net [spef_name [lindex $line 1] $names]
      }
      default {
        dict set names $first [string map {\\ {}} [lindex $line 1]]
      }
    }
  }

  set problems {}
  set routed 0
  foreach db_net [$block getNets] {
    set type [$db_net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pins {}
    foreach iterm [$db_net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [plain [[$iterm getInst] getName]]/[$mterm getName]
    }
    foreach bterm [$db_net getBTerms] {
      lappend pins [plain [$bterm getName]]
    }
    set name [plain [$db_net getName]]
    if {[dict exists $spef_nets $name]} {
      if {[lsort [dict get $spef_nets $name]] ne [lsort $pins]} {
        lappend problems "net $name has pins {[lsort [dict get $spef_nets $name]]} in the SPEF and {[lsort $pins]} in the database"
      }
      dict unset spef_nets $name
      incr routed
    } elseif {[llength $pins] > 1} {
      lappend problems "net $name of the database is missing"
    }
  }
  foreach name [dict keys $spef_nets] {
    lappend problems "net $name is not in the database"
  }
  if {[llength $problems]} {
    anahuac::fail "SPEF $spef does not match the database: [llength $problems] differences, such as\
      [join [lrange $problems 0 4] {; }]" $failure
  }
  return $routed
}

proc anahuac::session::spef_name {token names} {
  if {[dict exists $names $token]} {
    return [dict get $names $token]
  }
  return [string map {\\ {}} $token]
}

# CLOCK NETWORK

# Every net that the timer reaches from a clock source in any mode.
proc anahuac::session::find_clock_nets {} {
  variable clock_nets
  variable scene_list
  set clock_nets {}
  set current [sta::cmd_scene]
  foreach entry $scene_list {
    lassign $entry scene mode corner
    if {$corner ne "slow"} {
      continue
    }
    sta::set_cmd_scene [sta::find_scene $scene]
    foreach net [sta::find_all_clk_nets] {
      dict set clock_nets [plain [$net getName]] 1
    }
  }
  sta::set_cmd_scene $current
  return [dict size $clock_nets]
}

proc anahuac::session::clock_nets {} {
  variable clock_nets
  return $clock_nets
}

# SINGLE-VIEW CELLS

proc anahuac::session::corner_libraries {config} {
  set by_file {}
  foreach library [get_libs *] {
    dict set by_file [file normalize [get_property $library filename]] $library
  }
  set result {}
  dict for {corner paths} [dict get $config liberty] {
    set libraries {}
    foreach path $paths {
      set key [file normalize $path]
      if {![dict exists $by_file $key]} {
        anahuac::fail "Liberty file $path was not read" stage
      }
      lappend libraries [dict get $by_file $key]
    }
    dict set result $corner $libraries
  }
  return $result
}

# The Liberty cell of a master at one corner, or NULL.
proc anahuac::session::corner_cell {corner master} {
  variable corner_libraries
  foreach library [dict get $corner_libraries $corner] {
    set cell [$library find_liberty_cell $master]
    if {$cell ne "NULL"} {
      return $cell
    }
  }
  return NULL
}

# A cell is single-view when its timing is the same at every corner: either one Liberty file
# serves every corner, or the timing tables of its files agree. Pin capacitance and drive
# resistance rule out most cells without reading a file.
proc anahuac::session::find_single_view {config} {
  variable single_view
  set single_view {}
  set masters {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict set masters [[$instance getMaster] getName] 1
  }
  set compare {}
  foreach master [dict keys $masters] {
    set cells {}
    foreach corner {slow typical fast} {
      lappend cells [corner_cell $corner $master]
    }
    if {"NULL" in $cells} {
      continue
    }
    set files [lsort -unique [lmap cell $cells {get_property [$cell liberty_library] filename}]]
    if {[llength $files] == 1} {
      if {[llength [[lindex $cells 0] timing_arc_sets]]} {
        dict set single_view $master 1
      }
      continue
    }
    if {[port_signature [lindex $cells 0]] ne [port_signature [lindex $cells 1]] ||
        [port_signature [lindex $cells 0]] ne [port_signature [lindex $cells 2]]} {
      continue
    }
    dict set compare $master $files
  }
  if {[dict size $compare]} {
    set tables {}
    dict for {master files} $compare {
      foreach file $files {
        dict lappend wanted $file $master
      }
    }
    dict for {file wanted_masters} $wanted {
      dict for {master text} [liberty_timing_tables $file $wanted_masters] {
        dict lappend tables $master $text
      }
    }
    dict for {master texts} $tables {
      if {[llength [lsort -unique $texts]] == 1 && [llength [lindex $texts 0]] > 0 &&
          [llength $texts] == [llength [dict get $compare $master]]} {
        dict set single_view $master 1
      }
    }
  }
  return [dict keys $single_view]
}

proc anahuac::session::port_signature {cell} {
  set signature {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [get_property $port direction]
    if {$direction eq "output"} {
      lappend signature [get_name $port] [format %.6g [get_property $port drive_resistance]]
    } else {
      lappend signature [get_name $port] [format %.6g [get_property $port capacitance]]
    }
  }
  $iterator finish
  return [lsort $signature]
}

# The delay, transition and constraint tables of some cells of one Liberty file.
proc anahuac::session::liberty_timing_tables {file masters} {
  set channel [open $file rb]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  set result {}
  set count [expr {[llength $starts] / 2}]
  for {set index 0} {$index < $count} {incr index} {
    set range [lindex $starts [expr {2 * $index + 1}]]
    set name [string range $text {*}$range]
    if {$name ni $masters} {
      continue
    }
    set begin [lindex $range 1]
    if {$index + 1 < $count} {
      set end [lindex [lindex $starts [expr {2 * $index + 2}]] 0]
    } else {
      set end [string length $text]
    }
    set body [string range $text $begin $end]
    set values [regexp -all -inline \
      {(?:cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^)]*)\)} $body]
    set tables {}
    foreach {match table} $values {
      lappend tables [regsub -all {[\s\\"]} $table {}]
    }
    dict set result $name $tables
  }
  return $result
}

proc anahuac::session::single_view_masters {} {
  variable single_view
  return [dict keys $single_view]
}

proc anahuac::session::is_single_view {master} {
  variable single_view
  return [dict exists $single_view $master]
}
