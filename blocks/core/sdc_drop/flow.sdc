source blocks/core/sdc_drop/periods.sdc

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name dbg_clk -period $debug_period [get_ports dbg_clk]
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]

# Both modes in one file, so that every repair sees both. The clock mux passes
# exactly one of clk_core and dbg_clk, so the two never meet on a path.
set_clock_groups -physically_exclusive -group clk_core -group dbg_clk

# dbg_sel is a static strap that only steers the clock mux.
set_false_path -from [get_ports dbg_sel]

set core_clocks {clk_core dbg_clk}
source blocks/core/sdc/common.sdc
