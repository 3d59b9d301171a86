# Writes a block's tool settings from a template.
#
#   tclsh tests/e2e/settings.tcl -template FILE ?-start DIR? -out FILE
#   tclsh tests/e2e/settings.tcl -template FILE ?-start DIR? -out FILE -spread SPREAD -bands BANDS
#
# The template's @START@ becomes the start folder, and the settings replace
# its @SETTINGS@ line or, with no such line, follow it. The first form keeps
# the tool's default guards, for the noise run. The second takes the noise
# allowances and the lowest guards from spread.tcl's table, and the bands of
# setup WNS and TNS (slow) and hold TNS (fast) from a band table (figure mode
# corner band unit).

proc fail {message} {
    puts stderr "settings: $message"
    exit 1
}

proc rows {file header} {
    if {![file isfile $file]} { fail "no table $file" }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines 0] ne [join $header \t]} { fail "$file does not begin with the header '$header'" }
    set rows {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { fail "$file: cannot read line '$line'" }
        lappend rows $fields
    }
    return $rows
}

set options [dict create]
if {[llength $argv] % 2} { fail "options come in pairs" }
foreach {option value} $argv {
    if {$option ni {-template -start -out -spread -bands}} { fail "unknown option $option" }
    dict set options $option $value
}
foreach option {-template -out} {
    if {![dict exists $options $option]} { fail "$option is missing" }
}
if {[dict exists $options -spread] != [dict exists $options -bands]} { fail "give both -spread and -bands, or neither" }

set stream [open [dict get $options -template]]
set template [read $stream]
close $stream
if {[string first @START@ $template] >= 0 && ![dict exists $options -start]} {
    fail "the template names @START@, so give -start"
}

# SETTINGS
if {![dict exists $options -spread]} {
    set settings "# The tool's defaults, for the no-edit noise run."
} else {
    set spread [dict get $options -spread]
    set found {}
    foreach row [rows $spread {figure check scene value unit endpoint run}] {
        lassign $row figure check scene value
        if {$figure in {setup_noise_ps hold_noise_ps setup_guard_ps hold_guard_ps}} {
            if {![string is integer -strict $value]} { fail "$spread: $figure is '$value'" }
            dict set found $figure $value
        }
    }
    set lines [list "# From the no-edit noise run ([file normalize $spread])."]
    foreach name {setup_noise_ps hold_noise_ps setup_guard_ps hold_guard_ps} {
        if {![dict exists $found $name]} { fail "$spread gives no $name" }
        lappend lines "set $name [dict get $found $name]"
    }

    # The tool reads the very table that the judge's compare is given.
    set bands_file [dict get $options -bands]
    foreach row [rows $bands_file {figure mode corner band unit}] {
        lassign $row figure mode corner band
        if {![string is double -strict $band] || $band < 0} { fail "$bands_file: $figure $mode $corner has band '$band'" }
    }
    lappend lines "set bands_table [list $bands_file]"
    set settings [join $lines \n]
}

if {[dict exists $options -start]} {
    set template [string map [list @START@ [dict get $options -start]] $template]
}
if {[string first @SETTINGS@ $template] >= 0} {
    set text [string map [list @SETTINGS@ $settings] $template]
} else {
    set text "[string trimright $template]\n\n# GUARDS AND BANDS\n$settings\n"
}
set out [dict get $options -out]
file mkdir [file dirname $out]
set stream [open $out.part w]
puts -nonewline $stream $text
close $stream
file rename -force $out.part $out
puts "settings: wrote $out"
