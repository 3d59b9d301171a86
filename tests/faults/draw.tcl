package require sha256

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

set columns {id file proc anchor operator original mutated check status}
set operators {
  tool {relational_boundary relational_negation logical_swap min_max_swap plus_minus_swap constant_plus_one
    dropped_statement}
  constraints {number_halved number_doubled dropped_line}
}
set file_sets {
  tool {lib/anahuac/*.tcl}
  constraints {blocks/*/sdc/*.sdc blocks/*/flow/*}
}

proc usage {} {
  puts stderr "usage: tclsh tests/faults/draw.tcl -seed N -count N -kind tool|constraints \[-table FILE\] \[-signoff CONFIG\] \[-early FILE\] \[FILE ...\]"
  puts stderr "       tclsh tests/faults/draw.tcl -plant ID \[-table FILE\]"
  exit 2
}

proc stop {message} {
  puts stderr "draw: $message"
  exit 1
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# TEXT RULES

# The line with every character inside double quotes, and every character of a
# trailing comment, replaced by \x01, so that patterns never match there.
proc masked {line language} {
  set result ""
  set quoted 0
  set escaped 0
  foreach char [split $line ""] {
    if {$escaped} {
      set escaped 0
      append result [expr {$quoted ? "\x01" : $char}]
    } elseif {$char eq "\\"} {
      set escaped 1
      append result [expr {$quoted ? "\x01" : $char}]
    } elseif {$char eq "\""} {
      set quoted [expr {!$quoted}]
      append result \x01
    } else {
      append result [expr {$quoted ? "\x01" : $char}]
    }
  }
  if {$language eq "tcl"} {
    set result [masked_patterns $result]
  }
  set comment [expr {$language eq "tcl" ? {;\s*#} : {\s#}}]
  if {[regexp -indices $comment $result where]} {
    set first [lindex $where 0]
    set result [string range $result 0 [expr {$first - 1}]][string repeat \x01 [expr {[string length $result] - $first}]]
  }
  return $result
}

# A braced pattern of regexp, regsub, string match, lsearch, glob or switch is
# text, not code, so it is masked to the end of its braces or of the line.
proc masked_patterns {line} {
  set start 0
  while {[regexp -indices -start $start {\m(?:regexp|regsub|match|lsearch|glob|switch)(?:\s+-\S+)*\s+(\{)} $line -> open]} {
    set index [lindex $open 0]
    set depth 0
    set escaped 0
    for {set at $index} {$at < [string length $line]} {incr at} {
      set char [string index $line $at]
      if {$escaped} {
        set escaped 0
      } elseif {$char eq "\\"} {
        set escaped 1
      } elseif {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    set line [string replace $line $index $at [string repeat \x01 [expr {min($at, [string length $line] - 1) - $index + 1}]]]
    set start [expr {$at + 1}]
  }
  return $line
}

proc language {file} {
  switch -glob -- $file {
    *.tcl - *.sdc { return tcl }
    *.mk - *Makefile { return make }
    default { return shell }
  }
}

# Unescaped open braces less close braces, and the same for brackets.
proc balance {line} {
  set braces 0
  set brackets 0
  set escaped 0
  foreach char [split $line ""] {
    if {$escaped} {
      set escaped 0
      continue
    }
    switch -- $char {
      "\\" { set escaped 1 }
      "\{" { incr braces }
      "\}" { incr braces -1 }
      "\[" { incr brackets }
      "\]" { incr brackets -1 }
    }
  }
  return [list $braces $brackets]
}

proc expression_line {line} {
  return [expr {[regexp {(^|[\s\[;\}])(if|elseif|while|expr)\s+[\{\[$]} $line]
    || [regexp {^\s*for\s+\{} $line]}]
}

# The first match of a pattern's first group in the masked line: {first last text}.
proc first_token {pattern line language} {
  if {![regexp -indices $pattern [masked $line $language] -> where]} {
    return {}
  }
  return [list {*}$where [string range $line {*}$where]]
}

# A number in the form of the one that it replaces: 12.0 halved is 6.0, 25 is 12.5.
proc number_text {value original} {
  if {[string first . $original] < 0 && $value == round($value)} {
    return [format %.0f $value]
  }
  set text [format %g $value]
  if {![regexp {[.e]} $text]} {
    append text .0
  }
  return $text
}

# OPERATORS
# Each returns {first last replacement} for its first place in the line, or {}.
# The rules are given in operators.md.

namespace eval operator {}

proc swap_token {pattern pairs line {expression 1}} {
  if {$expression && ![expression_line $line]} {
    return {}
  }
  set token [first_token $pattern $line tcl]
  if {$token eq ""} {
    return {}
  }
  lassign $token first last text
  return [list $first $last [dict get $pairs $text]]
}

proc operator::relational_boundary {line language} {
  swap_token {\s(<=|>=|<|>)\s} {< <= <= < > >= >= >} $line
}

proc operator::relational_negation {line language} {
  swap_token {\s(==|!=|eq|ne)\s} {== != != == eq ne ne eq} $line
}

proc operator::logical_swap {line language} {
  swap_token {\s(&&|\|\|)\s} {&& || || &&} $line
}

proc operator::min_max_swap {line language} {
  swap_token {(?:^|[^\w:])(min|max)\(} {min max max min} $line
}

proc operator::plus_minus_swap {line language} {
  swap_token {\s([-+])\s} {+ - - +} $line
}

proc operator::constant_plus_one {line language} {
  if {![expression_line $line]} {
    return {}
  }
  set token [first_token {(?:^|[^\w.$:%-])([1-9][0-9]*|0)(?=[^\w.]|$)} $line tcl]
  if {$token eq ""} {
    return {}
  }
  lassign $token first last text
  return [list $first $last [expr {$text + 1}]]
}

proc scaled_number {line language factor} {
  set token [first_token {(?:^|[\s\{\[(=])([0-9]+(?:\.[0-9]+)?)(?=[\s\}\])]|$)} $line $language]
  if {$token eq ""} {
    return {}
  }
  lassign $token first last text
  if {$text == 0} {
    return {}
  }
  return [list $first $last [number_text [expr {double($text) * $factor}] $text]]
}

proc operator::number_halved {line language} {
  scaled_number $line $language 0.5
}

proc operator::number_doubled {line language} {
  scaled_number $line $language 2.0
}

proc operator::dropped_statement {line language} {
  set text [string trim $line]
  if {[string index $text end] in {\{ \\} || [string index $text 0] eq "\}"} {
    return {}
  }
  if {[balance $text] ne {0 0}} {
    return {}
  }
  set word [lindex [split $text " \t"] 0]
  if {$word in {proc namespace package variable global upvar else elseif
      ifeq ifneq ifdef ifndef endif define endef}} {
    return {}
  }
  return [list 0 [expr {[string length $line] - 1}] ""]
}

proc operator::dropped_line {line language} {
  operator::dropped_statement $line $language
}

# LINES
# Every line of a file as {number text proc}, with the proc that encloses it
# ("-" outside any) and whether it may be drawn at all.

proc file_lines {file} {
  set result {}
  set proc -
  set depth 0
  set previous ""
  set number 0
  foreach line [split [read_text $file] \n] {
    incr number
    set text [string trim $line]
    set inside [expr {$proc ne "-" && $depth > 0}]
    set follows [expr {[string index $previous end] eq "\\"}]
    set previous $line
    if {$proc ne "-"} {
      incr depth [lindex [balance $line] 0]
      if {$depth <= 0} {
        set proc -
      }
    } elseif {[language $file] eq "tcl" && [regexp {^\s*proc\s+(\S+)\s} $line -> name]} {
      set depth [lindex [balance $line] 0]
      if {$depth > 0} {
        set proc $name
      }
      continue
    }
    set usable [expr {$text ne "" && [string index $text 0] ne "#" && [string first \t $text] < 0 && !$follows}]
    lappend result [list $number $line [expr {$inside ? $proc : "-"}] $usable]
  }
  return $result
}

# The changed text with whole words around it, grown until it is unique in the line.
proc fragment {text first last} {
  set token [list $first $last]
  while {$first > 0 && ![string is space [string index $text [expr {$first - 1}]]]} {
    incr first -1
  }
  while {$last < [string length $text] - 1 && ![string is space [string index $text [expr {$last + 1}]]]} {
    incr last
  }
  # An operator that stands alone as a word takes its neighbours, to be readable.
  set bare [expr {[list $first $last] eq $token}]
  while 1 {
    set original [string range $text $first $last]
    set count [regexp -all -- ***=$original $text]
    if {($count == 1 && !$bare) || ($first == 0 && $last == [string length $text] - 1)} {
      return $original
    }
    set bare 0
    while {$first > 0 && [string is space [string index $text [expr {$first - 1}]]]} { incr first -1 }
    while {$first > 0 && ![string is space [string index $text [expr {$first - 1}]]]} { incr first -1 }
    while {$last < [string length $text] - 1 && [string is space [string index $text [expr {$last + 1}]]]} { incr last }
    while {$last < [string length $text] - 1 && ![string is space [string index $text [expr {$last + 1}]]]} { incr last }
  }
}

# Applies an operator to one line: {original mutated new_line}, or {} where it
# does not apply.
proc apply_operator {operator line language} {
  set change [operator::$operator $line $language]
  if {$change eq ""} {
    return {}
  }
  lassign $change first last replacement
  if {$operator in {dropped_statement dropped_line}} {
    return [list [string trim $line] "" ""]
  }
  set indent [expr {[string length $line] - [string length [string trimleft $line]]}]
  set text [string trim $line]
  set first [expr {$first - $indent}]
  set last [expr {$last - $indent}]
  set mutated_text [string replace $text $first $last $replacement]
  set original [fragment $text $first $last]
  set start [string first $original $text]
  set mutated [string range $mutated_text $start [expr {$start + [string length $original] - 1 +
    [string length $replacement] - ($last - $first + 1)}]]
  return [list $original $mutated [string range $line 0 [expr {$indent - 1}]]$mutated_text]
}

# The file's text with one line (numbered from 1) replaced, or deleted when
# the new line is {}.
proc replaced_text {file number new_line deleted} {
  set lines [split [read_text $file] \n]
  set index [expr {$number - 1}]
  if {$deleted} {
    set lines [lreplace $lines $index $index]
  } else {
    lset lines $index $new_line
  }
  return [join $lines \n]
}

proc builds {file text} {
  if {[language $file] ne "tcl"} {
    return 1
  }
  return [info complete $text]
}

# TABLE

proc read_table {file} {
  global columns
  if {![file exists $file]} {
    return {}
  }
  set lines [split [string trimright [read_text $file] \n] \n]
  if {[lindex $lines 0] ne [join $columns \t]} {
    stop "$file does not begin with the header [join $columns {, }]"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      stop "$file has a row with [llength $fields] fields, not [llength $columns]: $line"
    }
    set row {}
    foreach column $columns value $fields {
      dict set row $column $value
    }
    lappend rows $row
  }
  return $rows
}

proc kind_of {operator} {
  global operators
  dict for {kind list} $operators {
    if {$operator in $list} {
      return $kind
    }
  }
  stop "unknown operator $operator"
}

# The SDC files that sign-off's modes read, with those that they source.
proc signoff_files {config} {
  if {![file exists $config]} {
    stop "sign-off configuration $config does not exist"
  }
  set files {}
  foreach {-> list} [regexp -all -inline -line {^\s*sdc\s*=\s*\[([^\]]*)\]} [read_text $config]] {
    foreach {-> file} [regexp -all -inline {"([^"]+)"} $list] {
      lappend files $file
    }
  }
  set result {}
  while {[llength $files]} {
    set files [lassign $files file]
    if {$file in $result || ![file exists $file]} {
      continue
    }
    lappend result $file
    foreach {-> sourced} [regexp -all -inline -line {^\s*source\s+(\S+)} [read_text $file]] {
      if {[file pathtype $sourced] eq "relative"} {
        lappend files $sourced
      }
    }
  }
  return $result
}

# PLANT
# Finds a row's line in the checkout and applies its fault there.

proc plant {table id} {
  global file_sets
  set row ""
  foreach candidate [read_table $table] {
    if {[dict get $candidate id] eq $id} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    stop "$table has no row $id"
  }
  dict with row {}
  set kind [kind_of $operator]

  set found {}
  if {[file exists $file]} {
    foreach entry [file_lines $file] {
      lassign $entry number line enclosing
      if {[string trim $line] eq $anchor} {
        lappend found [list $file $number $line $enclosing]
      }
    }
  }
  if {[llength $found] > 1} {
    set found [lmap entry $found { expr {[lindex $entry 3] eq $proc ? $entry : [continue]} }]
  }
  set moved ""
  if {[llength $found] == 0} {
    foreach other [lsort [glob -nocomplain {*}[dict get $file_sets $kind]]] {
      if {$other eq $file || ![file isfile $other]} continue
      foreach entry [file_lines $other] {
        lassign $entry number line enclosing
        if {[string trim $line] eq $anchor} {
          lappend found [list $other $number $line $enclosing]
        }
      }
    }
    set moved " (moved from $file)"
  }
  if {[llength $found] == 0} {
    stop "$id: anchor is gone from $file and every file of its kind: $anchor"
  }
  if {[llength $found] > 1} {
    stop "$id: anchor is not unique ([llength $found] lines): $anchor"
  }
  lassign [lindex $found 0] target number line enclosing

  set deleted [expr {$operator in {dropped_statement dropped_line}}]
  if {$deleted} {
    set new_line ""
  } else {
    set count [regexp -all -- ***=$original $line]
    if {$count != 1} {
      stop "$id: '$original' occurs $count times in line $number of $target, not once"
    }
    set start [string first $original $line]
    set new_line [string replace $line $start [expr {$start + [string length $original] - 1}] $mutated]
  }
  set text [replaced_text $target $number $new_line $deleted]
  if {![builds $target $text]} {
    stop "$id: the fault leaves $target incomplete, so it does not build"
  }
  write_text $target $text
  puts "planted $id in $target line $number$moved: $operator"
}

# DRAW

proc draw {table seed count kind files signoff early} {
  global operators columns
  set rows [read_table $table]
  set list [dict get $operators $kind]
  set taken {}
  set index 0
  set last_id 0
  foreach row $rows {
    dict set taken [list [dict get $row file] [dict get $row anchor]] 1
    if {[kind_of [dict get $row operator]] eq $kind} {
      incr index
    }
    regexp {^F([0-9]+)$} [dict get $row id] -> number
    set last_id [expr {max($last_id, $number)}]
  }
  # A constraint is drawn only where sign-off's modes read it, so that its
  # fault is judged for what it means and not by a checksum of the file.
  if {$kind eq "constraints"} {
    set read_by_signoff [signoff_files $signoff]
    set files [lmap file $files { expr {$file in $read_by_signoff ? $file : [continue]} }]
    if {![llength $files]} {
      stop "no constraint file given is read by a mode of $signoff"
    }
  }

  # CANDIDATES
  # Every usable line of every file, once, with its text unique in its file.
  set lines {}
  foreach file $files {
    set entries [file_lines $file]
    set counts {}
    foreach entry $entries {
      dict incr counts [string trim [lindex $entry 1]]
    }
    foreach entry $entries {
      lassign $entry number line proc usable
      set anchor [string trim $line]
      if {!$usable || [dict get $counts $anchor] > 1 || [dict exists $taken [list $file $anchor]]} continue
      if {$kind eq "tool" && $proc eq "-"} continue
      lappend lines [list $file $number $line $proc $anchor]
    }
  }

  set new_rows {}
  for {set drawn 0} {$drawn < $count} {incr drawn} {
    set best ""
    foreach shift [lsearch -all $list *] {
      set operator [lindex $list [expr {($index + $shift) % [llength $list]}]]
      foreach candidate $lines {
        lassign $candidate file number line proc anchor
        if {[dict exists $taken [list $file $anchor]]} continue
        set change [apply_operator $operator $line [language $file]]
        if {$change eq ""} continue
        lassign $change original mutated new_line
        set score [sha2::sha256 -hex "$seed/$kind/$index/$file/$anchor"]
        if {$best ne "" && [string compare $score [lindex $best 0]] >= 0} continue
        if {![builds $file [replaced_text $file $number $new_line [expr {$mutated eq ""}]]]} continue
        set best [list $score $file $proc $anchor $operator $original $mutated]
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      stop "no line of the $kind files takes any operator"
    }
    lassign $best score file proc anchor operator original mutated
    dict set taken [list $file $anchor] 1
    incr index

    if {$kind eq "tool"} {
      set check tests/run.sh
    } else {
      set check "signoff run $signoff --early $early"
    }
    incr last_id
    lappend new_rows [list F$last_id $file $proc $anchor $operator $original $mutated $check open]
  }

  # Rows are only appended, so every earlier row stays as it was committed.
  set channel [open $table a]
  if {[llength $rows] == 0 && [file size $table] == 0} {
    puts $channel [join $columns \t]
  }
  foreach row $new_rows {
    puts $channel [join $row \t]
    puts [join $row " | "]
  }
  close $channel
}

# OPTIONS

set options [dict create -table tests/faults/faults.tsv -signoff signoff/core.toml \
  -early build/faults/synth/results/asap7/core/base/1_2_yosys.v]
set files {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  if {[string match -* $word]} {
    if {$word ni {-seed -count -kind -table -signoff -early -plant} || ![llength $argv]} {
      usage
    }
    set argv [lassign $argv value]
    dict set options $word $value
  } else {
    lappend files $word
  }
}
set table [dict get $options -table]

if {[dict exists $options -plant]} {
  plant $table [dict get $options -plant]
  exit 0
}

foreach option {-seed -count -kind} {
  if {![dict exists $options $option]} {
    usage
  }
}
set kind [dict get $options -kind]
if {![dict exists $operators $kind]} {
  usage
}
set count [dict get $options -count]
if {![string is integer -strict $count] || $count < 1} {
  stop "-count must be a positive whole number"
}
if {![llength $files]} {
  set files [lsort [glob -nocomplain {*}[dict get $file_sets $kind]]]
}
set files [lmap file $files { expr {[file isfile $file] ? $file : [continue]} }]
if {![llength $files]} {
  stop "no $kind files to draw from"
}
draw $table [dict get $options -seed] $count $kind $files [dict get $options -signoff] [dict get $options -early]
