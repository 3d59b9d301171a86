create_clock -name clk_a -period 400 [get_ports clk_a]
create_clock -name clk_b -period 400 [get_ports clk_b]
set_clock_groups -asynchronous -group clk_a -group clk_b
set_propagated_clock [all_clocks]
set_clock_uncertainty 10 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
