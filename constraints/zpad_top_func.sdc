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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Frame port
# The memory arbiter across the die registers late and takes 438 ps (65% of the period).
set_input_delay {*}$outside -max 438.0 [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$outside -max 438.0 [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_output_delay {*}$outside -max 438.0 [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready}]
set_output_delay {*}$outside -max 438.0 [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid}]
set_output_delay {*}$outside -max 438.0 [get_ports {m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]

# Command stream
set_input_delay {*}$outside -max 300.0 [get_ports {s_axis_cmd_tdata* s_axis_cmd_tvalid s_axis_cmd_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_cmd_tdata* s_axis_cmd_tvalid s_axis_cmd_tlast}]
set_output_delay {*}$outside -max 300.0 [get_ports s_axis_cmd_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_cmd_tready]

# Status stream
set_output_delay {*}$outside -max 300.0 [get_ports {m_axis_sts_tdata* m_axis_sts_tvalid m_axis_sts_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_sts_tdata* m_axis_sts_tvalid m_axis_sts_tlast}]
set_input_delay {*}$outside -max 300.0 [get_ports m_axis_sts_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_sts_tready]

# Scan chains
# Nothing drives or samples the scan ports in functional mode, where scan_out
# only shows the state of each chain's last flop. They keep a token delay, so
# that every path stays timed, and nearly the whole cycle, since the slice chains
# cross the die to the west edge. Their shift budgets are in the shift SDC.
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# rst_n reaches the reset synchronizer's clear pins and the handshake outputs
# that it forces low without a register, so it is bounded to one period.
set_max_delay 673.4 -ignore_clock_latency -from [get_ports rst_n]
# Its assertion is asynchronous and its release is resynchronized, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
