create_clock -name clk -period 300 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 10 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

set_input_delay -max 40 -clock clk [get_ports in_side]
set_input_delay -min 40 -clock clk [get_ports in_side]
set_output_delay -max 40 -clock clk [get_ports {out_sib out_f}]
set_output_delay -min 0 -clock clk [get_ports {out_sib out_f}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports in_side]
set_load 2 [get_ports {out_sib out_f}]

# Lower than the Liberty limit, so that the wide fanout turns into a violation
# when its repeater is removed.
set_max_transition 110 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
