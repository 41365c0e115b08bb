# CLOCK
# The timing views carry no uncertainty and no port drivers. The chip adds its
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
# Each interface keeps its functional budget. No case analysis holds the test
# controls, so the views also carry the scan arcs that the chip's shift mode
# times.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Frame port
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

# Command and status streams
set_input_delay {*}$outside -max 300.0 [get_ports {s_axis_cmd_tdata* s_axis_cmd_tvalid s_axis_cmd_tlast m_axis_sts_tready}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_cmd_tdata* s_axis_cmd_tvalid s_axis_cmd_tlast m_axis_sts_tready}]
set_output_delay {*}$outside -max 300.0 [get_ports {s_axis_cmd_tready m_axis_sts_tdata* m_axis_sts_tvalid m_axis_sts_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {s_axis_cmd_tready m_axis_sts_tdata* m_axis_sts_tvalid m_axis_sts_tlast}]

# Test controls and scan chains
# The test controls get the whole core cycle, as in the layout flow, and the
# scan ports their token functional delay.
set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# rst_n keeps the exceptions of the functional constraints. Its assertion is
# asynchronous and reaches the handshake outputs without a register, and its
# release is resynchronized.
set_max_delay 673.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
