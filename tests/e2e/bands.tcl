# Noise bands of the banded bars from judged no-edit runs of the start.
#
#   tclsh tests/e2e/bands.tcl -start FIGURES -noise FIGURES ?-noise FIGURES ...? -out BANDS
#
# A band is the figure's largest move from the start over the runs, counting
# only moves that worsen it, as scripts/judge/compare.tcl takes it from its
# -noise tables. The table (figure mode corner band unit) is read by
# tests/e2e/settings.tcl.

proc fail {message} {
    puts stderr "bands: $message"
    exit 1
}

proc figures {file} {
    if {![file isfile $file]} { fail "no figures table $file" }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines 0] ne [join {figure mode corner value unit} \t]} {
        fail "$file does not begin with the header 'figure mode corner value unit'"
    }
    set table {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 5} { fail "$file: cannot read line '$line'" }
        lassign $fields figure mode corner value unit
        if {![string is double -strict $value]} { fail "$file: $figure $mode $corner is '$value'" }
        dict set table [list $figure $mode $corner] [list $value $unit]
    }
    return $table
}

set start ""
set out ""
set runs {}
if {[llength $argv] % 2} { fail "options come in pairs" }
foreach {option value} $argv {
    switch -- $option {
        -start { set start $value }
        -noise { lappend runs $value }
        -out { set out $value }
        default { fail "unknown option $option" }
    }
}
if {$start eq "" || $out eq "" || ![llength $runs]} { fail "give -start, -out and at least one -noise" }

set before [figures $start]
set tables {}
foreach run $runs { lappend tables [figures $run] }

# BANDS
# direction: the way in which the figure gets better
set banded {hold_violations fast lower hold_tns fast higher setup_wns slow higher setup_tns slow higher}
set rows {}
foreach key [lsort [dict keys $before]] {
    lassign $key figure mode corner
    foreach {name scene direction} $banded {
        if {$figure ne $name || $corner ne $scene} continue
        lassign [dict get $before $key] value unit
        set band 0.0
        foreach table $tables {
            if {![dict exists $table $key]} { fail "a noise table lacks $figure $mode $corner" }
            set moved [expr {[lindex [dict get $table $key] 0] - $value}]
            if {$direction eq "higher"} { set moved [expr {-$moved}] }
            set band [expr {max($band, $moved)}]
        }
        lappend rows [join [list $figure $mode $corner [format %.4f $band] $unit] \t]
    }
}
if {[llength $rows] < 4} { fail "$start holds too few banded figures ([llength $rows])" }

set stream [open $out.part w]
puts $stream [join {figure mode corner band unit} \t]
puts $stream [join $rows \n]
close $stream
file rename -force $out.part $out
puts "bands: wrote $out from [llength $runs] noise runs"
