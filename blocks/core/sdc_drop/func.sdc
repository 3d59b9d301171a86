source blocks/core/sdc_drop/periods.sdc

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_bus -period $bus_period [get_ports clk_bus]

# The clock mux passes clk_core to the core domain in this mode.
set_case_analysis 0 [get_ports dbg_sel]

set core_clocks clk_core
source blocks/core/sdc/common.sdc
