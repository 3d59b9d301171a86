# The RAM stands at the left core edge, mirrored so that its pins (left edge,
# M4) face the logic, and centred in height.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set height [expr {[$master getHeight] / double($units)}]
    set x [expr {[$core xMin] / double($units)}]
    set y [expr {([$core yMin] + [$core yMax]) / 2.0 / $units - $height / 2}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}
