# The release-1 placement, then any RAM whose power rails on M4 hold no pair of
# the grid's M5 straps is moved toward the middle until they hold one. The
# straps repeat every 5.4 um and a fakeram7_64x21's rails span 5.414 um, so one
# position in eighteen leaves a RAM off the grid (PSM-0069 at the final report).
source [file join [file dirname [info script]] .. flow macro_place.tcl]

# M5 strap pair of the platform's grid, from the core's left edge (um)
set strap_pitch 5.4
set strap_pair_left 0.240
set strap_pair_width 0.312

proc rail_span {inst units} {
    set master [$inst getMaster]
    set low ""
    set high ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
                set box_low [$box xMin]
                set box_high [$box xMax]
                set low [expr {$low eq "" ? $box_low : max($low, $box_low)}]
                set high [expr {$high eq "" ? $box_high : min($high, $box_high)}]
            }
        }
    }
    set x [[$inst getBBox] xMin]
    set width [$master getWidth]
    if {[$inst getOrient] eq "MY"} {
        return [list [expr {($x + $width - $high) / double($units)}] [expr {($x + $width - $low) / double($units)}]]
    }
    return [list [expr {($x + $low) / double($units)}] [expr {($x + $high) / double($units)}]]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [rail_span $inst $units] low high
    set first [expr {int(ceil(($low - $core_left - $strap_pair_left) / $strap_pitch - 1e-9))}]
    set strap [expr {$core_left + $strap_pair_left + $first * $strap_pitch}]
    if {$strap + $strap_pair_width <= $high + 1e-9} continue

    # Left columns move right, right columns move left
    if {[$inst getOrient] eq "MY"} {
        set shift [expr {$strap + $strap_pair_width - $high}]
    } else {
        set shift [expr {$strap - $strap_pitch - $low}]
    }
    set shift [expr {int($shift > 0 ? ceil($shift * $units) : floor($shift * $units))}]
    set box [$inst getBBox]
    puts "macro_place: [$inst getName] moved [format %+.3f [expr {$shift / double($units)}]] um to reach the M5 straps"
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
    $inst setPlacementStatus LOCKED
}
