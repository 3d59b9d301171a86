# MACRO CLOCKS
# Each macro clock pin gets a buffer of its own, fed from the net that feeds
# the nearest leaf buffer of the register tree, so that it is clocked with the
# flops. A RAM's clock pin (25 fF) hung on a leaf net itself slowed the edges
# of the flops beside it past 60 ps.
proc ci_tree_leaves {root} {
    set block [ord::get_db_block]
    set leaves {}
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_buffer]} {
                # The tree's dummy loads are buffers with no output net.
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } else {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL"} {
            lappend leaves [$driver getInst]
        }
    }
    return $leaves
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set leaves [dict create]
foreach entry $::ci_macro_clocks {
    lassign $entry name root
    if {![dict exists $leaves $root]} { dict set leaves $root [ci_tree_leaves $root] }
}

set count 0
foreach entry $::ci_macro_clocks {
    lassign $entry name root
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$best getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "Macro $name clocked by clkbuf_macro_$count beside [$best getName], [expr {$best_distance / 1000.0}] um away"
    incr count
}
global_connect

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(CI_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_slack.tcl]
