create_clock -name clk -period 400 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 10 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

set_input_delay 80 -clock clk [get_ports {in_a* in_b}]
set_output_delay 80 -clock clk [get_ports {out_y* out_z out_m}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {in_a* in_b}]
set_load 2 [get_ports {out_y* out_z out_m}]

set_max_delay 250 -through [get_pins sdc_buf/Y]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
