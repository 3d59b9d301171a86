package require json

proc fail {message} {
    puts stderr "drc-compare: $message"
    exit 2
}

proc read_table {path header} {
    if {![file readable $path]} {
        fail "no table $path"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines 0] ne [join $header \t]} {
        fail "$path does not begin with the header '[join $header { }]'"
    }
    set rows {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            fail "$path line $number has [llength $fields] fields, not [llength $header]"
        }
        lappend rows $fields
    }
    return $rows
}

# Places are compared as numbers, to 0.1 nm
proc marker_table {folder name} {
    set markers {}
    foreach row [read_table $folder/$name {rule cell x1 y1 x2 y2}] {
        set place [lrange $row 2 5]
        if {![string is list $place] || [catch {lmap value $place {format %.4f $value}} place]} {
            fail "$folder/$name has a marker place that is not four numbers: $row"
        }
        lappend markers [concat [lrange $row 0 1] $place]
    }
    return $markers
}

proc drc_status {folder} {
    set path $folder/signoff/report.json
    if {![file readable $path]} {
        fail "no sign-off report $path"
    }
    set channel [open $path]
    set report [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $report checks drc status]} {
        fail "$path holds no drc check"
    }
    set items [lmap item [dict get $report checks drc items] {dict get $item name}]
    if {"deck" ni $items} {
        fail "sign-off's drc check in $path did not run the deck"
    }
    return [dict get $report checks drc status]
}

# Markers of the result that the start does not have at the same place, by rule
proc new_markers {start result} {
    set seen [dict create]
    foreach marker $start {
        dict incr seen $marker
    }
    set new [dict create]
    foreach marker $result {
        if {[dict exists $seen $marker] && [dict get $seen $marker] > 0} {
            dict incr seen $marker -1
        } else {
            dict lappend new [lindex $marker 0] $marker
        }
    }
    return $new
}

proc count_rules {markers} {
    set counts [dict create]
    foreach marker $markers {
        dict incr counts [lindex $marker 0]
    }
    return $counts
}

proc within {markers windows} {
    set kept {}
    foreach marker $markers {
        lassign [lrange $marker 2 5] left bottom right top
        foreach window $windows {
            lassign $window x1 y1 x2 y2
            if {$left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
                lappend kept $marker
                break
            }
        }
    }
    return $kept
}

# A rule fails when the result has more markers, or any marker where the start has none.
proc compare_rules {label start result} {
    global rows faults
    set start_counts [count_rules $start]
    set result_counts [count_rules $result]
    set new [new_markers $start $result]
    foreach rule [lsort -unique [concat [dict keys $start_counts] [dict keys $result_counts]]] {
        set before [expr {[dict exists $start_counts $rule] ? [dict get $start_counts $rule] : 0}]
        set after [expr {[dict exists $result_counts $rule] ? [dict get $result_counts $rule] : 0}]
        set added [expr {[dict exists $new $rule] ? [llength [dict get $new $rule]] : 0}]
        lappend rows [list $label/$rule $before $after $added]
        if {$after > $before} {
            lappend faults "$label/$rule: $after markers against $before"
        }
        if {$added > 0} {
            lassign [lindex [dict get $new $rule] 0] _ cell x1 y1 x2 y2
            lappend faults "$label/$rule: $added markers at new places, the first in $cell at $x1 $y1 $x2 $y2 um"
        }
    }
}

# ARGUMENTS
set start_folder ""
set result_folder ""
set out ""
foreach {option value} $argv {
    switch -- $option {
        -start {set start_folder $value}
        -result {set result_folder $value}
        -out {set out $value}
        default {fail "unknown option $option"}
    }
}
if {$start_folder eq "" || $result_folder eq "" || $out eq ""} {
    fail "give -start, -result and -out"
}
set rows [list [list rule start result new]]
set faults {}

# WHOLE DIE
compare_rules die [marker_table $start_folder drc_markers.tsv] [marker_table $result_folder drc_markers.tsv]

# SIGN-OFF'S WINDOWS
# Sign-off draws its windows from each database's wiring, so only the windows
# that both runs checked are compared.
set start_windows [read_table $start_folder/signoff_windows.tsv {x1 y1 x2 y2}]
set common {}
foreach window [read_table $result_folder/signoff_windows.tsv {x1 y1 x2 y2}] {
    if {$window in $start_windows} {
        lappend common $window
    }
}
if {[llength $common] == 0} {
    fail "the sign-off runs have no window in common"
}
compare_rules signoff [within [marker_table $start_folder signoff_markers.tsv] $common] \
    [within [marker_table $result_folder signoff_markers.tsv] $common]

set start_status [drc_status $start_folder]
set result_status [drc_status $result_folder]
lappend rows [list signoff/check $start_status $result_status -]
if {$result_status ne "pass" && $start_status eq "pass"} {
    lappend faults "sign-off's drc check passed on the start and is $result_status on the result"
}

# REPORT
file mkdir [file dirname $out]
set channel [open $out w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
puts "drc-compare: sign-off checked [llength $common] windows of both runs; table in $out"
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts stderr "NEW $fault"
    }
    puts stderr "drc-compare: FAIL, [llength $faults] findings of violations that the start does not have"
    exit 1
}
puts "drc-compare: PASS, no rule has more markers than in the start or a marker at a new place"
