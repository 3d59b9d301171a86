source blocks/l2/sdc/periods.sdc

# CLOCKS
create_clock -name clk_req -period $req_period [get_ports clk_req]

set request_inputs [get_ports {req_valid req_write req_addr* req_wdata* req_wstrb* resp_ready}]
set request_outputs [get_ports {req_ready resp_valid resp_rdata*}]
set memory_inputs [get_ports {mem_req_ready mem_resp_valid mem_resp_rdata* mem_idle}]
set memory_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr* mem_req_beat* mem_req_wdata* mem_resp_ready}]

# MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have one timing view for every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets are taken from the clock's mean arrival at the slice's flops, so
# that the tree's insertion delay is not charged to the neighbours.
source /opt/signoff/sdc.tcl
set req_edge [at_mean_arrival clk_req]

# REQUEST AND MEMORY PORTS
# Each neighbour's logic takes 60% of the cycle on each side of its flops, so
# the slice has 40% for every path from or to a port.
set_input_delay {*}$req_edge -max [expr {0.6 * $req_period}] [concat $request_inputs $memory_inputs]
set_input_delay {*}$req_edge -min [expr {0.05 * $req_period}] [concat $request_inputs $memory_inputs]
set_output_delay {*}$req_edge -max [expr {0.6 * $req_period}] [concat $request_outputs $memory_outputs]
set_output_delay {*}$req_edge -min 0 [concat $request_outputs $memory_outputs]

# RESET
# The reset is asserted asynchronously and released through a synchronizer,
# so only its arrival at the synchronizer is bounded.
set_max_delay -ignore_clock_latency $req_period -from [get_ports rst_req_n]
# Hold has no meaning for an asynchronous assertion.
set_false_path -hold -from [get_ports rst_req_n]
