# PERIODS (ps)
# The drop's clock is set by the release-1 rule on its own start; the bus and
# debug clocks follow it.
set core_period 1320
set bus_period [expr {2 * $core_period}]
set debug_period [expr {4 * $core_period}]
