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

# ARGUMENTS
# -noise may be given again, and each value may list several tables.
set options [dict create]
set noise_files {}
if {[llength $argv] % 2} {
    fail "usage: compare.tcl -start FIGURES -result FIGURES ?-noise FIGURES ...? -out BARS"
}
foreach {option value} $argv {
    if {$option ni {-start -result -noise -out}} {
        fail "unknown option $option"
    }
    if {$option eq "-noise"} {
        if {[catch {llength $value}] || [llength $value] == 0} {
            fail "-noise needs one or more tables"
        }
        lappend noise_files {*}$value
    } else {
        dict set options $option $value
    }
}
foreach option {-start -result -out} {
    if {![dict exists $options $option]} {
        fail "$option is missing"
    }
}

# TABLES
file delete -force [dict get $options -out]
set start [figures [dict get $options -start]]
set result [figures [dict get $options -result]]
alike start $start result $result
alike result $result start $start
set noise {}
foreach file $noise_files {
    if {[dict exists $noise $file]} {
        fail "noise table $file is given twice"
    }
    set table [figures $file]
    alike start $start "noise $file" $table
    alike "noise $file" $table start $start
    dict set noise $file $table
}
if {![dict size $noise]} {
    puts "compare: no noise table, so every noise band is zero (band column 'none')"
}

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

# BARS
set rows {}
set failed 0
set widest {}

proc value {table figure mode corner} {
    set key [list $figure $mode $corner]
    if {![dict exists $table $key]} {
        fail "no figure $figure for mode $mode at corner $corner"
    }
    lindex [dict get $table $key] 0
}

# Tables carry four decimals, so a result within this of its limit lies on it.
set rounding 1e-6

# direction: "lower" passes a result at or below the limit, "higher" one at or above it.
# banded: the limit moves by the noise band, towards a worse result. The band is the largest
# move of the figure away from the start over the noise runs, counting only moves that worsen it.
proc bar {figure mode corner direction banded {scale 1.0}} {
    global start result noise rows failed
    set before [value $start $figure $mode $corner]
    set after [value $result $figure $mode $corner]
    set band -
    set allowance 0.0
    if {$banded && [dict size $noise]} {
        set widest ""
        dict for {file table} $noise {
            set moved [expr {[value $table $figure $mode $corner] - $before}]
            if {$direction eq "higher"} { set moved [expr {-$moved}] }
            if {$moved > $allowance} {
                set allowance $moved
                set widest $file
            }
        }
        set band $allowance
        if {$widest ne ""} { lappend ::widest "$figure $mode $corner [format %.4f $allowance] from $widest" }
    } elseif {$banded} {
        set band none
    }
    if {$direction eq "lower"} {
        set limit [expr {$before * $scale + $allowance}]
        set pass [expr {$after <= $limit + $::rounding}]
    } else {
        set limit [expr {$before * $scale - $allowance}]
        set pass [expr {$after >= $limit - $::rounding}]
    }
    set digits [expr {[lindex [dict get $start [list $figure $mode $corner]] 1] eq "count" ? "%.0f" : "%.4f"}]
    if {$band ni {- none}} { set band [format $digits $allowance] }
    set verdict [expr {$pass ? "pass" : "fail"}]
    if {!$pass} { incr failed }
    lappend rows [join [list $figure $mode $corner $before $after $band [format $digits $limit] $verdict] \t]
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
        foreach figure {slew_violations capacitance_violations fanout_violations} {
            bar $figure $mode $corner lower 0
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
if {[dict size $noise]} {
    puts "compare: bands from [dict size $noise] noise runs"
    foreach line $widest { puts "compare: band $line" }
}
puts "compare: [expr {[llength $rows] - $failed}] of [llength $rows] bars pass; see $out"
foreach row $rows {
    if {[lindex [split $row \t] end] eq "fail"} { puts "compare: fails [join [split $row \t] { }]" }
}
exit [expr {$failed ? 1 : 0}]
