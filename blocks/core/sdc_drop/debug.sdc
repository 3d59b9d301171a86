source blocks/core/sdc_drop/periods.sdc

# CLOCKS
create_clock -name dbg_clk -period $debug_period [get_ports dbg_clk]
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]

# The clock mux passes dbg_clk to the core domain in this mode.
set_case_analysis 1 [get_ports dbg_sel]

set core_clocks dbg_clk
source blocks/core/sdc/common.sdc
