# Power recovery runs after the last repair. It downsizes with no regard to
# slew (a BUFx10 on the reset tree became a BUFx2 and left 88 pins at 600 ps)
# and takes away about half the setup margin, so the design is repaired once
# more here, in the stock order.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] report_slack.tcl]
