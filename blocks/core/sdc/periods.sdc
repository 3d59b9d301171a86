# PERIODS (ps)
# The core period is set near the limit of the stock flow; the bus and debug clocks follow it.
set core_period 1280
set bus_period [expr {2 * $core_period}]
set debug_period [expr {4 * $core_period}]
