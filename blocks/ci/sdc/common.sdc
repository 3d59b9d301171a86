set cmd_inputs [get_ports {cmd_valid cmd_op* cmd_addr* cmd_data*}]
set bus_inputs [get_ports bus_ready]
set bus_outputs [get_ports {bus_valid bus_data*}]
set resets [get_ports {rst_core_n rst_bus_n}]

# MARGINS
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macro has one timing view for every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Half of each cycle is left to the logic outside the block.
source /opt/signoff/sdc.tcl

# COMMAND INTERFACE
set add_delay {}
foreach clock $core_clocks {
    set core_edge [at_mean_arrival $clock]
    set period [get_property [get_clocks $clock] period]
    set_input_delay {*}$core_edge -max [expr {0.5 * $period}] $cmd_inputs {*}$add_delay
    set_input_delay {*}$core_edge -min [expr {0.05 * $period}] $cmd_inputs {*}$add_delay
    set_output_delay {*}$core_edge -max [expr {0.5 * $period}] [get_ports cmd_ready] {*}$add_delay
    set_output_delay {*}$core_edge -min 0 [get_ports cmd_ready] {*}$add_delay
    set add_delay -add_delay
}

# BUS INTERFACE
set bus_edge [at_mean_arrival clk_bus]
set_input_delay {*}$bus_edge -max [expr {0.5 * $bus_period}] $bus_inputs
set_input_delay {*}$bus_edge -min [expr {0.05 * $bus_period}] $bus_inputs
set_output_delay {*}$bus_edge -max [expr {0.5 * $bus_period}] $bus_outputs
set_output_delay {*}$bus_edge -min 0 $bus_outputs

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer in
# its own domain, so only its arrival at the synchronizers is bounded.
set_max_delay -ignore_clock_latency $core_period -from $resets
# Hold has no meaning for an asynchronous assertion.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Only the Gray-coded FIFO pointers, the FIFO words that they qualify and the
# link handshake cross between the core and bus domains. A word is read at
# least two bus cycles after it was written, so one bus period bounds it.
set_max_delay -ignore_clock_latency $bus_period -from [get_clocks $core_clocks] -to [get_clocks clk_bus]
# A pointer's bits must all settle within one core period, so that a
# synchronizer never sees two of its steps at once.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_clocks] -to [get_pins *pointer_sync.stage*/D]
# Core cycles are the shorter ones, so one core period bounds everything from
# the bus domain back to the core domain.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_bus] -to [get_clocks $core_clocks]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks clk_bus]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_bus] -to [get_clocks $core_clocks]
