# Macros stand in columns along the left and right core edges, turned so that
# their pins (left edge, M4) face the logic in the middle. A side that needs a
# second column gets it further in, behind a channel wide enough for the hold
# buffers of the outer column's pins.
set stack_gap 4.0
set column_channel 12.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# GROUPS
# Macros of one module stay on one side; the larger groups are placed first,
# each on the side with less macro area so far.
set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set parent [regsub {[./][^./]*$} $name ""]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    dict lappend groups $parent [list $name [expr {[$master getWidth] / double($units)}] \
        [expr {[$master getHeight] / double($units)}] $area]
}
set ranked {}
dict for {parent macros} $groups {
    set area 0.0
    foreach macro $macros { set area [expr {$area + [lindex $macro 3]}] }
    lappend ranked [list $parent $area [lsort -real -decreasing -index 2 [lsort -index 0 $macros]]]
}
set sides [dict create left {} right {}]
set side_area [dict create left 0.0 right 0.0]
foreach group [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]] {
    lassign $group parent area macros
    set side [expr {[dict get $side_area left] <= [dict get $side_area right] ? "left" : "right"}]
    dict set sides $side [concat [dict get $sides $side] $macros]
    dict set side_area $side [expr {[dict get $side_area $side] + $area}]
}

# COLUMNS
foreach side {left right} {
    set columns {}
    set column {}
    set height 0.0
    foreach macro [dict get $sides $side] {
        set macro_height [lindex $macro 2]
        if {[llength $column] && $height + $stack_gap + $macro_height > $core_top - $core_bottom} {
            lappend columns [list $column $height]
            set column {}
            set height 0.0
        }
        if {[llength $column]} { set height [expr {$height + $stack_gap}] }
        lappend column $macro
        set height [expr {$height + $macro_height}]
    }
    if {[llength $column]} { lappend columns [list $column $height] }

    set edge [expr {$side eq "left" ? $core_left : $core_right}]
    foreach entry $columns {
        lassign $entry column height
        if {$height > $core_top - $core_bottom} {
            error "macro column of [format %.1f $height] um does not fit the core height"
        }
        set width 0.0
        foreach macro $column { set width [expr {max($width, [lindex $macro 1])}] }
        set y [expr {$core_bottom + ($core_top - $core_bottom - $height) / 2}]
        foreach macro $column {
            lassign $macro name macro_width macro_height
            if {$side eq "left"} {
                place_macro -macro_name $name -location [list $edge $y] -orientation MY
            } else {
                place_macro -macro_name $name -location [list [expr {$edge - $macro_width}] $y] -orientation R0
            }
            set y [expr {$y + $macro_height + $stack_gap}]
        }
        set step [expr {$width + $column_channel}]
        set edge [expr {$side eq "left" ? $edge + $step : $edge - $step}]
    }
}
