package require sha256

set program drc-bands
source [file join [file dirname [info script]] tables.tcl]

# ARGUMENTS
set usage "usage: bands.tcl -start FOLDER -reroute FOLDER -reroute FOLDER -reroute FOLDER ... -out TABLE ?-signoff ROOT?"
if {[llength $argv] % 2} {
    fail $usage
}
set start_folder ""
set reroutes {}
set out ""
set signoff ""
foreach {option value} $argv {
    switch -- $option {
        -start {set start_folder $value}
        -reroute {lappend reroutes $value}
        -out {set out $value}
        -signoff {set signoff $value}
        default {fail "unknown option $option; $usage"}
    }
}
if {$start_folder eq "" || $out eq ""} {
    fail "give -start and -out; $usage"
}
if {[llength $reroutes] < 3} {
    fail "[llength $reroutes] no-edit reroutes given, and a band needs at least three"
}
set seen {}
foreach folder [concat [list $start_folder] $reroutes] {
    if {[file normalize $folder] in $seen} {
        fail "$folder is given twice"
    }
    lappend seen [file normalize $folder]
}
set stock [lsort [stock_rules $signoff]]

# COUNTS
# Each folder is a make drc folder, so sign-off must have run its deck there too.
drc_status $start_folder
set start [count_rules [marker_table $start_folder drc_markers.tsv]]
set counts [dict create]
foreach folder $reroutes {
    set status [drc_status $folder]
    if {$status ne "pass"} {
        puts "drc-bands: note that sign-off's drc check is '$status' on the no-edit reroute $folder"
    }
    dict set counts $folder [count_rules [marker_table $folder drc_markers.tsv]]
}

# BANDS
# A no-edit reroute can move a stock rule's count either way, so the band is
# the largest move in either direction.
set rows {}
foreach rule $stock {
    set before [count_of $start $rule]
    set seen_counts [lmap folder $reroutes {count_of [dict get $counts $folder] $rule}]
    set low [tcl::mathfunc::min {*}$seen_counts]
    set high [tcl::mathfunc::max {*}$seen_counts]
    set band [expr {max($high - $before, $before - $low)}]
    lappend rows [list $rule $before $low $high $band]
    if {$band > 0 || $before > 0} {
        puts "drc-bands: $rule start $before, reroutes [join $seen_counts { }], band $band"
    }
}

# TABLE AND CHECKSUM
file mkdir [file dirname $out]
set channel [open $out.part w]
puts $channel "# written by scripts/gds/bands.tcl from the start $start_folder and [llength $reroutes] no-edit reroutes: [join $reroutes { }]"
puts $channel [join {rule start low high band} \t]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
file rename -force $out.part $out
set checksum [file rootname $out].sha256
set channel [open $checksum w]
puts $channel "[sha2::sha256 -hex -file $out]  $out"
close $channel
puts "drc-bands: [llength $rows] stock rules from [llength $reroutes] no-edit reroutes in $out, checksum in $checksum"
