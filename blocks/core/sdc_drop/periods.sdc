# PERIODS (ps)
# The drop's start left 57.0 ps at 1200 ps, under 5% of the period, so its core
# clock is set again by the same rule; the bus and debug clocks follow it.
set core_period 1240
set bus_period [expr {2 * $core_period}]
set debug_period [expr {4 * $core_period}]
