#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
need_tool
need_lib config.tcl session.tcl timing.tcl candidates.tcl
set -o pipefail

# LIBERTY TEXT
# The classes are checked against the functions in the Liberty text, which is
# read here without OpenSTA. The SRAM flavour is no target of the tool.
libraries=()
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/*_SS_*; do
    case $file in
        *_SRAM_*) ;;
        *) libraries+=("$file") ;;
    esac
done
[ ${#libraries[@]} -gt 0 ] || fail "no slow-corner Liberty under $FLOW_HOME/platforms/asap7/lib/NLDM"
note "${#libraries[@]} libraries"

# Rows of cell, group, group argument, attribute and value for the attributes
# that give a cell's function.
cat >"$WORK/liberty_cells.awk" <<'AWK'
function fail(message) {
    print "FAIL: " name_of_file ": " message > "/dev/stderr"
    failed = 1
    exit 1
}

{
    line = $0
    while (line ~ /\\[ \t]*$/) {
        if ((getline more) <= 0) {
            fail("the file ends in a continued line")
        }
        sub(/\\[ \t]*$/, " ", line)
        line = line more
    }
    opens = gsub(/\{/, "{", line)
    closes = gsub(/\}/, "}", line)
    rest = line

    # group header
    if (opens > 0) {
        if (opens > 1 || !match(line, /^[ \t]*[A-Za-z_0-9]+[ \t]*\([^)]*\)[ \t]*\{/)) {
            fail("cannot read line " NR ": " line)
        }
        header = substr(line, RSTART, RLENGTH)
        rest = substr(line, RSTART + RLENGTH)
        name = header
        sub(/^[ \t]+/, "", name)
        sub(/[ \t]*\(.*$/, "", name)
        argument = header
        sub(/^[^(]*\(/, "", argument)
        sub(/\)[ \t]*\{$/, "", argument)
        gsub(/["\t ]/, "", argument)
        depth++
        group[depth] = name
        value[depth] = argument
        if (depth == 2 && name == "cell") {
            cell = argument
        } else if (depth == 3 && cell != "" && name != "leakage_power" && name != "pg_pin") {
            print cell "\t" name "\t" argument "\t-\t-"
        }
    }

    # function attribute
    if (depth >= 2 && depth <= 3 && cell != "") {
        attribute = ""
        if (match(rest, /[A-Za-z_0-9]+[ \t]*:[^;]*;/)) {
            text = substr(rest, RSTART, RLENGTH)
            attribute = text
            sub(/[ \t]*:.*$/, "", attribute)
            sub(/^[^:]*:[ \t]*/, "", text)
            sub(/[ \t]*;$/, "", text)
        } else if (match(rest, /members[ \t]*\([^)]*\)/)) {
            text = substr(rest, RSTART, RLENGTH)
            attribute = "members"
            sub(/^[^(]*\(/, "", text)
            sub(/\)$/, "", text)
        }
        if (attribute ~ /^(direction|function|state_function|internal_node|three_state|x_function|clocked_on|clocked_on_also|next_state|clear|preset|clear_preset_var[12]|enable|enable_also|data_in|table|members|clock_gating_integrated_cell)$/) {
            gsub(/"/, "", text)
            gsub(/[ \t]+/, " ", text)
            sub(/^ /, "", text)
            sub(/ $/, "", text)
            where = depth == 2 ? "cell\t-" : group[3] "\t" value[3]
            print cell "\t" where "\t" attribute "\t" text
        }
    }

    if (closes > 0) {
        if (closes > depth) {
            fail("unbalanced brace at line " NR)
        }
        depth -= closes
        if (depth < 2) {
            cell = ""
        }
    }
}

END {
    if (!failed && depth != 0) {
        fail("the file ends inside a group")
    }
}
AWK
: >"$WORK/cells.tsv"
for file in "${libraries[@]}"; do
    gzip -dcf "$file" | awk -v name_of_file="$file" -f "$WORK/liberty_cells.awk" >>"$WORK/cells.tsv" 2>"$WORK/awk.err" ||
        fail "cannot read $file as text: $(head -n 1 "$WORK/awk.err")"
done
note "$(cut -f 1 "$WORK/cells.tsv" | sort -u | wc -l) cells read as text"

# CLASSES AND TARGETS
{
    printf 'set cells_file %s\n' "$WORK/cells.tsv"
    printf 'set libraries {%s}\n' "${libraries[*]}"
    cat <<'TCL'
# Truth table of a Liberty expression over the names in it, with a name list so
# that two tables compare only when they are over the same inputs.
proc truth_table {text} {
  global tables
  if {[info exists tables($text)]} {
    return $tables($text)
  }
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z_0-9]*|[01]|[!*&+|^()]|\s+} $text]
  if {[join $tokens ""] ne $text} {
    check::fail "cannot read the Liberty expression '$text'"
  }
  set script ""
  set names {}
  set last operator
  foreach token $tokens {
    if {[string is space $token]} {
      continue
    }
    set starts [regexp {^([A-Za-z_01(]|!)} $token]
    if {$last eq "operand" && $starts} {
      append script " && "
    }
    switch -regexp -- $token {
      {^[A-Za-z_]} {
        append script "\$bit($token)"
        lappend names $token
        set last operand
      }
      {^[01]$} - {^\)$} {
        append script $token
        set last operand
      }
      {^[*&]$} { append script " && "; set last operator }
      {^[+|]$} { append script " || "; set last operator }
      {^\^$} { append script " ^ "; set last operator }
      default { append script $token; set last operator }
    }
  }
  set names [lsort -unique $names]
  set count [llength $names]
  set table ""
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set index 0
    foreach name $names {
      set bit($name) [expr {($row >> $index) & 1}]
      incr index
    }
    append table [expr $script]
  }
  set tables($text) "[join $names ,]=$table"
  return $tables($text)
}

# Each cell's function as {part value}, and its Liberty text as {part text}.
set function {}
set source {}
set readable {pin ff latch ff_bank latch_bank statetable bundle cell}
set expressions {function state_function three_state x_function clocked_on clocked_on_also next_state
  clear preset enable enable_also data_in}
foreach line [split [string trimright [check::read_file $cells_file] \n] \n] {
  lassign [split $line \t] cell group argument attribute text
  check::expect {$group in $readable} "$cell has a $group group, which this test does not read"
  if {$attribute eq "-"} {
    dict set function $cell "$group $argument" present
    dict set source $cell "$group $argument" present
    continue
  }
  set part "$group $argument $attribute"
  dict set source $cell $part $text
  dict set function $cell $part [expr {$attribute in $expressions ? [truth_table $text] : $text}]
}

# The first part in which two cells differ, with both texts.
proc difference {a b} {
  global function source
  set left [dict get $function $a]
  set right [dict get $function $b]
  foreach part [lsort -unique [concat [dict keys $left] [dict keys $right]]] {
    set one [expr {[dict exists $left $part] ? [dict get $left $part] : "none"}]
    set other [expr {[dict exists $right $part] ? [dict get $right $part] : "none"}]
    if {$one ne $other} {
      set one_text [expr {[dict exists $source $a $part] ? [dict get $source $a $part] : "none"}]
      set other_text [expr {[dict exists $source $b $part] ? [dict get $source $b $part] : "none"}]
      return "$part is '$one_text' in $a and '$other_text' in $b"
    }
  }
  return ""
}

check::load_tool
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef] [glob $platform/lef/asap7sc7p5t_DFFHQN*.lef]] {
  if {![string match *_SRAM_* $lef]} {
    read_lef $lef
  }
}
foreach library $libraries {
  read_liberty $library
}

# The classes come from the slow corner alone. The other corners only confirm
# that a target is timed there, so the slow libraries stand in for them.
set pattern {^(.+)_ASAP7_75t_(SL|L|R)$}
set cfg [dict create vt_pattern $pattern vt_order {SL L R} dont_use {} \
  liberty [dict create slow $libraries typical $libraries fast $libraries]]
set anahuac::session::corner_libraries [anahuac::session::corner_libraries $cfg]
anahuac::candidates::build_classes $cfg
set classes $anahuac::candidates::classes
check::expect {[dict size $classes] > 0} "build_classes gives no class"

# CLASSES
set faults {}
set masters {}
set joined 0
dict for {key entries} $classes {
  set names {}
  foreach entry $entries {
    lappend names [lindex $entry 0]
  }
  foreach name $names {
    check::expect {[dict exists $function $name]} "$name is in a class but not in the Liberty text"
    check::expect {[regexp $pattern $name -> base flavour] && $flavour eq [lindex $key 0]} \
      "$name is in a class of flavour [lindex $key 0]"
    lappend masters $name
  }
  if {[llength $names] > 1} {
    incr joined
  }
  set first [lindex $names 0]
  foreach name [lrange $names 1 end] {
    set why [difference $first $name]
    if {$why ne ""} {
      lappend faults "class of $first joins $name: $why"
    }
  }
}
check::expect {[llength $masters] == [llength [lsort -unique $masters]]} "a master is in two classes"
check::note "[dict size $classes] classes of [llength $masters] masters, $joined with more than one"

# RESIZE TARGETS
set targets {}
foreach master $masters {
  lassign [anahuac::candidates::resize_target $cfg $master] target reason
  if {$target eq ""} {
    continue
  }
  dict set targets $master $target
  regexp $pattern $master -> base flavour
  check::expect {[regexp $pattern $target -> target_base target_flavour] && $target_flavour eq $flavour && $target ne $master} \
    "resize $master -> $target is not to another master of the same flavour"
  set why [difference $master $target]
  if {$why ne ""} {
    lappend faults "resize $master -> $target: $why"
  }
}
check::note "[dict size $targets] resize targets"

foreach fault $faults {
  check::note $fault
}
set resizes [lsearch -all -inline $faults resize*]
check::expect {[llength $faults] == 0} \
  "[llength $resizes] resize targets and [expr {[llength $faults] - [llength $resizes]}] class members differ in function from their master, first [lindex [concat $resizes $faults] 0]"

# EXPECTED DOWNSIZES
# Each master against a pattern of the drives that it may go to.
set expected {
  INVx2 {^INVx1$}
  BUFx4 {^BUFx(2|3)$}
  NAND2x2 {^NAND2x1(p5)?$}
  DFFHQNx2 {^DFFHQNx1$}
  DFFLQNx3 {^DFFLQNx(1|2)$}
  DHLx3 {^DHLx(1|2)$}
  DLLx2 {^DLLx1$}
}
foreach flavour {SL L R} {
  foreach {base allowed} $expected {
    set master ${base}_ASAP7_75t_$flavour
    check::expect {[dict exists $targets $master]} "$master has no resize target"
    set target [dict get $targets $master]
    check::expect {[regexp $pattern $target -> target_base target_flavour] && [regexp $allowed $target_base]} \
      "resize $master -> $target, not to $allowed"
    check::note "resize $master -> $target"
  }
}
TCL
} >"$WORK/classes.tcl"
openroad_script classes "$WORK/classes.tcl"
echo "passed"
