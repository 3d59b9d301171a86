create_clock -name clk_v -period 300 [get_ports clk_v]
create_clock -name clk_e -period 400 [get_ports clk_e]
set_clock_groups -asynchronous -group clk_v -group clk_e
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 10 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
