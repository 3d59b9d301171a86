proc fail {message} {
    puts stderr "compare: $message"
    exit 2
}

proc figures {file} {
    if {![file isfile $file]} {
        fail "no figures table $file"
    }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines 0] ne [join {figure mode corner value unit} \t]} {
        fail "$file does not begin with the header 'figure mode corner value unit'"
    }
    set table {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            fail "$file: cannot read line '$line'"
        }
        lassign $fields figure mode corner value unit
        if {![string is double -strict $value]} {
            fail "$file: $figure $mode $corner has no numeric value ('$value')"
        }
        if {[dict exists $table [list $figure $mode $corner]]} {
            fail "$file: $figure $mode $corner appears twice"
        }
        dict set table [list $figure $mode $corner] [list $value $unit]
    }
    return $table
}

proc alike {name table other_name other} {
    foreach key [dict keys $table] {
        if {![dict exists $other $key]} {
            fail "$other_name lacks [join $key { }], which $name has"
        }
        if {[lindex [dict get $table $key] 1] ne [lindex [dict get $other $key] 1]} {
            fail "[join $key { }] is in [lindex [dict get $table $key] 1] in $name and in [lindex [dict get $other $key] 1] in $other_name"
        }
    }
}

proc value {table figure mode corner {column value}} {
    set key [list $figure $mode $corner]
    if {![dict exists $table $key]} {
        fail "no figure $figure for mode $mode at corner $corner"
    }
    lindex [dict get $table $key] [expr {$column eq "unit"}]
}

# Violating pins of one judge, as a set for each kind, mode and corner
proc pins {file} {
    if {![file isfile $file] || ![file readable $file]} {
        fail "no pin table $file"
    }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines 0] ne [join {kind mode corner pin} \t]} {
        fail "$file does not begin with the header 'kind mode corner pin'"
    }
    set table {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        lassign $fields kind mode corner pin
        if {[llength $fields] != 4 || $kind ni {slew capacitance fanout} || $pin eq ""} {
            fail "$file: cannot read line '$line'"
        }
        if {[dict exists $table $kind $mode $corner $pin]} {
            fail "$file: $kind pin $pin appears twice in $mode at $corner"
        }
        dict set table $kind $mode $corner $pin 1
    }
    return $table
}

# The pins must be those that the figures table counts.
proc counted {name table figures_name figures} {
    dict for {kind modes} $table {
        dict for {mode corners} $modes {
            dict for {corner names} $corners {
                if {![dict exists $figures [list ${kind}_violations $mode $corner]]} {
                    fail "$name lists $kind pins in $mode at $corner, which $figures_name does not time"
                }
            }
        }
    }
    dict for {key entry} $figures {
        lassign $key figure mode corner
        if {![regexp {^(slew|capacitance|fanout)_violations$} $figure -> kind]} continue
        set listed [expr {[dict exists $table $kind $mode $corner] ? [dict size [dict get $table $kind $mode $corner]] : 0}]
        if {$listed != [lindex $entry 0]} {
            fail "$name lists $listed $kind pins in $mode at $corner and $figures_name counts [lindex $entry 0]"
        }
    }
}

# ARGUMENTS
set usage "usage: compare.tcl -start FIGURES -result FIGURES -start_pins PINS -result_pins PINS -bands BANDS -frozen SHA256 -out BARS"
set options [dict create]
if {[llength $argv] % 2} {
    fail $usage
}
foreach {option value} $argv {
    if {$option eq "-noise"} {
        fail "-noise is no longer taken: bands come from the frozen band table (-bands, -frozen),\
              and a noise run is compared as a result"
    }
    if {$option ni {-start -result -start_pins -result_pins -bands -frozen -out}} {
        fail "unknown option $option; $usage"
    }
    if {[dict exists $options $option]} {
        fail "$option is given twice"
    }
    dict set options $option $value
}
foreach option {-start -result -start_pins -result_pins -bands -frozen -out} {
    if {![dict exists $options $option]} {
        fail "$option is missing; $usage"
    }
}

# TABLES
file delete -force [dict get $options -out]
set start [figures [dict get $options -start]]
set result [figures [dict get $options -result]]
alike start $start result $result
alike result $result start $start
set start_pins [pins [dict get $options -start_pins]]
set result_pins [pins [dict get $options -result_pins]]
counted "start pins [dict get $options -start_pins]" $start_pins "start [dict get $options -start]" $start
counted "result pins [dict get $options -result_pins]" $result_pins "result [dict get $options -result]" $result

set modes {}
set main_mode ""
foreach key [dict keys $start] {
    lassign $key figure mode corner
    if {$figure eq "setup_wns" && $corner eq "slow"} { lappend modes $mode }
    if {$figure eq "leakage_nw" && $corner eq "typical"} { set main_mode $mode }
}
if {![llength $modes] || $main_mode eq ""} {
    fail "the start table has no slow setup_wns or no typical leakage_nw"
}

# FROZEN BANDS
# The band table must be the one whose checksum was recorded when the bands were fixed.
set bands_file [dict get $options -bands]
set frozen_file [dict get $options -frozen]
if {![file isfile $frozen_file] || ![file readable $frozen_file]} {
    fail "no checksum file $frozen_file"
}
if {![file isfile $bands_file] || ![file readable $bands_file]} {
    fail "no band table $bands_file"
}
set stream [open $frozen_file]
set listed ""
foreach line [split [string trimright [read $stream] \n] \n] {
    if {![regexp {^([0-9a-fA-F]{64}) [ *](.+)$} $line -> hash path]} {
        fail "$frozen_file: cannot read line '$line'"
    }
    if {[file normalize $path] eq [file normalize $bands_file]} { set listed [string tolower $hash] }
}
close $stream
if {$listed eq ""} {
    fail "$bands_file is not listed in $frozen_file, so it is not a frozen band table"
}
if {[catch {package require sha256} problem]} {
    fail "cannot check $bands_file: $problem"
}
set actual [sha2::sha256 -hex -file $bands_file]
if {$actual ne $listed} {
    fail "$bands_file has sha256 $actual and $frozen_file records $listed; the band table is not the frozen one"
}

set banded {}
foreach mode $modes {
    foreach {figure corner} {setup_wns slow setup_tns slow hold_violations fast hold_tns fast} {
        dict set banded [list $figure $mode $corner] [value $start $figure $mode $corner unit]
    }
}
set stream [open $bands_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[lindex $lines 0] ne [join {figure mode corner band unit} \t]} {
    fail "$bands_file does not begin with the header 'figure mode corner band unit'"
}
set bands {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
        fail "$bands_file: cannot read line '$line'"
    }
    lassign $fields figure mode corner band unit
    set key [list $figure $mode $corner]
    if {![dict exists $banded $key]} {
        fail "$bands_file bands $figure $mode $corner, which is no banded bar"
    }
    if {[dict exists $bands $key]} {
        fail "$bands_file: $figure $mode $corner appears twice"
    }
    if {$unit ne [dict get $banded $key]} {
        fail "$bands_file gives $figure $mode $corner in $unit and the start in [dict get $banded $key]"
    }
    if {![string is double -strict $band] || $band < 0 || ($unit eq "count" && ![string is integer -strict $band])} {
        fail "$bands_file: the band of $figure $mode $corner is '$band'"
    }
    dict set bands $key $band
}
foreach key [dict keys $banded] {
    if {![dict exists $bands $key]} {
        fail "$bands_file has no band for $key"
    }
}

# BARS
set rows {}
set failed 0
set new_pins {}

# Tables carry four decimals, so a result within this of its limit lies on it.
set rounding 1e-6

# direction: "lower" passes a result at or below the limit, "higher" one at or above it.
# banded: the limit moves by the frozen band, towards a worse result.
proc bar {figure mode corner direction banded {scale 1.0}} {
    global start result bands rows failed
    set before [value $start $figure $mode $corner]
    set after [value $result $figure $mode $corner]
    set digits [expr {[value $start $figure $mode $corner unit] eq "count" ? "%.0f" : "%.4f"}]
    set band -
    set allowance 0.0
    if {$banded} {
        set allowance [dict get $bands [list $figure $mode $corner]]
        set band [format $digits $allowance]
    }
    if {$direction eq "lower"} {
        set limit [expr {$before * $scale + $allowance}]
        set pass [expr {$after <= $limit + $::rounding}]
    } else {
        set limit [expr {$before * $scale - $allowance}]
        set pass [expr {$after >= $limit - $::rounding}]
    }
    set verdict [expr {$pass ? "pass" : "fail"}]
    if {!$pass} { incr failed }
    lappend rows [join [list $figure $mode $corner $before $after $band [format $digits $limit] $verdict] \t]
}

# A set bar: the result's violating pins that the start does not have. Start and limit are 0,
# and the result column counts the new pins.
proc new_pins {kind mode corner} {
    global start_pins result_pins rows failed new_pins
    set count 0
    if {[dict exists $result_pins $kind $mode $corner]} {
        foreach pin [lsort [dict keys [dict get $result_pins $kind $mode $corner]]] {
            if {![dict exists $start_pins $kind $mode $corner $pin]} {
                lappend new_pins "$kind $mode $corner $pin"
                incr count
            }
        }
    }
    set verdict [expr {$count ? "fail" : "pass"}]
    if {$count} { incr failed }
    lappend rows [join [list new_${kind}_pins $mode $corner 0 $count - 0 $verdict] \t]
}

bar leakage_nw $main_mode typical lower 0 0.80
foreach mode $modes {
    bar hold_violations $mode fast lower 1
    bar hold_tns $mode fast higher 1
    bar setup_wns $mode slow higher 1
    bar setup_tns $mode slow higher 1
}
foreach mode $modes {
    foreach corner {slow typical fast} {
        foreach kind {slew capacitance fanout} {
            new_pins $kind $mode $corner
        }
    }
}
bar cell_area_um2 - - lower 0

set out [dict get $options -out]
set stream [open $out.part w]
puts $stream [join {bar mode corner start result band limit verdict} \t]
puts $stream [join $rows \n]
close $stream
file rename -force $out.part $out
puts "compare: bands from $bands_file (sha256 $actual, listed in $frozen_file)"
puts "compare: [expr {[llength $rows] - $failed}] of [llength $rows] bars pass; see $out"
foreach row $rows {
    if {[lindex [split $row \t] end] eq "fail"} { puts "compare: fails [join [split $row \t] { }]" }
}
foreach pin $new_pins {
    puts "compare: new $pin"
}
exit [expr {$failed ? 1 : 0}]
