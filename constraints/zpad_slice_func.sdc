# CLOCK
create_clock -name clk -period 673.4 [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode holds both test controls low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Each functional port is registered on both sides of the boundary. The top's
# hub registers get 404 ps (60% of the period) for their clock-to-output, the
# channel wire and their setup, and the slice keeps the other 249 ps after
# uncertainty for its port register and the wire to the port corner.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tile queue
set_input_delay {*}$outside -max 404.0 [get_ports {tile_valid tile_plane* tile_face* tile_x* tile_y* tile_slot*}]
set_input_delay {*}$outside -min 0.0 [get_ports {tile_valid tile_plane* tile_face* tile_x* tile_y* tile_slot*}]
set_output_delay {*}$outside -max 404.0 [get_ports {tile_credit tile_done}]
set_output_delay {*}$outside -min 0.0 [get_ports {tile_credit tile_done}]

# Read requests
set_output_delay {*}$outside -max 404.0 [get_ports {rreq_valid rreq_plane* rreq_face* rreq_line* rreq_column*}]
set_output_delay {*}$outside -min 0.0 [get_ports {rreq_valid rreq_plane* rreq_face* rreq_line* rreq_column*}]
set_input_delay {*}$outside -max 404.0 [get_ports rreq_ready]
set_input_delay {*}$outside -min 0.0 [get_ports rreq_ready]

# Fill broadcast
set_input_delay {*}$outside -max 404.0 [get_ports {fill_valid fill_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {fill_valid fill_data*}]

# Padded rows
set_output_delay {*}$outside -max 404.0 [get_ports {row_valid row_slot* row_line* row_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {row_valid row_slot* row_line* row_data*}]
set_input_delay {*}$outside -max 404.0 [get_ports row_ready]
set_input_delay {*}$outside -min 0.0 [get_ports row_ready]

# Face configuration
set_input_delay {*}$outside -max 404.0 [get_ports {cfg_face_size* cfg_guard* cfg_adjacency* cfg_clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_face_size* cfg_guard* cfg_adjacency* cfg_clear}]

# Reset from the top's reset pipeline
set_input_delay {*}$outside -max 404.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chains
# Nothing drives or samples the scan ports in functional mode, where scan_out
# only shows the state of each chain's last flop. They keep a token delay, so
# that every path stays timed, and nearly the whole cycle, as at the top. Their shift
# budgets are in the shift SDC.
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
