# CLOCK
# The test clock controller switches the clk pin to the tester's 200 MHz shift clock.
create_clock -name scan_clk -period 5000.0 [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Shift mode holds both test controls high, which opens every clock gate and
# selects the scan input of every flop.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
# The tester gets 2000 ps at the top's pins and the top's unregistered scan
# wiring 500 ps more, so the slice sees scan_in 2500 ps after the edge and
# delivers scan_out 2500 ps before the next one.
set_input_delay {*}$outside -max 2500.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2500.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Functional ports
# They keep their functional budgets, which hold every port path and its hold check.
set_input_delay {*}$outside -max 404.0 [get_ports {rst_n tile_valid tile_plane* tile_face* tile_x* tile_y* tile_slot*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n tile_valid tile_plane* tile_face* tile_x* tile_y* tile_slot*}]
set_input_delay {*}$outside -max 404.0 [get_ports {rreq_ready fill_valid fill_data* row_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {rreq_ready fill_valid fill_data* row_ready}]
set_input_delay {*}$outside -max 404.0 [get_ports {cfg_face_size* cfg_guard* cfg_adjacency* cfg_clear}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_face_size* cfg_guard* cfg_adjacency* cfg_clear}]
set_output_delay {*}$outside -max 404.0 [get_ports {tile_credit tile_done rreq_valid rreq_plane* rreq_face* rreq_line* rreq_column*}]
set_output_delay {*}$outside -min 0.0 [get_ports {tile_credit tile_done rreq_valid rreq_plane* rreq_face* rreq_line* rreq_column*}]
set_output_delay {*}$outside -max 404.0 [get_ports {row_valid row_slot* row_line* row_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {row_valid row_slot* row_line* row_data*}]
