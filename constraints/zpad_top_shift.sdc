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
# Shift mode holds both test controls high, which opens every clock gate,
# selects the scan input of every flop and keeps the synchronized reset released.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains
# The tester gets 2000 ps (40% of the shift period) on each side of the pins,
# which leaves the top's scan wiring to the slices 500 ps each way inside the
# slices' own 2500 ps budgets.
set_input_delay {*}$outside -max 2000.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Frame port, command and status streams
# They keep their functional budgets, which hold every port path and its hold check.
set_input_delay {*}$outside -max 438.0 [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$outside -max 438.0 [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_input_delay {*}$outside -min 0.0 [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid}]
set_output_delay {*}$outside -max 438.0 [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_rready m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_bready}]
set_input_delay {*}$outside -max 300.0 [get_ports {s_axis_cmd_tdata* s_axis_cmd_tvalid s_axis_cmd_tlast m_axis_sts_tready}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_cmd_tdata* s_axis_cmd_tvalid s_axis_cmd_tlast m_axis_sts_tready}]
set_output_delay {*}$outside -max 300.0 [get_ports {s_axis_cmd_tready m_axis_sts_tdata* m_axis_sts_tvalid m_axis_sts_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {s_axis_cmd_tready m_axis_sts_tdata* m_axis_sts_tvalid m_axis_sts_tlast}]

# RESET
# rst_n reaches the reset synchronizer's clear pins and the handshake outputs
# that it forces low without a register, so it keeps the functional bound of
# one core clock period (673.4 ps).
set_max_delay 673.4 -ignore_clock_latency -from [get_ports rst_n]
# Its assertion is asynchronous and its release is resynchronized, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
