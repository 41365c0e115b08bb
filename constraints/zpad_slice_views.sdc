# CLOCK
# The timing views carry no uncertainty and no port drivers. The top adds its
# own uncertainty, and a driver on clk would be counted into every arc.
create_clock -name clk -period 673.4 [get_ports clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ENVIRONMENT
set_load 4.0 [all_outputs]

# PORT BUDGETS
# The test controls stay free, so the views also hold the scan arcs that the
# top's shift mode times.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 404.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 404.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
