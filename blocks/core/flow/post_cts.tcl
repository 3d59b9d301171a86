# MACRO CLOCKS
# Each macro clock pin joins the leaf net of the register tree whose driver is
# nearest to it.
proc core_tree_leaves {root} {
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
            lappend leaves [list $net [$driver getInst]]
        }
    }
    return $leaves
}

set block [ord::get_db_block]
foreach entry $::core_macro_clocks {
    lassign $entry name root
    set inst [$block findInst $name]
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [core_tree_leaves $root] {
        lassign $leaf net driver
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm clk] connect $best
    puts "Macro $name clock on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# TIMING REPAIR
set ::clock_tree_built 1
read_sdc $::env(CORE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] report_slack.tcl]
