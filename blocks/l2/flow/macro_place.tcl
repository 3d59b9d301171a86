# Each way's data RAM stands with its tag RAM in a tier along the bottom or the
# top core edge. Two ways stand back to back, so that every RAM's pins (left
# edge, M4) face a channel, and the channels hold the logic that meets the pins.
set stack_gap 4.0
set channel 12.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# WAYS
# A way is the RAMs of one module, the taller being its data RAM.
set ways [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set parent [regsub {[./][^./]*$} $name ""]
    dict lappend ways $parent [list $name [expr {[$master getWidth] / double($units)}] \
        [expr {[$master getHeight] / double($units)}]]
}
set units_list {}
foreach parent [lsort -dictionary [dict keys $ways]] {
    set macros [lsort -real -decreasing -index 2 [dict get $ways $parent]]
    if {[llength $macros] != 2} {
        error "way $parent has [llength $macros] RAMs, not a data and a tag RAM"
    }
    lappend units_list $macros
}
if {[llength $units_list] % 4} {
    error "[llength $units_list] ways do not fill two tiers of back-to-back pairs"
}

# TIERS
set per_tier [expr {[llength $units_list] / 2}]
foreach tier {bottom top} first [list 0 $per_tier] {
    set x [expr {$core_left + $channel}]
    set tier_height 0.0
    for {set index $first} {$index < $first + $per_tier} {incr index 2} {
        set pair [lrange $units_list $index [expr {$index + 1}]]
        set data_width [expr {max([lindex $pair 0 0 1], [lindex $pair 1 0 1])}]
        foreach way $pair side {left right} {
            lassign $way data tag
            lassign $data data_name data_width_own data_height
            lassign $tag tag_name tag_width tag_height
            set tier_height [expr {max($tier_height, $data_height + $stack_gap + $tag_height)}]

            # The left way's pins face left (R0), the right way's face right (MY).
            if {$side eq "left"} {
                set data_x $x
                set tag_x $x
                set orientation R0
            } else {
                set data_x [expr {$x + $data_width + $stack_gap}]
                set tag_x [expr {$data_x + $data_width_own - $tag_width}]
                set orientation MY
            }
            if {$tier eq "bottom"} {
                set data_y $core_bottom
                set tag_y [expr {$core_bottom + $data_height + $stack_gap}]
            } else {
                set data_y [expr {$core_top - $data_height}]
                set tag_y [expr {$data_y - $stack_gap - $tag_height}]
            }
            place_macro -macro_name $data_name -location [list $data_x $data_y] -orientation $orientation
            place_macro -macro_name $tag_name -location [list $tag_x $tag_y] -orientation $orientation
        }
        set x [expr {$x + 2 * $data_width + $stack_gap + $channel}]
    }
    if {$x > $core_right + 1e-6} {
        error "the $tier tier needs [format %.2f [expr {$x - $core_left}]] um, the core is [format %.2f [expr {$core_right - $core_left}]] um wide"
    }
    dict set heights $tier $tier_height
}
set middle [expr {$core_top - $core_bottom - [dict get $heights bottom] - [dict get $heights top]}]
if {$middle < $channel} {
    error "the tiers leave [format %.2f $middle] um between them, less than a channel"
}
